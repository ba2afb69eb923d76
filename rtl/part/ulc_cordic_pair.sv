// CORDIC rotation, two iterations

module ulc_cordic_pair #(
  parameter int SHIFT = 3,
  parameter int WIDTH = 21
) (
  input  logic [WIDTH-1:0] in_x,
  input  logic [WIDTH-1:0] in_y,
  input  logic [1:0]       direction,
  input  logic             same,
  output logic [WIDTH-1:0] out_x,
  output logic [WIDTH-1:0] out_y
);

  import ulc_carry_save_pkg::*;

  // Iterations SHIFT and SHIFT+1 are summed from four exact rows of in_x and
  // in_y as in ulc_cordic_triple, and the carry out of the bits that the second
  // shift drops becomes a unit term. The caller registers same (a == b) with
  // the directions.
  localparam int LOW = SHIFT + 1;

  logic a;
  logic b;
  logic a_clear;
  logic b_clear;

  assign a = direction[0];
  assign b = direction[1];
  assign a_clear = ~a;
  assign b_clear = ~b;

  // Rows
  logic [WIDTH-1:0] x_rows [4];
  logic [WIDTH-1:0] y_rows [4];
  logic [WIDTH-1:0] x_k;
  logic [WIDTH-1:0] x_k1;
  logic [WIDTH-1:0] x_2k1;
  logic [WIDTH-1:0] y_k;
  logic [WIDTH-1:0] y_k1;
  logic [WIDTH-1:0] y_2k1;

  assign x_k = WIDTH'($signed(in_x) >>> SHIFT);
  assign x_k1 = WIDTH'($signed(in_x) >>> (SHIFT + 1));
  assign x_2k1 = WIDTH'($signed(in_x) >>> (2 * SHIFT + 1));
  assign y_k = WIDTH'($signed(in_y) >>> SHIFT);
  assign y_k1 = WIDTH'($signed(in_y) >>> (SHIFT + 1));
  assign y_2k1 = WIDTH'($signed(in_y) >>> (2 * SHIFT + 1));

  assign x_rows[0] = in_x;
  assign x_rows[1] = a ? ~y_k : y_k;
  assign x_rows[2] = b ? ~y_k1 : y_k1;
  assign x_rows[3] = same ? ~x_2k1 : x_2k1;
  assign y_rows[0] = in_y;
  assign y_rows[1] = a ? x_k : ~x_k;
  assign y_rows[2] = b ? x_k1 : ~x_k1;
  assign y_rows[3] = same ? ~y_2k1 : y_2k1;

  // Carries out of the bits that the shift of iteration SHIFT+1 drops
  logic [LOW:0] x_low;
  logic [LOW:0] y_low;
  logic         x_unit;
  logic         y_unit;

  assign x_low = {1'b0, in_y[LOW-1:0]} + {1'b0, y_rows[1][LOW-1:0]} + (LOW+1)'(a_clear);
  assign y_low = {1'b0, in_x[LOW-1:0]} + {1'b0, x_rows[1][LOW-1:0]} + (LOW+1)'(a);
  assign x_unit = b ? ~x_low[LOW] : x_low[LOW];
  assign y_unit = b ? y_low[LOW] : ~y_low[LOW];

  // Compress, with the units of the negated rows a and b in the free carry slots
  logic [WIDTH-1:0] x_sum;
  logic [WIDTH-1:0] x_carry;
  logic [WIDTH-1:0] y_sum;
  logic [WIDTH-1:0] y_carry;

  assign x_sum = WIDTH'(sum_4to2(ROW'(x_rows[0]), ROW'(x_rows[1]), ROW'(x_rows[2]), ROW'(x_rows[3]), a));
  assign x_carry = WIDTH'(carry_4to2(ROW'(x_rows[0]), ROW'(x_rows[1]), ROW'(x_rows[2]), ROW'(x_rows[3]), a));
  assign y_sum = WIDTH'(sum_4to2(ROW'(y_rows[0]), ROW'(y_rows[1]), ROW'(y_rows[2]), ROW'(y_rows[3]), a_clear));
  assign y_carry = WIDTH'(carry_4to2(ROW'(y_rows[0]), ROW'(y_rows[1]), ROW'(y_rows[2]), ROW'(y_rows[3]), a_clear));

  // Carry-propagate add, the unit term entering below the least significant bit
  assign out_x = WIDTH'(({x_sum, 1'b1} + {x_carry | WIDTH'(b), x_unit}) >> 1);
  assign out_y = WIDTH'(({y_sum, 1'b1} + {y_carry | WIDTH'(b_clear), y_unit}) >> 1);

endmodule
