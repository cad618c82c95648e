// Activation buffer

module act_buffer #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               table_loaded,
  input  logic               act_tvalid,
  output logic               act_tready,
  input  logic [511:0]       act_tdata,
  input  logic [13:0]        act_tuser,
  input  logic               act_tlast,
  output logic [7:0]         act_dropped,
  input  logic [LANES-1:0]   act_req_valid,
  input  logic [5*LANES-1:0] act_req_entry,
  input  logic [5*LANES-1:0] act_req_word,
  output logic [LANES-1:0]   act_grant,
  output logic [127:0]       act_rdata,
  output logic [LANES-1:0]   act_rvalid,
  output logic               tok_valid,
  output logic [4:0]         tok_entry,
  output logic [7:0]         tok_tag,
  output logic [1:0]         tok_slot,
  output logic               tok_decode,
  output logic               tok_last,
  input  logic [31:0]        free_mask
);

  localparam int WAIT_LIMIT = 7;
  localparam int WAIT_BITS = 5;

  logic               ready_reg;
  logic               accept;
  logic               port_clk;
  logic               port_valid;
  logic [511:0]       port_data;
  logic [2:0]         port_beat;
  logic [7:0]         port_tag;
  logic [1:0]         port_slot;
  logic               port_decode;
  logic               port_last;
  logic               beat_clk;
  logic [2:0]         expect_beat;
  logic               beat_match;
  logic               drop;
  logic               port_write;
  logic               port_leave;
  logic               token_begin;
  logic               token_end;
  logic [31:0]        free_entries;
  logic [4:0]         free_index;
  logic               have_entry;
  logic               have_entry_next;
  logic [4:0]         cur_entry;
  logic               allocate;
  logic               entry_clk;
  logic               token_clk;
  logic [7:0]         cur_tag;
  logic [1:0]         cur_slot;
  logic               cur_decode;
  logic               report_clk;
  logic               report_stage;
  logic [LANES-1:0]   pending;
  logic [LANES-1:0]   urgent;
  logic [LANES-1:0]   due;
  logic [LANES-1:0]   contenders;
  logic [LANES-1:0]   rotated;
  logic [LANES-1:0]   rotated_from;
  logic [LANES-1:0]   contenders_from;
  logic [LANES-1:0]   rotate_mask;
  logic [LANES-1:0]   select;
  logic               lane_read;
  logic [4:0]         read_entry;
  logic [4:0]         read_word;
  logic               reserve;
  logic               reserve_next;
  logic [WAIT_BITS-1:0] wait_count [LANES];
  logic [1:0]         read_macro;
  logic [1:0]         return_macro;
  logic [127:0]       bank_rdata [4];
  logic [3:0]         bank_ce;
  logic [3:0]         bank_we;
  logic               control_enable;
  logic               control_clk;

  // Port register
  assign act_tready = ready_reg & ~rst;
  assign accept = act_tvalid & act_tready;

  // Gate the control registers
  // With no beat offered or held, an entry in hand, no token being reported,
  // no lane request or read in flight and no change of the table state, every
  // register below keeps its value.
  assign control_enable = rst | accept | port_valid | ~have_entry | report_stage | tok_valid | reserve | (ready_reg != table_loaded) | (|act_req_valid) | (|act_grant) | (|act_rvalid) | (|bank_ce) | (|bank_we) | (|read_macro) | (|return_macro);

  clock_gate control_gate (
    .clk(clk),
    .enable(control_enable),
    .scan_en(scan_en),
    .gclk(control_clk)
  );

  clock_gate port_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gclk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= act_tdata;
    port_beat <= act_tuser[13:11];
    port_tag <= act_tuser[7:0];
    port_slot <= act_tuser[9:8];
    port_decode <= act_tuser[10];
    port_last <= act_tlast;
  end

  always_ff @(posedge control_clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= accept | (port_valid & ~port_leave);
  end

  // Check the beat index
  assign beat_match = port_beat == expect_beat;
  assign drop = port_valid & ~beat_match;
  assign port_write = port_valid & beat_match & have_entry & ~reserve;
  assign port_leave = drop | port_write;
  assign token_begin = port_write & (port_beat == 3'd0);
  assign token_end = port_write & (port_beat == 3'd7);

  // Clock the beat count and the drop count only with a beat in the port
  clock_gate beat_gate (
    .clk(clk),
    .enable(port_valid | rst),
    .scan_en(scan_en),
    .gclk(beat_clk)
  );

  // Drop to beat 0 on a mismatch and keep the entry for the next token
  always_ff @(posedge beat_clk) begin
    if (rst)
      expect_beat <= 3'd0;
    else if (drop)
      expect_beat <= 3'd0;
    else if (port_write)
      expect_beat <= port_beat + 3'd1;
  end

  always_ff @(posedge beat_clk) begin
    if (rst)
      act_dropped <= 8'd0;
    else if (drop && act_dropped != 8'hff)
      act_dropped <= act_dropped + 8'd1;
  end

  // Lowest free entry
  always_comb begin
    free_index = 5'd0;
    for (int entry = 31; entry >= 0; entry--) begin
      if (free_entries[entry])
        free_index = entry[4:0];
    end
  end

  // Allocate the next token's entry ahead of its beat 0
  assign allocate = (~have_entry | token_end) & (|free_entries);
  assign have_entry_next = allocate | (have_entry & ~token_end);

  clock_gate entry_gate (
    .clk(clk),
    .enable(allocate | (|free_mask) | rst),
    .scan_en(scan_en),
    .gclk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (rst)
      free_entries <= '1;
    else if (allocate)
      free_entries <= (free_entries & ~(32'd1 << free_index)) | free_mask;
    else
      free_entries <= free_entries | free_mask;
  end

  always_ff @(posedge entry_clk) begin
    if (allocate)
      cur_entry <= free_index;
  end

  always_ff @(posedge control_clk) begin
    if (rst)
      have_entry <= 1'b0;
    else
      have_entry <= have_entry_next;
  end

  // Token fields from beat 0
  clock_gate token_gate (
    .clk(clk),
    .enable(token_begin),
    .scan_en(scan_en),
    .gclk(token_clk)
  );

  always_ff @(posedge token_clk) begin
    cur_tag <= port_tag;
    cur_slot <= port_slot;
    cur_decode <= port_decode;
  end

  // Report a token once its beat 7 is in the macros
  clock_gate report_gate (
    .clk(clk),
    .enable(token_end),
    .scan_en(scan_en),
    .gclk(report_clk)
  );

  always_ff @(posedge report_clk) begin
    tok_entry <= cur_entry;
    tok_tag <= cur_tag;
    tok_slot <= cur_slot;
    tok_decode <= cur_decode;
    tok_last <= port_last;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      report_stage <= 1'b0;
      tok_valid <= 1'b0;
    end else begin
      report_stage <= token_end;
      tok_valid <= report_stage;
    end
  end

  // Lane requests
  assign pending = act_req_valid & ~act_grant;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_wait
    logic                 waiting;
    logic                 wait_clk;
    logic [WAIT_BITS-1:0] count;
    logic                 urgent_q;
    logic                 due_q;

    assign waiting = pending[lane] & ~select[lane];

    // Clock the count and its flags only around a request
    // Both flags are set only together with a count above zero, so the
    // count and the request cover every edge that clears them.
    clock_gate wait_gate (
      .clk(clk),
      .enable(pending[lane] | (count != '0) | rst),
      .scan_en(scan_en),
      .gclk(wait_clk)
    );

    always_ff @(posedge wait_clk) begin
      if (rst)
        count <= '0;
      else if (!waiting)
        count <= '0;
      else if (count != '1)
        count <= count + 1'b1;
    end

    // Flags follow the count so the compare is off the select path
    always_ff @(posedge wait_clk) begin
      if (rst) begin
        urgent_q <= 1'b0;
        due_q <= 1'b0;
      end else begin
        urgent_q <= waiting & due_q;
        due_q <= waiting & (count >= WAIT_BITS'(WAIT_LIMIT - 2));
      end
    end

    assign wait_count[lane] = count;
    assign urgent[lane] = urgent_q;
    assign due[lane] = due_q;

    always @(posedge clk) begin
      if (!rst) begin
        assert (!(port_write && pending[lane] && urgent[lane]))
          else $error("act_buffer: port write while lane %0d has waited %0d cycles", lane, wait_count[lane]);
        assert (wait_count[lane] <= WAIT_BITS'(WAIT_LIMIT + LANES - 1))
          else $error("act_buffer: lane %0d request waited %0d cycles", lane, wait_count[lane]);
      end
    end
  end

  // Rotate lane priority
  // A request that has waited WAIT_LIMIT cycles reserves the next cycle, in
  // which act_tready is low and only such requests compete.
  assign contenders = reserve ? (pending & urgent) : pending;
  assign rotated = contenders & rotate_mask;

  always_comb begin
    rotated_from = rotated;
    contenders_from = contenders;
    for (int step = 1; step < LANES; step = step * 2) begin
      rotated_from = rotated_from | (rotated_from << step);
      contenders_from = contenders_from | (contenders_from << step);
    end
  end

  assign select = port_write ? '0 : (|rotated ? (rotated & ~(rotated_from << 1)) : (contenders & ~(contenders_from << 1)));
  assign lane_read = |select;
  assign reserve_next = |(pending & ~select & due);

  always_ff @(posedge control_clk) begin
    if (rst)
      rotate_mask <= '0;
    else if (lane_read)
      rotate_mask <= |rotated ? rotated_from << 1 : contenders_from << 1;
  end

  // Requested word of the selected lane
  always_comb begin
    read_entry = 5'd0;
    read_word = 5'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_entry |= {5{select[lane]}} & act_req_entry[5*lane +: 5];
      read_word |= {5{select[lane]}} & act_req_word[5*lane +: 5];
    end
  end

  // Port ready one cycle ahead
  always_ff @(posedge control_clk) begin
    if (rst) begin
      reserve <= 1'b0;
      ready_reg <= 1'b0;
    end else begin
      reserve <= reserve_next;
      ready_reg <= table_loaded & ~reserve_next & have_entry_next;
    end
  end

  // Macros and their input registers
  for (genvar m = 0; m < 4; m++) begin : bank
    logic         read_here;
    logic         sram_ce;
    logic         sram_we;
    logic [7:0]   sram_addr;
    logic [127:0] sram_wdata;
    logic         addr_clk;
    logic         data_clk;

    assign read_here = lane_read & (read_word[1:0] == m);

    always_ff @(posedge control_clk) begin
      if (rst) begin
        sram_ce <= 1'b0;
        sram_we <= 1'b0;
      end else begin
        sram_ce <= port_write | read_here;
        sram_we <= port_write;
      end
    end

    assign bank_ce[m] = sram_ce;
    assign bank_we[m] = sram_we;

    clock_gate addr_gate (
      .clk(clk),
      .enable(port_write | read_here),
      .scan_en(scan_en),
      .gclk(addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      sram_addr <= port_write ? {cur_entry, port_beat} : {read_entry, read_word[4:2]};
    end

    clock_gate data_gate (
      .clk(clk),
      .enable(port_write),
      .scan_en(scan_en),
      .gclk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      sram_wdata <= port_data[128*m +: 128];
    end

    sram_256x128 sram (
      .clk(clk),
      .scan_en(scan_en),
      .ce(sram_ce),
      .we(sram_we),
      .addr(sram_addr),
      .wdata(sram_wdata),
      .rdata(bank_rdata[m])
    );
  end

  // Read return
  always_ff @(posedge control_clk) begin
    if (rst) begin
      act_grant <= '0;
      act_rvalid <= '0;
    end else begin
      act_grant <= select;
      act_rvalid <= act_grant;
    end
  end

  always_ff @(posedge control_clk) begin
    read_macro <= read_word[1:0];
    return_macro <= read_macro;
  end

  assign act_rdata = bank_rdata[return_macro];

endmodule
