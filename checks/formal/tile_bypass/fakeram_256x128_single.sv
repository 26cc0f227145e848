// Accumulator bank with one tracked word
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] tracked_word;

  // Only the tracked slot's word is stored, and a read of any other slot
  // returns free_word. Writes and reads follow the behavioral model of the
  // bench's SRAM.
  always @(posedge clk) begin
    if (ce_in && we_in && addr_in == tile_single.tracked_slot)
      tracked_word <= wd_in;
    if (ce_in && !we_in)
      rd_out <= (addr_in == tile_single.tracked_slot) ? tracked_word : tile_single.free_word;
  end

endmodule
