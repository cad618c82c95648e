// Token scheduler

module scheduler #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   tok_valid,
  input  logic [4:0]             tok_entry,
  input  logic [7:0]             tok_tag,
  input  logic [1:0]             tok_slot,
  input  logic                   tok_decode,
  input  logic                   tok_last,
  output logic [31:0]            free_mask,
  input  logic [3:0]             image_valid,
  output logic [3:0]             slot_ready,
  output logic [3:0]             count_zero,
  input  logic [3:0]             entry_valid,
  input  logic [19:0]            rank,
  input  logic [15:0]            scale,
  input  logic [LANES-1:0]       lane_enable,
  output logic [23:0]            refcount,
  input  logic [LANES-1:0]       busy,
  input  logic [LANES-1:0]       shrink_done,
  input  logic [LANES-1:0]       token_done,
  output logic [LANES-1:0]       start,
  output logic [5*LANES-1:0]     start_entry,
  output logic [2*LANES-1:0]     start_slot,
  output logic [5*LANES-1:0]     start_rank,
  output logic [4*LANES-1:0]     start_scale,
  output logic [8*LANES-1:0]     start_tag,
  output logic [LANES*LANES-1:0] start_group
);

  localparam int DEPTH = 32;
  localparam int AGE_LIMIT = 8192;
  localparam int AGE_BITS = $clog2(AGE_LIMIT + 1);

  logic [DEPTH-1:0]    queue_valid;
  logic [4:0]          queue_entry [DEPTH];
  logic [7:0]          queue_tag [DEPTH];
  logic [1:0]          queue_slot [DEPTH];
  logic [DEPTH-1:0]    queue_decode;
  logic [DEPTH-1:0]    queue_tile;
  logic [DEPTH-1:0]    queue_counted;
  logic [DEPTH-1:0]    next_valid;
  logic [4:0]          next_entry [DEPTH];
  logic [7:0]          next_tag [DEPTH];
  logic [1:0]          next_slot [DEPTH];
  logic [DEPTH-1:0]    next_decode;
  logic [DEPTH-1:0]    next_tile;
  logic [DEPTH-1:0]    next_counted;
  logic [DEPTH-1:0]    tile_release;
  logic [DEPTH-1:0]    tile_closed;
  logic [DEPTH-1:0]    insert_here;
  logic [4:0]          rank_use [4];
  logic [3:0]          scale_use [4];
  logic                queue_clk;
  logic [3:0]          ready_counted;
  logic [3:0]          ready_uncounted;
  logic [3:0]          ready_current;
  logic [DEPTH:0]      tail;
  logic [DEPTH-1:0]    eligible;
  logic [DEPTH-1:0]    same_slot;
  logic [DEPTH-1:0]    decode_cand;
  logic [DEPTH-1:0]    prefill_wait;
  logic [DEPTH-1:0]    prefill_cand;
  logic [DEPTH-1:0]    decode_from;
  logic [DEPTH-1:0]    prefill_from;
  logic [DEPTH-1:0]    remove_mask;
  logic [DEPTH-1:0]    pick_onehot;
  logic                prefill_first;
  logic                use_decode;
  logic                pick;
  logic                pick_prefill;
  logic [4:0]          pick_entry;
  logic [7:0]          pick_tag;
  logic [1:0]          pick_slot;
  logic                pick_counted;
  logic                arrive_counted;
  logic                arrive_tile_end;
  logic [LANES-1:0]    lane_free;
  logic [LANES-1:0]    lane_pick;
  logic [LANES-1:0]    free_from;
  logic [LANES-1:0]    held;
  logic [LANES-1:0]    held_prefill;
  logic                fire;
  logic                round_prefill;
  logic [1:0]          round_slot;
  logic [AGE_BITS-1:0] age;
  logic                aged;
  logic                age_clk;
  logic [5:0]          count [4];
  logic                count_clk;
  logic                finish_pending;
  logic                begin_pending;
  logic [1:0]          begin_slot;
  logic [1:0]          done_slot [LANES];
  logic [31:0]         freed;
  logic                free_clk;
  logic [3:0]          finished_any;
  logic                control_enable;
  logic                control_clk;

  // Gate the control registers
  // A pick needs a queued token and an enabled idle lane, and those flops
  // stand in for the pick, which is too deep for a gate enable. The other
  // terms are registers that clear themselves and slot inputs that changed.
  assign control_enable = rst | ((|queue_valid) & (|(lane_enable & ~busy))) | (|held) | (|start) | (|token_done) | begin_pending | finish_pending | (|begin_slot) | (|finished_any) | (ready_counted != image_valid) | (ready_uncounted != (image_valid & entry_valid));

  clock_gate control_gate (
    .clk(clk),
    .enable(control_enable),
    .scan_en(scan_en),
    .gclk(control_clk)
  );

  // Slot state one cycle late
  // Eligibility reads these copies to keep the slot inputs off the pick path.
  // An uncounted token also needs the entry valid in the current cycle,
  // because a table transfer that lands in this cycle can invalidate the slot
  // and change its rank and scale while the late copy still shows it ready.
  // The entry is one flop per slot, so the current term adds one gate beside
  // the slot select.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      ready_counted <= 4'd0;
      ready_uncounted <= 4'd0;
    end else begin
      ready_counted <= image_valid;
      ready_uncounted <= image_valid & entry_valid;
    end
  end

  assign ready_current = ready_uncounted & entry_valid;

  // Show the feeder the current slot state
  // Every pick needs the slot ready in the current cycle, so a refill that
  // this state admits never starts under a pick.
  assign slot_ready = entry_valid & image_valid;

  // Eligible tokens
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      eligible[i] = queue_valid[i] & (queue_counted[i] ? ready_counted[queue_slot[i]] : ready_current[queue_slot[i]]) & (queue_decode[i] | queue_tile[i]);
      same_slot[i] = queue_slot[i] == round_slot;
    end
  end

  assign decode_cand = eligible & queue_decode;
  assign prefill_wait = eligible & ~queue_decode;
  assign prefill_cand = prefill_wait & (round_prefill ? same_slot : '1);

  // Mark every position from the oldest candidate up
  always_comb begin
    decode_from = decode_cand;
    prefill_from = prefill_cand;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      decode_from = decode_from | (decode_from << step);
      prefill_from = prefill_from | (prefill_from << step);
    end
  end

  // Pick one token per cycle for the lowest free lane
  assign lane_free = ~busy & ~start & lane_enable & ~held;
  assign prefill_first = aged & (|prefill_cand);
  assign use_decode = ~prefill_first & (|decode_cand);
  assign pick = (|lane_free) & ((|decode_cand) | (|prefill_cand));
  assign pick_prefill = pick & ~use_decode;
  assign remove_mask = pick ? (use_decode ? decode_from : prefill_from) : '0;
  assign pick_onehot = remove_mask & ~(remove_mask << 1);
  assign lane_pick = pick ? (lane_free & ~(free_from << 1)) : '0;

  always_comb begin
    free_from = lane_free;
    for (int step = 1; step < LANES; step = step * 2)
      free_from = free_from | (free_from << step);
  end

  always_comb begin
    pick_entry = 5'd0;
    pick_tag = 8'd0;
    pick_slot = 2'd0;
    pick_counted = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      pick_entry |= {5{pick_onehot[i]}} & queue_entry[i];
      pick_tag |= {8{pick_onehot[i]}} & queue_tag[i];
      pick_slot |= {2{pick_onehot[i]}} & queue_slot[i];
      pick_counted |= pick_onehot[i] & queue_counted[i];
    end
  end

  // Release counted prefill tokens of an invalid entry
  // Their tile end can be held off for good by a full buffer of tokens that
  // wait for the slot's new image, and the refill waits for their count. Once
  // the entry is invalid they start on the old image without the tile end, and
  // the rest of the tile arrives uncounted for the new image.
  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      tile_release[i] = queue_valid[i] & queue_counted[i] & ~queue_decode[i] & ~queue_tile[i] & ~entry_valid[queue_slot[i]];
  end

  assign tile_closed = queue_tile | tile_release;

  // Close the queue over the picked token
  always_comb begin
    next_valid = (queue_valid & ~remove_mask) | ((queue_valid >> 1) & remove_mask);
    next_decode = (queue_decode & ~remove_mask) | ((queue_decode >> 1) & remove_mask);
    next_tile = (tile_closed & ~remove_mask) | ((tile_closed >> 1) & remove_mask);
    next_counted = (queue_counted & ~remove_mask) | ((queue_counted >> 1) & remove_mask);
    for (int i = 0; i < DEPTH - 1; i++) begin
      next_entry[i] = remove_mask[i] ? queue_entry[i+1] : queue_entry[i];
      next_tag[i] = remove_mask[i] ? queue_tag[i+1] : queue_tag[i];
      next_slot[i] = remove_mask[i] ? queue_slot[i+1] : queue_slot[i];
    end
    next_entry[DEPTH-1] = queue_entry[DEPTH-1];
    next_tag[DEPTH-1] = queue_tag[DEPTH-1];
    next_slot[DEPTH-1] = queue_slot[DEPTH-1];
  end

  // Append an arriving token behind the last one
  assign tail = ~{1'b0, queue_valid} & {queue_valid, 1'b1};
  assign insert_here = tok_valid ? (pick ? tail[DEPTH:1] : tail[DEPTH-1:0]) : '0;
  assign arrive_counted = entry_valid[tok_slot] & image_valid[tok_slot];
  assign arrive_tile_end = tok_valid & tok_last & ~tok_decode;

  clock_gate queue_gate (
    .clk(clk),
    .enable(tok_valid | pick | rst | (|tile_release)),
    .scan_en(scan_en),
    .gclk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (rst)
      queue_valid <= '0;
    else
      queue_valid <= next_valid | insert_here;
  end

  // A tile end completes every prefill token queued before it
  always_ff @(posedge queue_clk) begin
    queue_decode <= (next_decode & ~insert_here) | ({DEPTH{tok_decode}} & insert_here);
    queue_counted <= (next_counted & ~insert_here) | ({DEPTH{arrive_counted}} & insert_here);
    queue_tile <= (next_tile & ~insert_here) | (arrive_tile_end ? (next_valid & ~next_decode) | insert_here : '0);
    for (int i = 0; i < DEPTH; i++) begin
      queue_entry[i] <= insert_here[i] ? tok_entry : next_entry[i];
      queue_tag[i] <= insert_here[i] ? tok_tag : next_tag[i];
      queue_slot[i] <= insert_here[i] ? tok_slot : next_slot[i];
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(tok_valid && (&next_valid)))
        else $error("scheduler: token queue overflow");
    end
  end

  // Prefill age
  assign aged = age >= AGE_BITS'(AGE_LIMIT);

  clock_gate age_gate (
    .clk(clk),
    .enable(rst | pick_prefill | ((|prefill_wait) & ~aged)),
    .scan_en(scan_en),
    .gclk(age_clk)
  );

  always_ff @(posedge age_clk) begin
    if (rst || pick_prefill)
      age <= '0;
    else
      age <= age + 1'b1;
  end

  // Dispatch round
  // Picks go on while a lane and a token are left. The first cycle without a
  // pick starts every held lane together.
  assign fire = (|held) & ~pick;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      held <= '0;
      held_prefill <= '0;
      round_prefill <= 1'b0;
      start <= '0;
    end else if (fire) begin
      held <= '0;
      held_prefill <= '0;
      round_prefill <= 1'b0;
      start <= held;
    end else begin
      held <= held | lane_pick;
      held_prefill <= held_prefill | (pick_prefill ? lane_pick : '0);
      round_prefill <= round_prefill | pick_prefill;
      start <= '0;
    end
  end

  always_ff @(posedge control_clk) begin
    if (pick_prefill && !round_prefill)
      round_slot <= pick_slot;
  end

  // Start registers of each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_start
    logic             pick_clk;
    logic             fire_clk;
    logic [4:0]       entry;
    logic [1:0]       slot;
    logic [7:0]       tag;
    logic [4:0]       lane_rank;
    logic [3:0]       lane_scale;
    logic [LANES-1:0] group;
    logic [1:0]       active_slot;
    logic [1:0]       older_slot;
    logic             active_open;
    logic             older_open;
    logic             push;
    logic             pop_active;
    logic             pop_older;

    clock_gate pick_gate (
      .clk(clk),
      .enable(lane_pick[lane]),
      .scan_en(scan_en),
      .gclk(pick_clk)
    );

    always_ff @(posedge pick_clk) begin
      entry <= pick_entry;
      slot <= pick_slot;
      tag <= pick_tag;
    end

    // Latch rank and scale at the start
    clock_gate fire_gate (
      .clk(clk),
      .enable(fire & held[lane]),
      .scan_en(scan_en),
      .gclk(fire_clk)
    );

    always_ff @(posedge fire_clk) begin
      lane_rank <= rank_use[slot];
      lane_scale <= scale_use[slot];
      group <= held_prefill[lane] ? held_prefill : LANES'(1) << lane;
    end

    assign start_entry[5*lane +: 5] = entry;
    assign start_slot[2*lane +: 2] = slot;
    assign start_tag[8*lane +: 8] = tag;
    assign start_rank[5*lane +: 5] = lane_rank;
    assign start_scale[4*lane +: 4] = lane_scale;
    assign start_group[LANES*lane +: LANES] = group;

    // Track the slots of unfinished tokens
    // A lane may take its next start before token_done of the previous token,
    // so the slot of that token is kept until its token_done.
    assign push = fire & held[lane];
    assign pop_older = token_done[lane] & older_open;
    assign pop_active = token_done[lane] & ~older_open;
    assign done_slot[lane] = older_open ? older_slot : active_slot;

    always_ff @(posedge control_clk) begin
      if (rst) begin
        active_open <= 1'b0;
        older_open <= 1'b0;
      end else if (push) begin
        active_open <= 1'b1;
        older_open <= active_open & ~pop_active;
      end else begin
        active_open <= active_open & ~pop_active;
        older_open <= older_open & ~pop_older;
      end
    end

    always_ff @(posedge fire_clk) begin
      active_slot <= slot;
      older_slot <= active_slot;
    end

    always @(posedge clk) begin
      if (!rst) begin
        assert (!(token_done[lane] && !active_open && !older_open))
          else $error("scheduler: token_done from idle lane %0d", lane);
        assert (!(push && older_open && !pop_older))
          else $error("scheduler: lane %0d started with two tokens unfinished", lane);
      end
    end
  end

  // Reference counts
  clock_gate count_gate (
    .clk(clk),
    .enable(rst | tok_valid | begin_pending | finish_pending),
    .scan_en(scan_en),
    .gclk(count_clk)
  );

  // Count picks and finished tokens one cycle late
  // A pick of an uncounted token keeps count_zero low until it is counted.
  // A finished token only delays a zero.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      begin_pending <= 1'b0;
      finish_pending <= 1'b0;
    end else begin
      begin_pending <= pick & ~pick_counted;
      finish_pending <= |token_done;
    end
  end

  always_ff @(posedge control_clk) begin
    begin_slot <= pick_slot;
  end

  for (genvar s = 0; s < 4; s++) begin : slot_count
    logic       arrive;
    logic       begin_uncounted;
    logic [3:0] finishing;
    logic [3:0] finished;
    logic       use_clk;
    logic       use_change;
    logic [4:0] rank_held;
    logic [3:0] scale_held;

    assign arrive = tok_valid & arrive_counted & (tok_slot == s);
    assign begin_uncounted = begin_pending & (begin_slot == s);

    always_comb begin
      finishing = 4'd0;
      for (int lane = 0; lane < LANES; lane++)
        finishing += 4'(token_done[lane] & (done_slot[lane] == s));
    end

    always_ff @(posedge control_clk) begin
      if (rst)
        finished <= 4'd0;
      else
        finished <= finishing;
    end

    assign finished_any[s] = |finished;

    always_ff @(posedge count_clk) begin
      if (rst)
        count[s] <= 6'd0;
      else
        count[s] <= count[s] + 6'(arrive) + 6'(begin_uncounted) - 6'(finished);
    end

    assign count_zero[s] = (count[s] == 6'd0) & ~begin_uncounted;
    assign refcount[6*s +: 6] = count[s];

    // Take new rank and scale only at a zero count
    // A ring reset sends rank 16 and scale 0 while counted tokens of the old
    // image may still wait, so those tokens keep the values they were sent for.
    // A token picked in this cycle is counted only in the next one, so the
    // values are also kept while an uncounted token of the slot can be picked.
    // The gate opens only when the core copy differs from the values in use.
    assign use_change = (rank[5*s +: 5] != rank_held) | (scale[4*s +: 4] != scale_held);

    clock_gate use_gate (
      .clk(clk),
      .enable(rst | (count_zero[s] & ~ready_current[s] & use_change)),
      .scan_en(scan_en),
      .gclk(use_clk)
    );

    always_ff @(posedge use_clk) begin
      if (rst) begin
        rank_held <= 5'd0;
        scale_held <= 4'd0;
      end else begin
        rank_held <= rank[5*s +: 5];
        scale_held <= scale[4*s +: 4];
      end
    end

    assign rank_use[s] = rank_held;
    assign scale_use[s] = scale_held;

    always @(posedge clk) begin
      if (!rst) begin
        assert (6'(finished) <= count[s] + 6'(arrive) + 6'(begin_uncounted))
          else $error("scheduler: reference count of slot %0d below zero", s);
      end
    end
  end

  // Free the entry of each token whose shrink ended
  always_comb begin
    freed = 32'd0;
    for (int lane = 0; lane < LANES; lane++)
      freed |= shrink_done[lane] ? 32'd1 << start_entry[5*lane +: 5] : 32'd0;
  end

  clock_gate free_gate (
    .clk(clk),
    .enable(rst | (|shrink_done) | (|free_mask)),
    .scan_en(scan_en),
    .gclk(free_clk)
  );

  always_ff @(posedge free_clk) begin
    if (rst)
      free_mask <= 32'd0;
    else
      free_mask <= freed;
  end

endmodule
