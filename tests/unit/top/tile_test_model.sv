// Test model of the reduce tile
module gre_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        in_valid,
  input  logic        in_evict,
  input  logic        in_first,
  input  logic [7:0]  in_slot,
  input  logic [1:0]  in_bank,
  input  logic [15:0] in_weight,
  input  logic [63:0] in_data,
  output logic        ev_valid,
  output logic [63:0] ev_data
);

  // A feature beat is stored on first touch and XORed in otherwise, so an
  // evicted row is the XOR of its feature rows. Results leave six cycles
  // after the command, as in the tile.
  logic [63:0] bank_word [256][4];
  logic        delay_valid [6];
  logic [63:0] delay_data [6];

  assign scan_out = 4'd0;
  assign ev_valid = delay_valid[5];
  assign ev_data = delay_data[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 6; i++)
        delay_valid[i] <= 1'b0;
    end else begin
      delay_valid[0] <= in_valid & in_evict;
      delay_data[0] <= in_first ? 64'd0 : bank_word[in_slot][in_bank];
      for (int i = 1; i < 6; i++) begin
        delay_valid[i] <= delay_valid[i-1];
        delay_data[i] <= delay_data[i-1];
      end
      if (in_valid && !in_evict)
        bank_word[in_slot][in_bank] <= in_first ? in_data : (bank_word[in_slot][in_bank] ^ in_data);
    end
  end

endmodule
