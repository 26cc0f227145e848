// Router alignment register
module gre_router (
  input  logic                clk,
  input  logic                rst_n,

  // Lookup results and the beat data
  input  logic                lr_valid,
  input  logic                lr_feature,
  input  logic [7:0]          lr_slot,
  input  logic [15:0]         lr_weight,
  input  logic [1:0]          lr_bank,
  input  logic                lr_first,
  input  logic                lr_ev_valid,
  input  logic [7:0]          lr_ev_slot,
  input  logic [1:0]          lr_ev_bank,
  input  logic                lr_ev_untouched,
  input  logic [255:0]        sd_data,

  // Tile command, broadcast to every tile
  output logic                tile_valid,
  output logic                tile_evict,
  output logic                tile_first,
  output logic [7:0]          tile_slot,
  output logic [1:0]          tile_bank,
  output logic [15:0]         tile_weight,
  output logic [255:0]        tile_data
);

  logic       feature_beat;
  logic       command_valid;
  logic       command_first;
  logic [7:0] command_slot;
  logic [1:0] command_bank;

  // Pick the tile command of this cycle
  // An eviction read only shares a cycle with a structure beat, so at most
  // one of the two reaches the tiles.
  assign feature_beat = lr_valid & lr_feature;
  assign command_valid = feature_beat | lr_ev_valid;
  assign command_first = lr_ev_valid ? lr_ev_untouched : lr_first;
  assign command_slot = lr_ev_valid ? lr_ev_slot : lr_slot;
  assign command_bank = lr_ev_valid ? lr_ev_bank : lr_bank;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tile_valid <= 1'b0;
    else
      tile_valid <= command_valid;
  end

  always_ff @(posedge clk) begin
    tile_evict <= lr_ev_valid;
    tile_first <= command_first;
    tile_slot <= command_slot;
    tile_bank <= command_bank;
    tile_weight <= lr_weight;
    tile_data <= sd_data;
  end

  // Check the bank schedule that the tiles rely on
  logic [3:0] used_one;
  logic [3:0] feature_one;
  logic [3:0] feature_two;
  logic [3:0] feature_three;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_one <= 4'd0;
      feature_one <= 4'd0;
      feature_two <= 4'd0;
      feature_three <= 4'd0;
    end else begin
      used_one <= tile_valid ? (4'd1 << tile_bank) : 4'd0;
      feature_one <= (tile_valid && !tile_evict) ? (4'd1 << tile_bank) : 4'd0;
      feature_two <= feature_one;
      feature_three <= feature_two;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(feature_beat && lr_ev_valid))
        else $error("gre_router: feature beat and eviction read in one cycle");
      assert (!tile_valid || !used_one[tile_bank])
        else $error("gre_router: bank %0d commanded in consecutive cycles", tile_bank);
      assert (!tile_valid || !feature_three[tile_bank])
        else $error("gre_router: bank %0d commanded three cycles after a feature beat", tile_bank);
    end
  end

endmodule
