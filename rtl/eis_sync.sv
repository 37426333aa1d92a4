// Two-flop synchronizer for single-bit levels.
module eis_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             rst_n,  // stages are deliberately not reset
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The stages keep following the far side through a local reset, so a
  // handshake never sees a stale low level when its own domain leaves reset.
  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
