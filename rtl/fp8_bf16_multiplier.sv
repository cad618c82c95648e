// FP8 by BF16 multiplier

module fp8_bf16_multiplier (
  input  logic [7:0]  factor,
  input  logic [15:0] element,
  output logic        product_sign,
  output logic        product_nan,
  output logic        product_inf,
  output logic        product_zero,
  output logic [9:0]  product_exponent,
  output logic [10:0] product_fraction
);

  logic        factor_zero;
  logic        factor_nan;
  logic        element_zero;
  logic        element_top;
  logic        element_nan;
  logic        element_inf;
  logic [11:0] significand;
  logic        carry;

  // Classify operands
  assign factor_zero = factor[6:3] == 4'd0;
  assign factor_nan = factor[6:0] == 7'h7F;
  assign element_zero = element[14:7] == 8'd0;
  assign element_top = element[14:7] == 8'hFF;
  assign element_nan = element_top & (element[6:0] != 7'd0);
  assign element_inf = element_top & (element[6:0] == 7'd0);

  // Multiply significands exactly
  assign significand = {1'b1, factor[2:0]} * {1'b1, element[6:0]};
  assign carry = significand[11];

  // Normalise to one integer bit
  assign product_fraction = carry ? significand[10:0] : {significand[9:0], 1'b0};

  // Keep the exponent in ten bits with the FP32 bias, because a product can leave the FP32 range.
  assign product_exponent = {6'd0, factor[6:3]} + {2'd0, element[14:7]} + {9'd0, carry} - 10'd7;

  // Flag special values
  assign product_sign = factor[7] ^ element[15];
  assign product_nan = factor_nan | element_nan | (factor_zero & element_inf);
  assign product_inf = element_inf & ~factor_zero & ~factor_nan;
  assign product_zero = (factor_zero | element_zero) & ~product_nan & ~product_inf;

endmodule
