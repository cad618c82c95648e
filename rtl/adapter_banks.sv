// Adapter factor banks

module adapter_banks (
  input  logic            clk,
  input  logic            scan_en,
  input  logic [15:0]     sram_ce,
  input  logic [15:0]     sram_we,
  input  logic [8*16-1:0] sram_addr,
  input  logic [64*16-1:0] sram_wdata,
  output logic [64*16-1:0] bank_rdata
);

  for (genvar b = 0; b < 16; b++) begin : bank
    sram_256x64 sram (
      .clk(clk),
      .scan_en(scan_en),
      .ce(sram_ce[b]),
      .we(sram_we[b]),
      .addr(sram_addr[8*b +: 8]),
      .wdata(sram_wdata[64*b +: 64]),
      .rdata(bank_rdata[64*b +: 64])
    );
  end

endmodule
