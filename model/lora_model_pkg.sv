// LoRA delta reference model

package lora_model_pkg;

  // Sign and class bits are often read apart, so unused-bit lint is off here
  /* verilator lint_off UNUSEDSIGNAL */

  // Formats
  typedef logic [15:0] bf16_t;
  typedef logic [7:0] e4m3_t;

  typedef struct packed {
    logic nan;
    logic inf;
    logic zero;
    logic sign;
    logic [11:0] significand;
    logic signed [15:0] exponent;
  } product_t;

  typedef logic [15:0] token_t [256];
  typedef logic [63:0] image_t [1024];
  typedef logic [15:0] hidden_t [16];
  typedef logic [511:0] token_beats_t [8];

  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;
  localparam logic [15:0] BF16_NAN = 16'h7FC0;

  // Exact values are magnitudes in fixed point, weight of bit 0 is 2^-FIXED_POINT.
  // The width covers every FP32 sum and every scaled result without loss.
  localparam int FIXED_WIDTH = 384;
  localparam int FIXED_POINT = 192;
  typedef logic [FIXED_WIDTH-1:0] fixed_t;

  typedef struct packed {
    logic zero;
    logic inf;
    logic [7:0] biased_exponent;
    logic [23:0] significand;
  } rounded_t;

  // Operand classes
  function automatic logic e4m3_is_nan(e4m3_t a);
    return a[6:0] == 7'h7F;
  endfunction

  function automatic logic bf16_is_nan(bf16_t x);
    return x[14:7] == 8'hFF && x[6:0] != 7'd0;
  endfunction

  function automatic logic bf16_is_inf(bf16_t x);
    return x[14:7] == 8'hFF && x[6:0] == 7'd0;
  endfunction

  // Exact product, no rounding and no range limit
  function automatic product_t fp8_bf16_mul(e4m3_t a, bf16_t x);
    product_t p;
    logic a_zero;
    logic x_zero;

    p = '0;
    p.sign = a[7] ^ x[15];
    a_zero = a[6:3] == 4'd0;
    x_zero = x[14:7] == 8'd0;

    if (e4m3_is_nan(a) || bf16_is_nan(x) || (a_zero && bf16_is_inf(x))) begin
      p.nan = 1'b1;
      p.sign = 1'b0;
    end else if (bf16_is_inf(x)) begin
      p.inf = 1'b1;
    end else if (a_zero || x_zero) begin
      p.zero = 1'b1;
    end else begin
      p.significand = 12'({1'b1, a[2:0]}) * 12'({1'b1, x[6:0]});
      p.exponent = 16'(int'(a[6:3]) + int'(x[14:7]) - 144);
    end
    return p;
  endfunction

  // Magnitude of a finite FP32 value; exponent field 0 reads as zero
  function automatic fixed_t fp32_magnitude(logic [31:0] value);
    if (value[30:23] == 8'd0)
      return '0;
    return fixed_t'({1'b1, value[22:0]}) << (int'(value[30:23]) - 150 + FIXED_POINT);
  endfunction

  function automatic fixed_t product_magnitude(product_t p);
    if (p.zero)
      return '0;
    return fixed_t'(p.significand) << (int'(p.exponent) + FIXED_POINT);
  endfunction

  // Round to nearest even with an unbounded exponent, then apply the range
  function automatic rounded_t round_fixed(fixed_t magnitude, int significand_bits);
    rounded_t result;
    int msb;
    int shift;
    int exponent;
    fixed_t kept;
    fixed_t rest;
    fixed_t half;

    result = '0;
    msb = -1;
    for (int b = FIXED_WIDTH - 1; b >= 0; b--) begin
      if (magnitude[b]) begin
        msb = b;
        break;
      end
    end
    if (msb < 0) begin
      result.zero = 1'b1;
      return result;
    end

    shift = msb - (significand_bits - 1);
    if (shift > 0) begin
      kept = magnitude >> shift;
      rest = magnitude & ((fixed_t'(1) << shift) - fixed_t'(1));
      half = fixed_t'(1) << (shift - 1);
      if (rest > half || (rest == half && kept[0]))
        kept = kept + fixed_t'(1);
      if (kept[significand_bits]) begin
        kept = kept >> 1;
        shift = shift + 1;
      end
    end else begin
      kept = magnitude << (-shift);
    end

    exponent = shift + significand_bits - 1 - FIXED_POINT;
    if (exponent > 127)
      result.inf = 1'b1;
    else if (exponent < -126)
      result.zero = 1'b1;
    else begin
      result.biased_exponent = 8'(exponent + 127);
      result.significand = 24'(kept);
    end
    return result;
  endfunction

  // FP32 accumulate, one rounding
  function automatic logic [31:0] fp32_accumulate(logic [31:0] acc, product_t p);
    logic acc_nan;
    logic acc_inf;
    logic acc_sign;
    fixed_t acc_mag;
    fixed_t p_mag;
    fixed_t sum_mag;
    logic sum_sign;
    rounded_t r;

    acc_nan = acc[30:23] == 8'hFF && acc[22:0] != 23'd0;
    acc_inf = acc[30:23] == 8'hFF && acc[22:0] == 23'd0;
    acc_sign = acc[31];

    // Handle NaN and infinity
    if (acc_nan || p.nan || (acc_inf && p.inf && acc_sign != p.sign))
      return FP32_NAN;
    if (acc_inf)
      return acc;
    if (p.inf)
      return {p.sign, 8'hFF, 23'd0};

    // Add exactly
    acc_mag = fp32_magnitude(acc);
    p_mag = product_magnitude(p);
    if (acc_sign == p.sign) begin
      sum_mag = acc_mag + p_mag;
      sum_sign = acc_sign;
    end else if (acc_mag >= p_mag) begin
      sum_mag = acc_mag - p_mag;
      sum_sign = acc_sign;
    end else begin
      sum_mag = p_mag - acc_mag;
      sum_sign = p.sign;
    end

    // An exact zero is +0 unless both operands are -0
    if (sum_mag == '0)
      return {acc_sign & p.sign, 31'd0};

    r = round_fixed(sum_mag, 24);
    if (r.inf)
      return {sum_sign, 8'hFF, 23'd0};
    if (r.zero)
      return {sum_sign, 31'd0};
    return {sum_sign, r.biased_exponent, r.significand[22:0]};
  endfunction

  // Scaled BF16 rounding of an accumulator
  function automatic bf16_t bf16_scale_round(logic [31:0] acc, logic signed [3:0] scale);
    rounded_t r;

    // Handle special values
    if (acc[30:23] == 8'hFF && acc[22:0] != 23'd0)
      return BF16_NAN;
    if (acc[30:23] == 8'hFF)
      return {acc[31], 8'hFF, 7'd0};
    if (acc[30:23] == 8'd0)
      return {acc[31], 15'd0};

    // Scale exactly, no bits are lost at -8
    if (scale < 0)
      r = round_fixed(fp32_magnitude(acc) >> (-int'(scale)), 8);
    else
      r = round_fixed(fp32_magnitude(acc) << int'(scale), 8);
    if (r.inf)
      return {acc[31], 8'hFF, 7'd0};
    if (r.zero)
      return {acc[31], 15'd0};
    return {acc[31], r.biased_exponent, r.significand[6:0]};
  endfunction

  // Shrink result rounding
  function automatic bf16_t bf16_round(logic [31:0] acc);
    return bf16_scale_round(acc, 4'sd0);
  endfunction

  // Factor image layout
  function automatic int factor_word_a(int j, int k);
    return 2 * k + j / 8;
  endfunction

  function automatic int factor_word_b(int i, int j);
    return 512 + 32 * (i / 16) + 2 * j + (i / 8) % 2;
  endfunction

  // Byte lane of A[j][k] is j mod 8, of B[i][j] is i mod 8
  function automatic e4m3_t factor_a(const ref image_t words, input int j, input int k);
    return words[factor_word_a(j, k)][8 * (j % 8) +: 8];
  endfunction

  function automatic e4m3_t factor_b(const ref image_t words, input int i, input int j);
    return words[factor_word_b(i, j)][8 * (i % 8) +: 8];
  endfunction

  function automatic int factor_bank(int slot, int w);
    return 8 * (slot / 2) + ((w / 2) + 4 * (w % 2)) % 8;
  endfunction

  function automatic logic [7:0] factor_address(int slot, int w);
    return {1'(slot % 2), 7'(w / 8)};
  endfunction

  // Port beats
  function automatic logic [511:0] feed_beat(const ref image_t words, input int beat);
    logic [511:0] data;
    for (int n = 0; n < 8; n++)
      data[64 * n +: 64] = words[8 * beat + n];
    return data;
  endfunction

  function automatic logic [511:0] act_beat(const ref token_t x, input int beat);
    logic [511:0] data;
    for (int n = 0; n < 32; n++)
      data[16 * n +: 16] = x[32 * beat + n];
    return data;
  endfunction

  function automatic void pack_token(const ref token_t x, output token_beats_t beats);
    for (int b = 0; b < 8; b++)
      beats[b] = act_beat(x, b);
  endfunction

  function automatic logic [255:0] delta_beat(const ref token_t y, input int block);
    logic [255:0] data;
    for (int m = 0; m < 16; m++)
      data[16 * m +: 16] = y[16 * block + m];
    return data;
  endfunction

  // Whole token
  function automatic void token_delta(const ref token_t x, const ref image_t words,
                                      input int rank, input logic signed [3:0] scale,
                                      output hidden_t h, output token_t y);
    logic [31:0] acc;

    for (int j = 0; j < 16; j++)
      h[j] = '0;
    for (int i = 0; i < 256; i++)
      y[i] = '0;
    if (rank < 1 || rank > 16) begin
      $error("token_delta: rank %0d outside 1..16", rank);
      return;
    end

    // Shrink
    for (int j = 0; j < rank; j++) begin
      acc = '0;
      for (int k = 0; k < 256; k++)
        acc = fp32_accumulate(acc, fp8_bf16_mul(factor_a(words, j, k), x[k]));
      h[j] = bf16_round(acc);
    end

    // Expand and scale
    for (int i = 0; i < 256; i++) begin
      acc = '0;
      for (int j = 0; j < rank; j++)
        acc = fp32_accumulate(acc, fp8_bf16_mul(factor_b(words, i, j), h[j]));
      y[i] = bf16_scale_round(acc, scale);
    end
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endpackage
