// Register ring framing

module ring_if (
  input  logic       ring_clk,
  input  logic       ring_rst,
  input  logic       scan_en,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic [7:0] out_data,
  output logic       reg_write,
  output logic [6:0] reg_addr,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata,
  input  logic       reg_refused
);

  localparam logic [1:0] HEADER = 2'd0;
  localparam logic [1:0] COMMAND = 2'd1;
  localparam logic [1:0] PAYLOAD = 2'd2;
  localparam logic [1:0] WAIT_IDLE = 2'd3;

  logic [1:0] position;
  logic       addressed;
  logic       write;
  logic       header_clk;
  logic       command_clk;
  logic       reply_clk;
  logic [7:0] reply;

  // Track the byte position within a frame
  // A frame that starts during a ring reset is ignored up to the next idle
  // cycle, because its later bytes would be taken for a header.
  always_ff @(posedge ring_clk) begin
    if (!in_valid)
      position <= HEADER;
    else if (ring_rst)
      position <= WAIT_IDLE;
    else if (position == PAYLOAD)
      position <= HEADER;
    else if (position != WAIT_IDLE)
      position <= position + 2'd1;
  end

  // Capture the header
  clock_gate header_gate (
    .clk(ring_clk),
    .enable(in_valid && position == HEADER),
    .scan_en(scan_en),
    .gclk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    addressed <= !in_data[7] && in_data[6:0] == 7'd0;
  end

  // Capture the command
  clock_gate command_gate (
    .clk(ring_clk),
    .enable(in_valid && position == COMMAND),
    .scan_en(scan_en),
    .gclk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    write <= in_data[7];
    reg_addr <= in_data[6:0];
  end

  // Access a register on the data byte
  assign reg_write = in_valid && position == PAYLOAD && addressed && write;
  assign reg_wdata = in_data;

  // Build the forwarded byte
  always_comb begin
    reply = in_data;
    if (position == HEADER && !in_data[7] && in_data[6:0] == 7'd0)
      reply = 8'h80;
    else if (position == HEADER && !in_data[7])
      reply = {1'b0, in_data[6:0] - 7'd1};
    else if (position == PAYLOAD && addressed && write)
      reply = {8{reg_refused}};
    else if (position == PAYLOAD && addressed)
      reply = reg_rdata;
  end

  // Forward with one cycle of latency
  always_ff @(posedge ring_clk) begin
    out_valid <= !ring_rst && in_valid && position != WAIT_IDLE;
  end

  clock_gate reply_gate (
    .clk(ring_clk),
    .enable(in_valid || ring_rst),
    .scan_en(scan_en),
    .gclk(reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    out_data <= ring_rst ? 8'd0 : reply;
  end

endmodule
