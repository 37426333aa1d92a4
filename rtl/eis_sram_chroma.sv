// Chroma strip bank, one fakeram7_128x64.
module eis_sram_chroma (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [6:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  fakeram7_128x64 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
