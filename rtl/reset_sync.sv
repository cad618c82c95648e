// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic [1:0] stage;

  // Shift in the inverted request so rst comes straight from a flop
  always_ff @(posedge clk) begin
    stage[0] <= ~rst_n_in;
    stage[1] <= stage[0];
  end

  assign rst = stage[1];

endmodule
