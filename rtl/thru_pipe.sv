// Through-bus pipeline

module thru_pipe (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          in_valid,
  input  logic [1023:0] in_data,
  output logic          out_valid,
  output logic [1023:0] out_data
);

  localparam int SLICE_BITS = 64;
  localparam int SLICES = 1024 / SLICE_BITS;

  logic stage1_valid;

  // Valid bits
  always_ff @(posedge clk) begin
    stage1_valid <= in_valid;
    out_valid <= stage1_valid;
  end

  // Data slices, each stage clocked only by its own valid
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    logic                  stage1_clk;
    logic                  stage2_clk;
    logic [SLICE_BITS-1:0] stage1_data;
    logic [SLICE_BITS-1:0] stage2_data;

    clock_gate stage1_gate (
      .clk(clk),
      .enable(in_valid),
      .scan_en(scan_en),
      .gclk(stage1_clk)
    );

    clock_gate stage2_gate (
      .clk(clk),
      .enable(stage1_valid),
      .scan_en(scan_en),
      .gclk(stage2_clk)
    );

    always_ff @(posedge stage1_clk) begin
      stage1_data <= in_data[slice*SLICE_BITS +: SLICE_BITS];
    end

    always_ff @(posedge stage2_clk) begin
      stage2_data <= stage1_data;
    end

    assign out_data[slice*SLICE_BITS +: SLICE_BITS] = stage2_data;
  end

endmodule
