// Full adder

module ulc_full_add (
  input  logic a,
  input  logic b,
  input  logic carry_in,
  output logic sum,
  output logic propagate,
  output logic carry_out
);

  assign propagate = a ^ b;
  assign sum = propagate ^ carry_in;
  assign carry_out = (a & b) | (propagate & carry_in);

endmodule
