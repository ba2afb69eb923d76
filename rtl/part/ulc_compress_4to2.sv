// 4:2 compressor

module ulc_compress_4to2 #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic [WIDTH-1:0] in_c,
  input  logic [WIDTH-1:0] in_late,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-2:0] first_carry;
  logic [WIDTH-1:0] chain;
  logic [WIDTH-2:0] majority;

  // First full adder row
  assign first_sum = in_a ^ in_b ^ in_c;
  assign first_carry = (in_a[WIDTH-2:0] & in_b[WIDTH-2:0]) | (in_a[WIDTH-2:0] & in_c[WIDTH-2:0]) | (in_b[WIDTH-2:0] & in_c[WIDTH-2:0]);

  // Second full adder row, fed by the next lower column
  assign chain = {first_carry, carry_in};
  assign sum = first_sum ^ in_late ^ chain;
  assign majority = (first_sum[WIDTH-2:0] & in_late[WIDTH-2:0]) | (first_sum[WIDTH-2:0] & chain[WIDTH-2:0]) | (in_late[WIDTH-2:0] & chain[WIDTH-2:0]);
  assign carry = {majority, 1'b0};

endmodule
