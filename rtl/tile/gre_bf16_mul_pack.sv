// BF16 product normalization
module gre_bf16_mul_pack (
  input  logic        sign,
  input  logic [9:0]  exponent,
  input  logic [15:0] mantissa,
  input  logic        nan,
  input  logic        inf,
  input  logic        zero,
  output logic        product_sign,
  output logic [7:0]  product_exponent,
  output logic [15:0] product_mantissa,
  output logic        product_zero,
  output logic        product_inf,
  output logic        product_nan,
  output logic [4:0]  sticky_limit
);

  logic [9:0]  normal_exponent;
  logic        overflow;
  logic        underflow;
  logic [15:0] normal_mantissa;
  logic [4:0]  trailing_zeros;

  // Normalize; the exponent carries two guard bits so neither range end wraps
  assign normal_exponent = exponent + {9'd0, mantissa[15]};
  assign normal_mantissa = mantissa[15] ? mantissa : {mantissa[14:0], 1'b0};
  assign overflow = ~normal_exponent[9] & (normal_exponent[8] | (&normal_exponent[7:0]));
  assign underflow = normal_exponent[9] | (normal_exponent == 10'd0);

  // Apply the special cases
  assign product_nan = nan;
  assign product_inf = inf | (~nan & ~zero & overflow);
  assign product_zero = zero | (~nan & ~inf & underflow);
  assign product_sign = nan ? 1'b0 : sign;

  always_comb begin
    if (product_nan | product_inf) begin
      product_exponent = 8'hFF;
    end else if (product_zero) begin
      product_exponent = 8'h00;
    end else begin
      product_exponent = normal_exponent[7:0];
    end
  end

  assign product_mantissa = (product_zero | product_inf) ? 16'd0 : normal_mantissa;

  // Count trailing zeros of the 24-bit significand, plus the two guard bits.
  // An aligned product loses a set bit exactly when its shift exceeds this.
  always_comb begin
    trailing_zeros = 5'd23;
    for (int i = 15; i >= 0; i--) begin
      if (normal_mantissa[i]) begin
        trailing_zeros = 5'(i + 8);
      end
    end
  end

  assign sticky_limit = trailing_zeros + 5'd2;

endmodule
