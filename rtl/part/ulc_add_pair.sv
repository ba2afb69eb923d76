// Two-bit ripple-carry adder

module ulc_add_pair (
  input  logic [1:0] a,
  input  logic [1:0] b,
  input  logic       carry_in,
  output logic [1:0] sum,
  output logic [1:0] propagate,
  output logic       carry_out
);

  logic middle;

  assign propagate = a ^ b;
  assign middle = (a[0] & b[0]) | (propagate[0] & carry_in);
  assign sum = propagate ^ {middle, carry_in};
  assign carry_out = (a[1] & b[1]) | (propagate[1] & middle);

endmodule
