// Slot table master copy

module slot_table #(
  parameter int LANES = 8
) (
  input  logic             ring_clk,
  input  logic             ring_rst,
  input  logic             scan_en,
  input  logic             reg_write,
  input  logic [6:0]       reg_addr,
  input  logic [7:0]       reg_wdata,
  output logic [7:0]       reg_rdata,
  output logic             reg_refused,
  output logic [3:0]       entry_valid,
  output logic [19:0]      rank,
  output logic [15:0]      scale,
  output logic [LANES-1:0] lane_enable,
  output logic             dirty,
  input  logic             table_start,
  input  logic [23:0]      refcount,
  input  logic [3:0]       image_valid,
  input  logic [7:0]       act_dropped,
  input  logic [7:0]       feed_dropped,
  input  logic             table_loaded
);

  localparam logic [6:0] LANE_EN_LO = 7'h10;
  localparam logic [6:0] LANE_EN_HI = 7'h11;
  localparam logic [6:0] FLAGS = 7'h12;
  localparam logic [6:0] IMAGE = 7'h18;
  localparam logic [6:0] ACT_DROPPED = 7'h19;
  localparam logic [6:0] FEED_DROPPED = 7'h1A;
  localparam logic [6:0] CORE_STATUS = 7'h1B;
  localparam logic [1:0] FIELD_ID = 2'd0;
  localparam logic [1:0] FIELD_RANK = 2'd1;
  localparam logic [1:0] FIELD_SCALE = 2'd2;
  localparam logic [1:0] FIELD_CTRL = 2'd3;

  logic [31:0] slot_id;
  logic [1:0]  slot;
  logic [1:0]  field;
  logic        slot_field;
  logic [5:0]  slot_refcount;
  logic        fields_locked;
  logic        rank_illegal;
  logic        refuse;
  logic        accept;
  logic [15:0] lane_bits;
  logic        refused_flag;
  logic        flag_clk;
  logic        dirty_clk;

  // Decode the address
  assign slot = reg_addr[3:2];
  assign field = reg_addr[1:0];
  assign slot_field = reg_addr[6:4] == 3'd0;
  assign slot_refcount = refcount[6*slot +: 6];

  // Apply the refusal rules
  assign fields_locked = entry_valid[slot] || slot_refcount != 6'd0;
  assign rank_illegal = reg_wdata == 8'd0 || reg_wdata > 8'd16;

  always_comb begin
    if (slot_field && field == FIELD_CTRL)
      refuse = 1'b0;
    else if (slot_field && field == FIELD_RANK)
      refuse = fields_locked || rank_illegal;
    else if (slot_field)
      refuse = fields_locked;
    else if (reg_addr == LANE_EN_LO || reg_addr == LANE_EN_HI || reg_addr == FLAGS)
      refuse = 1'b0;
    else
      refuse = 1'b1;
  end

  assign reg_refused = refuse;
  assign accept = reg_write && !refuse;

  // Slot registers
  for (genvar s = 0; s < 4; s++) begin : gen_slot
    logic       selected;
    logic [7:0] id_value;
    logic [4:0] rank_value;
    logic [3:0] scale_value;
    logic       valid_value;
    logic       id_clk;
    logic       rank_clk;
    logic       scale_clk;
    logic       ctrl_clk;

    assign selected = accept && slot_field && slot == s;

    clock_gate id_gate (
      .clk(ring_clk),
      .enable(ring_rst || selected && field == FIELD_ID),
      .scan_en(scan_en),
      .gclk(id_clk)
    );

    clock_gate rank_gate (
      .clk(ring_clk),
      .enable(ring_rst || selected && field == FIELD_RANK),
      .scan_en(scan_en),
      .gclk(rank_clk)
    );

    clock_gate scale_gate (
      .clk(ring_clk),
      .enable(ring_rst || selected && field == FIELD_SCALE),
      .scan_en(scan_en),
      .gclk(scale_clk)
    );

    clock_gate ctrl_gate (
      .clk(ring_clk),
      .enable(ring_rst || selected && field == FIELD_CTRL),
      .scan_en(scan_en),
      .gclk(ctrl_clk)
    );

    always_ff @(posedge id_clk) begin
      id_value <= ring_rst ? 8'd0 : reg_wdata;
    end

    always_ff @(posedge rank_clk) begin
      rank_value <= ring_rst ? 5'd16 : reg_wdata[4:0];
    end

    always_ff @(posedge scale_clk) begin
      scale_value <= ring_rst ? 4'd0 : reg_wdata[3:0];
    end

    always_ff @(posedge ctrl_clk) begin
      valid_value <= !ring_rst && reg_wdata[0];
    end

    assign slot_id[8*s +: 8] = id_value;
    assign rank[5*s +: 5] = rank_value;
    assign scale[4*s +: 4] = scale_value;
    assign entry_valid[s] = valid_value;
  end

  // Lane enables, lanes 7..0 then 15..8
  for (genvar half = 0; half < 2; half++) begin : gen_lane_half
    localparam int LOW = 8 * half;
    localparam int COUNT = LANES - LOW > 8 ? 8 : LANES - LOW;

    if (COUNT > 0) begin : gen_present
      logic             lane_clk;
      logic [COUNT-1:0] enable_value;

      clock_gate lane_gate (
        .clk(ring_clk),
        .enable(ring_rst || accept && reg_addr == LANE_EN_LO + 7'(half)),
        .scan_en(scan_en),
        .gclk(lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        enable_value <= ring_rst ? {COUNT{1'b1}} : reg_wdata[COUNT-1:0];
      end

      assign lane_enable[LOW +: COUNT] = enable_value;
    end
  end

  assign lane_bits = 16'(lane_enable);

  // Sticky refusal flag, written one to clear
  clock_gate flag_gate (
    .clk(ring_clk),
    .enable(ring_rst || reg_write && (refuse || reg_addr == FLAGS && reg_wdata[0])),
    .scan_en(scan_en),
    .gclk(flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    refused_flag <= !ring_rst && refuse;
  end

  // Mark the table for transfer
  // A ring reset sets the bit, so the core copy follows the reset values.
  clock_gate dirty_gate (
    .clk(ring_clk),
    .enable(ring_rst || table_start || accept && reg_addr != FLAGS),
    .scan_en(scan_en),
    .gclk(dirty_clk)
  );

  always_ff @(posedge dirty_clk) begin
    dirty <= ring_rst || accept && reg_addr != FLAGS;
  end

  // Read data
  always_comb begin
    reg_rdata = 8'd0;
    if (slot_field && field == FIELD_ID)
      reg_rdata = slot_id[8*slot +: 8];
    else if (slot_field && field == FIELD_RANK)
      reg_rdata = {3'd0, rank[5*slot +: 5]};
    else if (slot_field && field == FIELD_SCALE)
      reg_rdata = {4'd0, scale[4*slot +: 4]};
    else if (slot_field)
      reg_rdata = {7'd0, entry_valid[slot]};
    else if (reg_addr == LANE_EN_LO)
      reg_rdata = lane_bits[7:0];
    else if (reg_addr == LANE_EN_HI)
      reg_rdata = lane_bits[15:8];
    else if (reg_addr == FLAGS)
      reg_rdata = {7'd0, refused_flag};
    else if (reg_addr[6:2] == 5'b00101)
      reg_rdata = {2'd0, refcount[6*field +: 6]};
    else if (reg_addr == IMAGE)
      reg_rdata = {entry_valid, image_valid};
    else if (reg_addr == ACT_DROPPED)
      reg_rdata = act_dropped;
    else if (reg_addr == FEED_DROPPED)
      reg_rdata = feed_dropped;
    else if (reg_addr == CORE_STATUS)
      reg_rdata = {7'd0, table_loaded};
  end

endmodule
