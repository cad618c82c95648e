// Reference model self-check

module model_check;
  import lora_model_pkg::*;

  typedef logic [255:0] blocks_t [16];

  int checks = 0;
  int failures = 0;
  logic [31:0] lcg_state;

  // Compare helpers
  task automatic report(string name, logic pass, string got, string want);
    checks++;
    if (!pass) begin
      failures++;
      $display("  FAIL %s: got %s, expected %s", name, got, want);
    end
  endtask

  task automatic expect32(string name, logic [31:0] got, logic [31:0] want);
    report(name, got === want, $sformatf("%h", got), $sformatf("%h", want));
  endtask

  task automatic expect16(string name, logic [15:0] got, logic [15:0] want);
    report(name, got === want, $sformatf("%h", got), $sformatf("%h", want));
  endtask

  task automatic expect_int(string name, int got, int want);
    report(name, got == want, $sformatf("%0d", got), $sformatf("%0d", want));
  endtask

  task automatic expect_block(string name, logic [255:0] got, logic [255:0] want);
    report(name, got === want, $sformatf("%h", got), $sformatf("%h", want));
  endtask

  function automatic logic [31:0] add(logic [31:0] acc, e4m3_t a, bf16_t x);
    return fp32_accumulate(acc, fp8_bf16_mul(a, x));
  endfunction

  // Token generator, same sequence as the exact-fraction script
  function automatic logic [23:0] next_random();
    lcg_state = lcg_state * 32'd1664525 + 32'd1013904223;
    return lcg_state[31:8];
  endfunction

  task automatic make_token(input logic [31:0] seed, output token_t x, output image_t words);
    logic [23:0] r;
    lcg_state = seed;
    for (int k = 0; k < 256; k++) begin
      r = next_random();
      x[k] = {r[0], 8'(120 + 32'(r[23:1]) % 15), r[11:5]};
    end
    for (int w = 0; w < 1024; w++) begin
      for (int b = 0; b < 8; b++) begin
        r = next_random();
        words[w][8 * b +: 8] = {r[0], 4'(1 + 32'(r[23:1]) % 14), r[7:5]};
      end
    end
  endtask

  task automatic check_token(string name, const ref token_t x, const ref image_t words,
                             input int rank, input logic signed [3:0] scale,
                             input hidden_t want_h, input blocks_t want_y);
    hidden_t h;
    token_t y;
    $display("model_check: token %s, rank %0d, scale %0d", name, rank, scale);
    token_delta(x, words, rank, scale, h, y);
    for (int j = 0; j < 16; j++)
      expect16($sformatf("%s h[%0d]", name, j), h[j], want_h[j]);
    for (int n = 0; n < 16; n++)
      expect_block($sformatf("%s block %0d", name, n), delta_beat(y, n), want_y[n]);
  endtask

  task automatic fill_uniform(output token_t x, output image_t words,
                              input bf16_t x_value, input e4m3_t factor);
    for (int k = 0; k < 256; k++)
      x[k] = x_value;
    for (int w = 0; w < 1024; w++)
      words[w] = {8{factor}};
  endtask

  function automatic blocks_t same_blocks(bf16_t value);
    blocks_t blocks;
    for (int n = 0; n < 16; n++)
      blocks[n] = {16{value}};
    return blocks;
  endfunction

  function automatic hidden_t same_hidden(bf16_t value, int rank);
    hidden_t h;
    for (int j = 0; j < 16; j++)
      h[j] = j < rank ? value : 16'h0000;
    return h;
  endfunction

  token_t x;
  image_t words;
  product_t p;

  initial begin
    // Products
    $display("model_check: products");
    p = fp8_bf16_mul(8'h7E, 16'h7F7F);
    expect32("448 x max bf16 fields", p, {4'b0000, 12'd3570, 16'sd125});
    p = fp8_bf16_mul(8'hB8, 16'h3FC0);
    expect32("-1 x 1.5 fields", p, {4'b0001, 12'd1536, -16'sd10});
    p = fp8_bf16_mul(8'h80, 16'h3F80);
    expect32("-0 x 1 is -0", p, {4'b0011, 28'd0});
    p = fp8_bf16_mul(8'h00, 16'h7F80);
    expect32("0 x inf is NaN", p, {4'b1000, 28'd0});
    p = fp8_bf16_mul(8'h01, 16'hFF80);
    expect32("e4m3 subnormal x -inf is NaN", p, {4'b1000, 28'd0});
    p = fp8_bf16_mul(8'h38, 16'h0001);
    expect32("bf16 subnormal x 1 is +0", p, {4'b0010, 28'd0});
    expect32("448 x max bf16 overflows", add(32'h0, 8'h7E, 16'h7F7F), 32'h7F80_0000);
    expect32("min x min normal flushes", add(32'h0, 8'h08, 16'h0080), 32'h0000_0000);
    expect32("-min x min normal flushes to -0", add(32'h0, 8'h88, 16'h0080), 32'h8000_0000);
    expect32("min x min normal lost in 1.0", add(32'h3F80_0000, 8'h38, 16'h0080), 32'h3F80_0000);
    expect32("448 x 1", add(32'h0, 8'h7E, 16'h3F80), 32'h43E0_0000);
    expect32("-1 x 1.5", add(32'h0, 8'hB8, 16'h3FC0), 32'hBFC0_0000);

    // NaN and infinity
    $display("model_check: NaN and infinity");
    expect32("e4m3 NaN x 1", add(32'h0, 8'h7F, 16'h3F80), FP32_NAN);
    expect32("e4m3 -NaN x 0", add(32'h0, 8'hFF, 16'h0000), FP32_NAN);
    expect32("bf16 NaN x 1", add(32'h3F80_0000, 8'h38, 16'h7FC1), FP32_NAN);
    expect32("bf16 -NaN x 1", add(32'h0, 8'h38, 16'hFF81), FP32_NAN);
    expect32("NaN acc stays canonical", add(32'hFFC0_0001, 8'h38, 16'h3F80), FP32_NAN);
    expect32("+inf x -1 into 1.0", add(32'h3F80_0000, 8'h38, 16'hFF80), 32'hFF80_0000);
    expect32("-inf x -1", add(32'h0, 8'hB8, 16'hFF80), 32'h7F80_0000);
    expect32("inf - inf", add(32'h7F80_0000, 8'h38, 16'hFF80), FP32_NAN);
    expect32("inf + inf", add(32'h7F80_0000, 8'h38, 16'h7F80), 32'h7F80_0000);
    expect32("inf + 1", add(32'h7F80_0000, 8'h38, 16'h3F80), 32'h7F80_0000);
    expect32("inf acc + 0 x inf", add(32'h7F80_0000, 8'h00, 16'h7F80), FP32_NAN);
    expect32("448 is finite", add(32'h0, 8'h7E, 16'h3F80), 32'h43E0_0000);

    // Flush of subnormal inputs
    $display("model_check: subnormal inputs");
    expect32("e4m3 subnormal x 1 into 1.0", add(32'h3F80_0000, 8'h05, 16'h3F80), 32'h3F80_0000);
    expect32("-bf16 subnormal into -0", add(32'h8000_0000, 8'h38, 16'h8040), 32'h8000_0000);

    // Rounding ties
    $display("model_check: rounding ties");
    expect32("1 + 2^-24 ties to even", add(32'h3F80_0000, 8'h38, 16'h3380), 32'h3F80_0000);
    expect32("1 + 2^-23 + 2^-24 ties up", add(32'h3F80_0001, 8'h38, 16'h3380), 32'h3F80_0002);
    expect32("-1 - 2^-24 ties to even", add(32'hBF80_0000, 8'hB8, 16'h3380), 32'hBF80_0000);
    expect32("2^24 + 1 ties to even", add(32'h4B80_0000, 8'h38, 16'h3F80), 32'h4B80_0000);
    expect32("2^24 + 2 exact", add(32'h4B80_0000, 8'h38, 16'h4000), 32'h4B80_0001);
    expect32("2^24 + 3 ties up", add(32'h4B80_0001, 8'h38, 16'h3F80), 32'h4B80_0002);
    expect16("bf16 tie down", bf16_round(32'h3F80_8000), 16'h3F80);
    expect16("bf16 tie up", bf16_round(32'h3F81_8000), 16'h3F82);
    expect16("bf16 above tie", bf16_round(32'h3F80_8001), 16'h3F81);

    // Overflow
    $display("model_check: overflow");
    expect32("max + half ulp overflows", add(32'h7F7F_FFFF, 8'h38, 16'h7300), 32'h7F80_0000);
    expect32("max + quarter ulp stays", add(32'h7F7F_FFFF, 8'h38, 16'h7280), 32'h7F7F_FFFF);
    expect32("-max - half ulp overflows", add(32'hFF7F_FFFF, 8'hB8, 16'h7300), 32'hFF80_0000);
    expect16("bf16 of fp32 max", bf16_round(32'h7F7F_FFFF), 16'h7F80);
    expect16("1.5 x 2^127 scaled by 2", bf16_scale_round(32'h7F40_0000, 4'sd1), 16'h7F80);
    expect16("2^127 scaled by 2", bf16_scale_round(32'h7F00_0000, 4'sd1), 16'h7F80);
    expect16("2^126 scaled by 2", bf16_scale_round(32'h7E80_0000, 4'sd1), 16'h7F00);
    expect16("1 scaled by 128", bf16_scale_round(32'h3F80_0000, 4'sd7), 16'h4300);
    expect16("1 scaled by 1/256", bf16_scale_round(32'h3F80_0000, -4'sd8), 16'h3B80);
    expect16("scaled rounding carries", bf16_scale_round(32'h3FFF_8000, -4'sd8), 16'h3C00);

    // Flush to zero
    $display("model_check: flush to zero");
    expect32("2^-126 - 2^-127 flushes", add(32'h0080_0000, 8'h88, 16'h0300), 32'h0000_0000);
    expect32("-2^-126 + 2^-127 flushes to -0", add(32'h8080_0000, 8'h08, 16'h0300), 32'h8000_0000);
    expect16("2^-120 scaled by 2^-7", bf16_scale_round(32'h0380_0000, -4'sd7), 16'h0000);
    expect16("-2^-120 scaled by 2^-7", bf16_scale_round(32'h8380_0000, -4'sd7), 16'h8000);
    expect16("1.5 x 2^-126 halved", bf16_scale_round(32'h00C0_0000, -4'sd1), 16'h0000);
    expect16("2^-125 halved", bf16_scale_round(32'h0100_0000, -4'sd1), 16'h0080);
    expect16("rounds up to 2^-126 before flush", bf16_scale_round(32'h00FF_FFFF, -4'sd1),
                16'h0080);

    // Signed zeros
    $display("model_check: signed zeros");
    expect32("+0 + -0", add(32'h0000_0000, 8'h80, 16'h3F80), 32'h0000_0000);
    expect32("-0 + -0", add(32'h8000_0000, 8'h80, 16'h3F80), 32'h8000_0000);
    expect32("-0 + +0", add(32'h8000_0000, 8'h00, 16'h3F80), 32'h0000_0000);
    expect32("1 - 1", add(32'h3F80_0000, 8'hB8, 16'h3F80), 32'h0000_0000);
    expect16("bf16 of -0", bf16_round(32'h8000_0000), 16'h8000);
    expect16("-0 scaled", bf16_scale_round(32'h8000_0000, 4'sd3), 16'h8000);
    expect16("NaN scaled", bf16_scale_round(32'hFFC0_0001, 4'sd0), 16'h7FC0);
    expect16("-inf scaled", bf16_scale_round(32'hFF80_0000, -4'sd8), 16'hFF80);

    // Image and beat layout
    $display("model_check: layout helpers");
    expect_int("word of A[9][3]", factor_word_a(9, 3), 7);
    expect_int("word of B[200][5]", factor_word_b(200, 5), 512 + 32 * 12 + 10 + 1);
    expect_int("bank of slot 3 word 7", factor_bank(3, 7), 8 + 7);
    expect_int("bank of slot 0 word 2", factor_bank(0, 2), 1);
    expect16("address of slot 3 word 1023", 16'(factor_address(3, 1023)), 16'h00FF);
    fill_uniform(x, words, 16'h0000, 8'h00);
    x[37] = 16'h1234;
    x[255] = 16'hABCD;
    expect16("activation beat 1", act_beat(x, 1)[80 +: 16], 16'h1234);
    expect16("activation beat 7", act_beat(x, 7)[496 +: 16], 16'hABCD);
    words[8 * 5 + 3] = 64'h0123_4567_89AB_CDEF;
    expect32("feeder beat 5 high", feed_beat(words, 5)[224 +: 32], 32'h0123_4567);
    expect32("feeder beat 5 low", feed_beat(words, 5)[192 +: 32], 32'h89AB_CDEF);

    // Tokens worked by hand
    fill_uniform(x, words, 16'h3F80, 8'h38);
    check_token("ones", x, words, 16, 4'sd0, same_hidden(16'h4380, 16), same_blocks(16'h4580));
    check_token("ones", x, words, 16, -4'sd8, same_hidden(16'h4380, 16), same_blocks(16'h4180));
    check_token("ones", x, words, 3, 4'sd2, same_hidden(16'h4380, 3), same_blocks(16'h4540));
    x[3] = 16'h7FC1;
    check_token("NaN input", x, words, 4, 4'sd0, same_hidden(16'h7FC0, 4), same_blocks(16'h7FC0));
    x[3] = 16'h7F80;
    check_token("inf input", x, words, 1, -4'sd8, same_hidden(16'h7F80, 1), same_blocks(16'h7F80));
    for (int k = 0; k < 256; k++)
      words[factor_word_a(1, k)][8 +: 8] = 8'hB8;
    check_token("inf - inf", x, words, 2, 4'sd0, '{16'h7F80, 16'hFF80, 16'h0, 16'h0, 16'h0, 16'h0,
                16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0},
                same_blocks(16'h7FC0));

    // Tokens from the exact-fraction script
    make_token(32'd1, x, words);
    check_token("random 1", x, words, 16, 4'sd0,
                '{16'hc7b2, 16'hc77d, 16'hc64e, 16'hc736, 16'h4690, 16'hc756, 16'hc761, 16'h47ba,
                  16'hc6b1, 16'h471a, 16'h4680, 16'h478e, 16'h4741, 16'hc81e, 16'hc747, 16'h4699},
                '{
                  256'hcb2b_4ab1_4b4e_cb30_4aab_4bba_caaf_4aff_cb7c_4ad6_caa8_cc20_4b80_cb16_c9d3_cb3b,
                  256'hca35_4b2d_ca35_cb94_cb8a_4a24_4afe_4a0c_cb65_4a7d_c974_4bc7_caa9_4a51_49e1_cc48,
                  256'h4b10_4bad_4948_ca97_4a22_4c2f_4b0f_cbd7_cb50_cb25_cb47_cb3a_4afb_cb14_4b04_ca8d,
                  256'hcb31_4a38_4a20_4b6b_ca92_cbee_4ae9_4b82_4aaf_cb21_4aa6_4b84_4b3f_4a6b_cad9_c96d,
                  256'h4b0f_ca8b_4a88_cadf_4b71_4baf_4b82_4ad4_cb7d_4b11_cb6f_4867_4a7f_cafe_ca9b_cad9,
                  256'h4b0e_4b33_cb05_4993_ca3d_4b3d_4c0f_cba2_4b87_cb2f_4a14_4bf9_c9db_cb9f_ca45_cbd9,
                  256'hcb5a_cb10_4bff_ca32_4b0f_4b8c_cadf_cb5b_ca29_4b7d_49c5_4ae8_4b11_4b8f_4a7f_4a8b,
                  256'hcaea_cb3e_c9ba_4934_4ad0_4ad6_c902_cb67_c9e1_cb32_c9ad_4aab_4c18_c8af_4b0b_cafd,
                  256'h4ab0_4b3c_4b51_cb17_cb29_ca74_4b8f_cb15_4aca_4b8a_cba8_cb27_cafe_cbcf_4a9c_caa9,
                  256'hcb68_cbce_cac1_4b1a_cb8b_47f1_cb1b_48b0_c81a_4ac5_cb62_4b84_cb07_4ace_49e4_4a53,
                  256'h4b12_4b85_4a71_ca80_ca28_4be1_cbd2_cb8b_cbbf_c950_caab_caba_4bc1_ca72_4b59_49bb,
                  256'h4a20_cabd_4b65_ca28_4a64_cb3d_4aaa_ca9c_49be_caf8_ca16_cb44_cab4_4aaa_ca4f_499b,
                  256'h49d3_493a_cb1e_cbe2_ca33_490c_c71d_4b8b_ca36_4a63_cbd6_cb9b_4b96_ca39_4b18_ca09,
                  256'h4b90_cbf2_cbe9_4b3e_ca0a_48ee_4bfc_4ac8_ca46_4955_caa8_cabe_cb94_4bf7_4b90_4aec,
                  256'hcb20_4755_cab3_4b78_cba9_4b65_caee_4ad2_4ad8_4be2_cb38_ca6d_c9e8_4bac_4b9a_cb68,
                  256'hc9a2_4a74_cb41_4b16_ca84_cb59_cab2_48e4_4c04_cb38_cbc7_4b7b_4bba_caef_4a28_4831
                });
    make_token(32'd7, x, words);
    check_token("random 7", x, words, 5, -4'sd3,
                '{16'h46d4, 16'h478a, 16'h468d, 16'hc59e, 16'hc82b, 16'h0000, 16'h0000, 16'h0000,
                  16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000},
                '{
                  256'hc9ee_4756_4984_c3c7_c849_4815_caa0_49dc_c83f_c6fc_c8a8_49ac_c802_4938_4762_46eb,
                  256'h48ac_48e5_c833_4608_4792_4a41_4984_c9dc_4782_48be_487e_c8ce_ca7d_496f_c87e_4998,
                  256'h49ee_46c4_49b6_c804_c9ea_471c_c814_c73b_c83e_c768_c64b_495b_4a41_c85b_43f6_48a7,
                  256'h4829_c825_c9a2_45b2_c687_47db_4813_4894_c81a_4a42_4a8b_c81c_c8e1_4762_c89c_c8e9,
                  256'hc978_4a24_45df_ca06_ca92_c7ef_c98a_c88b_c673_c80a_447c_4840_c496_c95d_491a_4a17,
                  256'h4797_c8d4_c93f_c8f2_4880_47c0_48a1_4935_ca23_49c0_487d_c82d_c7e1_4893_c947_c852,
                  256'hc906_4aa1_49ba_c7d4_48b0_494f_48ae_c84c_4a3a_ca6a_c6f0_4a2b_c814_490b_4796_c9ad,
                  256'h499c_c7e4_c919_4882_4874_496b_48e2_4a57_4685_49d3_c5d0_c9ad_48a3_47b4_4801_c837,
                  256'hc7a0_48e8_c8ac_c710_c2ae_460c_c9b3_c682_c89d_c99a_c9d5_49dd_c59f_4a75_c820_49ec,
                  256'h483e_c79a_ca01_c92a_c74d_c79a_491f_4797_498c_4988_c844_c97a_4914_490e_c89a_c8f0,
                  256'hc875_4902_4516_c841_48c9_c724_c92e_c8ad_c7dd_c87f_476d_4830_488e_48a9_c6fe_c8f0,
                  256'h47fa_c772_ca34_4554_483b_490c_4a0a_4984_4438_4a6f_c8a0_c93f_4799_c883_c98e_c8d3,
                  256'h4937_4878_479e_c854_c692_c8c1_ca68_494d_49ab_c92b_494f_48ae_4741_480b_c9fe_49a6,
                  256'hc685_c660_c65e_467a_c775_4a85_4955_c8ee_49f2_437b_c7fb_ca24_474b_496a_ca50_47ee,
                  256'hc73c_4885_49b2_c89c_c916_c907_ca2c_c6c5_c9ca_c8d4_c887_49f9_48b0_48e7_4936_491b,
                  256'h4868_c9c0_c9d7_48a6_485c_c84b_c90a_48e0_4743_4887_c877_c82c_46d2_c8b4_48cb_4725
                });
    make_token(32'd11, x, words);
    check_token("random 11", x, words, 1, 4'sd7,
                '{16'hc76a, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000,
                  16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000},
                '{
                  256'hcd12_c84d_ca21_4b4d_c812_4dea_4edb_cb4d_c9be_cc12_4c21_cdbe_4adb_cc3e_4b5b_c86a,
                  256'h4d30_4dea_4c4d_cabe_4dea_cbb0_c812_4904_4bcd_49ea_c8be_4adb_cd30_4c30_ca84_4bcd,
                  256'hcedb_cea1_c992_4ca1_cacd_4d6a_4d3e_cdbe_caea_ccbe_4adb_c7ea_4e04_cca1_4892_c83e,
                  256'h4884_4dbe_48be_c812_4bb0_cc30_c96a_4a84_4804_4ea1_ca12_4912_cccd_4e92_c930_4c30,
                  256'hc830_c7ea_cdea_4aea_ca12_4cea_4a92_cd3e_cba1_cd04_4830_cda1_4ba1_cd04_484d_cca1,
                  256'h4e4d_4b21_4930_c8cd_47ea_c9be_ce3e_4904_4eb0_4e4d_cccd_4ab0_c7ea_4bea_cd6a_4e92,
                  256'hcb84_ccbe_c8db_4ebe_cccd_4984_49ea_c8be_ce4d_c9b0_4a6a_ca4d_493e_cadb_4a92_c904,
                  256'h4ea1_4e6a_4892_cb21_49b0_ca3e_caa1_4984_4d5b_4d92_c821_4c5b_ce92_4cdb_c921_4aea,
                  256'hce4d_cb21_c83e_4a12_ca12_4d04_4ccd_c83e_c884_cb5b_4a3e_cc84_4cdb_ca4d_483e_cddb,
                  256'h4dea_4b3e_4a04_ce6a_49ea_ccbe_cbea_4904_4e92_483e_cddb_4e92_ca3e_4c3e_cadb_4ecd,
                  256'hcea1_cb6a_cdb0_4acd_c8cd_4884_4821_c8be_ca30_c8a1_4e84_cb30_4e12_c8b0_4884_ca3e,
                  256'h4abe_4ba1_4edb_c83e_48b0_c94d_cacd_4d6a_4b3e_4e6a_ce30_4c3e_cedb_4ca1_cc21_4c30,
                  256'hcdea_c83e_ca21_4a21_c912_4b12_4b84_cd30_ccdb_cb4d_4b4d_c8cd_49b0_cc12_4d30_c992,
                  256'h4d21_49ea_4c4d_ce92_47ea_cbcd_cc30_4bea_4c6a_4b30_c86a_4c6a_c804_4812_cccd_4984,
                  256'hc9be_cba1_cc84_4e6a_cccd_4c92_484d_cdb0_c812_c984_4ca1_cb04_4a4d_c984_4d6a_c7ea,
                  256'h4a6a_49be_4cb0_cb5b_4ab0_c84d_ce84_486a_4b30_4cdb_cc3e_4b21_cca1_486a_cd12_485b
                });
    if (failures != 0)
      $fatal(1, "MODEL FAIL (%0d of %0d checks)", failures, checks);
    $display("MODEL PASS (%0d checks)", checks);
    $finish;
  end

endmodule
