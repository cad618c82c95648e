// Clock gate cell wrapper

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_L icg (
    .ENA(enable),
    .SE(scan_en),
    .CLK(clk),
    .GCLK(gclk)
  );

endmodule
