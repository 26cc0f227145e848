// AXI4 port registers
module gre_axi_port (
  input  logic         clk,
  input  logic         rst_n,

  // Read requests from the gather
  input  logic         ar_valid,
  output logic         ar_ready,
  input  logic [5:0]   ar_id,
  input  logic [31:0]  ar_addr,
  input  logic [7:0]   ar_len,
  input  logic         ar_struct,
  output logic         ar_mark_valid,
  output logic [5:0]   ar_mark_id,
  output logic         ar_mark_struct,

  // Write requests from the evictor
  input  logic         aw_valid,
  input  logic [31:0]  aw_addr,
  output logic         aw_take,
  input  logic         w_valid,
  input  logic [255:0] w_data,
  input  logic         w_last,
  output logic         w_take,

  // Read beats toward the scheduler
  input  logic         rready_next,
  output logic         rready_now,
  output logic         r_valid,
  output logic [5:0]   r_id,
  output logic [255:0] r_data,
  output logic [1:0]   r_resp,
  output logic         r_last,

  // Write responses
  output logic         b_valid,
  output logic [1:0]   b_resp,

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
  output logic         m_axi_bready
);

  // Fixed fields: 32-byte INCR beats, four-beat writes on ID 0
  localparam logic [2:0] BEAT_SIZE = 3'd5;
  localparam logic [1:0] BURST_INCR = 2'd1;

  logic        ar_buffer_valid;
  logic [45:0] ar_buffer_data;
  logic        ar_buffer_take;
  logic        ar_load;
  logic        aw_load;
  logic        w_load;
  logic        rvalid_q;
  logic        rready_seen;
  logic        bvalid_q;
  logic        bready_seen;

  // AR buffer, its ready leaves a register
  gre_fifo2 #(.WIDTH(46)) u_ar_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (ar_valid),
    .in_ready      (ar_ready),
    .in_ready_next (),
    .in_data       ({ar_id, ar_addr, ar_len}),
    .out_valid     (ar_buffer_valid),
    .out_take      (ar_buffer_take),
    .out_data      (ar_buffer_data)
  );

  // Mark structure reads for the scheduler
  assign ar_mark_valid = ar_valid & ar_ready;
  assign ar_mark_id = ar_id;
  assign ar_mark_struct = ar_struct;

  // AR port register, loaded only when empty or taken
  assign ar_load = ~m_axi_arvalid | m_axi_arready;
  assign ar_buffer_take = ar_load;

  always_ff @(posedge clk) begin
    if (!rst_n)
      m_axi_arvalid <= 1'b0;
    else if (ar_load)
      m_axi_arvalid <= ar_buffer_valid;
  end

  always_ff @(posedge clk) begin
    if (ar_load && ar_buffer_valid) begin
      m_axi_arid <= ar_buffer_data[45:40];
      m_axi_araddr <= ar_buffer_data[39:8];
    end
  end

  // Reset the burst length, a control field for the controller
  always_ff @(posedge clk) begin
    if (!rst_n)
      m_axi_arlen <= 8'd0;
    else if (ar_load && ar_buffer_valid)
      m_axi_arlen <= ar_buffer_data[7:0];
  end

  assign m_axi_arsize = BEAT_SIZE;
  assign m_axi_arburst = BURST_INCR;
  assign m_axi_arlock = 1'b0;
  assign m_axi_arcache = 4'd0;
  assign m_axi_arprot = 3'd0;
  assign m_axi_arqos = 4'd0;

  // AW port register
  assign aw_load = ~m_axi_awvalid | m_axi_awready;
  assign aw_take = aw_load & aw_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      m_axi_awvalid <= 1'b0;
    else if (aw_load)
      m_axi_awvalid <= aw_valid;
  end

  always_ff @(posedge clk) begin
    if (aw_take)
      m_axi_awaddr <= aw_addr;
  end

  assign m_axi_awid = 6'd0;
  assign m_axi_awlen = 8'd3;
  assign m_axi_awsize = BEAT_SIZE;
  assign m_axi_awburst = BURST_INCR;
  assign m_axi_awlock = 1'b0;
  assign m_axi_awcache = 4'd0;
  assign m_axi_awprot = 3'd0;
  assign m_axi_awqos = 4'd0;

  // W port register
  assign w_load = ~m_axi_wvalid | m_axi_wready;
  assign w_take = w_load & w_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      m_axi_wvalid <= 1'b0;
    else if (w_load)
      m_axi_wvalid <= w_valid;
  end

  always_ff @(posedge clk) begin
    if (w_take) begin
      m_axi_wdata <= w_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      m_axi_wlast <= 1'b0;
    else if (w_take)
      m_axi_wlast <= w_last;
  end

  assign m_axi_wstrb = '1;

  // R port register, sampled every cycle
  always_ff @(posedge clk) begin
    rvalid_q <= m_axi_rvalid;
    r_id <= m_axi_rid;
    r_data <= m_axi_rdata;
    r_resp <= m_axi_rresp;
    r_last <= m_axi_rlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      rready_seen <= 1'b0;
    end else begin
      m_axi_rready <= rready_next;
      rready_seen <= m_axi_rready;
    end
  end

  assign rready_now = m_axi_rready;
  assign r_valid = rvalid_q & rready_seen;

  // B port register
  // Write responses are only counted, so the buffer behind bready never
  // fills and bready stays high outside reset.
  always_ff @(posedge clk) begin
    bvalid_q <= m_axi_bvalid;
    b_resp <= m_axi_bresp;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_bready <= 1'b0;
      bready_seen <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
      bready_seen <= m_axi_bready;
    end
  end

  assign b_valid = bvalid_q & bready_seen;

endmodule
