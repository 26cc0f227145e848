// Single-port RAM, fakeram_256x64
module gre_ram_256x64 (
  input  logic             clk,
  input  logic             rd_en,
  input  logic             wr_en,
  input  logic [7:0]   addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (rd_en | wr_en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // Check one access per cycle
  always_ff @(posedge clk) begin
    assert (!(rd_en && wr_en))
      else $error("gre_ram_256x64: read and write in one cycle");
  end

endmodule
