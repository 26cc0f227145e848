// Command interface
module gre_cmd_if (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        fab_hold,
  input  logic        clk,
  input  logic        clk_hold,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [63:0] rsp_data,

  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data,
  input  logic        resp_write,
  input  logic [63:0] resp_data,
  output logic        resp_full,
  output logic        resp_blocked
);

  localparam int ADDR_BITS = 2;
  localparam int DEPTH = 1 << ADDR_BITS;

  logic                 cmd_valid_q;
  logic [63:0]          cmd_data_q;
  logic                 ready_seen;
  logic                 cmd_accepted;
  logic [3:0]           remaining;
  logic [3:0]           remaining_next;
  logic                 cut;
  logic                 word_write;
  logic                 cmd_blocked;
  logic [ADDR_BITS:0]   cmd_used;
  logic [ADDR_BITS:0]   rsp_used;
  logic [ADDR_BITS+1:0] cmd_committed;

  // Command port register
  always_ff @(posedge fab_clk) begin
    cmd_valid_q <= cmd_valid;
    cmd_data_q  <= cmd_data;
  end

  // Remember the ready that the word saw at the port
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n)
      ready_seen <= 1'b0;
    else
      ready_seen <= cmd_ready;
  end

  assign cmd_accepted = cmd_valid_q & ready_seen;

  // Track packet boundaries
  // This state sees every accepted word and is reset by fab_rst_n alone, so
  // after rst_n it still knows how many words of a cut packet are to come.
  always_comb begin
    remaining_next = remaining;
    if (cmd_accepted) begin
      if (remaining == 4'd0)
        remaining_next = cmd_data_q[59:56];
      else
        remaining_next = remaining - 4'd1;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      remaining <= 4'd0;
      cut       <= 1'b0;
    end else begin
      remaining <= remaining_next;
      cut       <= (cut | cmd_blocked) & (remaining_next != 4'd0);
    end
  end

  // Drop the words of a packet cut by a reset
  assign word_write = cmd_accepted & ~cut & ~cmd_blocked;

  // Raise ready only with room for every word that may still arrive
  assign cmd_committed = cmd_used + word_write + cmd_ready;

  always_ff @(posedge fab_clk) begin
    if (fab_hold)
      cmd_ready <= 1'b0;
    else
      cmd_ready <= ~cmd_blocked & (cmd_committed < DEPTH[ADDR_BITS+1:0]);
  end

  gre_cdc_fifo #(.WIDTH(64), .ADDR_BITS(ADDR_BITS)) u_cmd_fifo (
    .wr_clk     (fab_clk),
    .wr_hold    (fab_hold),
    .wr_en      (word_write),
    .wr_data    (cmd_data_q),
    .wr_blocked (cmd_blocked),
    .wr_used    (cmd_used),
    .rd_clk     (clk),
    .rd_hold    (clk_hold),
    .rd_ready   (word_ready),
    .rd_valid   (word_valid),
    .rd_data    (word_data)
  );

  // Response FIFO, its output register is the response port
  gre_cdc_fifo #(.WIDTH(64), .ADDR_BITS(ADDR_BITS)) u_rsp_fifo (
    .wr_clk     (clk),
    .wr_hold    (clk_hold),
    .wr_en      (resp_write),
    .wr_data    (resp_data),
    .wr_blocked (resp_blocked),
    .wr_used    (rsp_used),
    .rd_clk     (fab_clk),
    .rd_hold    (fab_hold),
    .rd_ready   (rsp_ready),
    .rd_valid   (rsp_valid),
    .rd_data    (rsp_data)
  );

  assign resp_full = (rsp_used == DEPTH[ADDR_BITS:0]);

endmodule
