// Ripple-carry adder and subtractor with its own direction register

module ulc_add_sub #(
  parameter int WIDTH = 20
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             subtract_next,
  output logic [WIDTH-1:0] sum
);

  // Register the direction here, a cycle ahead of the operands, so that each
  // adder has its own copy and the shared angle path never drives them all
  logic             subtract;
  logic [WIDTH-1:0] b_signed;
  logic             unused_carry;

  always_ff @(posedge clk) begin
    subtract <= subtract_next;
  end

  assign b_signed = b ^ {WIDTH{subtract}};

  ulc_ripple_add #(
    .WIDTH (WIDTH)
  ) u_add (
    .a         (a),
    .b         (b_signed),
    .carry_in  (subtract),
    .sum       (sum),
    .carry_out (unused_carry)
  );

endmodule
