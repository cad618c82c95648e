// MAC lane

module mac_lane #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             start,
  input  logic [4:0]       start_entry,
  input  logic [1:0]       start_slot,
  input  logic [4:0]       start_rank,
  input  logic [3:0]       start_scale,
  input  logic [7:0]       start_tag,
  input  logic [LANES-1:0] start_group,
  output logic             busy,
  output logic             shrink_done,
  output logic             token_done,
  output logic             ready,
  input  logic [LANES-1:0] group_ready,

  output logic             act_req_valid,
  output logic [4:0]       act_req_entry,
  output logic [4:0]       act_req_word,
  input  logic             act_grant,
  input  logic [127:0]     act_rdata,
  input  logic             act_rvalid,

  output logic             fac_req_valid,
  output logic [3:0]       fac_req_bank,
  output logic [7:0]       fac_req_addr,
  input  logic             fac_grant,
  input  logic [255:0]     ret_data,
  input  logic             ret_valid,
  input  logic [1:0]       ret_sel,

  output logic             out_valid,
  output logic [255:0]     out_data,
  output logic [7:0]       out_tag,
  output logic [3:0]       out_block,
  input  logic             out_take
);

  // Lane clock
  // Every register of the lane and its fetch engine runs on lane_clock, and
  // the stage gates below sit behind it, so an idle lane stops its whole
  // clock subtree.
  logic lane_clock;
  logic lane_enable;

  clock_gate lane_gate (
    .clk(clk),
    .enable(lane_enable),
    .scan_en(scan_en),
    .gclk(lane_clock)
  );

  // Token parameters

  logic             token_clock;
  logic [1:0]       slot;
  logic [3:0]       rank_last;
  logic [3:0]       scale;
  logic [7:0]       tag;
  logic [LANES-1:0] group_mask;

  clock_gate token_gate (
    .clk(lane_clock),
    .enable(start | rst),
    .scan_en(scan_en),
    .gclk(token_clock)
  );

  // Latch the token at start
  always_ff @(posedge token_clock) begin
    if (rst) begin
      act_req_entry <= 5'd0;
    end else begin
      act_req_entry <= start_entry;
    end
    slot <= start_slot;
    rank_last <= 4'(start_rank - 5'd1);
    scale <= start_scale;
    tag <= start_tag;
    group_mask <= start_group;
  end

  logic       wide;
  logic [2:0] half_last;
  logic [2:0] shrink_end;

  // Derive the step limits from the rank
  assign wide = rank_last[3];
  assign half_last = rank_last[3:1];
  assign shrink_end = (half_last < 3'd2) ? 3'd2 : half_last;

  // Operand fetch

  logic         word_pop;
  logic         activation_pop;
  logic [63:0]  word_head;
  logic [2:0]   word_count;
  logic [127:0] activation_head;
  logic [1:0]   activation_count;

  lane_fetch fetch (
    .clk(lane_clock),
    .rst(rst),
    .scan_en(scan_en),
    .start(start),
    .start_slot(start_slot),
    .start_wide(start_rank > 5'd8),
    .slot(slot),
    .rank_last(rank_last),
    .word_pop(word_pop),
    .activation_pop(activation_pop),
    .fac_req_valid(fac_req_valid),
    .fac_req_bank(fac_req_bank),
    .fac_req_addr(fac_req_addr),
    .fac_grant(fac_grant),
    .ret_data(ret_data),
    .ret_valid(ret_valid),
    .ret_sel(ret_sel),
    .act_req_valid(act_req_valid),
    .act_req_word(act_req_word),
    .act_grant(act_grant),
    .act_rdata(act_rdata),
    .act_rvalid(act_rvalid),
    .word_head(word_head),
    .word_count(word_count),
    .activation_head(activation_head),
    .activation_count(activation_count)
  );

  // Issue schedule

  logic       active;
  logic       expand;
  logic [2:0] step;
  logic [7:0] outer;
  logic       issue;
  logic       bubble;
  logic       step_end;
  logic       outer_end;
  logic       last_step;
  logic       claim;
  logic       first;
  logic       word_pop_step;
  logic       activation_pop_step;

  // The outer count is k in the shrink and {n, j} in the expand.
  assign bubble = ~expand & (step > half_last);
  assign step_end = expand ? (step == 3'd7) : (step == shrink_end);
  assign outer_end = expand ? (outer[3:0] == rank_last) : (outer == 8'd255);
  assign last_step = expand & step_end & outer_end & (outer[7:4] == 4'd15);
  assign claim = expand & (step == 3'd0) & outer_end;
  assign first = expand ? (outer[3:0] == 4'd0) : (outer == 8'd0);

  // Free a factor word after its last use
  assign word_pop_step = expand ? (step[1:0] == 2'd3) : ((step == half_last) | (wide & (step == 3'd3)));
  assign activation_pop_step = ~expand & step_end & (outer[2:0] == 3'd7);

  // Issue only with every lane of the group
  assign issue = ready & ((group_ready | ~group_mask) == {LANES{1'b1}});
  assign word_pop = issue & word_pop_step;
  assign activation_pop = issue & activation_pop_step;

  // Step through the token
  always_ff @(posedge lane_clock) begin
    if (rst) begin
      active <= 1'b0;
      expand <= 1'b0;
      step <= 3'd0;
      outer <= 8'd0;
    end else if (start) begin
      active <= 1'b1;
      expand <= 1'b0;
      step <= 3'd0;
      outer <= 8'd0;
    end else if (issue) begin
      if (!step_end) begin
        step <= step + 3'd1;
      end else begin
        step <= 3'd0;
        if (!outer_end) begin
          outer <= outer + 8'd1;
        end else if (!expand) begin
          expand <= 1'b1;
          outer <= 8'd0;
        end else begin
          outer <= {outer[7:4] + 4'd1, 4'd0};
          active <= ~last_step;
        end
      end
    end
  end

  assign busy = active;

  // Look ahead for ready

  logic       hidden_ready;
  logic       hidden_set;
  logic       out_busy;
  logic       hidden_next;
  logic       out_free_next;
  logic       next_expand;
  logic       next_bubble;
  logic [3:0] next_column;
  logic       next_claim;
  logic       words_after_issue;
  logic       words_after_hold;
  logic       activation_after_issue;
  logic       activation_after_hold;
  logic       ready_after_issue;
  logic       ready_after_hold;

  // Properties of the step after this one
  assign next_expand = expand | (step_end & outer_end);
  assign next_bubble = ~expand & ~step_end & (step >= half_last);
  assign next_column = (expand & ~outer_end) ? outer[3:0] + 4'd1 : 4'd0;
  assign next_claim = step_end & next_expand & (next_column == rank_last);

  // Operands present next cycle, with or without this cycle's pops
  assign words_after_issue = ({1'b0, word_count} + {3'd0, ret_valid}) > {3'd0, word_pop_step};
  assign words_after_hold = (word_count != 3'd0) | ret_valid;
  assign activation_after_issue = ({1'b0, activation_count} + {2'd0, act_rvalid}) > {2'd0, activation_pop_step};
  assign activation_after_hold = (activation_count != 2'd0) | act_rvalid;
  assign hidden_next = hidden_ready | hidden_set;
  assign out_free_next = ~out_busy | out_take;

  // Prepare ready for both outcomes of this cycle's issue, because issue arrives late from the other lanes.
  assign ready_after_issue = ~last_step & (next_bubble | words_after_issue) & (next_expand ? hidden_next : activation_after_issue) & (~next_claim | out_free_next);
  assign ready_after_hold = active & (bubble | words_after_hold) & (expand ? hidden_next : activation_after_hold) & (~claim | out_free_next);

  always_ff @(posedge lane_clock) begin
    if (rst | start) begin
      ready <= 1'b0;
    end else begin
      ready <= issue ? ready_after_issue : ready_after_hold;
    end
  end

  // Operand registers

  logic       operand_clock;
  logic       operand_load;
  logic       operand_valid;
  logic [7:0] operand_factor_even;
  logic [7:0] operand_factor_odd;
  logic [15:0] operand_element;
  logic [2:0] operand_pair;
  logic       operand_first;
  logic       operand_last;
  logic       operand_expand;
  logic [15:0] hidden [16];

  assign operand_load = issue & ~bubble;

  clock_gate operand_gate (
    .clk(lane_clock),
    .enable(operand_load | rst),
    .scan_en(scan_en),
    .gclk(operand_clock)
  );

  // Select the factor pair and the shared element
  always_ff @(posedge operand_clock) begin
    operand_factor_even <= word_head[16 * step[1:0] +: 8];
    operand_factor_odd <= word_head[16 * step[1:0] + 8 +: 8];
    operand_element <= expand ? hidden[outer[3:0]] : activation_head[16 * outer[2:0] +: 16];
    operand_pair <= step;
    operand_first <= first;
    operand_last <= outer_end;
    operand_expand <= expand;
  end

  // Multiply

  logic        product_clock;
  logic        product_valid;
  logic        even_sign;
  logic        even_nan;
  logic        even_inf;
  logic        even_zero;
  logic [9:0]  even_exponent;
  logic [10:0] even_fraction;
  logic        odd_sign;
  logic        odd_nan;
  logic        odd_inf;
  logic        odd_zero;
  logic [9:0]  odd_exponent;
  logic [10:0] odd_fraction;
  logic        product_even_sign;
  logic        product_even_nan;
  logic        product_even_inf;
  logic        product_even_zero;
  logic [9:0]  product_even_exponent;
  logic [10:0] product_even_fraction;
  logic        product_odd_sign;
  logic        product_odd_nan;
  logic        product_odd_inf;
  logic        product_odd_zero;
  logic [9:0]  product_odd_exponent;
  logic [10:0] product_odd_fraction;
  logic [2:0]  product_pair;
  logic        product_first;
  logic        product_last;
  logic        product_expand;

  fp8_bf16_multiplier even_multiplier (
    .factor(operand_factor_even),
    .element(operand_element),
    .product_sign(even_sign),
    .product_nan(even_nan),
    .product_inf(even_inf),
    .product_zero(even_zero),
    .product_exponent(even_exponent),
    .product_fraction(even_fraction)
  );

  fp8_bf16_multiplier odd_multiplier (
    .factor(operand_factor_odd),
    .element(operand_element),
    .product_sign(odd_sign),
    .product_nan(odd_nan),
    .product_inf(odd_inf),
    .product_zero(odd_zero),
    .product_exponent(odd_exponent),
    .product_fraction(odd_fraction)
  );

  clock_gate product_gate (
    .clk(lane_clock),
    .enable(operand_valid | rst),
    .scan_en(scan_en),
    .gclk(product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_even_sign <= even_sign;
    product_even_nan <= even_nan;
    product_even_inf <= even_inf;
    product_even_zero <= even_zero;
    product_even_exponent <= even_exponent;
    product_even_fraction <= even_fraction;
    product_odd_sign <= odd_sign;
    product_odd_nan <= odd_nan;
    product_odd_inf <= odd_inf;
    product_odd_zero <= odd_zero;
    product_odd_exponent <= odd_exponent;
    product_odd_fraction <= odd_fraction;
    product_pair <= operand_pair;
    product_first <= operand_first;
    product_last <= operand_last;
    product_expand <= operand_expand;
  end

  // Accumulate

  logic        align_valid;
  logic        add_valid;
  logic        align_tag_clock;
  logic        add_tag_clock;
  logic [2:0]  align_pair;
  logic        align_last;
  logic        align_expand;
  logic [2:0]  add_pair;
  logic        add_last;
  logic        add_expand;
  logic [31:0] accumulator_even [8];
  logic [31:0] accumulator_odd [8];
  logic [31:0] operand_even;
  logic [31:0] operand_odd;
  logic [31:0] sum_even;
  logic [31:0] sum_odd;

  // Start every sum from +0
  assign operand_even = product_first ? 32'd0 : accumulator_even[product_pair];
  assign operand_odd = product_first ? 32'd0 : accumulator_odd[product_pair];

  fp32_accumulate_adder even_adder (
    .clk(lane_clock),
    .scan_en(scan_en),
    .align_enable(product_valid | rst),
    .add_enable(align_valid | rst),
    .product_sign(product_even_sign),
    .product_nan(product_even_nan),
    .product_inf(product_even_inf),
    .product_zero(product_even_zero),
    .product_exponent(product_even_exponent),
    .product_fraction(product_even_fraction),
    .accumulator(operand_even),
    .sum(sum_even)
  );

  fp32_accumulate_adder odd_adder (
    .clk(lane_clock),
    .scan_en(scan_en),
    .align_enable(product_valid | rst),
    .add_enable(align_valid | rst),
    .product_sign(product_odd_sign),
    .product_nan(product_odd_nan),
    .product_inf(product_odd_inf),
    .product_zero(product_odd_zero),
    .product_exponent(product_odd_exponent),
    .product_fraction(product_odd_fraction),
    .accumulator(operand_odd),
    .sum(sum_odd)
  );

  clock_gate align_tag_gate (
    .clk(lane_clock),
    .enable(product_valid | rst),
    .scan_en(scan_en),
    .gclk(align_tag_clock)
  );

  always_ff @(posedge align_tag_clock) begin
    align_pair <= product_pair;
    align_last <= product_last;
    align_expand <= product_expand;
  end

  clock_gate add_tag_gate (
    .clk(lane_clock),
    .enable(align_valid | rst),
    .scan_en(scan_en),
    .gclk(add_tag_clock)
  );

  always_ff @(posedge add_tag_clock) begin
    add_pair <= align_pair;
    add_last <= align_last;
    add_expand <= align_expand;
  end

  // Write the rounded sums back, one gate per accumulator pair
  for (genvar pair = 0; pair < 8; pair++) begin : accumulator_pairs
    logic        pair_clock;
    logic [31:0] even_value;
    logic [31:0] odd_value;

    clock_gate pair_gate (
      .clk(lane_clock),
      .enable((add_valid & (add_pair == pair)) | rst),
      .scan_en(scan_en),
      .gclk(pair_clock)
    );

    always_ff @(posedge pair_clock) begin
      even_value <= sum_even;
      odd_value <= sum_odd;
    end

    assign accumulator_even[pair] = even_value;
    assign accumulator_odd[pair] = odd_value;
  end

  // Stage valid bits
  always_ff @(posedge lane_clock) begin
    if (rst) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      align_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      operand_valid <= operand_load;
      product_valid <= operand_valid;
      align_valid <= product_valid;
      add_valid <= align_valid;
    end
  end

  // Round finished sums

  logic        round_clock;
  logic        round_load;
  logic        round_valid;
  logic [31:0] round_even;
  logic [31:0] round_odd;
  logic [2:0]  round_pair;
  logic        round_expand;
  logic [3:0]  out_scale;
  logic [3:0]  round_scale;
  logic [15:0] rounded_even;
  logic [15:0] rounded_odd;
  logic        out_complete;

  // Forward the last add of each sum
  assign round_load = add_valid & add_last;

  clock_gate round_gate (
    .clk(lane_clock),
    .enable(round_load | rst),
    .scan_en(scan_en),
    .gclk(round_clock)
  );

  always_ff @(posedge round_clock) begin
    round_even <= sum_even;
    round_odd <= sum_odd;
    round_pair <= add_pair;
    round_expand <= add_expand;
  end

  always_ff @(posedge lane_clock) begin
    if (rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= round_load;
    end
  end

  // Shrink results are not scaled
  assign round_scale = round_expand ? out_scale : 4'd0;

  bf16_output_rounder even_rounder (
    .value(round_even),
    .scale(round_scale),
    .result(rounded_even)
  );

  bf16_output_rounder odd_rounder (
    .value(round_odd),
    .scale(round_scale),
    .result(rounded_odd)
  );

  // Shrink results into h, expand results into the output register
  for (genvar pair = 0; pair < 8; pair++) begin : result_pairs
    logic        hidden_clock;
    logic        out_clock;
    logic [15:0] hidden_even;
    logic [15:0] hidden_odd;
    logic [31:0] out_pair;

    clock_gate hidden_gate (
      .clk(lane_clock),
      .enable((round_valid & ~round_expand & (round_pair == pair)) | rst),
      .scan_en(scan_en),
      .gclk(hidden_clock)
    );

    always_ff @(posedge hidden_clock) begin
      hidden_even <= rounded_even;
      hidden_odd <= rounded_odd;
    end

    assign hidden[2 * pair] = hidden_even;
    assign hidden[2 * pair + 1] = hidden_odd;

    clock_gate out_gate (
      .clk(lane_clock),
      .enable((round_valid & round_expand & (round_pair == pair)) | rst),
      .scan_en(scan_en),
      .gclk(out_clock)
    );

    always_ff @(posedge out_clock) begin
      out_pair <= {rounded_odd, rounded_even};
    end

    assign out_data[32 * pair +: 32] = out_pair;
  end

  // Output register

  logic out_claim_clock;

  clock_gate out_claim_gate (
    .clk(lane_clock),
    .enable((issue & claim) | rst),
    .scan_en(scan_en),
    .gclk(out_claim_clock)
  );

  // Claim the output register at the first issue of the block's last column
  always_ff @(posedge out_claim_clock) begin
    if (rst) begin
      out_tag <= 8'd0;
      out_block <= 4'd0;
      out_scale <= 4'd0;
    end else begin
      out_tag <= tag;
      out_block <= outer[7:4];
      out_scale <= scale;
    end
  end

  assign hidden_set = round_valid & ~round_expand & (round_pair == 3'd0);
  assign out_complete = round_valid & round_expand & (round_pair == 3'd7);

  // Track h, the output register and the done pulses
  always_ff @(posedge lane_clock) begin
    if (rst) begin
      hidden_ready <= 1'b0;
      out_busy <= 1'b0;
      out_valid <= 1'b0;
      shrink_done <= 1'b0;
      token_done <= 1'b0;
    end else begin
      hidden_ready <= ~start & hidden_next;
      out_busy <= (issue & claim) | (out_busy & ~out_take);
      out_valid <= out_complete | (out_valid & ~out_take);
      shrink_done <= issue & ~expand & step_end & outer_end;
      token_done <= out_complete & (out_block == 4'd15);
    end
  end

  // Open the lane clock while any register can change
  // Every term comes straight from a flop (start and the two return strobes
  // are registered in their units), because the enable is set up against the
  // early clock at the lane gate. Requests, returns, the output register and
  // the done pulses are named even where a token in progress covers them, so
  // that each of them clocks its own clearing edge.
  assign lane_enable = rst | start | active | operand_valid | product_valid | align_valid | add_valid | round_valid | out_busy | out_valid | shrink_done | token_done | fac_req_valid | ret_valid | act_req_valid | act_rvalid;

  // Check operand stillness and the handshakes
  // An unknown reset before the synchroniser fills counts as reset here.
  always_ff @(posedge clk) begin
    assert (rst !== 1'b0 || $past(rst) || $past(issue) || ({operand_factor_even, operand_factor_odd, operand_element} === $past({operand_factor_even, operand_factor_odd, operand_element})))
      else $error("multiplier operands changed in a cycle without issue");
    assert (rst !== 1'b0 || !start || !active)
      else $error("start while the lane is busy");
    assert (rst !== 1'b0 || !out_take || out_valid)
      else $error("output register taken while empty");
  end

endmodule
