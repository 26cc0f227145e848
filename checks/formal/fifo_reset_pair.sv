// Crossing FIFO against a changed copy
module fifo_reset_pair (
  input  logic       clk,
  input  logic       fab_clk,
  input  logic       rst_n,
  input  logic       fab_rst_n,
  input  logic       wr_en,
  input  logic [7:0] wr_data,
  input  logic       rd_ready,
  output logic       ref_blocked,
  output logic       changed_blocked,
  output logic [2:0] ref_used,
  output logic [2:0] changed_used,
  output logic       ref_valid,
  output logic       changed_valid,
  output logic [7:0] ref_data,
  output logic [7:0] changed_data
);

  logic clk_rst_n;
  logic clk_fab_rst_n;
  logic fab_own_rst_n;
  logic fab_clk_rst_n;
  logic clk_hold;
  logic fab_hold;

  // Reset synchronizers and holds, wired as in giau_gre
  gre_reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (clk_rst_n)
  );

  gre_reset_sync u_clk_fab_reset (
    .clk       (clk),
    .rst_n_in  (fab_rst_n),
    .test_mode (1'b0),
    .rst_n_out (clk_fab_rst_n)
  );

  gre_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .test_mode (1'b0),
    .rst_n_out (fab_own_rst_n)
  );

  gre_reset_sync u_fab_clk_reset (
    .clk       (fab_clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (fab_clk_rst_n)
  );

  assign clk_hold = ~(clk_rst_n & clk_fab_rst_n);
  assign fab_hold = ~(fab_own_rst_n & fab_clk_rst_n);

  // Response FIFO, clk to fab_clk
  gre_cdc_fifo #(.WIDTH(8), .ADDR_BITS(2)) u_ref (
    .wr_clk     (clk),
    .wr_hold    (clk_hold),
    .wr_en      (wr_en),
    .wr_data    (wr_data),
    .wr_blocked (ref_blocked),
    .wr_used    (ref_used),
    .rd_clk     (fab_clk),
    .rd_hold    (fab_hold),
    .rd_ready   (rd_ready),
    .rd_valid   (ref_valid),
    .rd_data    (ref_data)
  );

  gre_cdc_fifo_changed #(.WIDTH(8), .ADDR_BITS(2)) u_changed (
    .wr_clk     (clk),
    .wr_hold    (clk_hold),
    .wr_en      (wr_en),
    .wr_data    (wr_data),
    .wr_blocked (changed_blocked),
    .wr_used    (changed_used),
    .rd_clk     (fab_clk),
    .rd_hold    (fab_hold),
    .rd_ready   (rd_ready),
    .rd_valid   (changed_valid),
    .rd_data    (changed_data)
  );

endmodule
