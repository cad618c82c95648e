// BF16 scaling rounder

module bf16_output_rounder (
  input  logic [31:0] value,
  input  logic [3:0]  scale,
  output logic [15:0] result
);

  logic       sign;
  logic [7:0] exponent;
  logic       top;
  logic       nan;
  logic [7:0] kept;
  logic       round;
  logic       sticky;
  logic       increment;
  logic [8:0] rounded;
  logic [9:0] scaled_exponent;
  logic       overflow;
  logic       underflow;

  assign sign = value[31];
  assign exponent = value[30:23];
  assign top = exponent == 8'hFF;
  assign nan = top & (value[22:0] != 23'd0);

  // Round the significand to eight bits
  assign kept = {1'b1, value[22:16]};
  assign round = value[15];
  assign sticky = value[14:0] != 15'd0;
  assign increment = round & (sticky | kept[0]);
  assign rounded = {1'b0, kept} + {8'd0, increment};

  // Scale exactly, then apply the range
  assign scaled_exponent = {2'd0, exponent} + {{6{scale[3]}}, scale} + {9'd0, rounded[8]};
  assign overflow = $signed(scaled_exponent) > $signed(10'd254);
  assign underflow = $signed(scaled_exponent) < $signed(10'd1);

  always_comb begin
    if (nan) begin
      result = 16'h7FC0;
    end else if (top) begin
      result = {sign, 8'hFF, 7'd0};
    end else if (exponent == 8'd0) begin
      result = {sign, 15'd0};
    end else if (overflow) begin
      result = {sign, 8'hFF, 7'd0};
    end else if (underflow) begin
      result = {sign, 15'd0};
    end else begin
      result = {sign, scaled_exponent[7:0], rounded[6:0]};
    end
  end

endmodule
