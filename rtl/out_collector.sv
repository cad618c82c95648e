// Delta output collector

module out_collector #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [LANES-1:0]     out_valid,
  input  logic [256*LANES-1:0] out_data,
  input  logic [8*LANES-1:0]   out_tag,
  input  logic [4*LANES-1:0]   out_block,
  output logic [LANES-1:0]     out_take,
  output logic                 delta_tvalid,
  input  logic                 delta_tready,
  output logic [255:0]         delta_tdata,
  output logic [7:0]           delta_tid,
  output logic [3:0]           delta_tuser,
  output logic                 delta_tlast
);

  logic             port_valid;
  logic             port_open;
  logic             port_clk;
  logic [LANES-1:0] rotate_mask;
  logic [LANES-1:0] rotated;
  logic [LANES-1:0] rotated_from;
  logic [LANES-1:0] valid_from;
  logic [LANES-1:0] select;
  logic             take;
  logic [255:0]     take_data;
  logic [7:0]       take_tag;
  logic [3:0]       take_block;
  logic             control_clk;

  // Round robin over full lane registers
  assign rotated = out_valid & rotate_mask;

  always_comb begin
    rotated_from = rotated;
    valid_from = out_valid;
    for (int step = 1; step < LANES; step = step * 2) begin
      rotated_from = rotated_from | (rotated_from << step);
      valid_from = valid_from | (valid_from << step);
    end
  end

  assign select = |rotated ? (rotated & ~(rotated_from << 1)) : (out_valid & ~(valid_from << 1));
  assign port_open = ~port_valid | delta_tready;
  assign take = port_open & (|out_valid);
  assign out_take = port_open ? select : '0;

  // Gate the priority and the port valid
  clock_gate control_gate (
    .clk(clk),
    .enable(rst | (|out_valid) | port_valid),
    .scan_en(scan_en),
    .gclk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst)
      rotate_mask <= '0;
    else if (take)
      rotate_mask <= |rotated ? rotated_from << 1 : valid_from << 1;
  end

  always_comb begin
    take_data = 256'd0;
    take_tag = 8'd0;
    take_block = 4'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      take_data |= {256{select[lane]}} & out_data[256*lane +: 256];
      take_tag |= {8{select[lane]}} & out_tag[8*lane +: 8];
      take_block |= {4{select[lane]}} & out_block[4*lane +: 4];
    end
  end

  // Delta port register
  clock_gate port_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gclk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    delta_tdata <= take_data;
    delta_tid <= take_tag;
    delta_tuser <= take_block;
    delta_tlast <= take_block == 4'd15;
  end

  always_ff @(posedge control_clk) begin
    if (rst)
      port_valid <= 1'b0;
    else if (port_open)
      port_valid <= take;
  end

  assign delta_tvalid = port_valid & ~rst;

endmodule
