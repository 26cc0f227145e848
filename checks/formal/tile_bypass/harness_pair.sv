// Tile pair equivalence
module tile_pair_equiv (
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

  wire         ref_ev_valid, mut_ev_valid;
  wire [63:0]  ref_ev_data, mut_ev_data;
  wire [3:0]   ref_write, mut_write;
  wire [7:0]   ref_write_slot, mut_write_slot;
  wire [127:0] ref_write_data, mut_write_data;
  wire         ref_s2_valid, ref_s2_first, ref_s4_valid, ref_s4_evict;
  wire [7:0]   ref_s2_slot, ref_s4_slot;
  wire [1:0]   ref_s2_bank, ref_s4_bank;
  wire [511:0] ref_bank_word;
  wire         state_equal, state_match;
  wire         ref_s1_valid, ref_s1_evict, ref_s2_evict, ref_s3_valid, ref_s3_evict;
  wire [1:0]   ref_s1_bank, ref_s3_bank;
  wire [3:0]   ref_read_enable;
  wire [127:0] ref_sum_word, mut_sum_word;

  tile_pair u_pair (
    .clk (clk), .rst_n (rst_n),
    .in_valid (in_valid), .in_evict (in_evict), .in_first (in_first),
    .in_slot (in_slot), .in_bank (in_bank), .in_weight (in_weight), .in_data (in_data),
    .tracked_slot (8'd0), .free_word (free_word),
    .ref_ev_valid (ref_ev_valid), .mut_ev_valid (mut_ev_valid),
    .ref_ev_data (ref_ev_data), .mut_ev_data (mut_ev_data),
    .ref_write (ref_write), .mut_write (mut_write),
    .ref_write_slot (ref_write_slot), .mut_write_slot (mut_write_slot),
    .ref_write_data (ref_write_data), .mut_write_data (mut_write_data),
    .ref_s2_valid (ref_s2_valid), .ref_s2_first (ref_s2_first),
    .ref_s2_slot (ref_s2_slot), .ref_s2_bank (ref_s2_bank),
    .ref_s4_valid (ref_s4_valid), .ref_s4_evict (ref_s4_evict),
    .ref_s4_slot (ref_s4_slot), .ref_s4_bank (ref_s4_bank),
    .ref_bank_word (ref_bank_word), .state_equal (state_equal),
    .state_match (state_match),
    .ref_s1_valid (ref_s1_valid), .ref_s1_evict (ref_s1_evict), .ref_s1_bank (ref_s1_bank),
    .ref_s2_evict (ref_s2_evict), .ref_s3_valid (ref_s3_valid), .ref_s3_evict (ref_s3_evict),
    .ref_s3_bank (ref_s3_bank), .ref_read_enable (ref_read_enable),
    .ref_sum_word (ref_sum_word), .mut_sum_word (mut_sum_word)
  );

  // Commands taken by the tile, and their history
  wire       taken = in_valid & rst_n;
  reg        init = 1'b1;
  reg        taken_one = 1'b0;
  reg [1:0]  bank_one = 2'd0;
  reg [2:0]  feature_history = 3'd0;
  reg [5:0]  feature_banks = 6'd0;

  // Command whose word matches an s4 stage without a feature beat, in any slot
  wire       stale_match = ~init & ref_s2_valid & ~ref_s2_first
                         & (ref_s4_slot == ref_s2_slot) & (ref_s4_bank == ref_s2_bank)
                         & ~(ref_s4_valid & ~ref_s4_evict);
  reg        stale_match_one = 1'b0;
  reg  [1:0] stale_bank_one = 2'd0;
  wire [127:0] stale_bank_word = ref_bank_word[128*stale_bank_one +: 128];

  always @(posedge clk) begin
    init <= 1'b0;
    taken_one <= taken;
    bank_one <= in_bank;
    feature_history <= {feature_history[1:0], taken & ~in_evict};
    feature_banks <= {feature_banks[3:0], in_bank};
    stale_match_one <= stale_match;
    stale_bank_one <= ref_s2_bank;
  end

  always @* begin
    // Power-up reset, from one power-up state in both copies
    if (init) begin
      assume (!rst_n);
      assume (state_equal);
    end

    // No two commands for one bank in consecutive cycles
    assume (!(taken && taken_one && in_bank == bank_one));

    // No command for a bank three cycles after a feature beat for it
    assume (!(taken && feature_history[2] && in_bank == feature_banks[5:4]));

`ifndef NO_LEMMA
    // Lemma proved on the original tile for every slot (harness_lemma.sv)
    if (stale_match_one)
      assume (stale_bank_word == ref_write_data);
`endif

`ifdef COVER
    // The copies select different operands, and eviction results leave
    if (stale_match_one && ref_s3_valid)
      cover (ref_sum_word != 128'd0);
    cover (ref_ev_valid && ref_ev_data != 64'd0);
`endif

    if (!init) begin
      // Eviction results
      assert (ref_ev_valid == mut_ev_valid);
      if (ref_ev_valid)
        assert (ref_ev_data[`LANE_BITS16] == mut_ev_data[`LANE_BITS16]);

      // Bank writes
      assert (ref_write == mut_write);
      if (ref_write != 4'd0) begin
        assert (ref_write_slot == mut_write_slot);
        assert (ref_write_data[`LANE_BITS32] == mut_write_data[`LANE_BITS32]);
      end
`ifdef INDUCT

      // Strengthening for induction: the copies differ only in the operand
      // select and the bank read data, and give the adders the same operand
      assert (state_match);
      if (ref_s3_valid)
        assert (ref_sum_word == mut_sum_word);

      // The pipeline holds the commands of the input history
      if (ref_s1_valid)
        assert (taken_one && bank_one == ref_s1_bank);
      if (ref_s1_valid && !ref_s1_evict)
        assert (feature_history[0] && feature_banks[1:0] == ref_s1_bank);
      if (ref_s2_valid && !ref_s2_evict)
        assert (feature_history[1] && feature_banks[3:2] == ref_s2_bank);
      if (ref_s3_valid && !ref_s3_evict)
        assert (feature_history[2] && feature_banks[5:4] == ref_s3_bank);

      // No bank is read and written in one cycle
      assert ((ref_read_enable & ref_write) == 4'd0);
`endif
    end
  end

endmodule
