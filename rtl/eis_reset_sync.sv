// Reset synchronizer, asserted asynchronously and released on the clock.
module eis_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Shift mode holds the reset released
  assign rst_out_n = stage[1] | test_mode;

endmodule
