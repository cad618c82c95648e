// SRAM 256x128 wrapper

module sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0]  wdata,
  output logic [127:0]  rdata
);

  logic macro_clk;

  // Stop the macro clock when the macro is not accessed
  clock_gate gate (
    .clk(clk),
    .enable(ce),
    .scan_en(scan_en),
    .gclk(macro_clk)
  );

  fakeram_256x128 macro (
    .clk(macro_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
