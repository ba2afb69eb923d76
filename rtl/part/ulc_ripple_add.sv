// Ripple-carry adder with a carry-increment top

module ulc_ripple_add #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  // The top bits of a wide adder ripple from a zero carry beside the low
  // bits, and the low carry then flips each top sum bit whose lower top bits
  // all propagate. This takes eight carry steps off the path.
  localparam int TOP = (WIDTH > 14) ? 8 : 0;
  localparam int LOW = WIDTH - TOP;

  logic [LOW-1:0] unused_low_propagate;
  logic           low_carry;

  ulc_ripple_chain #(
    .WIDTH (LOW)
  ) u_low (
    .a         (a[LOW-1:0]),
    .b         (b[LOW-1:0]),
    .carry_in  (carry_in),
    .sum       (sum[LOW-1:0]),
    .propagate (unused_low_propagate),
    .carry_out (low_carry)
  );

  if (TOP > 0) begin : g_top
    logic [TOP-1:0] top_sum;
    logic [TOP-1:0] top_propagate;
    logic           top_carry;
    logic [TOP:0]   all_propagate;

    ulc_ripple_chain #(
      .WIDTH (TOP)
    ) u_top (
      .a         (a[WIDTH-1:LOW]),
      .b         (b[WIDTH-1:LOW]),
      .carry_in  (1'b0),
      .sum       (top_sum),
      .propagate (top_propagate),
      .carry_out (top_carry)
    );

    // Propagate of the top bits below each bit
    assign all_propagate[0] = 1'b1;

    for (genvar position = 0; position < TOP; position++) begin : g_propagate
      assign all_propagate[position+1] = all_propagate[position] & top_propagate[position];
    end

    assign sum[WIDTH-1:LOW] = top_sum ^ (all_propagate[TOP-1:0] & {TOP{low_carry}});
    assign carry_out = top_carry | (all_propagate[TOP] & low_carry);
  end else begin : g_plain
    assign carry_out = low_carry;
  end

endmodule
