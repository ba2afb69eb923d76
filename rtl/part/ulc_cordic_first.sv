// CORDIC rotation, half turn and iterations 0 to 2

module ulc_cordic_first #(
  parameter int WIDTH = 21
) (
  input  logic [15:0]      in_i,
  input  logic [15:0]      in_q,
  input  logic             flip,
  input  logic [2:0]       direction,
  output logic [WIDTH-1:0] out_x,
  output logic [WIDTH-1:0] out_y
);

  // Iterations 0 and 1 are exact and iteration 2 drops one bit, so twice the
  // result is a sum of signed multiples of I and Q. The rows split into A,
  // signed by the half turn and directions 0 and 1, and V, which direction 2
  // negates as a whole. The last direction is decided latest, so it only
  // enters after V is compressed.
  localparam int SUM_WIDTH = WIDTH + 1;

  logic [SUM_WIDTH-1:0] wide_i;
  logic [SUM_WIDTH-1:0] wide_q;
  logic                 d0;
  logic                 d1;
  logic                 d2;

  assign wide_i = SUM_WIDTH'($signed(in_i));
  assign wide_q = SUM_WIDTH'($signed(in_q));
  assign d0 = direction[0];
  assign d1 = direction[1];
  assign d2 = direction[2];

  // Signs of the A rows: x from I times 8, 4 and Q times 8, 4; y from Q times 8, 4 and I times 8, 4
  logic [3:0] x_a_negative;
  logic [3:0] y_a_negative;

  assign x_a_negative[0] = flip;
  assign x_a_negative[1] = ~(flip ^ d0 ^ d1);
  assign x_a_negative[2] = flip ^ d0;
  assign x_a_negative[3] = flip ^ d1;
  assign y_a_negative[0] = flip;
  assign y_a_negative[1] = ~(flip ^ d0 ^ d1);
  assign y_a_negative[2] = ~(flip ^ d0);
  assign y_a_negative[3] = ~(flip ^ d1);

  // Signs of the V rows: x from I times 2, 1 and Q times 2, 1; y from Q times 2, 1 and I times 2, 1
  logic [3:0] x_v_negative;
  logic [3:0] y_v_negative;

  assign x_v_negative[0] = flip ^ d0;
  assign x_v_negative[1] = flip ^ d1;
  assign x_v_negative[2] = ~flip;
  assign x_v_negative[3] = flip ^ d0 ^ d1;
  assign y_v_negative[0] = flip ^ d0;
  assign y_v_negative[1] = flip ^ d1;
  assign y_v_negative[2] = flip;
  assign y_v_negative[3] = ~(flip ^ d0 ^ d1);

  // Build the rows, a negative row as the inverted value plus its power of two
  logic [SUM_WIDTH-1:0] x_a_rows [4];
  logic [SUM_WIDTH-1:0] y_a_rows [4];
  logic [SUM_WIDTH-1:0] x_v_rows [4];
  logic [SUM_WIDTH-1:0] y_v_rows [4];

  for (genvar row = 0; row < 4; row++) begin : g_row
    localparam int A_SHIFT = 3 - (row % 2);
    localparam int V_SHIFT = 1 - (row % 2);
    if (row < 2) begin : g_own
      assign x_a_rows[row] = (x_a_negative[row] ? ~wide_i : wide_i) << A_SHIFT;
      assign y_a_rows[row] = (y_a_negative[row] ? ~wide_q : wide_q) << A_SHIFT;
      assign x_v_rows[row] = (x_v_negative[row] ? ~wide_i : wide_i) << V_SHIFT;
      assign y_v_rows[row] = (y_v_negative[row] ? ~wide_q : wide_q) << V_SHIFT;
    end else begin : g_other
      assign x_a_rows[row] = (x_a_negative[row] ? ~wide_q : wide_q) << A_SHIFT;
      assign y_a_rows[row] = (y_a_negative[row] ? ~wide_i : wide_i) << A_SHIFT;
      assign x_v_rows[row] = (x_v_negative[row] ? ~wide_q : wide_q) << V_SHIFT;
      assign y_v_rows[row] = (y_v_negative[row] ? ~wide_i : wide_i) << V_SHIFT;
    end
  end

  // Units of the negated rows
  logic [4:0] x_a_units;
  logic [4:0] y_a_units;
  logic [2:0] x_v_units;
  logic [2:0] y_v_units;

  assign x_a_units = {1'b0, x_a_negative[0], 3'b000} + {2'b00, x_a_negative[1], 2'b00}
                   + {1'b0, x_a_negative[2], 3'b000} + {2'b00, x_a_negative[3], 2'b00};
  assign y_a_units = {1'b0, y_a_negative[0], 3'b000} + {2'b00, y_a_negative[1], 2'b00}
                   + {1'b0, y_a_negative[2], 3'b000} + {2'b00, y_a_negative[3], 2'b00};
  assign x_v_units = {1'b0, x_v_negative[0], 1'b0} + {2'b00, x_v_negative[1]}
                   + {1'b0, x_v_negative[2], 1'b0} + {2'b00, x_v_negative[3]};
  assign y_v_units = {1'b0, y_v_negative[0], 1'b0} + {2'b00, y_v_negative[1]}
                   + {1'b0, y_v_negative[2], 1'b0} + {2'b00, y_v_negative[3]};

  // Constant of each result: A units, plus V units or minus them with the two
  // units of a negated carry-save pair, plus the rounding of iteration 2
  // (up for x when direction 2 is set, for y when it is clear)
  logic signed [6:0] x_constant;
  logic signed [6:0] y_constant;

  assign x_constant = d2 ? (7'(x_a_units) + 7'(x_v_units) + 7'sd1) : (7'(x_a_units) - 7'(x_v_units) + 7'sd2);
  assign y_constant = d2 ? (7'(y_a_units) + 7'(y_v_units)) : (7'(y_a_units) - 7'(y_v_units) + 7'sd3);

  // Compress A and V apart
  logic [SUM_WIDTH-1:0] x_a_sum;
  logic [SUM_WIDTH-1:0] x_a_carry;
  logic [SUM_WIDTH-1:0] y_a_sum;
  logic [SUM_WIDTH-1:0] y_a_carry;
  logic [SUM_WIDTH-1:0] x_v_sum;
  logic [SUM_WIDTH-1:0] x_v_carry;
  logic [SUM_WIDTH-1:0] y_v_sum;
  logic [SUM_WIDTH-1:0] y_v_carry;

  ulc_csa_tree #(
    .ROWS  (4),
    .WIDTH (SUM_WIDTH)
  ) u_x_a_tree (
    .rows  (x_a_rows),
    .sum   (x_a_sum),
    .carry (x_a_carry)
  );

  ulc_csa_tree #(
    .ROWS  (4),
    .WIDTH (SUM_WIDTH)
  ) u_y_a_tree (
    .rows  (y_a_rows),
    .sum   (y_a_sum),
    .carry (y_a_carry)
  );

  ulc_csa_tree #(
    .ROWS  (4),
    .WIDTH (SUM_WIDTH)
  ) u_x_v_tree (
    .rows  (x_v_rows),
    .sum   (x_v_sum),
    .carry (x_v_carry)
  );

  ulc_csa_tree #(
    .ROWS  (4),
    .WIDTH (SUM_WIDTH)
  ) u_y_v_tree (
    .rows  (y_v_rows),
    .sum   (y_v_sum),
    .carry (y_v_carry)
  );

  // Add the constant to A
  logic [SUM_WIDTH-1:0] x_base_sum;
  logic [SUM_WIDTH-1:0] x_base_carry;
  logic [SUM_WIDTH-1:0] y_base_sum;
  logic [SUM_WIDTH-1:0] y_base_carry;

  ulc_compress_3to2 #(
    .WIDTH (SUM_WIDTH)
  ) u_x_base (
    .in_a     (x_a_sum),
    .in_b     (x_a_carry),
    .in_c     (SUM_WIDTH'(x_constant)),
    .carry_in (1'b0),
    .sum      (x_base_sum),
    .carry    (x_base_carry)
  );

  ulc_compress_3to2 #(
    .WIDTH (SUM_WIDTH)
  ) u_y_base (
    .in_a     (y_a_sum),
    .in_b     (y_a_carry),
    .in_c     (SUM_WIDTH'(y_constant)),
    .carry_in (1'b0),
    .sum      (y_base_sum),
    .carry    (y_base_carry)
  );

  // Add V, negated when direction 2 is clear
  logic [SUM_WIDTH-1:0] x_final_sum;
  logic [SUM_WIDTH-1:0] x_final_carry;
  logic [SUM_WIDTH-1:0] y_final_sum;
  logic [SUM_WIDTH-1:0] y_final_carry;

  ulc_compress_4to2 #(
    .WIDTH (SUM_WIDTH)
  ) u_x_final (
    .in_a     (x_base_sum),
    .in_b     (x_base_carry),
    .in_c     (d2 ? x_v_sum : ~x_v_sum),
    .in_late  (d2 ? x_v_carry : ~x_v_carry),
    .carry_in (1'b0),
    .sum      (x_final_sum),
    .carry    (x_final_carry)
  );

  ulc_compress_4to2 #(
    .WIDTH (SUM_WIDTH)
  ) u_y_final (
    .in_a     (y_base_sum),
    .in_b     (y_base_carry),
    .in_c     (d2 ? y_v_sum : ~y_v_sum),
    .in_late  (d2 ? y_v_carry : ~y_v_carry),
    .carry_in (1'b0),
    .sum      (y_final_sum),
    .carry    (y_final_carry)
  );

  assign out_x = WIDTH'((x_final_sum + x_final_carry) >> 1);
  assign out_y = WIDTH'((y_final_sum + y_final_carry) >> 1);

endmodule
