// Original and changed tile
module tile_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_evict,
  input  logic         in_first,
  input  logic [7:0]   in_slot,
  input  logic [1:0]   in_bank,
  input  logic [15:0]  in_weight,
  input  logic [63:0]  in_data,
  input  logic [7:0]   tracked_slot,
  input  logic [127:0] free_word,
  output logic         ref_ev_valid,
  output logic         mut_ev_valid,
  output logic [63:0]  ref_ev_data,
  output logic [63:0]  mut_ev_data,
  output logic [3:0]   ref_write,
  output logic [3:0]   mut_write,
  output logic [7:0]   ref_write_slot,
  output logic [7:0]   mut_write_slot,
  output logic [127:0] ref_write_data,
  output logic [127:0] mut_write_data,
  output logic         ref_s2_valid,
  output logic         ref_s2_first,
  output logic [7:0]   ref_s2_slot,
  output logic [1:0]   ref_s2_bank,
  output logic         ref_s4_valid,
  output logic         ref_s4_evict,
  output logic [7:0]   ref_s4_slot,
  output logic [1:0]   ref_s4_bank,
  output logic [511:0] ref_bank_word,
  output logic         ref_s1_valid,
  output logic         ref_s1_evict,
  output logic [1:0]   ref_s1_bank,
  output logic         ref_s2_evict,
  output logic         ref_s3_valid,
  output logic         ref_s3_evict,
  output logic [1:0]   ref_s3_bank,
  output logic [3:0]   ref_read_enable,
  output logic [127:0] ref_sum_word,
  output logic [127:0] mut_sum_word,
  output logic         state_equal,
  output logic         state_match
);

  gre_tile u_ref (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'd0),
    .scan_out  (),
    .in_valid  (in_valid),
    .in_evict  (in_evict),
    .in_first  (in_first),
    .in_slot   (in_slot),
    .in_bank   (in_bank),
    .in_weight (in_weight),
    .in_data   (in_data),
    .ev_valid  (ref_ev_valid),
    .ev_data   (ref_ev_data)
  );

  gre_tile_mutant u_mut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'd0),
    .scan_out  (),
    .in_valid  (in_valid),
    .in_evict  (in_evict),
    .in_first  (in_first),
    .in_slot   (in_slot),
    .in_bank   (in_bank),
    .in_weight (in_weight),
    .in_data   (in_data),
    .ev_valid  (mut_ev_valid),
    .ev_data   (mut_ev_data)
  );

  // Bank write ports of both copies
  assign ref_write = u_ref.s5_write;
  assign mut_write = u_mut.s5_write;
  assign ref_write_slot = u_ref.s5_slot;
  assign mut_write_slot = u_mut.s5_slot;
  assign ref_write_data = u_ref.write_data;
  assign mut_write_data = u_mut.write_data;

  // Operand select of the original copy
  assign ref_s2_valid = u_ref.s2_valid;
  assign ref_s2_first = u_ref.s2_first;
  assign ref_s2_slot = u_ref.s2_slot;
  assign ref_s2_bank = u_ref.s2_bank;
  assign ref_s4_valid = u_ref.s4_valid;
  assign ref_s4_evict = u_ref.s4_evict;
  assign ref_s4_slot = u_ref.s4_slot;
  assign ref_s4_bank = u_ref.s4_bank;
  assign ref_bank_word = {u_ref.bank_rdata[3], u_ref.bank_rdata[2], u_ref.bank_rdata[1], u_ref.bank_rdata[0]};

  // Adder operand of both copies
  assign ref_s1_valid = u_ref.s1_valid;
  assign ref_s1_evict = u_ref.s1_evict;
  assign ref_s1_bank = u_ref.s1_bank;
  assign ref_s2_evict = u_ref.s2_evict;
  assign ref_s3_valid = u_ref.s3_valid;
  assign ref_s3_evict = u_ref.s3_evict;
  assign ref_s3_bank = u_ref.s3_bank;
  assign ref_read_enable = u_ref.read_enable;
  assign ref_sum_word = {u_ref.gen_lane[3].u_lane.sum_word, u_ref.gen_lane[2].u_lane.sum_word,
                         u_ref.gen_lane[1].u_lane.sum_word, u_ref.gen_lane[0].u_lane.sum_word};
  assign mut_sum_word = {u_mut.gen_lane[3].u_lane.sum_word, u_mut.gen_lane[2].u_lane.sum_word,
                         u_mut.gen_lane[1].u_lane.sum_word, u_mut.gen_lane[0].u_lane.sum_word};

  // FLOP COMPARISONS

endmodule
