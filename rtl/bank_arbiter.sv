// Factor bank arbiter

module bank_arbiter #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [LANES-1:0]   fac_req_valid,
  input  logic [4*LANES-1:0] fac_req_bank,
  input  logic [8*LANES-1:0] fac_req_addr,
  output logic [LANES-1:0]   fac_grant,
  output logic [LANES-1:0]   ret_valid,
  output logic [2*LANES-1:0] ret_sel,
  input  logic [15:0]        wr_valid,
  input  logic [8*16-1:0]    wr_addr,
  output logic [15:0]        wr_done,
  output logic [15:0]        sram_ce,
  output logic [15:0]        sram_we,
  output logic [8*16-1:0]    sram_addr,
  output logic [63:0]        bus_select
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;
  localparam int PHASE_BITS = $clog2(LANES);

  // Locate the pair (first, second), first < second, in the pair vectors
  function automatic int pair_index(input int first, input int second);
    return first * LANES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // Test for four or more ones by merging saturated thermometer counts
  function automatic logic at_least_four(input logic [15:0] bits);
    logic [3:0] level1 [8];
    logic [3:0] level2 [4];
    logic [3:0] level3 [2];
    for (int i = 0; i < 8; i++)
      level1[i] = merge_counts({3'b000, bits[2*i]}, {3'b000, bits[2*i+1]});
    for (int i = 0; i < 4; i++)
      level2[i] = merge_counts(level1[2*i], level1[2*i+1]);
    for (int i = 0; i < 2; i++)
      level3[i] = merge_counts(level2[2*i], level2[2*i+1]);

    // Form only the top bit of the last merge
    return level3[0][3] | level3[1][3] | (level3[0][2] & level3[1][0]) | (level3[0][1] & level3[1][1]) | (level3[0][0] & level3[1][2]);
  endfunction

  // Bit k of a count is set when the count is above k, saturating at four
  function automatic logic [3:0] merge_counts(input logic [3:0] first, input logic [3:0] second);
    logic [3:0] sum;
    sum[0] = first[0] | second[0];
    sum[1] = first[1] | second[1] | (first[0] & second[0]);
    sum[2] = first[2] | second[2] | (first[1] & second[0]) | (first[0] & second[1]);
    sum[3] = first[3] | second[3] | (first[2] & second[0]) | (first[1] & second[1]) | (first[0] & second[2]);
    return sum;
  endfunction

  // Count ones modulo four with a balanced tree of two-bit adders
  function automatic logic [1:0] count_ones_mod4(input logic [15:0] bits);
    logic [1:0] level1 [8];
    logic [1:0] level2 [4];
    logic [1:0] level3 [2];
    for (int i = 0; i < 8; i++)
      level1[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    for (int i = 0; i < 4; i++)
      level2[i] = level1[2*i] + level1[2*i+1];
    for (int i = 0; i < 2; i++)
      level3[i] = level2[2*i] + level2[2*i+1];
    return level3[0] + level3[1];
  endfunction

  logic [PHASE_BITS-1:0]        order_phase;
  logic [LANES-1:0][LANES-1:0]  above;
  logic [LANES-1:0]             live;
  logic [PAIRS-1:0]             pair_bank;
  logic [PAIRS-1:0]             pair_word;
  logic [LANES-1:0][LANES-1:0]  same_bank;
  logic [LANES-1:0][LANES-1:0]  same_word;
  logic [LANES-1:0][15:0]       lane_bank;
  logic [15:0][LANES-1:0]       bank_lane;
  logic [LANES-1:0]             leader;
  logic [LANES-1:0][1:0]        leaders_above;
  logic [LANES-1:0]             bus_low;
  logic [LANES-1:0]             bus_high;
  logic [LANES-1:0]             bank_taken;
  logic [LANES-1:0]             buses_taken;
  logic [LANES-1:0]             write_urgent;
  logic [LANES-1:0]             lead_grant;
  logic [LANES-1:0]             grant;
  logic [LANES-1:0][1:0]        grant_bus;
  logic [LANES-1:0][1:0]        grant_bus_q;
  logic [15:0][LANES-1:0]       reader;
  logic [15:0]                  read;
  logic [15:0][7:0]             read_addr;
  logic [15:0]                  requested;
  logic [15:0]                  pending;
  logic [15:0]                  urgent;
  logic [15:0]                  write;
  logic [15:0][2:0]             wait_q;
  logic [15:0]                  waiting;
  logic [3:0][LANES-1:0]        bus_lane;
  logic [3:0]                   bus_used;
  logic [3:0][3:0]              bus_bank;
  logic [3:0]                   bus_used_q;
  logic [3:0][3:0]              bus_bank_q;
  logic                         control_enable;
  logic                         control_clk;

  // Rotate the lane order every cycle
  // After k cycles from reset lane i ranks at (i - k) mod LANES, so only the
  // phase k mod LANES is stored, and it stays ungated because it counts every
  // cycle. Lane second ranks above lane first (first < second) unless the
  // phase lies in (first, second].
  always_ff @(posedge clk) begin
    if (rst || order_phase == PHASE_BITS'(LANES - 1))
      order_phase <= '0;
    else
      order_phase <= order_phase + 1'b1;
  end

  for (genvar second = 1; second < LANES; second++) begin : order_row
    for (genvar first = 0; first < second; first++) begin : order_column
      logic wrapped;

      assign wrapped = (order_phase > PHASE_BITS'(first)) & (order_phase <= PHASE_BITS'(second));
      assign above[second][first] = ~wrapped;
      assign above[first][second] = wrapped;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : order_diagonal
    assign above[lane][lane] = 1'b0;
  end

  // Ignore a request in the cycle after its grant
  assign live = fac_req_valid & ~fac_grant;

  // Compare every pair of requests
  for (genvar second = 1; second < LANES; second++) begin : pair_row
    for (genvar first = 0; first < second; first++) begin : pair_column
      localparam int INDEX = pair_index(first, second);

      assign pair_bank[INDEX] = fac_req_bank[4*first +: 4] == fac_req_bank[4*second +: 4];
      assign pair_word[INDEX] = live[first] & live[second] & pair_bank[INDEX] & (fac_req_addr[8*first +: 8] == fac_req_addr[8*second +: 8]);

      assign same_bank[first][second] = pair_bank[INDEX];
      assign same_bank[second][first] = pair_bank[INDEX];
      assign same_word[first][second] = pair_word[INDEX];
      assign same_word[second][first] = pair_word[INDEX];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : pair_diagonal
    assign same_bank[lane][lane] = 1'b1;
    assign same_word[lane][lane] = live[lane];
  end

  // Decode each lane's bank
  for (genvar lane = 0; lane < LANES; lane++) begin : decode_lane
    for (genvar b = 0; b < 16; b++) begin : decode_bank
      assign lane_bank[lane][b] = fac_req_bank[4*lane +: 4] == b;
      assign bank_lane[b][lane] = lane_bank[lane][b];
    end
  end

  // Find leaders and count those ranked above each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : rank_lane
    assign leader[lane] = live[lane] & ~|(same_word[lane] & above[lane]);
    assign leaders_above[lane] = count_ones_mod4(16'(above[lane] & leader));
    assign buses_taken[lane] = at_least_four(16'(above[lane] & leader));
    assign bus_low[lane] = leaders_above[lane][0];
    assign bus_high[lane] = leaders_above[lane][1];
  end

  // Grant leaders, then give followers their leader's grant and bus
  for (genvar lane = 0; lane < LANES; lane++) begin : grant_lane
    logic [LANES-1:0] own_leader;

    assign bank_taken[lane] = |(same_bank[lane] & above[lane] & leader);
    assign write_urgent[lane] = |(lane_bank[lane] & urgent);
    assign lead_grant[lane] = leader[lane] & ~bank_taken[lane] & ~buses_taken[lane] & ~write_urgent[lane];

    assign own_leader = same_word[lane] & leader;
    assign grant[lane] = |(own_leader & lead_grant);
    assign grant_bus[lane][0] = |(own_leader & bus_low);
    assign grant_bus[lane][1] = |(own_leader & bus_high);
  end

  // Settle each bank between the granted read and the held write
  for (genvar b = 0; b < 16; b++) begin : settle_bank
    logic       bank_clk;
    logic [7:0] address_q;

    assign reader[b] = lead_grant & bank_lane[b];
    assign read[b] = |reader[b];
    assign requested[b] = |(live & bank_lane[b]);
    assign pending[b] = wr_valid[b] & ~sram_we[b];
    assign urgent[b] = pending[b] & (wait_q[b] == 3'd7);
    assign write[b] = pending[b] & ~read[b];

    always_comb begin
      read_addr[b] = 8'd0;
      for (int lane = 0; lane < LANES; lane++)
        read_addr[b] = read_addr[b] | ({8{reader[b][lane]}} & fac_req_addr[8*lane +: 8]);
    end

    // Enable the address register on any request for the bank, which is
    // known well before the grant.
    clock_gate address_gate (
      .clk(clk),
      .enable(requested[b] | pending[b] | rst),
      .scan_en(scan_en),
      .gclk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      address_q <= read[b] ? read_addr[b] : wr_addr[8*b +: 8];
    end

    assign sram_addr[8*b +: 8] = address_q;

    always_ff @(posedge control_clk) begin
      if (rst) begin
        sram_ce[b] <= 1'b0;
        sram_we[b] <= 1'b0;
      end else begin
        sram_ce[b] <= read[b] | write[b];
        sram_we[b] <= write[b];
      end
    end

    assign waiting[b] = pending[b] | (wait_q[b] != 3'd0);
  end

  // Count write waits, one gate per group of eight banks
  // A feeder beat fills the holding registers of one group, so the other
  // group's counts stay stopped during a refill.
  for (genvar group = 0; group < 2; group++) begin : wait_group
    logic wait_clk;

    clock_gate wait_gate (
      .clk(clk),
      .enable((|waiting[8*group +: 8]) | rst),
      .scan_en(scan_en),
      .gclk(wait_clk)
    );

    for (genvar b = 8 * group; b < 8 * group + 8; b++) begin : wait_bank
      logic [2:0] count;

      always_ff @(posedge wait_clk) begin
        if (rst)
          count <= 3'd0;
        else
          count <= (pending[b] & ~write[b]) ? count + 3'd1 : 3'd0;
      end

      assign wait_q[b] = count;
    end
  end

  assign wr_done = sram_we;

  // Assign return buses in leader order
  for (genvar bus = 0; bus < 4; bus++) begin : assign_bus
    for (genvar lane = 0; lane < LANES; lane++) begin : bus_candidate
      assign bus_lane[bus][lane] = lead_grant[lane] & (leaders_above[lane] == bus);
    end

    assign bus_used[bus] = |bus_lane[bus];

    always_comb begin
      bus_bank[bus] = 4'd0;
      for (int lane = 0; lane < LANES; lane++)
        bus_bank[bus] = bus_bank[bus] | ({4{bus_lane[bus][lane]}} & fac_req_bank[4*lane +: 4]);
    end
  end

  // Gate the grant pipeline and the SRAM strobes
  // Each of these registers loads zero or holds while no lane asks and no
  // write is held, so the enable is the requests and the registers' own bits.
  assign control_enable = rst | (|fac_req_valid) | (|wr_valid) | (|fac_grant) | (|grant_bus_q) | (|ret_valid) | (|ret_sel) | (|bus_used_q) | (|sram_ce) | (|sram_we);

  clock_gate control_gate (
    .clk(clk),
    .enable(control_enable),
    .scan_en(scan_en),
    .gclk(control_clk)
  );

  // Delay grants, return selects and bus selects to the read cycle
  always_ff @(posedge control_clk) begin
    if (rst) begin
      fac_grant <= '0;
      grant_bus_q <= '0;
      ret_valid <= '0;
      ret_sel <= '0;
      bus_used_q <= '0;
      bus_bank_q <= '0;
    end else begin
      fac_grant <= grant;
      grant_bus_q <= grant_bus;
      ret_valid <= fac_grant;
      ret_sel <= grant_bus_q;
      bus_used_q <= bus_used;
      for (int bus = 0; bus < 4; bus++)
        if (bus_used[bus])
          bus_bank_q[bus] <= bus_bank[bus];
    end
  end

  // Hold an idle bus on its last bank so the return wires stay quiet
  for (genvar bus = 0; bus < 4; bus++) begin : select_bus
    logic        select_clk;
    logic [15:0] select_q;

    clock_gate select_gate (
      .clk(clk),
      .enable(bus_used_q[bus] | rst),
      .scan_en(scan_en),
      .gclk(select_clk)
    );

    always_ff @(posedge select_clk) begin
      for (int b = 0; b < 16; b++)
        select_q[b] <= ~rst & (bus_bank_q[bus] == 4'(b));
    end

    assign bus_select[16*bus +: 16] = select_q;
  end

  // Check the decision
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 16; b++) begin
        assert ($countones(reader[b]) <= 1 && !(read[b] && write[b]))
          else $error("bank %0d has more than one access in one cycle", b);
        assert (!urgent[b] || write[b])
          else $error("held write of bank %0d not written within 8 cycles", b);
      end
      assert ($countones(read) <= 4)
        else $error("more than four distinct reads in one cycle");
      for (int first = 0; first < LANES; first++)
        for (int second = 0; second < LANES; second++)
          if (grant[first] && grant[second])
            assert (same_word[first][second] == (grant_bus[first] == grant_bus[second]))
              else $error("lanes %0d and %0d granted with inconsistent buses", first, second);
    end
  end

endmodule
