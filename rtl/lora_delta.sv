// LoRA adapter delta unit

module lora_delta #(
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  input  logic          act_tvalid,
  output logic          act_tready,
  input  logic [511:0]  act_tdata,
  input  logic [13:0]   act_tuser,
  input  logic          act_tlast,

  output logic          delta_tvalid,
  input  logic          delta_tready,
  output logic [255:0]  delta_tdata,
  output logic [7:0]    delta_tid,
  output logic [3:0]    delta_tuser,
  output logic          delta_tlast,

  input  logic          feed_tvalid,
  output logic          feed_tready,
  input  logic [511:0]  feed_tdata,
  input  logic [8:0]    feed_tuser,
  input  logic          feed_tlast,

  input  logic          thru_in_valid,
  input  logic [1023:0] thru_in_data,
  output logic          thru_out_valid,
  output logic [1023:0] thru_out_data,

  input  logic          ring_in_valid,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic [7:0]    ring_out_data
);

  logic rst;
  logic ring_rst;

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // Resets
  reset_sync core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst(rst)
  );

  reset_sync ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .rst(ring_rst)
  );

  // Through bus
  thru_pipe thru (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(thru_in_valid),
    .in_data(thru_in_data),
    .out_valid(thru_out_valid),
    .out_data(thru_out_data)
  );

  // Register ring and slot table
  logic             reg_write;
  logic [6:0]       reg_addr;
  logic [7:0]       reg_wdata;
  logic [7:0]       reg_rdata;
  logic             reg_refused;
  logic [3:0]       master_entry_valid;
  logic [19:0]      master_rank;
  logic [15:0]      master_scale;
  logic [LANES-1:0] master_lane_enable;
  logic             dirty;
  logic             table_start;
  logic [23:0]      ring_refcount;
  logic [3:0]       ring_image_valid;
  logic [7:0]       ring_act_dropped;
  logic [7:0]       ring_feed_dropped;
  logic             ring_table_loaded;

  ring_if ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .scan_en(scan_en),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_refused(reg_refused)
  );

  slot_table #(.LANES(LANES)) slots (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .scan_en(scan_en),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_refused(reg_refused),
    .entry_valid(master_entry_valid),
    .rank(master_rank),
    .scale(master_scale),
    .lane_enable(master_lane_enable),
    .dirty(dirty),
    .table_start(table_start),
    .refcount(ring_refcount),
    .image_valid(ring_image_valid),
    .act_dropped(ring_act_dropped),
    .feed_dropped(ring_feed_dropped),
    .table_loaded(ring_table_loaded)
  );

  // Core copy of the slot table and the status snapshot
  logic [3:0]       entry_valid;
  logic [19:0]      rank;
  logic [15:0]      scale;
  logic [LANES-1:0] lane_enable;
  logic             table_loaded;
  logic [23:0]      refcount;
  logic [3:0]       image_valid;
  logic [3:0]       image_status;
  logic [7:0]       act_dropped;
  logic [7:0]       feed_dropped;

  ring_cdc #(.LANES(LANES)) crossing (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .dirty(dirty),
    .master_entry_valid(master_entry_valid),
    .master_rank(master_rank),
    .master_scale(master_scale),
    .master_lane_enable(master_lane_enable),
    .table_start(table_start),
    .ring_refcount(ring_refcount),
    .ring_image_valid(ring_image_valid),
    .ring_act_dropped(ring_act_dropped),
    .ring_feed_dropped(ring_feed_dropped),
    .ring_table_loaded(ring_table_loaded),
    .entry_valid(entry_valid),
    .rank(rank),
    .scale(scale),
    .lane_enable(lane_enable),
    .table_loaded(table_loaded),
    .refcount(refcount),
    .image_valid(image_status),
    .act_dropped(act_dropped),
    .feed_dropped(feed_dropped)
  );

  // Activation buffer
  logic [LANES-1:0]   act_req_valid;
  logic [5*LANES-1:0] act_req_entry;
  logic [5*LANES-1:0] act_req_word;
  logic [LANES-1:0]   act_grant;
  logic [127:0]       act_rdata;
  logic [LANES-1:0]   act_rvalid;
  logic               tok_valid;
  logic [4:0]         tok_entry;
  logic [7:0]         tok_tag;
  logic [1:0]         tok_slot;
  logic               tok_decode;
  logic               tok_last;
  logic [31:0]        free_mask;

  act_buffer #(.LANES(LANES)) activation (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .table_loaded(table_loaded),
    .act_tvalid(act_tvalid),
    .act_tready(act_tready),
    .act_tdata(act_tdata),
    .act_tuser(act_tuser),
    .act_tlast(act_tlast),
    .act_dropped(act_dropped),
    .act_req_valid(act_req_valid),
    .act_req_entry(act_req_entry),
    .act_req_word(act_req_word),
    .act_grant(act_grant),
    .act_rdata(act_rdata),
    .act_rvalid(act_rvalid),
    .tok_valid(tok_valid),
    .tok_entry(tok_entry),
    .tok_tag(tok_tag),
    .tok_slot(tok_slot),
    .tok_decode(tok_decode),
    .tok_last(tok_last),
    .free_mask(free_mask)
  );

  // Factor feeder
  // The feeder holds no beat in reset, but its registered ready can still be
  // high in the first reset cycle, so the port ready is masked here.
  logic              feeder_ready;
  logic [3:0]        slot_ready;
  logic [3:0]        count_zero;
  logic [15:0]       wr_valid;
  logic [8*16-1:0]   wr_addr;
  logic [64*16-1:0]  wr_data;
  logic [15:0]       wr_done;

  feeder feed (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .feed_tvalid(feed_tvalid),
    .feed_tready(feeder_ready),
    .feed_tdata(feed_tdata),
    .feed_tuser(feed_tuser),
    .slot_ready(slot_ready),
    .count_zero(count_zero),
    .entry_valid(entry_valid),
    .image_valid(image_valid),
    .image_status(image_status),
    .feed_dropped(feed_dropped),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_done(wr_done)
  );

  assign feed_tready = feeder_ready & ~rst;

  // Factor banks, arbiter and gather crossbar
  logic [LANES-1:0]   fac_req_valid;
  logic [4*LANES-1:0] fac_req_bank;
  logic [8*LANES-1:0] fac_req_addr;
  logic [LANES-1:0]   fac_grant;
  logic [LANES-1:0]   ret_valid;
  logic [2*LANES-1:0] ret_sel;
  logic [255:0]       ret_data;
  logic [15:0]        sram_ce;
  logic [15:0]        sram_we;
  logic [8*16-1:0]    sram_addr;
  logic [63:0]        bus_select;
  logic [64*16-1:0]   bank_rdata;

  bank_arbiter #(.LANES(LANES)) arbiter (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .fac_req_valid(fac_req_valid),
    .fac_req_bank(fac_req_bank),
    .fac_req_addr(fac_req_addr),
    .fac_grant(fac_grant),
    .ret_valid(ret_valid),
    .ret_sel(ret_sel),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_done(wr_done),
    .sram_ce(sram_ce),
    .sram_we(sram_we),
    .sram_addr(sram_addr),
    .bus_select(bus_select)
  );

  // A held write stays in the feeder until the cycle after the macro samples it
  adapter_banks banks (
    .clk(clk),
    .scan_en(scan_en),
    .sram_ce(sram_ce),
    .sram_we(sram_we),
    .sram_addr(sram_addr),
    .sram_wdata(wr_data),
    .bank_rdata(bank_rdata)
  );

  gather_xbar xbar (
    .bank_rdata(bank_rdata),
    .bus_select(bus_select),
    .ret_data(ret_data)
  );

  // MAC lanes
  logic [LANES-1:0]       start;
  logic [5*LANES-1:0]     start_entry;
  logic [2*LANES-1:0]     start_slot;
  logic [5*LANES-1:0]     start_rank;
  logic [4*LANES-1:0]     start_scale;
  logic [8*LANES-1:0]     start_tag;
  logic [LANES*LANES-1:0] start_group;
  logic [LANES-1:0]       busy;
  logic [LANES-1:0]       shrink_done;
  logic [LANES-1:0]       token_done;
  logic [LANES-1:0]       group_ready;
  logic [LANES-1:0]       out_valid;
  logic [256*LANES-1:0]   out_data;
  logic [8*LANES-1:0]     out_tag;
  logic [4*LANES-1:0]     out_block;
  logic [LANES-1:0]       out_take;

  for (genvar l = 0; l < LANES; l++) begin : lane
    mac_lane #(.LANES(LANES)) unit (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .start(start[l]),
      .start_entry(start_entry[5*l +: 5]),
      .start_slot(start_slot[2*l +: 2]),
      .start_rank(start_rank[5*l +: 5]),
      .start_scale(start_scale[4*l +: 4]),
      .start_tag(start_tag[8*l +: 8]),
      .start_group(start_group[LANES*l +: LANES]),
      .busy(busy[l]),
      .shrink_done(shrink_done[l]),
      .token_done(token_done[l]),
      .ready(group_ready[l]),
      .group_ready(group_ready),
      .act_req_valid(act_req_valid[l]),
      .act_req_entry(act_req_entry[5*l +: 5]),
      .act_req_word(act_req_word[5*l +: 5]),
      .act_grant(act_grant[l]),
      .act_rdata(act_rdata),
      .act_rvalid(act_rvalid[l]),
      .fac_req_valid(fac_req_valid[l]),
      .fac_req_bank(fac_req_bank[4*l +: 4]),
      .fac_req_addr(fac_req_addr[8*l +: 8]),
      .fac_grant(fac_grant[l]),
      .ret_data(ret_data),
      .ret_valid(ret_valid[l]),
      .ret_sel(ret_sel[2*l +: 2]),
      .out_valid(out_valid[l]),
      .out_data(out_data[256*l +: 256]),
      .out_tag(out_tag[8*l +: 8]),
      .out_block(out_block[4*l +: 4]),
      .out_take(out_take[l])
    );
  end

  // Delta port
  out_collector #(.LANES(LANES)) collector (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_tag(out_tag),
    .out_block(out_block),
    .out_take(out_take),
    .delta_tvalid(delta_tvalid),
    .delta_tready(delta_tready),
    .delta_tdata(delta_tdata),
    .delta_tid(delta_tid),
    .delta_tuser(delta_tuser),
    .delta_tlast(delta_tlast)
  );

  // Scheduler
  scheduler #(.LANES(LANES)) sched (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .tok_valid(tok_valid),
    .tok_entry(tok_entry),
    .tok_tag(tok_tag),
    .tok_slot(tok_slot),
    .tok_decode(tok_decode),
    .tok_last(tok_last),
    .free_mask(free_mask),
    .image_valid(image_valid),
    .slot_ready(slot_ready),
    .count_zero(count_zero),
    .entry_valid(entry_valid),
    .rank(rank),
    .scale(scale),
    .lane_enable(lane_enable),
    .refcount(refcount),
    .busy(busy),
    .shrink_done(shrink_done),
    .token_done(token_done),
    .start(start),
    .start_entry(start_entry),
    .start_slot(start_slot),
    .start_rank(start_rank),
    .start_scale(start_scale),
    .start_tag(start_tag),
    .start_group(start_group)
  );

endmodule
