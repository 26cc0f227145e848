// Port equivalence under the reset rules
module fifo_reset_equiv (
  input wire       clk,
  input wire       fab_clk,
  input wire       rst_n,
  input wire       fab_rst_n,
  input wire       wr_en,
  input wire [7:0] wr_data,
  input wire       rd_ready
);

  wire       ref_blocked;
  wire       changed_blocked;
  wire [2:0] ref_used;
  wire [2:0] changed_used;
  wire       ref_valid;
  wire       changed_valid;
  wire [7:0] ref_data;
  wire [7:0] changed_data;

  fifo_reset_pair u_pair (
    .clk             (clk),
    .fab_clk         (fab_clk),
    .rst_n           (rst_n),
    .fab_rst_n       (fab_rst_n),
    .wr_en           (wr_en),
    .wr_data         (wr_data),
    .rd_ready        (rd_ready),
    .ref_blocked     (ref_blocked),
    .changed_blocked (changed_blocked),
    .ref_used        (ref_used),
    .changed_used    (changed_used),
    .ref_valid       (ref_valid),
    .changed_valid   (changed_valid),
    .ref_data        (ref_data),
    .changed_data    (changed_data)
  );

  // Edges and reset lengths on the solver's step
  (* gclk *) reg step_clock;
  reg       first_step = 1'b1;
  reg       clk_before;
  reg       fab_clk_before;
  reg       rst_n_before;
  reg       fab_rst_n_before;
  reg [1:0] clk_edges_since_fab;
  reg [1:0] fab_edges_since_clk;
  reg [4:0] rst_n_length;
  reg [4:0] fab_rst_n_length;
  reg       compared = 1'b0;
  wire      clk_rise = clk & ~clk_before;
  wire      fab_rise = fab_clk & ~fab_clk_before;

  always @(posedge step_clock) begin
    first_step <= 1'b0;
    clk_before <= clk;
    fab_clk_before <= fab_clk;
    rst_n_before <= rst_n;
    fab_rst_n_before <= fab_rst_n;
    if (first_step) begin
      clk_edges_since_fab <= 2'd0;
      fab_edges_since_clk <= 2'd0;
      rst_n_length <= 5'd0;
      fab_rst_n_length <= 5'd0;
    end else begin
      clk_edges_since_fab <= fab_rise ? 2'd0 : clk_edges_since_fab + clk_rise;
      fab_edges_since_clk <= clk_rise ? 2'd0 : fab_edges_since_clk + fab_rise;
      rst_n_length <= rst_n ? 5'd0 : rst_n_length + (fab_rise && rst_n_length != 5'd31);
      fab_rst_n_length <= fab_rst_n ? 5'd0 : fab_rst_n_length + (fab_rise && fab_rst_n_length != 5'd31);
    end
    if (!first_step && rst_n && fab_rst_n)
      compared <= 1'b1;
  end

  always @* begin

    // Power-up with both resets asserted
    if (first_step)
      assume (!rst_n && !fab_rst_n && !clk && !fab_clk);

    // 800 and 600 MHz at any phase: one or two clk edges between fab_clk edges, at most one fab_clk edge
    // between clk edges, never both on one step
    if (!first_step) begin
      assume (!(clk_rise && fab_rise));
      assume (clk_edges_since_fab + clk_rise <= 2);
      assume (!(fab_rise && clk_edges_since_fab == 2'd0));
      assume (fab_edges_since_clk + fab_rise <= 1);
    end

    // Each reset held for at least 16 fab_clk cycles
    if (!first_step && !rst_n_before && rst_n_length < 16)
      assume (!rst_n);
    if (!first_step && !fab_rst_n_before && fab_rst_n_length < 16)
      assume (!fab_rst_n);

    // What the engine and the response port see, once the power-up reset has ended
    if (compared) begin
      assert (ref_blocked == changed_blocked);
      assert (ref_blocked || (ref_used == 3'd4) == (changed_used == 3'd4));
      assert (ref_valid == changed_valid);
      assert (!ref_valid || ref_data == changed_data);
    end
  end

endmodule
