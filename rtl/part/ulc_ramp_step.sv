// Ramp step from a packet slope

module ulc_ramp_step (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [11:0] slope,
  output logic        done,
  output logic [22:0] step
);

  // Form slope * 87381 (the sum of 4^i for i = 0 to 8) by Horner's rule in carry-save
  // form, one term a cycle, then resolve it in two halves. A packet leaves ample time.
  localparam logic [3:0] HORNER_STEPS = 4'd8;

  logic [28:0] addend;
  logic [28:0] sum;
  logic [28:0] carry;
  logic [28:0] sum_shifted;
  logic [28:0] carry_shifted;
  logic [3:0]  count;
  logic        accumulating;
  logic        resolving_low;
  logic        resolving_high;
  // The bits below the step only feed the carry
  // verilator lint_off UNUSEDSIGNAL
  logic [14:0] product_low;
  // verilator lint_on UNUSEDSIGNAL
  logic        carry_low;
  logic [13:0] product_high;

  assign sum_shifted = {sum[26:0], 2'b00};
  assign carry_shifted = {carry[26:0], 2'b00};

  // Sequence the steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulating <= 1'b0;
      resolving_low <= 1'b0;
      resolving_high <= 1'b0;
      done <= 1'b0;
      count <= 4'd0;
    end else begin
      resolving_low <= accumulating && count == 4'd1;
      resolving_high <= resolving_low;
      done <= resolving_high;
      if (start) begin
        accumulating <= 1'b1;
        count <= HORNER_STEPS;
      end else if (accumulating) begin
        count <= count - 4'd1;
        if (count == 4'd1) begin
          accumulating <= 1'b0;
        end
      end
    end
  end

  // Multiply by four and add the slope
  always_ff @(posedge clk) begin
    if (start) begin
      addend <= {{17{slope[11]}}, slope};
      sum <= {{17{slope[11]}}, slope};
      carry <= 29'd0;
    end else if (accumulating) begin
      sum <= sum_shifted ^ carry_shifted ^ addend;
      carry <= {((sum_shifted[27:0] & carry_shifted[27:0]) |
                 (sum_shifted[27:0] & addend[27:0]) |
                 (carry_shifted[27:0] & addend[27:0])), 1'b0};
    end
  end

  // Resolve the carry-save pair
  always_ff @(posedge clk) begin
    if (resolving_low) begin
      {carry_low, product_low} <= {1'b0, sum[14:0]} + {1'b0, carry[14:0]};
    end
    if (resolving_high) begin
      product_high <= sum[28:15] + carry[28:15] + {13'd0, carry_low};
    end
  end

  assign step = {product_high, product_low[14:6]};

endmodule
