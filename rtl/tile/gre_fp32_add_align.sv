// FP32 adder, operand swap and alignment
module gre_fp32_add_align (
  input  logic        product_sign,
  input  logic [7:0]  product_exponent,
  input  logic [15:0] product_mantissa,
  input  logic        product_zero,
  input  logic        product_inf,
  input  logic        product_nan,
  input  logic [4:0]  product_sticky_limit,
  input  logic [31:0] sum_word,
  output logic [23:0] big_mantissa,
  output logic [26:0] small_mantissa,
  output logic [7:0]  big_exponent,
  output logic        big_sign,
  output logic        subtract,
  output logic [1:0]  special,
  output logic        special_sign
);

  localparam logic [1:0] SPECIAL_NONE = 2'd0;
  localparam logic [1:0] SPECIAL_NAN = 2'd1;
  localparam logic [1:0] SPECIAL_INF = 2'd2;
  localparam logic [1:0] SPECIAL_ZERO = 2'd3;

  logic        sum_sign;
  logic [7:0]  sum_exponent;
  logic [22:0] sum_fraction;
  logic        sum_zero;
  logic        sum_inf;
  logic        sum_nan;
  logic [23:0] sum_mantissa;
  logic [23:0] product_wide;
  logic [4:0]  sum_trailing_zeros;
  logic [8:0]  product_minus_sum;
  logic [8:0]  sum_minus_product;
  logic        fraction_greater;
  logic        swap;
  logic [4:0]  sum_shift;
  logic [4:0]  product_shift;
  logic        sum_far;
  logic        product_far;
  logic [25:0] sum_aligned;
  logic        sum_sticky;
  logic [25:0] product_aligned;
  logic        product_sticky;
  logic [26:0] small_aligned;

  // Unpack the accumulator word and flush a zero exponent
  assign sum_sign = sum_word[31];
  assign sum_exponent = sum_word[30:23];
  assign sum_fraction = sum_word[22:0];
  assign sum_zero = sum_exponent == 8'd0;
  assign sum_inf = (&sum_exponent) & ~(|sum_fraction);
  assign sum_nan = (&sum_exponent) & (|sum_fraction);
  assign sum_mantissa = {~sum_zero, sum_fraction & {23{~sum_zero}}};
  assign product_wide = {product_mantissa, 8'd0};

  always_comb begin
    sum_trailing_zeros = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (sum_fraction[i]) begin
        sum_trailing_zeros = 5'(i);
      end
    end
  end

  // Align both ways at once and choose at the end, so that the operand swap
  // stays off the path from the bank data through the shifter
  assign product_minus_sum = {1'b0, product_exponent} - {1'b0, sum_exponent};
  assign sum_minus_product = {1'b0, sum_exponent} - {1'b0, product_exponent};

  // Shift by the low five bits of the distance, which a short subtraction
  // gives early, and clear the result at the end when the distance is 32 or more
  assign sum_shift = product_exponent[4:0] - sum_exponent[4:0];
  assign product_shift = sum_exponent[4:0] - product_exponent[4:0];
  assign sum_far = |product_minus_sum[7:5];
  assign product_far = |sum_minus_product[7:5];
  assign sum_aligned = {sum_mantissa, 2'b00} >> sum_shift;
  assign sum_sticky = ~sum_zero & (product_minus_sum[7:0] > {3'd0, sum_trailing_zeros + 5'd2});
  assign product_aligned = {product_wide, 2'b00} >> product_shift;
  assign product_sticky = ~product_zero & (sum_minus_product[7:0] > {3'd0, product_sticky_limit});

  // Order the operands by magnitude so that a difference is never negative
  assign fraction_greater = sum_fraction > {product_mantissa[14:0], 8'd0};
  assign swap = product_minus_sum[8] | ((product_minus_sum[7:0] == 8'd0) & fraction_greater);

  assign big_mantissa = swap ? sum_mantissa : product_wide;
  // Complement the smaller operand here for a subtraction, to keep the
  // high-fanout subtract control off the start of the adder
  assign small_aligned = swap ? {product_aligned & {26{~product_far}}, product_sticky} : {sum_aligned & {26{~sum_far}}, sum_sticky};
  assign small_mantissa = small_aligned ^ {27{subtract}};
  assign big_exponent = swap ? sum_exponent : product_exponent;
  assign big_sign = swap ? sum_sign : product_sign;
  assign subtract = product_sign ^ sum_sign;

  // Resolve NaN, infinity and a pair of zeros
  always_comb begin
    special = SPECIAL_NONE;
    special_sign = 1'b0;
    if (product_nan | sum_nan | (product_inf & sum_inf & subtract)) begin
      special = SPECIAL_NAN;
    end else if (product_inf | sum_inf) begin
      special = SPECIAL_INF;
      special_sign = product_inf ? product_sign : sum_sign;
    end else if (product_zero & sum_zero) begin
      special = SPECIAL_ZERO;
      special_sign = product_sign & sum_sign;
    end
  end

endmodule
