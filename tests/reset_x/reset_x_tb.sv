// Four-state reset check: no control output may be unknown once both resets have been applied.
`timescale 1ns/1ps
module reset_x_tb;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic isp_tvalid = 1'b0;
  wire  isp_tready;
  logic [31:0] isp_tdata = '0;
  logic isp_tdest = 1'b0;
  logic isp_tuser = 1'b0;
  logic isp_tlast = 1'b0;
  wire  noc_arvalid;
  logic noc_arready = 1'b1;
  wire  [39:0] noc_araddr;
  wire  [7:0] noc_arlen;
  logic noc_rvalid = 1'b0;
  wire  noc_rready;
  logic [127:0] noc_rdata = '0;
  logic [1:0] noc_rresp = '0;
  logic noc_rlast = 1'b0;
  wire  enc_tvalid;
  logic enc_tready = 1'b1;
  wire  [63:0] enc_tdata;
  wire  enc_tdest;
  wire  enc_tuser;
  wire  enc_tlast;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire  ring_out_valid;
  wire  [31:0] ring_out_data;
  wire  irq;

  kaituna_eis dut (.*);

  always #0.421 clk_core = ~clk_core;
  always #5.0 clk_ring = ~clk_ring;

  // CONTROL OUTPUTS
  wire [9:0] control = {isp_tready, noc_arvalid, noc_rready, enc_tvalid, enc_tdest,
                        enc_tuser, enc_tlast, ring_out_valid, irq, ^scan_out};
  integer unknown_cycles = 0;

  initial begin
    // minimum lengths: 16 core cycles and 4 ring cycles
    repeat (16) @(posedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    rst_ring_n = 1'b1;

    // synchronizers and the reset pipeline
    repeat (8) @(posedge clk_ring);

    repeat (2000) begin
      @(negedge clk_core);
      if ($isunknown(control)) begin
        if (unknown_cycles == 0)
          $display("unknown control output at %t: isp_tready=%b noc_arvalid=%b noc_rready=%b enc_tvalid=%b enc_tdest=%b enc_tuser=%b enc_tlast=%b ring_out_valid=%b irq=%b scan_out=%b",
                   $time, isp_tready, noc_arvalid, noc_rready, enc_tvalid, enc_tdest, enc_tuser,
                   enc_tlast, ring_out_valid, irq, scan_out);
        unknown_cycles = unknown_cycles + 1;
      end
    end

    if (unknown_cycles == 0)
      $display("RESET-X PASS: no control output unknown in 2000 core cycles after reset");
    else
      $display("RESET-X FAIL: control outputs unknown in %0d of 2000 core cycles", unknown_cycles);
    $finish;
  end
endmodule
