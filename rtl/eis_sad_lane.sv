// One SAD lane of the correlator array, evaluating a single shift.
module eis_sad_lane (
  input  logic        clk,
  input  logic        drain,     // shift the sums toward lane 0 instead of accumulating
  input  logic [20:0] cur,
  input  logic [20:0] prev_in,
  input  logic [31:0] sum_in,
  output logic [20:0] prev_out,
  output logic [31:0] sum_out
);

  logic [20:0] prev_q;
  logic [21:0] difference;
  logic [21:0] diff_q;       // borrow, then |cur - prev| less the borrow
  logic [31:0] sum_q;

  // ABSOLUTE DIFFERENCE
  // A negative difference is registered inverted, and its missing +1 enters the
  // accumulator as the carry-in, so the lane needs a single subtractor.
  assign difference = {1'b0, cur} - {1'b0, prev_q};

  always_ff @(posedge clk) begin
    prev_q <= prev_in;
    diff_q <= {difference[21], difference[20:0] ^ {21{difference[21]}}};
  end

  // ACCUMULATE OR DRAIN
  always_ff @(posedge clk) begin
    if (drain) begin
      sum_q <= sum_in;
    end else begin
      sum_q <= sum_q + {11'd0, diff_q[20:0]} + {31'd0, diff_q[21]};
    end
  end

  assign prev_out = prev_q;
  assign sum_out = sum_q;

endmodule
