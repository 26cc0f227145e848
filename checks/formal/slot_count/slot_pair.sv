// Slot manager with read issue and slot table, internal state brought out
module slot_issue_pair (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         slot_write,
  input  logic         empty_retire,
  input  logic [31:0]  destination,
  input  logic [31:0]  degree,
  input  logic         slot_release,
  input  logic [7:0]   slot_release_slot,
  input  logic         row_done,
  input  logic [5:0]   row_done_id,
  input  logic [7:0]   tag_query_slot,
  input  logic         rt_ready,

  input  logic         job_start,
  input  logic         resync,
  input  logic [31:0]  resync_edge,
  input  logic [63:0]  index_valid,
  input  logic         index_busy,
  input  logic [255:0] index_data,
  input  logic [63:0]  weight_valid,
  input  logic         weight_busy,
  input  logic [255:0] weight_data,
  input  logic         rowptr_request,
  input  logic         index_request,
  input  logic         weight_request,
  input  logic         tag_busy,
  input  logic         struct_release,
  input  logic [5:0]   struct_release_id,
  input  logic         ar_ready,
  input  logic [7:0]   track_slot,

  // Slot manager
  output logic         slot_available,
  output logic [7:0]   slot_candidate,
  output logic         slot_take,
  output logic         slot_write_grant,
  output logic         empty_retire_grant,
  output logic [255:0] slot_free,
  output logic [5:0]   tag_query_id,
  output logic         table_read,
  output logic [63:0]  pending,
  output logic         d0_valid,
  output logic [5:0]   d0_id,
  output logic         p1_valid,
  output logic [7:0]   p1_slot,
  output logic         p2_valid,
  output logic [7:0]   p2_slot,
  output logic [31:0]  p2_count,
  output logic         p2_zero,
  output logic         rt_valid,
  output logic [7:0]   rt_slot,
  output logic [63:0]  table_rdata,
  output logic [31:0]  track_count,
  output logic [15:0]  slot_group_free,
  output logic [15:0][3:0] slot_group_lowest,

  // Read issue
  output logic         record_full,
  output logic         records_idle,
  output logic         issue_idle,
  output logic [3:0]   record_read,
  output logic [3:0]   record_write,
  output logic [4:0]   record_count,
  output logic [15:0][7:0]  record_slots,
  output logic [15:0][31:0] record_degrees,
  output logic         record_valid,
  output logic [7:0]   slot,
  output logic [31:0]  edges_left,
  output logic         e1_valid,
  output logic [7:0]   e1_slot,
  output logic         id_available,
  output logic [5:0]   id_candidate,
  output logic [63:0]  id_free,
  output logic [7:0]   id_group_free,
  output logic [7:0][2:0] id_group_lowest,
  output logic         feature_take,
  output logic         any_take
);

  logic         record_push;
  logic         feature_release;
  logic [5:0]   feature_release_id;
  logic         table_write;
  logic [7:0]   table_address;
  logic [63:0]  table_wdata;

  // Drive the slot manager as the walker does
  assign slot_take = (slot_write && slot_write_grant) || (empty_retire && empty_retire_grant);
  assign record_push = slot_write && slot_write_grant;

  gre_gather_slots u_slots (
    .clk                (clk),
    .rst_n              (rst_n),
    .slot_available     (slot_available),
    .slot_candidate     (slot_candidate),
    .slot_take          (slot_take),
    .slot_write         (slot_write),
    .empty_retire       (empty_retire),
    .destination        (destination),
    .degree             (degree),
    .slot_write_grant   (slot_write_grant),
    .empty_retire_grant (empty_retire_grant),
    .touch              (1'b0),
    .touch_slot         (8'd0),
    .touch_bank         (2'd0),
    .probe_slot         (8'd0),
    .probe_bank         (2'd0),
    .probe_untouched    (),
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
    .rt_dest            (),
    .slots_idle         ()
  );

  gre_ram_256x64 u_slot_table (
    .clk   (clk),
    .rd_en (table_read),
    .wr_en (table_write),
    .addr  (table_address),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  gre_gather_issue u_issue (
    .clk                  (clk),
    .rst_n                (rst_n),
    .job_start            (job_start),
    .feature_base         (25'd0),
    .record_push          (record_push),
    .record_slot          (slot_candidate),
    .record_degree        (degree),
    .record_full          (record_full),
    .resync               (resync),
    .resync_edge          (resync_edge),
    .edge_pointer         (),
    .edges_idle           (records_idle),
    .index_valid          (index_valid),
    .index_busy           (index_busy),
    .index_data           (index_data),
    .index_read           (),
    .index_entry          (),
    .index_pop            (),
    .weight_valid         (weight_valid),
    .weight_busy          (weight_busy),
    .weight_data          (weight_data),
    .weight_read          (),
    .weight_entry         (),
    .weight_pop           (),
    .rowptr_request       (rowptr_request),
    .rowptr_address       (32'd0),
    .rowptr_length        (2'd0),
    .rowptr_entry         (6'd0),
    .rowptr_take          (),
    .index_request        (index_request),
    .index_address        (32'd0),
    .index_length         (2'd0),
    .index_request_entry  (6'd0),
    .index_take           (),
    .weight_request       (weight_request),
    .weight_address       (32'd0),
    .weight_length        (2'd0),
    .weight_request_entry (6'd0),
    .weight_take          (),
    .tag_busy             (tag_busy),
    .tag_write            (),
    .tag_write_id         (),
    .tag_write_data       (),
    .struct_release       (struct_release),
    .struct_release_id    (struct_release_id),
    .feature_release      (feature_release),
    .feature_release_id   (feature_release_id),
    .id_free              (id_free),
    .ar_valid             (),
    .ar_ready             (ar_ready),
    .ar_id                (),
    .ar_addr              (),
    .ar_len               (),
    .ar_struct            (),
    .issue_idle           (issue_idle)
  );

  // Internal state for the invariants
  assign pending      = u_slots.pending;
  assign d0_valid     = u_slots.d0_valid;
  assign d0_id        = u_slots.d0_id;
  assign p1_valid     = u_slots.p1_valid;
  assign p1_slot      = u_slots.p1_slot;
  assign p2_valid     = u_slots.p2_valid;
  assign p2_slot      = u_slots.p2_slot;
  assign p2_count     = u_slots.p2_count;
  assign p2_zero      = u_slots.p2_zero;
  assign slot_free    = u_slots.slot_free;
  assign record_read  = u_issue.record_read;
  assign record_write = u_issue.record_write;
  assign track_count  = u_slot_table.u_macro.mem[track_slot][31:0];
  assign slot_group_free = u_slots.group_free;
  assign id_group_free   = u_issue.group_free;
  assign record_count = u_issue.record_count;
  assign record_valid = u_issue.record_valid;
  assign slot         = u_issue.slot;
  assign edges_left   = u_issue.edges_left;
  assign e1_valid     = u_issue.e1_valid;
  assign e1_slot      = u_issue.e1_slot;
  assign id_available = u_issue.id_available;
  assign id_candidate = u_issue.id_candidate;
  assign feature_take = u_issue.feature_take;
  assign any_take     = u_issue.any_take;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      record_slots[j]   = u_issue.record_slots[j];
      record_degrees[j] = u_issue.record_degrees[j];
      slot_group_lowest[j] = u_slots.group_lowest[j];
    end
    for (int g = 0; g < 8; g++)
      id_group_lowest[g] = u_issue.group_lowest[g];
  end

endmodule
