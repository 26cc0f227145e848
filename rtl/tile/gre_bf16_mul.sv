// BF16 product, significand and exponent
module gre_bf16_mul (
  input  logic [15:0] weight,
  input  logic [15:0] element,
  output logic        sign,
  output logic [9:0]  exponent,
  output logic [15:0] mantissa,
  output logic        nan,
  output logic        inf,
  output logic        zero
);

  logic [7:0] weight_exponent;
  logic [7:0] element_exponent;
  logic       weight_zero;
  logic       element_zero;
  logic       weight_max;
  logic       element_max;
  logic       weight_nan;
  logic       element_nan;

  // Classify operands
  assign weight_exponent = weight[14:7];
  assign element_exponent = element[14:7];
  assign weight_zero = weight_exponent == 8'd0;
  assign element_zero = element_exponent == 8'd0;
  assign weight_max = &weight_exponent;
  assign element_max = &element_exponent;
  assign weight_nan = weight_max & (|weight[6:0]);
  assign element_nan = element_max & (|element[6:0]);

  // Multiply significands, exact in 16 bits
  assign sign = weight[15] ^ element[15];
  assign mantissa = {1'b1, weight[6:0]} * {1'b1, element[6:0]};

  // Sum exponents with two guard bits, before normalization
  assign exponent = {2'b00, weight_exponent} + {2'b00, element_exponent} - 10'd127;

  // Flag NaN operands, infinity times zero and the remaining specials
  assign nan = weight_nan | element_nan | (weight_max & element_zero) | (element_max & weight_zero);
  assign inf = ~nan & (weight_max | element_max);
  assign zero = ~nan & ~inf & (weight_zero | element_zero);

endmodule
