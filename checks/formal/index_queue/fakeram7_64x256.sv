// Behavioral model of fakeram7_64x256
// Writes overwrite the word, read data holds while the macro is idle, and a
// write leaves the read data unchanged. The kit's own model ORs writes into
// the old word and drives X when not read, so it cannot stand in for the macro.
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0] addr_in,
  input             we_in,
  input      [255:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [255:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
