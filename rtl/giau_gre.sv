// Giau-GRE top level
module giau_gre (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // Command stream
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [63:0]  rsp_data,

  // AXI4 manager
  output logic [5:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [5:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  output logic [5:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [5:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // Resets
  logic         clk_rst_n;
  logic         clk_fab_rst_n;
  logic         fab_own_rst_n;
  logic         fab_clk_rst_n;
  logic         clk_hold;
  logic         fab_hold;
  logic         engine_rst_n;
  logic         parser_rst_n;
  logic         gather_rst_n;
  logic [3:0]   tile_rst_n;

  // Command words and responses
  logic         word_valid;
  logic         word_ready;
  logic [63:0]  word_data;
  logic         resp_write;
  logic [63:0]  resp_data;
  logic         resp_full;
  logic         resp_blocked;

  // Jobs and status
  logic         job_valid;
  logic         job_ready;
  logic [26:0]  job_rowptr_base;
  logic [26:0]  job_index_base;
  logic [26:0]  job_weight_base;
  logic [24:0]  job_feature_base;
  logic [31:0]  job_first;
  logic [31:0]  job_count;
  logic         job_bad_rowptr;
  logic         job_start;
  logic [7:0]   job_start_tag;
  logic [24:0]  job_start_output_base;
  logic         job_queued;
  logic         job_idle;
  logic         cmpl_valid;
  logic [63:0]  cmpl_word;
  logic         cmpl_taken;
  logic [31:0]  status_word;
  logic         job_end;
  logic [2:0]   log_index;
  logic [31:0]  log_word;
  logic [31:0]  rows_word;
  logic [24:0]  output_base;

  // AXI toward the engine
  logic         ar_valid;
  logic         ar_ready;
  logic [5:0]   ar_id;
  logic [31:5]  ar_addr;
  logic [1:0]   ar_len;
  logic         ar_struct;
  logic         ar_mark_valid;
  logic [5:0]   ar_mark_id;
  logic         ar_mark_struct;
  logic         aw_valid;
  logic [31:0]  aw_addr;
  logic         aw_take;
  logic         w_valid;
  logic [255:0] w_data;
  logic         w_last;
  logic         w_take;
  logic         rready_next;
  logic         rready_now;
  logic         r_valid;
  logic [5:0]   r_id;
  logic [255:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;
  logic         b_valid;
  logic [1:0]   b_resp;
  logic         read_error;
  logic         write_error;

  // Beat pipeline
  logic         lk_valid;
  logic [5:0]   lk_id;
  logic [3:0]   lk_beat;
  logic         lk_last;
  logic         lk_ev_valid;
  logic [7:0]   lk_ev_slot;
  logic [1:0]   lk_ev_bank;
  logic         lr_valid;
  logic         lr_feature;
  logic [7:0]   lr_slot;
  logic [15:0]  lr_weight;
  logic [1:0]   lr_bank;
  logic         lr_first;
  logic         lr_ev_valid;
  logic [7:0]   lr_ev_slot;
  logic [1:0]   lr_ev_bank;
  logic         lr_ev_untouched;
  logic [255:0] sd_data;
  logic         tile_valid;
  logic         tile_evict;
  logic         tile_first;
  logic [7:0]   tile_slot;
  logic [1:0]   tile_bank;
  logic [15:0]  tile_weight;
  logic [255:0] tile_data;
  logic [3:0]          tile_ev_valid;
  logic [3:0][63:0]    tile_ev_data;

  // Evictor
  logic         rt_valid;
  logic         rt_ready;
  logic [7:0]   rt_slot;
  logic [31:0]  rt_dest;
  logic         ev_req_valid;
  logic [7:0]   ev_req_slot;
  logic [1:0]   ev_req_bank;
  logic         ev_sent;

  // Synchronize both resets into both clocks
  gre_reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  gre_reset_sync u_clk_fab_reset (
    .clk       (clk),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_fab_rst_n)
  );

  gre_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_own_rst_n)
  );

  gre_reset_sync u_fab_clk_reset (
    .clk       (fab_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_clk_rst_n)
  );

  // Either reset stops both halves of each crossing FIFO
  assign clk_hold = ~(clk_rst_n & clk_fab_rst_n);
  assign fab_hold = ~(fab_own_rst_n & fab_clk_rst_n);

  // Register the resets that fan out on clk
  always_ff @(posedge clk) begin
    engine_rst_n <= clk_rst_n;
    parser_rst_n <= clk_rst_n & clk_fab_rst_n;
    gather_rst_n <= clk_rst_n;
    for (int k = 0; k < 4; k++)
      tile_rst_n[k] <= clk_rst_n;
  end

  // Command interface
  gre_cmd_if u_cmd_if (
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_own_rst_n),
    .fab_hold     (fab_hold),
    .clk          (clk),
    .clk_hold     (clk_hold),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_data     (rsp_data),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word_data    (word_data),
    .resp_write   (resp_write),
    .resp_data    (resp_data),
    .resp_full    (resp_full),
    .resp_blocked (resp_blocked)
  );

  // Configuration decoder
  gre_config u_config (
    .clk                   (clk),
    .rst_n                 (engine_rst_n),
    .parser_rst_n          (parser_rst_n),
    .word_valid            (word_valid),
    .word_ready            (word_ready),
    .word_data             (word_data),
    .resp_write            (resp_write),
    .resp_data             (resp_data),
    .resp_full             (resp_full),
    .resp_blocked          (resp_blocked),
    .status_word           (status_word),
    .rows_word             (rows_word),
    .log_index             (log_index),
    .log_word              (log_word),
    .job_idle              (job_idle),
    .job_end               (job_end),
    .cmpl_valid            (cmpl_valid),
    .cmpl_word             (cmpl_word),
    .cmpl_taken            (cmpl_taken),
    .job_queued            (job_queued),
    .job_valid             (job_valid),
    .job_ready             (job_ready),
    .job_rowptr_base       (job_rowptr_base),
    .job_index_base        (job_index_base),
    .job_weight_base       (job_weight_base),
    .job_feature_base      (job_feature_base),
    .job_first             (job_first),
    .job_count             (job_count),
    .job_start             (job_start),
    .job_start_tag         (job_start_tag),
    .job_start_output_base (job_start_output_base)
  );

  // Status registers
  assign read_error = r_valid & (r_resp != 2'b00);
  assign write_error = (b_resp != 2'b00);

  gre_status u_status (
    .clk                   (clk),
    .rst_n                 (engine_rst_n),
    .job_start             (job_start),
    .job_start_tag         (job_start_tag),
    .job_start_count       (job_count),
    .job_start_output_base (job_start_output_base),
    .job_queued            (job_queued),
    .read_error            (read_error),
    .write_done            (b_valid),
    .write_error           (write_error),
    .bad_rowptr            (job_bad_rowptr),
    .cmpl_taken            (cmpl_taken),
    .job_end               (job_end),
    .cmpl_valid            (cmpl_valid),
    .cmpl_word             (cmpl_word),
    .job_idle              (job_idle),
    .output_base           (output_base),
    .status_word           (status_word),
    .rows_word             (rows_word),
    .log_index             (log_index),
    .log_word              (log_word)
  );

  // AXI4 port registers
  gre_axi_port u_axi_port (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .ar_valid       (ar_valid),
    .ar_ready       (ar_ready),
    .ar_id          (ar_id),
    .ar_addr        ({ar_addr, 5'd0}),
    .ar_len         ({6'd0, ar_len}),
    .ar_struct      (ar_struct),
    .ar_mark_valid  (ar_mark_valid),
    .ar_mark_id     (ar_mark_id),
    .ar_mark_struct (ar_mark_struct),
    .aw_valid       (aw_valid),
    .aw_addr        (aw_addr),
    .aw_take        (aw_take),
    .w_valid        (w_valid),
    .w_data         (w_data),
    .w_last         (w_last),
    .w_take         (w_take),
    .rready_next    (rready_next),
    .rready_now     (rready_now),
    .r_valid        (r_valid),
    .r_id           (r_id),
    .r_data         (r_data),
    .r_resp         (r_resp),
    .r_last         (r_last),
    .b_valid        (b_valid),
    .b_resp         (b_resp),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arlock   (m_axi_arlock),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arqos    (m_axi_arqos),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awlock   (m_axi_awlock),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awqos    (m_axi_awqos),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready)
  );

  // Beat scheduler
  gre_beat_sched u_beat_sched (
    .clk            (clk),
    .rst_n          (engine_rst_n),
    .r_valid        (r_valid),
    .r_id           (r_id),
    .r_data         (r_data),
    .r_last         (r_last),
    .rready_now     (rready_now),
    .rready_next    (rready_next),
    .ar_mark_valid  (ar_mark_valid),
    .ar_mark_id     (ar_mark_id),
    .ar_mark_struct (ar_mark_struct),
    .ev_req_valid   (ev_req_valid),
    .ev_req_slot    (ev_req_slot),
    .ev_req_bank    (ev_req_bank),
    .ev_sent        (ev_sent),
    .lk_valid       (lk_valid),
    .lk_id          (lk_id),
    .lk_beat        (lk_beat),
    .lk_last        (lk_last),
    .lk_ev_valid    (lk_ev_valid),
    .lk_ev_slot     (lk_ev_slot),
    .lk_ev_bank     (lk_ev_bank),
    .sd_data        (sd_data)
  );

  // Router alignment register
  gre_router u_router (
    .clk             (clk),
    .rst_n           (engine_rst_n),
    .lr_valid        (lr_valid),
    .lr_feature      (lr_feature),
    .lr_slot         (lr_slot),
    .lr_weight       (lr_weight),
    .lr_bank         (lr_bank),
    .lr_first        (lr_first),
    .lr_ev_valid     (lr_ev_valid),
    .lr_ev_slot      (lr_ev_slot),
    .lr_ev_bank      (lr_ev_bank),
    .lr_ev_untouched (lr_ev_untouched),
    .sd_data         (sd_data),
    .tile_valid      (tile_valid),
    .tile_evict      (tile_evict),
    .tile_first      (tile_first),
    .tile_slot       (tile_slot),
    .tile_bank       (tile_bank),
    .tile_weight     (tile_weight),
    .tile_data       (tile_data)
  );

  // Evictor and write queue
  gre_evictor u_evictor (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .rt_valid     (rt_valid),
    .rt_ready     (rt_ready),
    .rt_slot      (rt_slot),
    .rt_dest      (rt_dest),
    .output_base  (output_base),
    .ev_req_valid (ev_req_valid),
    .ev_req_slot  (ev_req_slot),
    .ev_req_bank  (ev_req_bank),
    .ev_sent      (ev_sent),
    .ev_valid     (tile_ev_valid[0]),
    .ev_data      (tile_ev_data),
    .aw_valid     (aw_valid),
    .aw_addr      (aw_addr),
    .aw_take      (aw_take),
    .w_valid      (w_valid),
    .w_data       (w_data),
    .w_last       (w_last),
    .w_take       (w_take)
  );

  // Gather partition
  gre_gather u_gather (
    .clk              (clk),
    .rst_n            (gather_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_rowptr_base  (job_rowptr_base),
    .job_index_base   (job_index_base),
    .job_weight_base  (job_weight_base),
    .job_feature_base (job_feature_base),
    .job_first        (job_first),
    .job_count        (job_count),
    .job_bad_rowptr   (job_bad_rowptr),
    .ar_valid         (ar_valid),
    .ar_ready         (ar_ready),
    .ar_id            (ar_id),
    .ar_addr          (ar_addr),
    .ar_len           (ar_len),
    .ar_struct        (ar_struct),
    .lk_valid         (lk_valid),
    .lk_id            (lk_id),
    .lk_beat          (lk_beat),
    .lk_last          (lk_last),
    .lk_ev_valid      (lk_ev_valid),
    .lk_ev_slot       (lk_ev_slot),
    .lk_ev_bank       (lk_ev_bank),
    .lr_valid         (lr_valid),
    .lr_feature       (lr_feature),
    .lr_slot          (lr_slot),
    .lr_weight        (lr_weight),
    .lr_bank          (lr_bank),
    .lr_first         (lr_first),
    .lr_ev_valid      (lr_ev_valid),
    .lr_ev_slot       (lr_ev_slot),
    .lr_ev_bank       (lr_ev_bank),
    .lr_ev_untouched  (lr_ev_untouched),
    .sd_data          (sd_data),
    .rt_valid         (rt_valid),
    .rt_ready         (rt_ready),
    .rt_slot          (rt_slot),
    .rt_dest          (rt_dest)
  );

  // Reduce tiles, tile k takes elements 4k to 4k+3 of every beat
  gre_tile u_tile0 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0]),
    .in_valid  (tile_valid),
    .in_evict  (tile_evict),
    .in_first  (tile_first),
    .in_slot   (tile_slot),
    .in_bank   (tile_bank),
    .in_weight (tile_weight),
    .in_data   (tile_data[63:0]),
    .ev_valid  (tile_ev_valid[0]),
    .ev_data   (tile_ev_data[0])
  );

  gre_tile u_tile1 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4]),
    .in_valid  (tile_valid),
    .in_evict  (tile_evict),
    .in_first  (tile_first),
    .in_slot   (tile_slot),
    .in_bank   (tile_bank),
    .in_weight (tile_weight),
    .in_data   (tile_data[127:64]),
    .ev_valid  (tile_ev_valid[1]),
    .ev_data   (tile_ev_data[1])
  );

  gre_tile u_tile2 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8]),
    .in_valid  (tile_valid),
    .in_evict  (tile_evict),
    .in_first  (tile_first),
    .in_slot   (tile_slot),
    .in_bank   (tile_bank),
    .in_weight (tile_weight),
    .in_data   (tile_data[191:128]),
    .ev_valid  (tile_ev_valid[2]),
    .ev_data   (tile_ev_data[2])
  );

  gre_tile u_tile3 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12]),
    .in_valid  (tile_valid),
    .in_evict  (tile_evict),
    .in_first  (tile_first),
    .in_slot   (tile_slot),
    .in_bank   (tile_bank),
    .in_weight (tile_weight),
    .in_data   (tile_data[255:192]),
    .ev_valid  (tile_ev_valid[3]),
    .ev_data   (tile_ev_data[3])
  );

  // Chains of the top are stitched after synthesis
  assign scan_out[23:20] = 4'd0;

  // Check that the tiles return evictions together
  always_ff @(posedge clk) begin
    if (engine_rst_n) begin
      assert (tile_ev_valid == 4'd0 || tile_ev_valid == 4'hF)
        else $error("giau_gre: tiles disagree on eviction results");
    end
  end

endmodule
