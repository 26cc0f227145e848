// FP32 adder, addition, normalization and rounding
module gre_fp32_add_round (
  input  logic [23:0] big_mantissa,
  input  logic [26:0] small_mantissa,
  input  logic [7:0]  big_exponent,
  input  logic        big_sign,
  input  logic        subtract,
  input  logic [1:0]  special,
  input  logic        special_sign,
  output logic [31:0] result
);

  localparam logic [1:0] SPECIAL_NONE = 2'd0;
  localparam logic [1:0] SPECIAL_NAN = 2'd1;
  localparam logic [1:0] SPECIAL_INF = 2'd2;

  logic [27:0] big_operand;
  logic [27:0] small_operand;
  logic [27:0] sum;
  logic [28:0] sum_high_up;
  logic [27:0] sum_middle_up;
  logic [27:0] sum_low_up;
  logic        round_high;
  logic        round_middle;
  logic        round_low;
  logic [24:0] rounded_high;
  logic [24:0] rounded_middle;
  logic [24:0] rounded_low;
  logic [7:0]  exponent_plus2;
  logic [7:0]  exponent_plus1;
  logic [7:0]  exponent_minus1;
  logic [24:0] far_rounded;
  logic [7:0]  far_exponent;
  logic        overflow_plus2;
  logic        overflow_plus1;
  logic        underflow_minus1;
  logic        far_overflow;
  logic        far_underflow;
  logic [27:0] propagate;
  logic [27:0] generate_bit;
  logic [27:0] kill;
  logic [27:0] propagate_above;
  logic [27:0] generate_below;
  logic [27:0] kill_below;
  logic [27:0] indicator;
  logic [4:0]  predicted_zeros;
  logic [26:0] shifted;
  logic [26:0] normalized;
  logic        near;
  logic        near_underflow;
  logic [7:0]  near_exponent;
  logic        exact_zero;

  // Add or subtract the aligned significands, the smaller one already
  // complemented for a subtraction. The sticky bit takes part in the
  // subtraction so that rounding sees the right side of the halfway point.
  assign big_operand = {1'b0, big_mantissa, 3'd0};
  assign small_operand = {subtract, small_mantissa};
  assign sum = big_operand + small_operand + {27'd0, subtract};

  // Form the sum plus one unit at each possible rounding position alongside
  // the sum itself, so that no incrementer follows the adder
  assign sum_high_up = {1'b0, big_operand} + {1'b0, small_operand} + {28'd0, subtract} + 29'd16;
  assign sum_middle_up = big_operand + small_operand + {27'd0, subtract} + 28'd8;
  assign sum_low_up = big_operand + small_operand + {27'd0, subtract} + 28'd4;

  // Round in the window that the top bits select
  assign round_high = sum[3] & ((|sum[2:0]) | sum[4]);
  assign round_middle = sum[2] & ((|sum[1:0]) | sum[3]);
  assign round_low = sum[1] & (sum[0] | sum[2]);
  assign rounded_high = round_high ? sum_high_up[28:4] : {1'b0, sum[27:4]};
  assign rounded_middle = round_middle ? sum_middle_up[27:3] : {1'b0, sum[26:3]};
  assign rounded_low = round_low ? sum_low_up[26:2] : {1'b0, sum[25:2]};

  assign exponent_plus2 = big_exponent + 8'd2;
  assign exponent_plus1 = big_exponent + 8'd1;
  assign exponent_minus1 = big_exponent - 8'd1;

  // Check the range of every candidate exponent ahead of the selection
  assign overflow_plus2 = big_exponent >= 8'd253;
  assign overflow_plus1 = big_exponent >= 8'd254;
  assign underflow_minus1 = big_exponent == 8'd1;

  always_comb begin
    if (sum[27]) begin
      far_rounded = rounded_high;
      far_exponent = rounded_high[24] ? exponent_plus2 : exponent_plus1;
      far_overflow = rounded_high[24] ? overflow_plus2 : overflow_plus1;
      far_underflow = 1'b0;
    end else if (sum[26]) begin
      far_rounded = rounded_middle;
      far_exponent = rounded_middle[24] ? exponent_plus1 : big_exponent;
      far_overflow = rounded_middle[24] & overflow_plus1;
      far_underflow = 1'b0;
    end else begin
      far_rounded = rounded_low;
      far_exponent = rounded_low[24] ? big_exponent : exponent_minus1;
      far_overflow = 1'b0;
      far_underflow = ~rounded_low[24] & underflow_minus1;
    end
  end

  // Anticipate the leading one of a difference from the operands, in parallel
  // with the adder. The guess is exact or one place high, so a last one-bit
  // shift corrects it.
  assign propagate = big_operand ^ small_operand;
  assign generate_bit = big_operand & small_operand;
  assign kill = ~big_operand & ~small_operand;

  assign propagate_above = {1'b1, propagate[27:1]};
  assign generate_below = {generate_bit[26:0], 1'b0};
  assign kill_below = {kill[26:0], 1'b0};
  assign indicator = (propagate_above & ((generate_bit & ~kill_below) | (kill & ~generate_below)))
                   | (~propagate_above & ((kill & ~kill_below) | (generate_bit & ~generate_below)));

  always_comb begin
    predicted_zeros = 5'd26;
    for (int i = 0; i < 27; i++) begin
      if (indicator[i]) begin
        predicted_zeros = 5'(26 - i);
      end
    end
  end

  // Normalize a cancellation of two or more bits, which only occurs when the
  // exponents differ by at most one and is then exact
  assign near = ~(|sum[27:25]);
  assign shifted = sum[26:0] << predicted_zeros;
  assign normalized = shifted[26] ? shifted : {shifted[25:0], 1'b0};
  assign near_underflow = shifted[26] ? ({3'd0, predicted_zeros} >= big_exponent) : ({3'd0, predicted_zeros} >= big_exponent - 8'd1);
  assign near_exponent = big_exponent - {3'd0, predicted_zeros} - {7'd0, ~shifted[26]};
  assign exact_zero = ~(|sum);

  // Pack with overflow, underflow and exact cancellation
  always_comb begin
    if (special == SPECIAL_NAN) begin
      result = 32'h7FC0_0000;
    end else if (special == SPECIAL_INF) begin
      result = {special_sign, 8'hFF, 23'd0};
    end else if (special != SPECIAL_NONE) begin
      result = {special_sign, 31'd0};
    end else if (exact_zero) begin
      result = 32'd0;
    end else if (near) begin
      result = near_underflow ? {big_sign, 31'd0} : {big_sign, near_exponent, normalized[25:3]};
    end else if (far_overflow) begin
      result = {big_sign, 8'hFF, 23'd0};
    end else if (far_underflow) begin
      result = {big_sign, 31'd0};
    end else begin
      result = {big_sign, far_exponent, far_rounded[22:0]};
    end
  end

endmodule
