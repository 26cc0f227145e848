// Bypass lemma of the tile
module tile_lemma (
  input wire         clk,
  input wire         rst_n,
  input wire         in_valid,
  input wire         in_evict,
  input wire         in_first,
  input wire [7:0]   in_slot,
  input wire [1:0]   in_bank,
  input wire [15:0]  in_weight,
  input wire [63:0]  in_data,
  input wire [127:0] free_word
);

  (* anyconst *) wire [7:0] tracked_slot;

  wire         s2_valid, s2_first, s2_evict, s3_valid, s3_select_bypass, s3_force_negative, s4_valid, s4_evict;
  wire [7:0]   s2_slot, s3_slot, s4_slot, s5_slot;
  wire [1:0]   s2_bank, s4_bank;
  wire [3:0]   s3_select_bank, s5_write;
  wire [511:0] bank_word, tracked_word;
  wire [127:0] result, sum_word;

  tile_single u_single (
    .clk (clk), .rst_n (rst_n),
    .in_valid (in_valid), .in_evict (in_evict), .in_first (in_first),
    .in_slot (in_slot), .in_bank (in_bank), .in_weight (in_weight), .in_data (in_data),
    .tracked_slot (tracked_slot), .free_word (free_word),
    .s2_valid (s2_valid), .s2_first (s2_first), .s2_evict (s2_evict), .s2_slot (s2_slot), .s2_bank (s2_bank),
    .s3_valid (s3_valid), .s3_slot (s3_slot), .s3_select_bank (s3_select_bank),
    .s3_select_bypass (s3_select_bypass), .s3_force_negative (s3_force_negative),
    .s4_slot (s4_slot), .s4_bank (s4_bank), .s4_valid (s4_valid), .s4_evict (s4_evict),
    .bank_word (bank_word), .result (result), .sum_word (sum_word),
    .s5_write (s5_write), .s5_slot (s5_slot), .tracked_word (tracked_word)
  );

  // Commands taken by the tile, and their history
  wire       taken = in_valid & rst_n;
  wire       tracked = taken & (in_slot == tracked_slot);
  reg        init = 1'b1;
  reg        taken_one = 1'b0;
  reg [1:0]  bank_one = 2'd0;
  reg [2:0]  feature_history = 3'd0;
  reg [5:0]  feature_banks = 6'd0;
  reg [3:0]  live = 4'd0;

  // A tracked word equal to the last sum: set when the sum is written to it,
  // cleared when the sum register takes a new value
  wire       result_enable = s4_valid & ~s4_evict;
  reg  [3:0] same = 4'd0;

  // Command of the tracked slot whose word matches an s4 stage without a
  // feature beat
  wire       stale_match = ~init & s2_valid & ~s2_first & (s2_slot == tracked_slot)
                         & (s4_slot == s2_slot) & (s4_bank == s2_bank) & ~result_enable;
  reg        stale_match_one = 1'b0;
  reg  [1:0] stale_bank_one = 2'd0;
  wire [127:0] stale_bank_word = bank_word[128*stale_bank_one +: 128];
  integer    b;

  always @(posedge clk) begin
    init <= 1'b0;
    taken_one <= taken;
    bank_one <= in_bank;
    feature_history <= {feature_history[1:0], taken & ~in_evict};
    feature_banks <= {feature_banks[3:0], in_bank};

    // Word of the tracked slot written since its last eviction
    if (!rst_n)
      live <= 4'd0;
    else if (tracked)
      live[in_bank] <= ~in_evict;

    for (b = 0; b < 4; b = b + 1)
      if (result_enable)
        same[b] <= 1'b0;
      else if (s5_write[b] && s5_slot == tracked_slot)
        same[b] <= 1'b1;

    stale_match_one <= stale_match;
    stale_bank_one <= s2_bank;
  end

  always @* begin
    // Power-up reset
    if (init)
      assume (!rst_n);

    // No two commands for one bank in consecutive cycles
    assume (!(taken && taken_one && in_bank == bank_one));

`ifndef NO_SCHEDULE_GAP
    // No command for a bank three cycles after a feature beat for it
    assume (!(taken && feature_history[2] && in_bank == feature_banks[5:4]));
`endif

    // A command that is not a first touch (an eviction of a touched word)
    // follows a feature beat for its word since the last eviction and reset
    if (tracked && !in_first)
      assume (live[in_bank]);

`ifdef COVER
    // Matched commands occur: feature beats and evictions of touched words
    cover (stale_match && !s2_evict);
    cover (stale_match && s2_evict);
    cover (stale_match_one && s3_valid);
`elsif CONTROL
    // The matched word holds the last sum, and neither changes this cycle
    if (stale_match) begin
      assert (same[s2_bank]);
      assert (!s5_write[s2_bank]);
    end
`else
    if (stale_match) begin
      assume (same[s2_bank]);
      assume (!s5_write[s2_bank]);
    end

    // A tracked word marked equal to the last sum holds it
    for (b = 0; b < 4; b = b + 1)
      if (same[b])
        assert (tracked_word[128*b +: 128] == result);

    // The bank word read for the matched command equals the last sum
    if (stale_match_one)
      assert (stale_bank_word == result);
`endif
  end

endmodule
