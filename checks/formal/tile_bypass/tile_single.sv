// Tile with its operand select
module tile_single (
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
  output logic         s2_valid,
  output logic         s2_first,
  output logic         s2_evict,
  output logic [7:0]   s2_slot,
  output logic [1:0]   s2_bank,
  output logic         s3_valid,
  output logic [7:0]   s3_slot,
  output logic [3:0]   s3_select_bank,
  output logic         s3_select_bypass,
  output logic         s3_force_negative,
  output logic [7:0]   s4_slot,
  output logic [1:0]   s4_bank,
  output logic         s4_valid,
  output logic         s4_evict,
  output logic [511:0] bank_word,
  output logic [127:0] result,
  output logic [127:0] sum_word,
  output logic [3:0]   s5_write,
  output logic [7:0]   s5_slot,
  output logic [511:0] tracked_word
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
    .ev_valid  (),
    .ev_data   ()
  );

  assign s2_valid = u_ref.s2_valid;
  assign s2_first = u_ref.s2_first;
  assign s2_evict = u_ref.s2_evict;
  assign s2_slot = u_ref.s2_slot;
  assign s2_bank = u_ref.s2_bank;
  assign s3_valid = u_ref.s3_valid;
  assign s3_slot = u_ref.s3_slot;
  assign s3_select_bank = u_ref.s3_select_bank;
  assign s3_select_bypass = u_ref.s3_select_bypass;
  assign s3_force_negative = u_ref.s3_force_negative;
  assign s4_slot = u_ref.s4_slot;
  assign s4_bank = u_ref.s4_bank;
  assign s4_valid = u_ref.s4_valid;
  assign s4_evict = u_ref.s4_evict;
  assign bank_word = {u_ref.bank_rdata[3], u_ref.bank_rdata[2], u_ref.bank_rdata[1], u_ref.bank_rdata[0]};
  assign result = u_ref.write_data;
  assign s5_write = u_ref.s5_write;
  assign s5_slot = u_ref.s5_slot;
  assign tracked_word = {u_ref.u_bank3.u_macro.tracked_word, u_ref.u_bank2.u_macro.tracked_word,
                         u_ref.u_bank1.u_macro.tracked_word, u_ref.u_bank0.u_macro.tracked_word};
  assign sum_word = {u_ref.gen_lane[3].u_lane.sum_word, u_ref.gen_lane[2].u_lane.sum_word,
                     u_ref.gen_lane[1].u_lane.sum_word, u_ref.gen_lane[0].u_lane.sum_word};

endmodule
