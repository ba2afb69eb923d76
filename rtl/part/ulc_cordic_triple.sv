// CORDIC rotation, three iterations

module ulc_cordic_triple #(
  parameter int SHIFT = 3,
  parameter int WIDTH = 21
) (
  input  logic [WIDTH-1:0] in_x,
  input  logic [WIDTH-1:0] in_y,
  input  logic [2:0]       direction,
  input  logic [2:0]       same,
  input  logic             odd,
  output logic [WIDTH-1:0] out_x,
  output logic [WIDTH-1:0] out_y
);

  import ulc_carry_save_pkg::*;

  // Iterations SHIFT, SHIFT+1 and SHIFT+2 are summed from rows of in_x and
  // in_y. Every truncating shift of a partial result is split into the
  // shifted rows plus the carry out of their shifted-out bits, so the rows
  // stay exact and only one carry-propagate add is needed per output. The
  // caller registers same (b == c, a == c, a == b) and odd (a ^ b ^ c) with the
  // directions, to keep their gates out of this path.
  localparam int FIRST_LOW = SHIFT + 1;
  localparam int SECOND_LOW = SHIFT + 2;
  localparam int GAMMA_WIDTH = SECOND_LOW + 2;

  logic a;
  logic b;
  logic c;
  logic a_clear;

  assign a = direction[0];
  assign b = direction[1];
  assign c = direction[2];
  assign a_clear = ~a;

  // Shifted copies of the inputs
  logic [WIDTH-1:0] x_k;
  logic [WIDTH-1:0] x_k1;
  logic [WIDTH-1:0] x_k2;
  logic [WIDTH-1:0] x_2k1;
  logic [WIDTH-1:0] x_2k2;
  logic [WIDTH-1:0] x_2k3;
  logic [WIDTH-1:0] x_3k3;
  logic [WIDTH-1:0] y_k;
  logic [WIDTH-1:0] y_k1;
  logic [WIDTH-1:0] y_k2;
  logic [WIDTH-1:0] y_2k1;
  logic [WIDTH-1:0] y_2k2;
  logic [WIDTH-1:0] y_2k3;
  logic [WIDTH-1:0] y_3k3;

  assign x_k = WIDTH'($signed(in_x) >>> SHIFT);
  assign x_k1 = WIDTH'($signed(in_x) >>> (SHIFT + 1));
  assign x_k2 = WIDTH'($signed(in_x) >>> (SHIFT + 2));
  assign x_2k1 = WIDTH'($signed(in_x) >>> (2 * SHIFT + 1));
  assign x_2k2 = WIDTH'($signed(in_x) >>> (2 * SHIFT + 2));
  assign x_2k3 = WIDTH'($signed(in_x) >>> (2 * SHIFT + 3));
  assign x_3k3 = WIDTH'($signed(in_x) >>> (3 * SHIFT + 3));
  assign y_k = WIDTH'($signed(in_y) >>> SHIFT);
  assign y_k1 = WIDTH'($signed(in_y) >>> (SHIFT + 1));
  assign y_k2 = WIDTH'($signed(in_y) >>> (SHIFT + 2));
  assign y_2k1 = WIDTH'($signed(in_y) >>> (2 * SHIFT + 1));
  assign y_2k2 = WIDTH'($signed(in_y) >>> (2 * SHIFT + 2));
  assign y_2k3 = WIDTH'($signed(in_y) >>> (2 * SHIFT + 3));
  assign y_3k3 = WIDTH'($signed(in_y) >>> (3 * SHIFT + 3));

  // Rows of the first two iterations
  logic [WIDTH-1:0] x_rows [8];
  logic [WIDTH-1:0] y_rows [8];

  assign x_rows[0] = in_x;
  assign x_rows[1] = a ? ~y_k : y_k;
  assign x_rows[2] = b ? ~y_k1 : y_k1;
  assign x_rows[3] = same[0] ? ~x_2k1 : x_2k1;
  assign y_rows[0] = in_y;
  assign y_rows[1] = a ? x_k : ~x_k;
  assign y_rows[2] = b ? x_k1 : ~x_k1;
  assign y_rows[3] = same[0] ? ~y_2k1 : y_2k1;

  // Rows of the third iteration
  assign x_rows[4] = c ? ~y_k2 : y_k2;
  assign x_rows[5] = same[1] ? ~x_2k2 : x_2k2;
  assign x_rows[6] = same[2] ? ~x_2k3 : x_2k3;
  assign x_rows[7] = odd ? y_3k3 : ~y_3k3;
  assign y_rows[4] = c ? x_k2 : ~x_k2;
  assign y_rows[5] = same[1] ? ~y_2k2 : y_2k2;
  assign y_rows[6] = same[2] ? ~y_2k3 : y_2k3;
  assign y_rows[7] = odd ? ~x_3k3 : x_3k3;

  // Carries out of the bits that the shift of iteration SHIFT+1 drops
  logic [FIRST_LOW:0] x_first_low;
  logic [FIRST_LOW:0] y_first_low;
  logic               x_first_carry;
  logic               y_first_carry;

  assign x_first_low = {1'b0, in_x[FIRST_LOW-1:0]} + {1'b0, x_rows[1][FIRST_LOW-1:0]} + (FIRST_LOW+1)'(a);
  assign y_first_low = {1'b0, in_y[FIRST_LOW-1:0]} + {1'b0, y_rows[1][FIRST_LOW-1:0]} + (FIRST_LOW+1)'(a_clear);
  assign x_first_carry = x_first_low[FIRST_LOW];
  assign y_first_carry = y_first_low[FIRST_LOW];

  // Unit terms of x2 and y2: one per negated row, less the subtracted carry
  logic x2_unit;
  logic y2_unit;
  logic b_clear;

  assign x2_unit = b ? ~y_first_carry : y_first_carry;
  assign y2_unit = b ? x_first_carry : ~x_first_carry;
  assign b_clear = ~b;

  // Carries out of the bits that the shift of iteration SHIFT+2 drops, 0 to 3.
  // The units of the negated rows a and b ride in the free carry slots.
  logic [GAMMA_WIDTH-1:0] x_gamma_rows [4];
  logic [GAMMA_WIDTH-1:0] y_gamma_rows [4];
  logic [GAMMA_WIDTH-1:0] x_gamma_sum;
  logic [GAMMA_WIDTH-1:0] x_gamma_carry;
  logic [GAMMA_WIDTH-1:0] y_gamma_sum;
  logic [GAMMA_WIDTH-1:0] y_gamma_carry;
  logic [GAMMA_WIDTH-1:0] x_gamma_carry_b;
  logic [GAMMA_WIDTH-1:0] y_gamma_carry_b;
  logic [1:0]             x_gamma;
  logic [1:0]             y_gamma;

  for (genvar row = 0; row < 4; row++) begin : g_gamma_row
    assign x_gamma_rows[row] = GAMMA_WIDTH'(x_rows[row][SECOND_LOW-1:0]);
    assign y_gamma_rows[row] = GAMMA_WIDTH'(y_rows[row][SECOND_LOW-1:0]);
  end

  assign x_gamma_sum = GAMMA_WIDTH'(sum_4to2(ROW'(x_gamma_rows[0]), ROW'(x_gamma_rows[1]), ROW'(x_gamma_rows[2]), ROW'(x_gamma_rows[3]), a));
  assign x_gamma_carry = GAMMA_WIDTH'(carry_4to2(ROW'(x_gamma_rows[0]), ROW'(x_gamma_rows[1]), ROW'(x_gamma_rows[2]), ROW'(x_gamma_rows[3]), a));
  assign y_gamma_sum = GAMMA_WIDTH'(sum_4to2(ROW'(y_gamma_rows[0]), ROW'(y_gamma_rows[1]), ROW'(y_gamma_rows[2]), ROW'(y_gamma_rows[3]), a_clear));
  assign y_gamma_carry = GAMMA_WIDTH'(carry_4to2(ROW'(y_gamma_rows[0]), ROW'(y_gamma_rows[1]), ROW'(y_gamma_rows[2]), ROW'(y_gamma_rows[3]), a_clear));

  assign x_gamma_carry_b = x_gamma_carry | GAMMA_WIDTH'(b);
  assign y_gamma_carry_b = y_gamma_carry | GAMMA_WIDTH'(b_clear);

  // Carry out of the low bits with the unit entering last: the low bits
  // either generate a carry or all propagate the unit.
  logic [SECOND_LOW:0] x_gamma_low;
  logic [SECOND_LOW:0] y_gamma_low;
  logic                x_gamma_into;
  logic                y_gamma_into;

  assign x_gamma_low = {1'b0, x_gamma_sum[SECOND_LOW-1:0]} + {1'b0, x_gamma_carry_b[SECOND_LOW-1:0]};
  assign y_gamma_low = {1'b0, y_gamma_sum[SECOND_LOW-1:0]} + {1'b0, y_gamma_carry_b[SECOND_LOW-1:0]};
  assign x_gamma_into = x_gamma_low[SECOND_LOW] | (x2_unit & (&(x_gamma_sum[SECOND_LOW-1:0] ^ x_gamma_carry_b[SECOND_LOW-1:0])));
  assign y_gamma_into = y_gamma_low[SECOND_LOW] | (y2_unit & (&(y_gamma_sum[SECOND_LOW-1:0] ^ y_gamma_carry_b[SECOND_LOW-1:0])));
  assign x_gamma = x_gamma_sum[GAMMA_WIDTH-1:SECOND_LOW] + x_gamma_carry_b[GAMMA_WIDTH-1:SECOND_LOW] + {1'b0, x_gamma_into};
  assign y_gamma = y_gamma_sum[GAMMA_WIDTH-1:SECOND_LOW] + y_gamma_carry_b[GAMMA_WIDTH-1:SECOND_LOW] + {1'b0, y_gamma_into};

  // Compress the eight rows of each output in two 4:2 levels
  logic [WIDTH-1:0] x_level [4];
  logic [WIDTH-1:0] y_level [4];
  logic [WIDTH-1:0] x_tree_sum;
  logic [WIDTH-1:0] x_tree_carry;
  logic [WIDTH-1:0] y_tree_sum;
  logic [WIDTH-1:0] y_tree_carry;

  for (genvar group = 0; group < 2; group++) begin : g_level
    assign x_level[2*group] = WIDTH'(sum_4to2(ROW'(x_rows[4*group]), ROW'(x_rows[4*group+1]), ROW'(x_rows[4*group+2]), ROW'(x_rows[4*group+3]), 1'b0));
    assign x_level[2*group+1] = WIDTH'(carry_4to2(ROW'(x_rows[4*group]), ROW'(x_rows[4*group+1]), ROW'(x_rows[4*group+2]), ROW'(x_rows[4*group+3]), 1'b0));
    assign y_level[2*group] = WIDTH'(sum_4to2(ROW'(y_rows[4*group]), ROW'(y_rows[4*group+1]), ROW'(y_rows[4*group+2]), ROW'(y_rows[4*group+3]), 1'b0));
    assign y_level[2*group+1] = WIDTH'(carry_4to2(ROW'(y_rows[4*group]), ROW'(y_rows[4*group+1]), ROW'(y_rows[4*group+2]), ROW'(y_rows[4*group+3]), 1'b0));
  end

  assign x_tree_sum = WIDTH'(sum_4to2(ROW'(x_level[0]), ROW'(x_level[1]), ROW'(x_level[2]), ROW'(x_level[3]), 1'b0));
  assign x_tree_carry = WIDTH'(carry_4to2(ROW'(x_level[0]), ROW'(x_level[1]), ROW'(x_level[2]), ROW'(x_level[3]), 1'b0));
  assign y_tree_sum = WIDTH'(sum_4to2(ROW'(y_level[0]), ROW'(y_level[1]), ROW'(y_level[2]), ROW'(y_level[3]), 1'b0));
  assign y_tree_carry = WIDTH'(carry_4to2(ROW'(y_level[0]), ROW'(y_level[1]), ROW'(y_level[2]), ROW'(y_level[3]), 1'b0));

  // Add the small terms last, the late carries of the third shift on the late input
  // and the unit of x2 or y2 in the free carry slot
  logic [1:0]       x_count;
  logic [1:0]       y_count;
  logic [1:0]       x_gamma_signed;
  logic [1:0]       y_gamma_signed;
  logic [WIDTH-1:0] x_small;
  logic [WIDTH-1:0] y_small;
  logic [WIDTH-1:0] x_gamma_term;
  logic [WIDTH-1:0] y_gamma_term;
  logic [WIDTH-1:0] x_final_sum;
  logic [WIDTH-1:0] x_final_carry;
  logic [WIDTH-1:0] y_final_sum;
  logic [WIDTH-1:0] y_final_carry;

  assign x_count = {1'b0, a} + {1'b0, b} + {1'b0, c};
  assign y_count = {1'b0, ~a} + {1'b0, ~b} + {1'b0, ~c};
  assign x_gamma_signed = c ? ~y_gamma : y_gamma;
  assign y_gamma_signed = c ? x_gamma : ~x_gamma;
  assign x_small = WIDTH'(x_count);
  assign y_small = WIDTH'(y_count);
  assign x_gamma_term = WIDTH'(x_gamma_signed);
  assign y_gamma_term = WIDTH'(y_gamma_signed);

  assign x_final_sum = WIDTH'(sum_4to2(ROW'(x_tree_sum), ROW'(x_tree_carry), ROW'(x_small), ROW'(x_gamma_term), x2_unit));
  assign x_final_carry = WIDTH'(carry_4to2(ROW'(x_tree_sum), ROW'(x_tree_carry), ROW'(x_small), ROW'(x_gamma_term), x2_unit));
  assign y_final_sum = WIDTH'(sum_4to2(ROW'(y_tree_sum), ROW'(y_tree_carry), ROW'(y_small), ROW'(y_gamma_term), y2_unit));
  assign y_final_carry = WIDTH'(carry_4to2(ROW'(y_tree_sum), ROW'(y_tree_carry), ROW'(y_small), ROW'(y_gamma_term), y2_unit));

  assign out_x = x_final_sum + x_final_carry;
  assign out_y = y_final_sum + y_final_carry;

endmodule
