// Open tile against an adapter change

`timescale 1ns / 1ps

module open_tile_tb;

  import lora_model_pkg::*;

  parameter int LANES = 8;

  // Ring register addresses
  localparam int SLOT_ID = 'h00;
  localparam int SLOT_RANK = 'h01;
  localparam int SLOT_SCALE = 'h02;
  localparam int SLOT_CTRL = 'h03;
  localparam int LANE_EN_LO = 'h10;
  localparam int LANE_EN_HI = 'h11;
  localparam int REFCOUNT = 'h14;

  localparam logic [7:0] ACCEPTED = 8'h00;
  localparam logic [7:0] REFUSED = 8'hFF;

  // Resets and bounds
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int CROSSING_RING_CYCLES = 33;
  localparam int RING_HOLD_EDGES = 5;
  localparam int READY_LIMIT_CYCLES = 2000;
  localparam int FEED_LIMIT_CYCLES = 4000;
  localparam int RETRY_LIMIT_RING_CYCLES = 2000;
  localparam int SEND_LIMIT_CYCLES = 6000;
  localparam int COUNT_LIMIT_CYCLES = 24000;
  localparam int DRAIN_LIMIT_CYCLES = 60000;
  localparam int CASE_LIMIT_CYCLES = 150000;
  localparam int RUN_LIMIT_CYCLES = 1500000;
  localparam int ERRORS_SHOWN = 10;

  // Ports
  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic [15:0]   scan_out;
  logic          act_tvalid = 1'b0;
  logic          act_tready;
  logic [511:0]  act_tdata = '0;
  logic [13:0]   act_tuser = '0;
  logic          act_tlast = 1'b0;
  logic          delta_tvalid;
  logic [255:0]  delta_tdata;
  logic [7:0]    delta_tid;
  logic [3:0]    delta_tuser;
  logic          delta_tlast;
  logic          feed_tvalid = 1'b0;
  logic          feed_tready;
  logic [511:0]  feed_tdata = '0;
  logic [8:0]    feed_tuser = '0;
  logic          feed_tlast = 1'b0;
  logic          thru_out_valid;
  logic [1023:0] thru_out_data;
  logic          ring_in_valid = 1'b0;
  logic [7:0]    ring_in_data = '0;
  logic          ring_out_valid;
  logic [7:0]    ring_out_data;

`ifdef NETLIST
  lora_delta dut (
`else
  lora_delta #(.LANES(LANES)) dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .act_tvalid(act_tvalid),
    .act_tready(act_tready),
    .act_tdata(act_tdata),
    .act_tuser(act_tuser),
    .act_tlast(act_tlast),
    .delta_tvalid(delta_tvalid),
    .delta_tready(1'b1),
    .delta_tdata(delta_tdata),
    .delta_tid(delta_tid),
    .delta_tuser(delta_tuser),
    .delta_tlast(delta_tlast),
    .feed_tvalid(feed_tvalid),
    .feed_tready(feed_tready),
    .feed_tdata(feed_tdata),
    .feed_tuser(feed_tuser),
    .feed_tlast(feed_tlast),
    .thru_in_valid(1'b0),
    .thru_in_data(1024'd0),
    .thru_out_valid(thru_out_valid),
    .thru_out_data(thru_out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // Images by generation (0 before the change, 1 after) and slot
  image_t images [2][4];
  int image_rank [2][4];
  int image_scale [2][4];

  // Tokens by tag
  token_t token_x [256];
  token_t token_expect [256];
  token_t token_other [256];
  token_t token_seen [256];
  int token_slot [256];
  bit token_decode [256];
  bit token_last [256];
  int token_generation [256];
  int token_blocks [256];
  bit token_open [256];
  int case_tags[$];
  int next_tag = 0;

  // Run state
  longint cycle = 0;
  int errors = 0;
  int case_errors = 0;
  int cases = 0;
  int failed_cases = 0;
  string case_name = "";
  longint case_start = 0;
  bit abandoned = 1'b0;
  bit collect_on = 1'b0;

  // Background sender
  int send_queue[$];
  bit sender_busy = 1'b0;
  int sending_tag = -1;
  int sending_beat = -1;
  longint sending_since = 0;

  // Ring responses in arrival order
  logic [7:0] responses[$];
  int out_position = 0;

  // Reporting
  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    case_errors++;
    if (case_errors <= ERRORS_SHOWN)
      $display("[%0.1f ns] ERROR %s: %s", $realtime, case_name, message);
  endfunction

  // Run clk at 1.2 GHz and ring_clk at 200 MHz, six clk cycles to one ring cycle
  initial begin
    forever begin
      #0.416 clk = 1'b1;
      #0.417 clk = 1'b0;
      #0.416 clk = 1'b1;
      #0.417 clk = 1'b0;
      #0.417 clk = 1'b1;
      #0.417 clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle % 6 == 0)
      ring_clk <= #0.3 1'b1;
    else if (cycle % 6 == 3)
      ring_clk <= #0.3 1'b0;
  end

  // Stop a run that outlives every case limit
  always @(posedge clk) begin
    if (cycle > RUN_LIMIT_CYCLES) begin
      $display("OPEN TILE FAIL: %s still running after %0d cycles", case_name, RUN_LIMIT_CYCLES);
      $fatal(1, "open tile: run limit");
    end
  end

  // Step to the drive point after the next rising edge
  task automatic core_step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic core_wait(int count);
    repeat (count) core_step();
  endtask

  task automatic ring_step();
    @(posedge ring_clk);
    #1.0;
  endtask

  task automatic ring_wait(int count);
    repeat (count) ring_step();
  endtask

  function automatic bit case_overdue();
    return cycle - case_start > CASE_LIMIT_CYCLES;
  endfunction

  // Give up the rest of a case whose step cannot finish
  function automatic void abandon(string message);
    fail(message);
    abandoned = 1'b1;
  endfunction

  // Frame the responses on ring_out; every request here has hop 0
  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (out_position == 2)
        responses.push_back(ring_out_data);
      out_position = (out_position + 1) % 3;
    end else
      out_position = 0;
  end

  // Send one frame and take its response
  task automatic ring_access(bit write, int addr, int data, output logic [7:0] answer);
    logic [23:0] frame;
    responses.delete();
    frame = {8'h00, write, 7'(addr), 8'(data)};
    for (int b = 0; b < 3; b++) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[23 - 8 * b -: 8];
      ring_step();
    end
    ring_in_valid = 1'b0;
    ring_wait(2);
    if (responses.size() != 1) begin
      fail($sformatf("%0d ring responses to one frame for register %h", responses.size(), addr));
      answer = 8'hXX;
    end else
      answer = responses[0];
  endtask

  task automatic reg_write(int addr, int data);
    logic [7:0] answer;
    ring_access(1'b1, addr, data, answer);
    if (answer !== ACCEPTED)
      fail($sformatf("write of %h to register %h answered %h", data, addr, answer));
  endtask

  // Retry a field write that the unit refuses while the slot counts tokens
  task automatic reg_write_retry(int addr, int data);
    logic [7:0] answer;
    int waited;
    waited = 0;
    forever begin
      ring_access(1'b1, addr, data, answer);
      if (answer === ACCEPTED)
        return;
      if (answer !== REFUSED) begin
        fail($sformatf("write of %h to register %h answered %h", data, addr, answer));
        return;
      end
      if (waited > RETRY_LIMIT_RING_CYCLES) begin
        abandon($sformatf("write of %h to register %h still refused after %0d ring cycles", data, addr, waited));
        return;
      end
      ring_wait(8);
      waited += 13;
    end
  endtask

  task automatic reg_read(int addr, output logic [7:0] value);
    ring_access(1'b0, addr, 0, value);
  endtask

  // Read a slot's count until it is zero
  task automatic wait_count_zero(int slot, string when);
    logic [7:0] value;
    longint start;
    int reads;
    start = cycle;
    reads = 0;
    forever begin
      reg_read(REFCOUNT + slot, value);
      reads++;
      if (value === 8'h00) begin
        if (reads > 1)
          note($sformatf("REFCOUNT of slot %0d reads 0 after %0d reads, %0d cycles", slot, reads, cycle - start));
        return;
      end
      if (cycle - start > COUNT_LIMIT_CYCLES || case_overdue()) begin
        abandon($sformatf("REFCOUNT of slot %0d still reads %h %0d cycles %s", slot, value, cycle - start, when));
        return;
      end
      ring_wait(4);
    end
  endtask

  // Feeder: stream the 128 beats of an image
  task automatic feed_image(int slot, int generation);
    longint start;
    core_step();
    for (int beat = 0; beat < 128; beat++) begin
      feed_tvalid = 1'b1;
      feed_tuser = {7'(beat), 2'(slot)};
      feed_tlast = beat == 127;
      feed_tdata = feed_beat(images[generation][slot], beat);
      start = cycle;
      do begin
        @(negedge clk);
        if (cycle - start > FEED_LIMIT_CYCLES) begin
          abandon($sformatf("feeder beat %0d of slot %0d refused for %0d cycles", beat, slot, FEED_LIMIT_CYCLES));
          feed_tvalid = 1'b0;
          feed_tlast = 1'b0;
          return;
        end
      end while (feed_tready !== 1'b1);
      core_step();
    end
    feed_tvalid = 1'b0;
    feed_tlast = 1'b0;
  endtask

  // Program a slot by the sequence for an adapter change
  task automatic program_slot(int slot, int generation);
    if (abandoned)
      return;
    reg_write(SLOT_CTRL + 4 * slot, 0);
    ring_wait(CROSSING_RING_CYCLES);
    wait_count_zero(slot, "after its entry was cleared");
    if (abandoned)
      return;
    feed_image(slot, generation);
    if (abandoned)
      return;
    reg_write_retry(SLOT_ID + 4 * slot, 16 * generation + slot + 1);
    reg_write_retry(SLOT_RANK + 4 * slot, image_rank[generation][slot]);
    reg_write_retry(SLOT_SCALE + 4 * slot, image_scale[generation][slot] & 15);
    if (abandoned)
      return;
    reg_write(SLOT_CTRL + 4 * slot, 1);
    ring_wait(CROSSING_RING_CYCLES);
    note($sformatf("slot %0d holds image %0d, rank %0d, scale %0d", slot, generation, image_rank[generation][slot],
                   image_scale[generation][slot]));
  endtask

  // Activation port: the eight beats of one token
  task automatic send_token(int tag);
    core_step();
    for (int beat = 0; beat < 8; beat++) begin
      act_tvalid = 1'b1;
      act_tuser = {3'(beat), 1'(token_decode[tag]), 2'(token_slot[tag]), 8'(tag)};
      act_tlast = token_last[tag] && beat == 7;
      act_tdata = act_beat(token_x[tag], beat);
      sending_tag = tag;
      sending_beat = beat;
      sending_since = cycle;
      do
        @(negedge clk);
      while (act_tready !== 1'b1);
      core_step();
    end
    act_tvalid = 1'b0;
    act_tlast = 1'b0;
    sending_tag = -1;
  endtask

  // Send the queued tokens one after another
  task automatic sender();
    sender_busy = 1'b1;
    while (send_queue.size() > 0)
      send_token(send_queue.pop_front());
    sender_busy = 1'b0;
  endtask

  // Wait for the sender, as long as the limit
  task automatic wait_sender(int limit, output bit done);
    longint start;
    start = cycle;
    while (sender_busy && cycle - start < limit)
      core_step();
    done = !sender_busy;
  endtask

  function automatic string token_name(int tag);
    return $sformatf("tag %0d (%s of slot %0d%s)", tag, token_decode[tag] ? "decode" : "prefill", token_slot[tag],
                     token_last[tag] ? ", tile end" : "");
  endfunction

  // Draw a token and its outputs on the image it must run on and on the other one
  task automatic add_token(int slot, bit decode, bit last, int generation, output int tag);
    hidden_t hidden;
    token_t x;
    token_t y;
    image_t words;
    tag = next_tag;
    next_tag = (next_tag + 1) % 256;
    for (int i = 0; i < 256; i++)
      x[i] = {1'($urandom), 8'($urandom_range(133, 117)), 7'($urandom)};
    token_x[tag] = x;
    token_slot[tag] = slot;
    token_decode[tag] = decode;
    token_last[tag] = last;
    token_generation[tag] = generation;
    token_blocks[tag] = 0;
    words = images[generation][slot];
    token_delta(x, words, image_rank[generation][slot], 4'(image_scale[generation][slot]), hidden, y);
    token_expect[tag] = y;
    words = images[1 - generation][slot];
    token_delta(x, words, image_rank[1 - generation][slot], 4'(image_scale[1 - generation][slot]), hidden, y);
    token_other[tag] = y;
    token_open[tag] = 1'b1;
    case_tags.push_back(tag);
  endtask

  // Compare a finished token with the image it must run on
  function automatic void judge(int tag);
    int equal;
    int other_equal;
    equal = 0;
    other_equal = 0;
    for (int i = 0; i < 256; i++) begin
      equal += int'(token_seen[tag][i] === token_expect[tag][i]);
      other_equal += int'(token_seen[tag][i] === token_other[tag][i]);
    end
    if (equal != 256)
      fail($sformatf("%s: %0d of 256 outputs match image %0d of its slot, %0d match image %0d (output 0 %h, expected %h)",
                     token_name(tag), equal, token_generation[tag], other_equal, 1 - token_generation[tag],
                     token_seen[tag][0], token_expect[tag][0]));
  endfunction

  // Delta port: blocks of each tag in order, judged at the last block
  always @(negedge clk) begin
    int block;
    int tag;
    if (collect_on && delta_tvalid === 1'b1) begin
      block = int'(delta_tuser);
      tag = int'(delta_tid);
      if ($isunknown({delta_tid, delta_tuser, delta_tlast}))
        fail("delta block with unknown tag, index or last");
      else if (!token_open[tag])
        fail($sformatf("delta block %0d of tag %0d, no such token in flight", block, tag));
      else if (block != token_blocks[tag])
        fail($sformatf("%s: block %0d arrived, block %0d expected", token_name(tag), block, token_blocks[tag]));
      else begin
        if (delta_tlast !== (block == 15))
          fail($sformatf("%s block %0d: delta_tlast is %b", token_name(tag), block, delta_tlast));
        for (int m = 0; m < 16; m++)
          token_seen[tag][16 * block + m] = delta_tdata[16 * m +: 16];
        token_blocks[tag]++;
        if (token_blocks[tag] == 16) begin
          token_open[tag] = 1'b0;
          judge(tag);
        end
      end
    end
  end

  // Build an image whose rows of A and columns of B at or above rank hold NaN
  task automatic make_image(int generation, int slot, int rank, int scale);
    int row;
    for (int w = 0; w < 1024; w++) begin
      for (int v = 0; v < 8; v++) begin
        row = w < 512 ? 8 * (w % 2) + v : ((w - 512) % 32) / 2;
        if (row >= rank)
          images[generation][slot][w][8 * v +: 8] = {1'($urandom), 7'h7F};
        else
          images[generation][slot][w][8 * v +: 8] = {1'($urandom), 4'($urandom_range(9, 2)), 3'($urandom)};
      end
    end
    image_rank[generation][slot] = rank;
    image_scale[generation][slot] = scale;
  endtask

  // Reset both domains and wait for the table to reach the core
  task automatic reset_unit();
    longint start;
    act_tvalid = 1'b0;
    act_tlast = 1'b0;
    feed_tvalid = 1'b0;
    feed_tlast = 1'b0;
    ring_in_valid = 1'b0;
    ring_step();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_wait(RING_RESET_CYCLES);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_wait(RING_HOLD_EDGES - 1);
    start = cycle;
    while (act_tready !== 1'b1) begin
      core_step();
      if (cycle - start > READY_LIMIT_CYCLES) begin
        abandon("act_tready stays low after the reset");
        return;
      end
    end
  endtask

  // Open a case from reset
  task automatic begin_case(string description);
    logic [7:0] low;
    logic [7:0] high;
    cases++;
    case_name = $sformatf("case %0d", cases);
    case_errors = 0;
    abandoned = 1'b0;
    case_tags.delete();
    send_queue.delete();
    for (int tag = 0; tag < 256; tag++)
      token_open[tag] = 1'b0;
    reset_unit();
    case_start = cycle;
    collect_on = 1'b1;
    reg_read(LANE_EN_LO, low);
    reg_read(LANE_EN_HI, high);
    if ({high, low} !== 16'((1 << LANES) - 1))
      fail($sformatf("lane enables read %h, expected %0d lanes", {high, low}, LANES));
    note($sformatf("%s: %s", case_name, description));
  endtask

  // Wait for every block, then check the counts and close the case
  // The sender is ended with the case, because a token held at a port that
  // never takes it would otherwise drive the next case.
  task automatic end_case();
    longint start;
    bit done;
    int missing;
    string unfinished;
    logic [7:0] value;

    // Collect every block
    start = cycle;
    if (!abandoned) begin
      missing = 1;
      while (missing > 0 && cycle - start < DRAIN_LIMIT_CYCLES && !case_overdue()) begin
        core_step();
        missing = 0;
        foreach (case_tags[i])
          missing += int'(token_open[case_tags[i]]);
      end
    end
    wait_sender(abandoned ? 0 : SEND_LIMIT_CYCLES, done);
    if (!done)
      fail($sformatf("%s still waits at beat %0d for act_tready after %0d cycles%s", token_name(sending_tag),
                     sending_beat, cycle - sending_since,
                     send_queue.size() > 0 ? $sformatf(", %0d tokens behind it", send_queue.size()) : ""));
    unfinished = "";
    missing = 0;
    foreach (case_tags[i]) begin
      if (token_open[case_tags[i]]) begin
        missing++;
        unfinished = {unfinished, $sformatf(" %0d:%0d", case_tags[i], token_blocks[case_tags[i]])};
      end
    end
    if (missing > 0)
      fail($sformatf("%0d of %0d tokens unfinished %s, tag:blocks%s", missing, case_tags.size(),
                     abandoned ? "when the case was given up" : $sformatf("%0d cycles after the last step", cycle - start),
                     unfinished));

    // Check that every count returns to zero
    if (!abandoned) begin
      ring_wait(CROSSING_RING_CYCLES);
      for (int slot = 0; slot < 4; slot++) begin
        reg_read(REFCOUNT + slot, value);
        if (value !== 8'h00)
          fail($sformatf("REFCOUNT of slot %0d reads %h after the last block", slot, value));
      end
    end

    // Stop the sender and the collector before the next reset
    disable fork;
    sender_busy = 1'b0;
    sending_tag = -1;
    act_tvalid = 1'b0;
    act_tlast = 1'b0;
    collect_on = 1'b0;

    if (case_errors > ERRORS_SHOWN)
      note($sformatf("%s: %0d more errors not shown", case_name, case_errors - ERRORS_SHOWN));
    if (case_errors != 0)
      failed_cases++;
    $display("%s: %s, %0d tokens, %0d cycles", case_name, case_errors == 0 ? "passed" : "FAILED", case_tags.size(),
             cycle - case_start);
  endtask

  // Queue tokens for the sender and wait for it as long as the limit
  task automatic send_tokens(int tags[$]);
    bit done;
    foreach (tags[i])
      send_queue.push_back(tags[i]);
    sender_busy = 1'b1;
    fork
      sender();
    join_none
    wait_sender(SEND_LIMIT_CYCLES, done);
    if (!done)
      note($sformatf("%s waits at beat %0d, act_tready low for %0d cycles", token_name(sending_tag), sending_beat,
                     cycle - sending_since));
    else
      note($sformatf("%0d tokens sent", tags.size()));
  endtask

  // Check that the open tile's tokens are counted
  task automatic check_counted(int count);
    logic [7:0] value;
    ring_wait(CROSSING_RING_CYCLES);
    reg_read(REFCOUNT, value);
    if (value !== 8'(count))
      fail($sformatf("REFCOUNT of slot 0 reads %h with %0d tokens of the open tile sent", value, count));
  endtask

  // Entry of slot 0 cleared behind the open tile
  task automatic form_entry(int old_rank, int old_scale, int new_rank, int new_scale, int open_count,
                            int decode_count, int write_delay, bit write_during, bit confirm);
    bit open_sent;
    int tag;
    int open_tags[$];
    int waiting_tags[$];
    begin_case($sformatf("entry of slot 0 cleared, rank %0d scale %0d to rank %0d scale %0d, %0d open and %0d decode tokens, write %0d cycles %s%s",
                         old_rank, old_scale, new_rank, new_scale, open_count, decode_count, write_delay,
                         write_during ? "into the open tile" : "after the open tile",
                         confirm ? " and a count read" : ""));
    make_image(0, 0, old_rank, old_scale);
    make_image(1, 0, new_rank, new_scale);
    program_slot(0, 0);

    // Open the tile and clear the entry
    for (int i = 0; i < open_count; i++) begin
      add_token(0, 1'b0, 1'b0, 0, tag);
      open_tags.push_back(tag);
    end
    if (!abandoned) begin
      open_sent = 1'b0;
      fork
        begin
          foreach (open_tags[i])
            send_token(open_tags[i]);
          open_sent = 1'b1;
        end
        begin
          if (!write_during) begin
            wait (open_sent);
            if (confirm)
              check_counted(open_count);
          end
          core_wait(write_delay);
          reg_write(SLOT_CTRL, 0);
        end
      join
      ring_wait(CROSSING_RING_CYCLES);
    end

    // Send the waiting tokens and the tile end
    for (int i = 0; i < decode_count; i++) begin
      add_token(0, 1'b1, 1'b0, 1, tag);
      waiting_tags.push_back(tag);
    end
    add_token(0, 1'b0, 1'b1, 1, tag);
    waiting_tags.push_back(tag);
    if (!abandoned)
      send_tokens(waiting_tags);

    // Refill and validate slot 0
    wait_count_zero(0, "after the tokens were sent");
    if (!abandoned) begin
      feed_image(0, 1);
      if (!abandoned) begin
        reg_write_retry(SLOT_ID, 32);
        reg_write_retry(SLOT_RANK, new_rank);
        reg_write_retry(SLOT_SCALE, new_scale & 15);
        reg_write(SLOT_CTRL, 1);
        note("slot 0 refilled and valid");
      end
    end
    end_case();
  endtask

  // Ring reset behind the open tile
  task automatic form_ring_reset(int old_ranks[4], int old_scales[4], int new_ranks[4], int new_scales[4],
                                 int open_count, int decode_count, int reset_delay, bit runs, bit confirm);
    int slot;
    int tag;
    int open_tags[$];
    int waiting_tags[$];
    begin_case($sformatf("ring reset, slot ranks %0d %0d %0d %0d to %0d %0d %0d %0d, %0d open and %0d decode tokens %s, reset %0d cycles after the open tile%s",
                         old_ranks[0], old_ranks[1], old_ranks[2], old_ranks[3], new_ranks[0], new_ranks[1],
                         new_ranks[2], new_ranks[3], open_count, decode_count, runs ? "in runs" : "in turn",
                         reset_delay, confirm ? " and a count read" : ""));
    for (int s = 0; s < 4; s++) begin
      make_image(0, s, old_ranks[s], old_scales[s]);
      make_image(1, s, new_ranks[s], new_scales[s]);
    end
    for (int s = 0; s < 4; s++)
      program_slot(s, 0);

    // Open the tile and reset the ring alone
    for (int i = 0; i < open_count; i++) begin
      add_token(0, 1'b0, 1'b0, 0, tag);
      open_tags.push_back(tag);
    end
    if (!abandoned) begin
      foreach (open_tags[i])
        send_token(open_tags[i]);
      if (confirm)
        check_counted(open_count);
      core_wait(reset_delay);
      ring_step();
      ring_rst_n = 1'b0;
      ring_wait(RING_RESET_CYCLES);
      ring_rst_n = 1'b1;
      ring_wait(RING_HOLD_EDGES - 1);
      ring_wait(CROSSING_RING_CYCLES);
      note("ring reset done");
    end

    // Send decode tokens of slots 1 to 3 and the tile end
    for (int i = 0; i < decode_count; i++) begin
      if (runs)
        slot = 3 - i * 3 / decode_count;
      else
        slot = 1 + i % 3;
      add_token(slot, 1'b1, 1'b0, 1, tag);
      waiting_tags.push_back(tag);
    end
    add_token(0, 1'b0, 1'b1, 1, tag);
    waiting_tags.push_back(tag);
    if (!abandoned)
      send_tokens(waiting_tags);

    // Program every slot again, slot 0 first
    for (int s = 0; s < 4; s++)
      program_slot(s, 1);
    end_case();
  endtask

  // Main sequence
  initial begin
    int old_ranks[4];
    int old_scales[4];
    int new_ranks[4];
    int new_scales[4];

    void'($urandom(20261226));
    note($sformatf("open tile: %0d lanes", LANES));

    // Clear the entry behind the open tile
    // Open and decode tokens fill the 32 buffer entries ahead of the tile end,
    // except in the last case, which leaves the tile end a free entry.
    form_entry(4, 2, 4, -3, 1, 31, 0, 1'b0, 1'b0);
    form_entry(4, -1, 11, 4, 1, 31, 0, 1'b1, 1'b0);
    form_entry(4, 3, 6, -2, 3, 29, 3, 1'b0, 1'b1);
    form_entry(4, 0, 2, 1, 1, 30, 400, 1'b0, 1'b0);

    // Reset the ring behind the open tile, decode tokens of slots 1 to 3
    old_ranks = '{4, 6, 3, 16};
    old_scales = '{1, -2, 0, 3};
    new_ranks = '{4, 9, 5, 2};
    new_scales = '{-1, 2, 5, -4};
    form_ring_reset(old_ranks, old_scales, new_ranks, new_scales, 1, 31, 0, 1'b0, 1'b0);
    old_ranks = '{8, 2, 16, 1};
    old_scales = '{-3, 4, -1, 0};
    new_ranks = '{3, 12, 1, 7};
    new_scales = '{2, 0, -2, 6};
    form_ring_reset(old_ranks, old_scales, new_ranks, new_scales, 1, 31, 700, 1'b1, 1'b1);
    old_ranks = '{5, 3, 1, 9};
    old_scales = '{2, -4, 1, -1};
    new_ranks = '{16, 4, 8, 3};
    new_scales = '{-2, 1, 0, 4};
    form_ring_reset(old_ranks, old_scales, new_ranks, new_scales, 2, 30, 5, 1'b0, 1'b1);
    old_ranks = '{4, 5, 8, 2};
    old_scales = '{0, 1, 2, 3};
    new_ranks = '{6, 1, 4, 16};
    new_scales = '{3, -1, 1, -5};
    form_ring_reset(old_ranks, old_scales, new_ranks, new_scales, 1, 30, 0, 1'b0, 1'b0);

    note($sformatf("%0d cases, %0d failed, %0d errors", cases, failed_cases, errors));
    if (failed_cases == 0 && errors == 0) begin
      $display("OPEN TILE PASS %0d of %0d", cases, cases);
    end else begin
      $error("open tile: %0d of %0d cases failed", failed_cases, cases);
      $display("OPEN TILE FAIL %0d of %0d", failed_cases, cases);
    end
    $finish;
  end

endmodule
