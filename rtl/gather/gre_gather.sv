// Gather partition
module gre_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [26:0]  job_rowptr_base,
  input  logic [26:0]  job_index_base,
  input  logic [26:0]  job_weight_base,
  input  logic [24:0]  job_feature_base,
  input  logic [31:0]  job_first,
  input  logic [31:0]  job_count,
  output logic         job_bad_rowptr,

  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [5:0]   ar_id,
  output logic [31:5]  ar_addr,
  output logic [1:0]   ar_len,
  output logic         ar_struct,

  input  logic         lk_valid,
  input  logic [5:0]   lk_id,
  input  logic [3:0]   lk_beat,
  input  logic         lk_last,
  input  logic         lk_ev_valid,
  input  logic [7:0]   lk_ev_slot,
  input  logic [1:0]   lk_ev_bank,

  output logic         lr_valid,
  output logic         lr_feature,
  output logic [7:0]   lr_slot,
  output logic [15:0]  lr_weight,
  output logic [1:0]   lr_bank,
  output logic         lr_first,
  output logic         lr_ev_valid,
  output logic [7:0]   lr_ev_slot,
  output logic [1:0]   lr_ev_bank,
  output logic         lr_ev_untouched,

  input  logic [255:0] sd_data,

  output logic         rt_valid,
  input  logic         rt_ready,
  output logic [7:0]   rt_slot,
  output logic [31:0]  rt_dest
);

  // Tie off the chains, which are stitched after synthesis
  assign scan_out = 4'd0;

  logic         reset_n;

  // Register the reset like every other input. Every unit sees it one cycle
  // late, which keeps the fanout tree off the port budget.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic         job_start;
  logic [26:0]  index_base;
  logic [26:0]  weight_base;
  logic [24:0]  feature_base;
  logic         units_idle;

  logic         rowptr_request;
  logic [31:0]  rowptr_address;
  logic [1:0]   rowptr_length;
  logic [5:0]   rowptr_entry;
  logic         rowptr_take;

  logic         slot_available;
  logic [7:0]   slot_candidate;
  logic         slot_take;
  logic         slot_write;
  logic         slot_write_grant;
  logic         empty_retire;
  logic         empty_retire_grant;
  logic [31:0]  destination;
  logic [31:0]  degree;

  logic         record_push;
  logic         record_full;
  logic [31:0]  stream_end;
  logic         resync;
  logic [31:0]  resync_edge;
  logic [31:0]  edge_pointer;
  logic         edges_idle;
  logic         records_idle;

  logic         index_request;
  logic [31:0]  index_address;
  logic [1:0]   index_length;
  logic [5:0]   index_request_entry;
  logic         index_take;
  logic [63:0]  index_valid;
  logic         index_read;
  logic [5:0]   index_entry;
  logic         index_pop;
  logic [255:0] index_data;
  logic         index_idle;

  logic         weight_request;
  logic [31:0]  weight_address;
  logic [1:0]   weight_length;
  logic [5:0]   weight_request_entry;
  logic         weight_take;
  logic [63:0]  weight_valid;
  logic         weight_read;
  logic [5:0]   weight_entry;
  logic         weight_pop;
  logic [255:0] weight_data;
  logic         weight_idle;

  logic         tag_read;
  logic [5:0]   tag_read_id;
  logic         tag_write;
  logic [5:0]   tag_write_id;
  logic [24:0]  tag_write_data;
  logic [27:0]  tag_data;

  logic         struct_release;
  logic [5:0]   struct_release_id;
  logic         feature_release;
  logic [5:0]   feature_release_id;
  logic [63:0]  id_free;
  logic         issue_idle;

  logic         struct_write_rowptr;
  logic         struct_write_index;
  logic         struct_write_weight;
  logic [5:0]   struct_write_entry;
  logic [255:0] struct_write_data;

  logic         touch;
  logic [7:0]   touch_slot;
  logic [1:0]   touch_bank;
  logic [7:0]   probe_slot;
  logic [1:0]   probe_bank;
  logic         probe_untouched;
  logic         slot_release;
  logic [7:0]   slot_release_slot;
  logic         row_done;
  logic [5:0]   row_done_id;
  logic [5:0]   tag_query_id;
  logic [7:0]   tag_query_slot;
  logic         lookup_idle;

  logic         table_read;
  logic         table_write;
  logic [7:0]   table_address;
  logic [63:0]  table_wdata;
  logic [63:0]  table_rdata;
  logic         slots_idle;

  // Walk the row pointers
  gre_gather_walker u_walker (
    .clk                (clk),
    .rst_n              (reset_n),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_rowptr_base    (job_rowptr_base),
    .job_index_base     (job_index_base),
    .job_weight_base    (job_weight_base),
    .job_feature_base   (job_feature_base),
    .job_first          (job_first),
    .job_count          (job_count),
    .job_bad_rowptr     (job_bad_rowptr),
    .job_start          (job_start),
    .index_base         (index_base),
    .weight_base        (weight_base),
    .feature_base       (feature_base),
    .rowptr_request     (rowptr_request),
    .rowptr_address     (rowptr_address),
    .rowptr_length      (rowptr_length),
    .rowptr_entry       (rowptr_entry),
    .rowptr_take        (rowptr_take),
    .rowptr_write       (struct_write_rowptr),
    .rowptr_write_entry (struct_write_entry),
    .rowptr_write_data  (struct_write_data),
    .slot_available     (slot_available),
    .slot_write_grant   (slot_write_grant),
    .empty_retire_grant (empty_retire_grant),
    .slot_write         (slot_write),
    .empty_retire       (empty_retire),
    .slot_take          (slot_take),
    .destination        (destination),
    .degree             (degree),
    .record_full        (record_full),
    .record_push        (record_push),
    .stream_end         (stream_end),
    .resync             (resync),
    .resync_edge        (resync_edge),
    .edges_idle         (edges_idle),
    .units_idle         (units_idle)
  );

  // Prefetch indices and weights
  gre_gather_fetch #(.SHIFT(3)) u_index_fetch (
    .clk             (clk),
    .rst_n           (reset_n),
    .job_start       (job_start),
    .base            (index_base),
    .stream_end      (stream_end),
    .resync          (resync),
    .resync_edge     (resync_edge),
    .consumer_edge   (edge_pointer),
    .request         (index_request),
    .request_address (index_address),
    .request_length  (index_length),
    .request_entry   (index_request_entry),
    .take            (index_take),
    .write           (struct_write_index),
    .write_entry     (struct_write_entry),
    .pop             (index_pop),
    .pop_entry       (index_entry),
    .valid           (index_valid),
    .idle            (index_idle)
  );

  gre_gather_fetch #(.SHIFT(4)) u_weight_fetch (
    .clk             (clk),
    .rst_n           (reset_n),
    .job_start       (job_start),
    .base            (weight_base),
    .stream_end      (stream_end),
    .resync          (resync),
    .resync_edge     (resync_edge),
    .consumer_edge   (edge_pointer),
    .request         (weight_request),
    .request_address (weight_address),
    .request_length  (weight_length),
    .request_entry   (weight_request_entry),
    .take            (weight_take),
    .write           (struct_write_weight),
    .write_entry     (struct_write_entry),
    .pop             (weight_pop),
    .pop_entry       (weight_entry),
    .valid           (weight_valid),
    .idle            (weight_idle)
  );

  // Drop the address and length bits that are always 0
  logic [31:0]  issue_ar_addr;
  logic [7:0]   issue_ar_len;

  assign ar_addr = issue_ar_addr[31:5];
  assign ar_len = issue_ar_len[1:0];

  // Issue the reads
  gre_gather_issue u_issue (
    .clk                  (clk),
    .rst_n                (reset_n),
    .job_start            (job_start),
    .feature_base         (feature_base),
    .record_push          (record_push),
    .record_slot          (slot_candidate),
    .record_degree        (degree),
    .record_full          (record_full),
    .resync               (resync),
    .resync_edge          (resync_edge),
    .edge_pointer         (edge_pointer),
    .edges_idle           (records_idle),
    .index_valid          (index_valid),
    .index_busy           (struct_write_index),
    .index_data           (index_data),
    .index_read           (index_read),
    .index_entry          (index_entry),
    .index_pop            (index_pop),
    .weight_valid         (weight_valid),
    .weight_busy          (struct_write_weight),
    .weight_data          (weight_data),
    .weight_read          (weight_read),
    .weight_entry         (weight_entry),
    .weight_pop           (weight_pop),
    .rowptr_request       (rowptr_request),
    .rowptr_address       (rowptr_address),
    .rowptr_length        (rowptr_length),
    .rowptr_entry         (rowptr_entry),
    .rowptr_take          (rowptr_take),
    .index_request        (index_request),
    .index_address        (index_address),
    .index_length         (index_length),
    .index_request_entry  (index_request_entry),
    .index_take           (index_take),
    .weight_request       (weight_request),
    .weight_address       (weight_address),
    .weight_length        (weight_length),
    .weight_request_entry (weight_request_entry),
    .weight_take          (weight_take),
    .tag_busy             (tag_read),
    .tag_write            (tag_write),
    .tag_write_id         (tag_write_id),
    .tag_write_data       (tag_write_data),
    .struct_release       (struct_release),
    .struct_release_id    (struct_release_id),
    .feature_release      (feature_release),
    .feature_release_id   (feature_release_id),
    .id_free              (id_free),
    .ar_valid             (ar_valid),
    .ar_ready             (ar_ready),
    .ar_id                (ar_id),
    .ar_addr              (issue_ar_addr),
    .ar_len               (issue_ar_len),
    .ar_struct            (ar_struct),
    .issue_idle           (issue_idle)
  );

  // Look up returning beats
  gre_gather_lookup u_lookup (
    .clk                 (clk),
    .rst_n               (reset_n),
    .lk_valid            (lk_valid),
    .lk_id               (lk_id),
    .lk_beat             (lk_beat),
    .lk_last             (lk_last),
    .lk_ev_valid         (lk_ev_valid),
    .lk_ev_slot          (lk_ev_slot),
    .lk_ev_bank          (lk_ev_bank),
    .lr_valid            (lr_valid),
    .lr_feature          (lr_feature),
    .lr_slot             (lr_slot),
    .lr_weight           (lr_weight),
    .lr_bank             (lr_bank),
    .lr_first            (lr_first),
    .lr_ev_valid         (lr_ev_valid),
    .lr_ev_slot          (lr_ev_slot),
    .lr_ev_bank          (lr_ev_bank),
    .lr_ev_untouched     (lr_ev_untouched),
    .sd_data             (sd_data),
    .tag_read            (tag_read),
    .tag_read_id         (tag_read_id),
    .tag_data            (tag_data),
    .touch               (touch),
    .touch_slot          (touch_slot),
    .touch_bank          (touch_bank),
    .probe_slot          (probe_slot),
    .probe_bank          (probe_bank),
    .probe_untouched     (probe_untouched),
    .slot_release        (slot_release),
    .slot_release_slot   (slot_release_slot),
    .row_done            (row_done),
    .row_done_id         (row_done_id),
    .tag_query_id        (tag_query_id),
    .tag_query_slot      (tag_query_slot),
    .struct_release      (struct_release),
    .struct_release_id   (struct_release_id),
    .struct_write_rowptr (struct_write_rowptr),
    .struct_write_index  (struct_write_index),
    .struct_write_weight (struct_write_weight),
    .struct_write_entry  (struct_write_entry),
    .struct_write_data   (struct_write_data),
    .id_free             (id_free),
    .lookup_idle         (lookup_idle)
  );

  // Manage the slots
  gre_gather_slots u_slots (
    .clk                (clk),
    .rst_n              (reset_n),
    .slot_available     (slot_available),
    .slot_candidate     (slot_candidate),
    .slot_take          (slot_take),
    .slot_write         (slot_write),
    .empty_retire       (empty_retire),
    .destination        (destination),
    .degree             (degree),
    .slot_write_grant   (slot_write_grant),
    .empty_retire_grant (empty_retire_grant),
    .touch              (touch),
    .touch_slot         (touch_slot),
    .touch_bank         (touch_bank),
    .probe_slot         (probe_slot),
    .probe_bank         (probe_bank),
    .probe_untouched    (probe_untouched),
    .slot_release       (slot_release),
    .slot_release_slot  (slot_release_slot),
    .row_done           (row_done),
    .row_done_id        (row_done_id),
    .tag_query_id       (tag_query_id),
    .tag_query_slot     (tag_query_slot),
    .feature_release    (feature_release),
    .feature_release_id (feature_release_id),
    .table_read         (table_read),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_wdata        (table_wdata),
    .table_rdata        (table_rdata),
    .rt_valid           (rt_valid),
    .rt_ready           (rt_ready),
    .rt_slot            (rt_slot),
    .rt_dest            (rt_dest),
    .slots_idle         (slots_idle)
  );

  // Place the edge queues
  gre_ram_64x256 u_index_queue (
    .clk   (clk),
    .rd_en (index_read),
    .wr_en (struct_write_index),
    .addr  (struct_write_index ? struct_write_entry : index_entry),
    .wdata (struct_write_data),
    .rdata (index_data)
  );

  gre_ram_64x256 u_weight_queue (
    .clk   (clk),
    .rd_en (weight_read),
    .wr_en (struct_write_weight),
    .addr  (struct_write_weight ? struct_write_entry : weight_entry),
    .wdata (struct_write_data),
    .rdata (weight_data)
  );

  // Place the tag table
  gre_ram_64x28 u_tag_table (
    .clk   (clk),
    .rd_en (tag_read),
    .wr_en (tag_write),
    .addr  (tag_read ? tag_read_id : tag_write_id),
    .wdata ({3'd0, tag_write_data}),
    .rdata (tag_data)
  );

  // Place the slot table
  gre_ram_256x64 u_slot_table (
    .clk   (clk),
    .rd_en (table_read),
    .wr_en (table_write),
    .addr  (table_address),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // Combine the idle flags
  assign edges_idle = records_idle && index_idle && weight_idle;
  assign units_idle = records_idle && issue_idle && index_idle && weight_idle && lookup_idle && slots_idle && &id_free;

endmodule
