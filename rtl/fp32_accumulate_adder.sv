// FP32 accumulate adder

module fp32_accumulate_adder (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        align_enable,
  input  logic        add_enable,
  input  logic        product_sign,
  input  logic        product_nan,
  input  logic        product_inf,
  input  logic        product_zero,
  input  logic [9:0]  product_exponent,
  input  logic [10:0] product_fraction,
  input  logic [31:0] accumulator,
  output logic [31:0] sum
);

  // Align stage

  logic        accumulator_sign;
  logic [7:0]  accumulator_exponent;
  logic [22:0] accumulator_fraction;
  logic        accumulator_zero;
  logic        accumulator_top;
  logic        accumulator_nan;
  logic        accumulator_inf;
  logic [9:0]  accumulator_exponent_wide;
  logic [22:0] product_fraction_wide;
  logic        exponent_greater;
  logic        exponent_equal;
  logic        fraction_greater_equal;
  logic        accumulator_larger;
  logic [9:0]  accumulator_minus_product;
  logic [9:0]  product_minus_accumulator;
  logic [9:0]  distance_full;
  logic [23:0] accumulator_significand;
  logic [23:0] product_significand;

  assign accumulator_sign = accumulator[31];
  assign accumulator_exponent = accumulator[30:23];
  assign accumulator_fraction = accumulator[22:0];

  // Classify the accumulator
  assign accumulator_zero = accumulator_exponent == 8'd0;
  assign accumulator_top = accumulator_exponent == 8'hFF;
  assign accumulator_nan = accumulator_top & (accumulator_fraction != 23'd0);
  assign accumulator_inf = accumulator_top & (accumulator_fraction == 23'd0);

  // Compare magnitudes
  assign accumulator_exponent_wide = {2'd0, accumulator_exponent};
  assign product_fraction_wide = {product_fraction, 12'd0};
  assign exponent_greater = $signed(accumulator_exponent_wide) > $signed(product_exponent);
  assign exponent_equal = accumulator_exponent_wide == product_exponent;
  assign fraction_greater_equal = accumulator_fraction >= product_fraction_wide;
  assign accumulator_larger = ~accumulator_zero & (product_zero | exponent_greater | (exponent_equal & fraction_greater_equal));

  // Measure the alignment distance both ways
  assign accumulator_minus_product = accumulator_exponent_wide - product_exponent;
  assign product_minus_accumulator = product_exponent - accumulator_exponent_wide;
  assign distance_full = accumulator_larger ? accumulator_minus_product : product_minus_accumulator;

  // Zero operands enter as a zero significand
  assign accumulator_significand = accumulator_zero ? 24'd0 : {1'b1, accumulator_fraction};
  assign product_significand = product_zero ? 24'd0 : {1'b1, product_fraction_wide};

  logic        align_clock;
  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic [4:0]  distance;
  logic [9:0]  align_exponent;
  logic        align_sign;
  logic        align_subtract;
  logic        align_zero_sign;
  logic        align_nan;
  logic        align_inf;
  logic        align_inf_sign;

  clock_gate align_gate (
    .clk(clk),
    .enable(align_enable),
    .scan_en(scan_en),
    .gclk(align_clock)
  );

  // Swap so the larger magnitude comes first
  always_ff @(posedge align_clock) begin
    big_significand <= accumulator_larger ? accumulator_significand : product_significand;
    small_significand <= accumulator_larger ? product_significand : accumulator_significand;
    distance <= (distance_full[9:5] != 5'd0) ? 5'd31 : distance_full[4:0];
    align_exponent <= accumulator_larger ? accumulator_exponent_wide : product_exponent;
    align_sign <= accumulator_larger ? accumulator_sign : product_sign;
    align_subtract <= accumulator_sign ^ product_sign;
    align_zero_sign <= accumulator_sign & product_sign;
    align_nan <= accumulator_nan | product_nan | (accumulator_inf & product_inf & (accumulator_sign ^ product_sign));
    align_inf <= accumulator_inf | product_inf;
    align_inf_sign <= accumulator_inf ? accumulator_sign : product_sign;
  end

  // Add stage

  logic [25:0] small_extended;
  logic [25:0] small_shifted;
  logic [25:0] shifted_out_mask;
  logic        sticky;
  logic [27:0] big_operand;
  logic [27:0] small_operand;

  // Shift the smaller operand with guard, round and sticky bits
  assign small_extended = {small_significand, 2'b00};
  assign small_shifted = small_extended >> distance;
  assign shifted_out_mask = ~({26{1'b1}} << distance);
  assign sticky = (small_extended & shifted_out_mask) != 26'd0;

  assign big_operand = {1'b0, big_significand, 3'b000};
  assign small_operand = {1'b0, small_shifted, sticky};

  logic        add_clock;
  logic [27:0] add_sum;
  logic [9:0]  add_exponent;
  logic        add_sign;
  logic        add_zero_sign;
  logic        add_nan;
  logic        add_inf;
  logic        add_inf_sign;

  clock_gate add_gate (
    .clk(clk),
    .enable(add_enable),
    .scan_en(scan_en),
    .gclk(add_clock)
  );

  // Add or subtract the magnitudes
  always_ff @(posedge add_clock) begin
    add_sum <= align_subtract ? big_operand - small_operand : big_operand + small_operand;
    add_exponent <= align_exponent;
    add_sign <= align_sign;
    add_zero_sign <= align_zero_sign;
    add_nan <= align_nan;
    add_inf <= align_inf & ~align_nan;
    add_inf_sign <= align_inf_sign;
  end

  // Normalise and round stage

  logic [23:0] far_significand;
  logic        far_round;
  logic        far_sticky;
  logic [1:0]  far_offset;
  logic        far_increment;
  logic        far_carry;
  logic [22:0] far_fraction;
  logic [24:0] cancel_value;
  logic [4:0]  leading_zeros;
  logic [24:0] cancel_shifted;
  logic [9:0]  cancel_exponent;
  logic        cancel;
  logic [9:0]  exponent_below;
  logic [9:0]  exponent_above;
  logic [9:0]  far_exponent;
  logic [9:0]  result_exponent;
  logic [22:0] result_fraction;
  logic        overflow;
  logic        underflow;
  logic        sum_zero;

  // Pick the one-bit normalisation
  always_comb begin
    far_significand = add_sum[25:2];
    far_round = add_sum[1];
    far_sticky = add_sum[0];
    far_offset = 2'd0;
    if (add_sum[27]) begin
      far_significand = add_sum[27:4];
      far_round = add_sum[3];
      far_sticky = add_sum[2:0] != 3'd0;
      far_offset = 2'd2;
    end else if (add_sum[26]) begin
      far_significand = add_sum[26:3];
      far_round = add_sum[2];
      far_sticky = add_sum[1:0] != 2'd0;
      far_offset = 2'd1;
    end
  end

  // Round to nearest even
  assign far_increment = far_round & (far_sticky | far_significand[0]);
  assign far_carry = far_increment & (far_significand == 24'hFFFFFF);
  assign far_fraction = far_significand[22:0] + {22'd0, far_increment};

  // Prepare every exponent the rounding can produce
  assign exponent_below = add_exponent - 10'd1;
  assign exponent_above = add_exponent + 10'd1;

  // A carry at offset 2 needs a sum of at least 0xFFFFFF0, which a 12-bit product significand never reaches.
  always_comb begin
    case ({far_offset, far_carry})
      3'b000: far_exponent = exponent_below;
      3'b001: far_exponent = add_exponent;
      3'b010: far_exponent = add_exponent;
      default: far_exponent = exponent_above;
    endcase
  end

  // A sum below one half comes only from a near subtraction, which is exact and needs no rounding.
  assign cancel = add_sum[27:25] == 3'd0;
  assign cancel_value = add_sum[26:2];

  // Count leading zeros of a cancelled sum
  always_comb begin
    leading_zeros = 5'd24;
    for (int position = 0; position < 25; position++) begin
      if (cancel_value[position]) begin
        leading_zeros = 5'(24 - position);
      end
    end
  end

  assign cancel_shifted = cancel_value << leading_zeros;
  assign cancel_exponent = add_exponent - {5'd0, leading_zeros};

  // Select the result and apply the FP32 range
  assign result_exponent = cancel ? cancel_exponent : far_exponent;
  assign result_fraction = cancel ? cancel_shifted[23:1] : far_fraction;
  assign overflow = $signed(result_exponent) > $signed(10'd254);
  assign underflow = $signed(result_exponent) < $signed(10'd1);
  assign sum_zero = add_sum == 28'd0;

  always_comb begin
    if (add_nan) begin
      sum = 32'h7FC0_0000;
    end else if (add_inf) begin
      sum = {add_inf_sign, 8'hFF, 23'd0};
    end else if (sum_zero) begin
      sum = {add_zero_sign, 31'd0};
    end else if (overflow) begin
      sum = {add_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      sum = {add_sign, 31'd0};
    end else begin
      sum = {add_sign, result_exponent[7:0], result_fraction};
    end
  end

endmodule
