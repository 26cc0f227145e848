// Accumulator bank with free reads
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  // Every read returns free_word, shared by every bank and both copies
  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= tile_pair.free_word;
  end

endmodule
