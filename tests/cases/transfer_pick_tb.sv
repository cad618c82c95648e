// Table transfer against a waiting token's pick

`timescale 1ns / 1ps

module transfer_pick_tb;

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

  // Slot under test and its two configurations
  localparam int SLOT = 1;
  localparam int FIRST_RANK = 5;
  localparam int FIRST_SCALE = 3;
  localparam int SECOND_RANK = 9;
  localparam int SECOND_SCALE = -2;
  localparam int WRITTEN_RANK = 16;
  localparam int WRITTEN_SCALE = 9;

  // Resets and bounds
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_SETTLE_CYCLES = 32;
  localparam int RING_HOLD_EDGES = 5;
  localparam int READY_LIMIT_CYCLES = 2000;
  localparam int FEED_LIMIT_CYCLES = 20000;
  localparam int TOKEN_LIMIT_CYCLES = 30000;
  localparam int RETRY_LIMIT_RING_CYCLES = 4000;
  localparam int CASE_LIMIT_CYCLES = 80000;

  // Offsets of the transfer against the image that the report tabulates and
  // the RTL run must cover
  localparam int OFFSET_SPAN = 8;
  localparam int OFFSET_NEED = 3;

  // Forms of the transfer: a ring reset, the entry cleared with new fields,
  // and the entry cleared alone
  localparam int FORMS = 3;
  localparam int FORM_RESET = 0;
  localparam int FORM_WRITES = 1;
  localparam string FORM_KEY[FORMS] = '{"reset", "writes", "entry"};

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

  // Images, token and expected outputs
  image_t first_image;
  image_t second_image;
  token_t x;
  token_t y_first;
  token_t y_second;

  // Run state
  longint cycle = 0;
  int errors = 0;
  int failed_cases = 0;
  int case_errors = 0;
  int cases = 0;
  string case_name = "";
  longint case_start = 0;

  // Feeder trigger
  int trigger_beat = -1;
  bit trigger_seen = 1'b0;

  // Delta blocks of the token in flight
  int token_tag = -1;
  int blocks_seen = 0;
  token_t y_seen;

  // Ring responses in arrival order
  logic [7:0] responses[$];
  int out_position = 0;

  // Outcomes by offset and form: ran on the first image, or waited for the second
  int ran_count[FORMS][2 * OFFSET_SPAN + 1];
  int waited_count[FORMS][2 * OFFSET_SPAN + 1];
  int wrong_count[FORMS][2 * OFFSET_SPAN + 1];
  int outside_count[FORMS];
  int ran_total[FORMS];
  int waited_total[FORMS];
  int wrong_total[FORMS];
  int refused_total = 0;

  // Reporting
  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    case_errors++;
    if (errors <= 40)
      $display("[%0.1f ns] ERROR %s: %s", $realtime, case_name, message);
  endfunction

  // Run clk at 1.2 GHz and ring_clk at 200 MHz, six clk cycles to one ring cycle
  // With zero-delay models only the clk edge that a ring edge follows
  // matters, so each case shifts its feeder stream by 0 to 5 clk cycles
  // against ring_clk to give every alignment of the two clocks.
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

  // Frame the responses on ring_out; each request of this bench has hop 0
  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (out_position == 2)
        responses.push_back(ring_out_data);
      out_position = (out_position + 1) % 3;
    end else
      out_position = 0;
  end

  // Send frames back to back and collect one response each
  task automatic ring_frames(logic [23:0] frames[$], output logic [7:0] answers[$]);
    responses.delete();
    foreach (frames[f]) begin
      for (int b = 0; b < 3; b++) begin
        ring_in_valid = 1'b1;
        ring_in_data = frames[f][23 - 8 * b -: 8];
        ring_step();
      end
    end
    ring_in_valid = 1'b0;
    ring_wait(2);
    answers = responses;
    if (answers.size() != frames.size())
      fail($sformatf("%0d ring responses to %0d frames", answers.size(), frames.size()));
  endtask

  task automatic ring_access(bit write, int addr, int data, output logic [7:0] answer);
    logic [23:0] frames[$];
    logic [7:0] answers[$];
    frames.push_back({8'h00, write, 7'(addr), 8'(data)});
    ring_frames(frames, answers);
    answer = answers.size() > 0 ? answers[0] : 8'hXX;
  endtask

  task automatic reg_write(int addr, int data);
    logic [7:0] answer;
    ring_access(1'b1, addr, data, answer);
    if (answer !== ACCEPTED)
      fail($sformatf("write of %h to register %h answered %h", data, addr, answer));
  endtask

  // Retry a field write that the unit refuses while the slot still counts tokens
  task automatic reg_write_retry(int addr, int data);
    logic [7:0] answer;
    int start;
    start = 0;
    forever begin
      ring_access(1'b1, addr, data, answer);
      if (answer === ACCEPTED)
        return;
      if (answer !== REFUSED) begin
        fail($sformatf("write of %h to register %h answered %h", data, addr, answer));
        return;
      end
      if (start > RETRY_LIMIT_RING_CYCLES) begin
        fail($sformatf("write of %h to register %h still refused after %0d ring cycles", data, addr, start));
        return;
      end
      ring_wait(8);
      start += 13;
    end
  endtask

  task automatic reg_read(int addr, output logic [7:0] value);
    ring_access(1'b0, addr, 0, value);
  endtask

  // Feeder: stream beats of an image, marking the handshake of the trigger beat
  task automatic feed_image(const ref image_t words);
    longint start;

    // Start at a drive point, so that no edge can take a beat unseen
    core_step();
    for (int beat = 0; beat < 128; beat++) begin
      feed_tvalid = 1'b1;
      feed_tuser = {7'(beat), 2'(SLOT)};
      feed_tlast = beat == 127;
      feed_tdata = feed_beat(words, beat);
      start = cycle;
      do begin
        @(negedge clk);
        if (cycle - start > FEED_LIMIT_CYCLES) begin
          fail($sformatf("feeder beat %0d waits for %0d cycles", beat, FEED_LIMIT_CYCLES));
          feed_tvalid = 1'b0;
          return;
        end
      end while (feed_tready !== 1'b1);
      core_step();
      if (beat == trigger_beat)
        trigger_seen = 1'b1;
    end
    feed_tvalid = 1'b0;
    feed_tlast = 1'b0;
  endtask

  // Activation port: one decode token of the slot
  task automatic send_token(int tag);
    longint start;
    core_step();
    for (int beat = 0; beat < 8; beat++) begin
      act_tvalid = 1'b1;
      act_tuser = {3'(beat), 1'b1, 2'(SLOT), 8'(tag)};
      act_tlast = beat == 7;
      act_tdata = act_beat(x, beat);
      start = cycle;
      do begin
        @(negedge clk);
        if (cycle - start > READY_LIMIT_CYCLES) begin
          fail($sformatf("activation beat %0d waits for %0d cycles", beat, READY_LIMIT_CYCLES));
          act_tvalid = 1'b0;
          return;
        end
      end while (act_tready !== 1'b1);
      core_step();
    end
    act_tvalid = 1'b0;
    act_tlast = 1'b0;
  endtask

  // Delta port: collect the blocks of the token and refuse any other
  always @(negedge clk) begin
    int block;
    if (delta_tvalid === 1'b1) begin
      block = int'(delta_tuser);
      if ($isunknown({delta_tid, delta_tuser, delta_tlast}))
        fail("delta block with unknown tag, index or last");
      else if (int'(delta_tid) != token_tag)
        fail($sformatf("delta block %0d of tag %0d, no such token in flight", block, delta_tid));
      else if (block != blocks_seen)
        fail($sformatf("tag %0d: block %0d arrived, block %0d expected", token_tag, block, blocks_seen));
      else begin
        if (delta_tlast !== (block == 15))
          fail($sformatf("tag %0d block %0d: delta_tlast is %b", token_tag, block, delta_tlast));
        for (int m = 0; m < 16; m++)
          y_seen[16 * block + m] = delta_tdata[16 * m +: 16];
        blocks_seen++;
      end
    end
  end

  // Alignment of the transfer against the image, read inside the unit
  // The netlist keeps no such names, so only the RTL run reports it.
  bit watch_on = 1'b0;
  longint image_rise = -1;
  longint entry_fall = -1;

`ifndef NETLIST
  always @(negedge clk) begin
    if (watch_on) begin
      if (image_rise < 0 && dut.image_valid[SLOT] === 1'b1)
        image_rise = cycle;
      if (entry_fall < 0 && dut.entry_valid[SLOT] === 1'b0)
        entry_fall = cycle;
    end
  end
`endif

  // Build an image whose rows of A and columns of B at or above rank hold NaN
  function automatic void make_image(output image_t words, input int rank);
    int row;
    for (int w = 0; w < 1024; w++) begin
      for (int v = 0; v < 8; v++) begin
        row = w < 512 ? 8 * (w % 2) + v : ((w - 512) % 32) / 2;
        if (row >= rank)
          words[w][8 * v +: 8] = {1'($urandom), 7'h7F};
        else
          words[w][8 * v +: 8] = {1'($urandom), 4'($urandom_range(9, 2)), 3'($urandom)};
      end
    end
  endfunction

  // Read the slot's count until it is zero
  task automatic wait_refcount_zero(string what);
    logic [7:0] value;
    for (int polls = 0; polls < 400; polls++) begin
      reg_read(REFCOUNT + SLOT, value);
      if (value === 8'h00)
        return;
      ring_wait(4);
    end
    fail($sformatf("REFCOUNT of slot %0d still reads %h %s", SLOT, value, what));
  endtask

  // Program the slot by the documented sequence
  task automatic program_slot(const ref image_t words, input int id, input int rank, input int scale);
    reg_write(SLOT_CTRL + 4 * SLOT, 0);
    ring_wait(RING_SETTLE_CYCLES + 1);
    wait_refcount_zero("before the refill");
    feed_image(words);
    reg_write(SLOT_ID + 4 * SLOT, id);
    reg_write(SLOT_RANK + 4 * SLOT, rank);
    reg_write(SLOT_SCALE + 4 * SLOT, scale & 15);
    reg_write(SLOT_CTRL + 4 * SLOT, 1);
  endtask

  // Reset the ring alone for its minimum length
  task automatic ring_reset_pulse();
    ring_step();
    ring_rst_n = 1'b0;
    ring_wait(RING_RESET_CYCLES);
    ring_rst_n = 1'b1;

    // The first byte certain to be taken is sampled at the fifth edge
    ring_wait(RING_HOLD_EDGES - 1);
  endtask

  // Write scale of slot 0, which starts a transfer, then clear the slot's
  // entry and change its fields, which cross together in the next transfer
  // Without the fields the rank and scale stay, so a token picked against
  // the transfer runs on the right values, and only the image protects it.
  task automatic table_writes(bit fields);
    logic [23:0] frames[$];
    logic [7:0] answers[$];
    ring_step();
    frames.push_back({8'h00, 1'b1, 7'(SLOT_SCALE), 8'h01});
    frames.push_back({8'h00, 1'b1, 7'(SLOT_CTRL + 4 * SLOT), 8'h00});
    if (fields) begin
      frames.push_back({8'h00, 1'b1, 7'(SLOT_RANK + 4 * SLOT), 8'(WRITTEN_RANK)});
      frames.push_back({8'h00, 1'b1, 7'(SLOT_SCALE + 4 * SLOT), 8'(WRITTEN_SCALE)});
    end
    ring_frames(frames, answers);
    if (answers.size() == frames.size()) begin
      if (answers[0] !== ACCEPTED || answers[1] !== ACCEPTED)
        fail($sformatf("writes of slot 0 scale and slot %0d entry answered %h and %h", SLOT, answers[0], answers[1]));

      // A token counted before the writes refuses them, which is allowed
      for (int f = 2; f < frames.size(); f++) begin
        if (answers[f] === REFUSED)
          refused_total++;
        else if (answers[f] !== ACCEPTED)
          fail($sformatf("field write %0d answered %h", f, answers[f]));
      end
    end
  endtask

  // Compare the token's outputs with both allowed outcomes
  function automatic int judge();
    int first_equal;
    int second_equal;
    int nan_count;
    first_equal = 0;
    second_equal = 0;
    nan_count = 0;
    for (int i = 0; i < 256; i++) begin
      first_equal += int'(y_seen[i] === y_first[i]);
      second_equal += int'(y_seen[i] === y_second[i]);
      nan_count += int'(y_seen[i] === BF16_NAN);
    end
    if (first_equal == 256)
      return 0;
    if (second_equal == 256)
      return 1;
    fail($sformatf("tag %0d matches neither outcome: %0d of 256 outputs as rank %0d scale %0d on the first image, %0d as rank %0d scale %0d on the second, %0d are 0x7FC0 (output 0 %h, expected %h or %h)",
                   token_tag, first_equal, FIRST_RANK, FIRST_SCALE, second_equal, SECOND_RANK, SECOND_SCALE,
                   nan_count, y_seen[0], y_first[0], y_second[0]));
    return -1;
  endfunction

  // One case: the token waits from a core reset, its image is streamed again,
  // and the transfer starts after feeder beat k
  task automatic run_case(int form, int k, int phase);
    longint start;
    int outcome;
    int offset;
    string where;

    case_errors = 0;
    cases++;
    case_start = cycle;
    case_name = $sformatf("case %0d (%s, beat %0d, phase %0d)", cases, FORM_KEY[form], k, phase);

    // Program the first image, rank and scale, then reset the core alone
    program_slot(first_image, 16 + cases % 200, FIRST_RANK, FIRST_SCALE);
    core_step();
    rst_n = 1'b0;
    core_wait(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    start = cycle;
    do begin
      core_step();
      if (cycle - start > READY_LIMIT_CYCLES) begin
        fail("act_tready stays low after the core reset");
        break;
      end
    end while (act_tready !== 1'b1);

    // Send the token, which waits uncounted
    token_tag = cases % 256;
    blocks_seen = 0;
    send_token(token_tag);

    // Stream the image again from clk cycle phase of a ring cycle, and start
    // the transfer after beat k
    ring_step();
    core_wait(phase + 1);
    trigger_beat = k;
    trigger_seen = 1'b0;
    image_rise = -1;
    entry_fall = -1;
    watch_on = 1'b1;
    fork
      feed_image(first_image);
      begin
        wait (trigger_seen || case_errors != 0);
        if (form == FORM_RESET)
          ring_reset_pulse();
        else
          table_writes(form == FORM_WRITES);
      end
    join
    trigger_beat = -1;

    // Give the second image, rank and scale. Beat 0 goes out at once and must
    // wait in the port while a token counts on the first image.
    reg_write(SLOT_CTRL + 4 * SLOT, 0);
    ring_wait(RING_SETTLE_CYCLES + 1);
    watch_on = 1'b0;
    fork
      feed_image(second_image);
      begin
        reg_write_retry(SLOT_ID + 4 * SLOT, 200 + cases % 50);
        reg_write_retry(SLOT_RANK + 4 * SLOT, SECOND_RANK);
        reg_write_retry(SLOT_SCALE + 4 * SLOT, SECOND_SCALE & 15);
      end
    join
    reg_write(SLOT_CTRL + 4 * SLOT, 1);

    // Wait for every block of the token
    start = cycle;
    while (blocks_seen < 16 && cycle - start < TOKEN_LIMIT_CYCLES)
      core_step();
    core_wait(20);
    outcome = -1;
    if (blocks_seen < 16)
      fail($sformatf("tag %0d ended with %0d of 16 blocks after %0d cycles", token_tag, blocks_seen, TOKEN_LIMIT_CYCLES));
    else
      outcome = judge();
    wait_refcount_zero("after the token");

    // Tabulate the outcome by the alignment seen inside the unit
    where = "";
    offset = 0;
`ifndef NETLIST
    if (image_rise < 0 || entry_fall < 0)
      fail($sformatf("no image rise (%0d) or entry fall (%0d) seen", image_rise, entry_fall));
    else begin
      offset = int'(entry_fall - image_rise);
      where = $sformatf(", entry invalid %0d cycles after image valid", offset);
    end
`endif
    if (outcome == 0)
      ran_total[form]++;
    else if (outcome == 1)
      waited_total[form]++;
    else
      wrong_total[form]++;
    if (where != "") begin
      if (offset < -OFFSET_SPAN || offset > OFFSET_SPAN)
        outside_count[form]++;
      else if (outcome == 0)
        ran_count[form][offset + OFFSET_SPAN]++;
      else if (outcome == 1)
        waited_count[form][offset + OFFSET_SPAN]++;
      else
        wrong_count[form][offset + OFFSET_SPAN]++;
    end
    if (case_errors != 0)
      failed_cases++;
    $display("%s: %s%s, %0d cycles", case_name,
             case_errors != 0 ? "FAILED" : outcome == 0 ? "ran on the first image" : "waited, ran on the second image",
             where, cycle - case_start);
  endtask

  // Watchdog for a case that hangs
  always @(posedge clk) begin
    if (cases > 0 && cycle - case_start > CASE_LIMIT_CYCLES) begin
      $display("[%0.1f ns] ERROR %s: no end after %0d cycles", $realtime, case_name, CASE_LIMIT_CYCLES);
      $display("TRANSFER PICK FAIL: %s hangs", case_name);
      $finish;
    end
  end

  // Report the outcomes by alignment and check the window on the RTL
  task automatic report_coverage(int form);
    string name;
    string line;
    bit covered;
    int hits;
    name = FORM_KEY[form];
    note($sformatf("%s: %0d cases ran on the first image, %0d waited for the second, %0d gave wrong outputs",
                   name, ran_total[form], waited_total[form], wrong_total[form]));
`ifndef NETLIST
    covered = 1'b1;
    line = "";
    for (int offset = -OFFSET_SPAN; offset <= OFFSET_SPAN; offset++) begin
      hits = ran_count[form][offset + OFFSET_SPAN] + waited_count[form][offset + OFFSET_SPAN] +
             wrong_count[form][offset + OFFSET_SPAN];
      if (hits == 0 && offset >= -OFFSET_NEED && offset <= OFFSET_NEED)
        covered = 1'b0;
      line = {line, $sformatf(" %s%0d:%0d/%0d/%0d", offset > 0 ? "+" : "", offset, ran_count[form][offset + OFFSET_SPAN],
                              waited_count[form][offset + OFFSET_SPAN], wrong_count[form][offset + OFFSET_SPAN])};
    end
    note($sformatf("%s: entry fall in cycle N after the image rise, N:ran/waited/wrong,%s, %0d cases outside", name, line,
                   outside_count[form]));
    if (!covered) begin
      case_name = "coverage";
      fail($sformatf("%s: the transfer did not land in every cycle from %0d to +%0d of the image", name,
                     -OFFSET_NEED, OFFSET_NEED));
    end
`endif
  endtask

  // Tell whether a comma-separated list names a form
  function automatic bit listed(string list, string key);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (list.substr(from, i - 1) == key)
          return 1'b1;
        from = i + 1;
      end
    end
    return 1'b0;
  endfunction

  // Main sequence
  initial begin
    int first_beat[FORMS];
    int last_beat[FORMS];
    int beat_step;
    int phases;
    string forms;
    string window;
    logic [7:0] low;
    logic [7:0] high;

    // Sweep settings, which land each transfer from 14 to 20 cycles before
    // the image rise to 20 to 26 cycles after it
    first_beat = '{86, 86, 86};
    last_beat = '{106, 106, 106};
    beat_step = 1;
    phases = 6;
    forms = "reset,writes,entry";
    for (int form = 0; form < FORMS; form++) begin
      void'($value$plusargs({FORM_KEY[form], "_first=%d"}, first_beat[form]));
      void'($value$plusargs({FORM_KEY[form], "_last=%d"}, last_beat[form]));
    end
    void'($value$plusargs("beat_step=%d", beat_step));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("forms=%s", forms));
    for (int form = 0; form < FORMS; form++) begin
      outside_count[form] = 0;
      ran_total[form] = 0;
      waited_total[form] = 0;
      wrong_total[form] = 0;
      for (int offset = -OFFSET_SPAN; offset <= OFFSET_SPAN; offset++) begin
        ran_count[form][offset + OFFSET_SPAN] = 0;
        waited_count[form][offset + OFFSET_SPAN] = 0;
        wrong_count[form][offset + OFFSET_SPAN] = 0;
      end
    end

    // Draw the images, the token and both expected outputs
    void'($urandom(20261225));
    make_image(first_image, FIRST_RANK);
    make_image(second_image, SECOND_RANK);
    for (int i = 0; i < 256; i++)
      x[i] = {1'($urandom), 8'($urandom_range(133, 117)), 7'($urandom)};
    begin
      hidden_t h;
      token_delta(x, first_image, FIRST_RANK, 4'(FIRST_SCALE), h, y_first);
      token_delta(x, second_image, SECOND_RANK, 4'(SECOND_SCALE), h, y_second);
    end

    // Bring up both domains
    fork
      begin
        core_wait(CORE_RESET_CYCLES);
        rst_n = 1'b1;
      end
      begin
        ring_wait(RING_RESET_CYCLES);
        ring_rst_n = 1'b1;
        ring_wait(RING_HOLD_EDGES - 1);
      end
    join
    case_name = "bring-up";
    reg_read(LANE_EN_LO, low);
    reg_read(LANE_EN_HI, high);
    if ({high, low} !== 16'((1 << LANES) - 1))
      fail($sformatf("lane enables read %h, expected %0d lanes", {high, low}, LANES));
    window = "";
    for (int form = 0; form < FORMS; form++)
      if (listed(forms, FORM_KEY[form]))
        window = {window, $sformatf(" %s beats %0d to %0d", FORM_KEY[form], first_beat[form], last_beat[form])};
    note($sformatf("transfer pick: %0d lanes,%s, beat step %0d, %0d phases", LANES, window, beat_step, phases));

    // Sweep each form over the beats and the clk phases
    for (int form = 0; form < FORMS; form++) begin
      if (!listed(forms, FORM_KEY[form]))
        continue;
      for (int phase = 0; phase < phases; phase++) begin
        int failed_earlier;
        failed_earlier = failed_cases;
        for (int k = first_beat[form]; k <= last_beat[form]; k += beat_step)
          run_case(form, k, phase);
        note($sformatf("%s, phase %0d: beats %0d to %0d done, %0d cases failed, %0d cases so far", FORM_KEY[form], phase,
                       first_beat[form], last_beat[form], failed_cases - failed_earlier, cases));
      end
    end

    for (int form = 0; form < FORMS; form++)
      if (listed(forms, FORM_KEY[form]))
        report_coverage(form);
    note($sformatf("%0d cases, %0d failed, %0d field writes refused while counted, %0d errors", cases, failed_cases,
                   refused_total, errors));
    if (errors == 0 && cases > 0)
      $display("TRANSFER PICK PASS: %0d cases", cases);
    else
      $display("TRANSFER PICK FAIL: %0d of %0d cases failed, %0d errors", failed_cases, cases, errors);
    $finish;
  end

endmodule
