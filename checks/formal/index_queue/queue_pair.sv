// Index queue with its producer and consumer
module index_queue_pair (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         job_start,
  input  logic [26:0]  index_base,
  input  logic [24:0]  feature_base,
  input  logic [31:0]  stream_end,
  input  logic         resync,
  input  logic [31:0]  resync_edge,

  input  logic         record_push,
  input  logic [7:0]   record_slot,
  input  logic [31:0]  record_degree,

  input  logic         write,
  input  logic [5:0]   write_entry,
  input  logic [255:0] write_data,

  input  logic [63:0]  weight_valid,
  input  logic         weight_busy,
  input  logic [255:0] weight_data,
  input  logic         rowptr_request,
  input  logic [31:0]  rowptr_address,
  input  logic [1:0]   rowptr_length,
  input  logic [5:0]   rowptr_entry,
  input  logic         weight_request,
  input  logic [31:0]  weight_address,
  input  logic [1:0]   weight_length,
  input  logic [5:0]   weight_request_entry,
  input  logic         tag_busy,
  input  logic         struct_release,
  input  logic [5:0]   struct_release_id,
  input  logic         feature_release,
  input  logic [5:0]   feature_release_id,
  input  logic         ar_ready,
  input  logic [5:0]   track_entry,

  output logic         take,
  output logic [5:0]   request_entry,
  output logic [1:0]   request_length,
  output logic         request,
  output logic         fetch_idle,
  output logic [63:0]  valid,
  output logic [6:0]   in_flight,
  output logic         open,
  output logic [28:0]  next_beat,
  output logic [2:0]   hold,
  output logic [2:0]   space_part,
  output logic [31:0]  edge_pointer,
  output logic         index_loaded,
  output logic         index_read,
  output logic         emit,
  output logic [255:0] ref_data,
  output logic [255:0] mut_data,
  output logic [255:0] ref_word,
  output logic [255:0] mut_word
);

  logic [5:0]   index_entry;
  logic         index_pop;
  logic [31:0]  index_address;
  logic [5:0]   addr;
  logic         record_full;
  logic         records_idle;

  gre_gather_fetch #(.SHIFT(3)) u_fetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_start       (job_start),
    .base            (index_base),
    .stream_end      (stream_end),
    .resync          (resync),
    .resync_edge     (resync_edge),
    .consumer_edge   (edge_pointer),
    .request         (request),
    .request_address (index_address),
    .request_length  (request_length),
    .request_entry   (request_entry),
    .take            (take),
    .write           (write),
    .write_entry     (write_entry),
    .pop             (index_pop),
    .pop_entry       (index_entry),
    .valid           (valid),
    .idle            (fetch_idle)
  );

  gre_gather_issue u_issue (
    .clk                  (clk),
    .rst_n                (rst_n),
    .job_start            (job_start),
    .feature_base         (feature_base),
    .record_push          (record_push),
    .record_slot          (record_slot),
    .record_degree        (record_degree),
    .record_full          (record_full),
    .resync               (resync),
    .resync_edge          (resync_edge),
    .edge_pointer         (edge_pointer),
    .edges_idle           (records_idle),
    .index_valid          (valid),
    .index_busy           (write),
    .index_data           (ref_data),
    .index_read           (index_read),
    .index_entry          (index_entry),
    .index_pop            (index_pop),
    .weight_valid         (weight_valid),
    .weight_busy          (weight_busy),
    .weight_data          (weight_data),
    .weight_read          (),
    .weight_entry         (),
    .weight_pop           (),
    .rowptr_request       (rowptr_request),
    .rowptr_address       (rowptr_address),
    .rowptr_length        (rowptr_length),
    .rowptr_entry         (rowptr_entry),
    .rowptr_take          (),
    .index_request        (request),
    .index_address        (index_address),
    .index_length         (request_length),
    .index_request_entry  (request_entry),
    .index_take           (take),
    .weight_request       (weight_request),
    .weight_address       (weight_address),
    .weight_length        (weight_length),
    .weight_request_entry (weight_request_entry),
    .weight_take          (),
    .tag_busy             (tag_busy),
    .tag_write            (),
    .tag_write_id         (),
    .tag_write_data       (),
    .struct_release       (struct_release),
    .struct_release_id    (struct_release_id),
    .feature_release      (feature_release),
    .feature_release_id   (feature_release_id),
    .id_free              (),
    .ar_valid             (),
    .ar_ready             (ar_ready),
    .ar_id                (),
    .ar_addr              (),
    .ar_len               (),
    .ar_struct            (),
    .issue_idle           ()
  );

  // Same address mux as the gather
  assign addr = write ? write_entry : index_entry;

  gre_ram_64x256 u_ref (
    .clk   (clk),
    .rd_en (index_read),
    .wr_en (write),
    .addr  (addr),
    .wdata (write_data),
    .rdata (ref_data)
  );

  gre_ram_64x256_mutant u_mut (
    .clk   (clk),
    .rd_en (index_read),
    .wr_en (write),
    .addr  (addr),
    .wdata (write_data),
    .rdata (mut_data)
  );

  // Internal state for the invariants
  assign in_flight    = u_fetch.in_flight;
  assign open         = u_fetch.open;
  assign next_beat    = u_fetch.next_beat[28:0];
  assign hold         = u_fetch.hold;
  assign space_part   = u_fetch.space_part;
  assign index_loaded = u_issue.index_loaded;
  assign emit         = u_issue.emit;

  assign ref_word = u_ref.u_macro.mem[track_entry];
  assign mut_word = u_mut.u_macro.mem[track_entry];

endmodule
