// Ripple-carry chain

module ulc_ripple_chain #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] propagate,
  output logic             carry_out
);

  localparam int PAIRS = WIDTH / 2;

  // Chain two-bit adders, each kept as its own module so that synthesis does
  // not rebuild the chain as a larger prefix adder
  logic [PAIRS:0] carry;

  assign carry[0] = carry_in;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    ulc_add_pair u_add (
      .a         (a[2*pair +: 2]),
      .b         (b[2*pair +: 2]),
      .carry_in  (carry[pair]),
      .sum       (sum[2*pair +: 2]),
      .propagate (propagate[2*pair +: 2]),
      .carry_out (carry[pair+1])
    );
  end

  // Odd top bit
  if (WIDTH % 2 != 0) begin : g_odd
    ulc_full_add u_add (
      .a         (a[WIDTH-1]),
      .b         (b[WIDTH-1]),
      .carry_in  (carry[PAIRS]),
      .sum       (sum[WIDTH-1]),
      .propagate (propagate[WIDTH-1]),
      .carry_out (carry_out)
    );
  end else begin : g_even
    assign carry_out = carry[PAIRS];
  end

endmodule
