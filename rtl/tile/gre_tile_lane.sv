// Reduce tile lane
module gre_tile_lane (
  input  logic        clk,
  input  logic        product_enable,
  input  logic        operand_enable,
  input  logic        align_enable,
  input  logic        result_enable,
  input  logic [15:0] weight,
  input  logic [15:0] element,
  input  logic [31:0] bank_word0,
  input  logic [31:0] bank_word1,
  input  logic [31:0] bank_word2,
  input  logic [31:0] bank_word3,
  input  logic [3:0]  select_bank,
  input  logic        select_bypass,
  input  logic        force_negative,
  output logic [15:0] evict_half,
  output logic [31:0] result
);

  logic        product_sign;
  logic [9:0]  product_exponent;
  logic [15:0] product_mantissa;
  logic        product_nan;
  logic        product_inf;
  logic        product_zero;
  logic        product_sign_q;
  logic [9:0]  product_exponent_q;
  logic [15:0] product_mantissa_q;
  logic        product_nan_q;
  logic        product_inf_q;
  logic        product_zero_q;
  logic        packed_sign;
  logic [7:0]  packed_exponent;
  logic [15:0] packed_mantissa;
  logic        packed_zero;
  logic        packed_inf;
  logic        packed_nan;
  logic [4:0]  packed_sticky_limit;
  logic [4:0]  operand_sticky_limit;
  logic        operand_sign;
  logic [7:0]  operand_exponent;
  logic [15:0] operand_mantissa;
  logic        operand_zero;
  logic        operand_inf;
  logic        operand_nan;
  logic [31:0] sum_word;
  logic [23:0] big_mantissa;
  logic [26:0] small_mantissa;
  logic [7:0]  big_exponent;
  logic        big_sign;
  logic        subtract;
  logic [1:0]  special;
  logic        special_sign;
  logic [23:0] big_mantissa_q;
  logic [26:0] small_mantissa_q;
  logic [7:0]  big_exponent_q;
  logic        big_sign_q;
  logic        subtract_q;
  logic [1:0]  special_q;
  logic        special_sign_q;
  logic [31:0] sum_result;

  // Cycle 1: significand product and exponent sum
  gre_bf16_mul u_mul (
    .weight   (weight),
    .element  (element),
    .sign     (product_sign),
    .exponent (product_exponent),
    .mantissa (product_mantissa),
    .nan      (product_nan),
    .inf      (product_inf),
    .zero     (product_zero)
  );

  always_ff @(posedge clk) begin
    if (product_enable) begin
      product_sign_q <= product_sign;
      product_exponent_q <= product_exponent;
      product_mantissa_q <= product_mantissa;
      product_nan_q <= product_nan;
      product_inf_q <= product_inf;
      product_zero_q <= product_zero;
    end
  end

  // Cycle 2: normalize and classify the product ahead of the bank data
  gre_bf16_mul_pack u_pack (
    .sign             (product_sign_q),
    .exponent         (product_exponent_q),
    .mantissa         (product_mantissa_q),
    .nan              (product_nan_q),
    .inf              (product_inf_q),
    .zero             (product_zero_q),
    .product_sign     (packed_sign),
    .product_exponent (packed_exponent),
    .product_mantissa (packed_mantissa),
    .product_zero     (packed_zero),
    .product_inf      (packed_inf),
    .product_nan      (packed_nan),
    .sticky_limit     (packed_sticky_limit)
  );

  always_ff @(posedge clk) begin
    if (operand_enable) begin
      operand_sign <= packed_sign;
      operand_exponent <= packed_exponent;
      operand_mantissa <= packed_mantissa;
      operand_zero <= packed_zero;
      operand_inf <= packed_inf;
      operand_nan <= packed_nan;
      operand_sticky_limit <= packed_sticky_limit;
    end
  end

  // Cycle 3: select the bank word or the sum two beats ahead. A first touch
  // adds the product to -0, which returns the product unchanged.
  assign sum_word = ({32{select_bank[0]}} & bank_word0)
                  | ({32{select_bank[1]}} & bank_word1)
                  | ({32{select_bank[2]}} & bank_word2)
                  | ({32{select_bank[3]}} & bank_word3)
                  | ({32{select_bypass}} & result)
                  | {force_negative, 31'd0};

  gre_bf16_round u_round (
    .word (sum_word),
    .half (evict_half)
  );

  gre_fp32_add_align u_align (
    .product_sign     (operand_sign),
    .product_exponent (operand_exponent),
    .product_mantissa (operand_mantissa),
    .product_zero     (operand_zero),
    .product_inf      (operand_inf),
    .product_nan      (operand_nan),
    .product_sticky_limit (operand_sticky_limit),
    .sum_word         (sum_word),
    .big_mantissa     (big_mantissa),
    .small_mantissa   (small_mantissa),
    .big_exponent     (big_exponent),
    .big_sign         (big_sign),
    .subtract         (subtract),
    .special          (special),
    .special_sign     (special_sign)
  );

  always_ff @(posedge clk) begin
    if (align_enable) begin
      big_mantissa_q <= big_mantissa;
      small_mantissa_q <= small_mantissa;
      big_exponent_q <= big_exponent;
      big_sign_q <= big_sign;
      subtract_q <= subtract;
      special_q <= special;
      special_sign_q <= special_sign;
    end
  end

  // Cycle 4: add, normalize and round
  gre_fp32_add_round u_add_round (
    .big_mantissa   (big_mantissa_q),
    .small_mantissa (small_mantissa_q),
    .big_exponent   (big_exponent_q),
    .big_sign       (big_sign_q),
    .subtract       (subtract_q),
    .special        (special_q),
    .special_sign   (special_sign_q),
    .result         (sum_result)
  );

  always_ff @(posedge clk) begin
    if (result_enable) begin
      result <= sum_result;
    end
  end

endmodule
