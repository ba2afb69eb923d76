// Sample ramp angle of one port

module ulc_ramp_angle (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        restart,
  input  logic [22:0] step,
  output logic [11:0] angle_next,
  output logic [11:0] angle
);

  // The accumulator carries the +32768 rounding offset, so its top 12 bits are the angle
  localparam logic [27:0] ORIGIN = 28'h0008000;

  logic [27:0] accumulator;
  logic [13:0] sum_low;
  logic        carry_low;
  logic [13:0] sum_high;
  logic [13:0] step_high;

  assign step_high = {{5{step[22]}}, step[22:14]};

  // Take the next value on every accepted RE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= ORIGIN;
    end else if (advance) begin
      if (restart) begin
        accumulator <= ORIGIN;
      end else begin
        accumulator <= {sum_high, sum_low};
      end
    end
  end

  // Precompute accumulator plus step in two halves. The sum settles two cycles after
  // the accumulator or the step changes, well within the RE spacing.
  always_ff @(posedge clk) begin
    {carry_low, sum_low} <= {1'b0, accumulator[13:0]} + {1'b0, step[13:0]};
    sum_high <= accumulator[27:14] + step_high + {13'd0, carry_low};
  end

  assign angle_next = sum_high[13:2];
  assign angle = accumulator[27:16];

endmodule
