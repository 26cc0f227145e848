// FP32 to BF16 rounding
module gre_bf16_round (
  input  logic [31:0] word,
  output logic [15:0] half
);

  logic nan;
  logic round_up;

  assign nan = (&word[30:23]) & (|word[22:0]);

  // Round to nearest even on the lower half; a carry into the exponent gives infinity
  assign round_up = word[15] & ((|word[14:0]) | word[16]);

  assign half = nan ? 16'h7FC0 : word[31:16] + {15'd0, round_up};

endmodule
