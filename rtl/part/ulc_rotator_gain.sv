// Rotator gain and rounding, two stages

module ulc_rotator_gain #(
  parameter int GAIN = 9949,
  parameter bit SATURATE = 0,
  parameter int WIDTH = 20,
  parameter int SPLIT = 13
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_value,
  output logic [15:0]      out_value,
  output logic             out_saturated
);

  import ulc_carry_save_pkg::*;

  // Without the clamp only bits 17 to 32 of the product are kept
  localparam int PRODUCT_WIDTH = SATURATE ? WIDTH + 18 : 33;
  localparam int HIGH_WIDTH = PRODUCT_WIDTH - SPLIT;

  // Canonical signed digit of GAIN at a bit position: -1, 0 or 1
  function automatic int csd_digit(input int position);
    int rest;
    int digit;
    rest = GAIN;
    digit = 0;
    for (int bit_index = 0; bit_index <= position; bit_index++) begin
      digit = 0;
      if (rest % 2 != 0) begin
        digit = 2 - (rest % 4);
        rest = rest - digit;
      end
      rest = rest / 2;
    end
    return digit;
  endfunction

  function automatic int digit_count();
    int count;
    count = 0;
    for (int position = 0; position < 18; position++) begin
      if (csd_digit(position) != 0) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic int digit_position(input int rank);
    int seen;
    int found;
    seen = 0;
    found = 0;
    for (int position = 0; position < 18; position++) begin
      if (csd_digit(position) != 0) begin
        if (seen == rank) begin
          found = position;
        end
        seen = seen + 1;
      end
    end
    return found;
  endfunction

  // Rounding constant plus the unit of every negated row
  function automatic longint rounding_constant();
    longint total;
    total = 65536;
    for (int position = 0; position < 18; position++) begin
      if (csd_digit(position) < 0) begin
        total = total + (longint'(1) << position);
      end
    end
    return total;
  endfunction

  localparam int DIGITS = digit_count();
  localparam int ROWS = DIGITS + 1;

  // Rows left after one level of 3:2 compressors
  function automatic int next_count(input int count);
    return (count / 3) * 2 + (count % 3);
  endfunction

  function automatic int rows_at(input int level);
    int left;
    left = ROWS;
    for (int step = 0; step < level; step++) begin
      left = next_count(left);
    end
    return left;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Rows of the signed digits and the constant
  logic [PRODUCT_WIDTH-1:0] wide_value;
  logic [PRODUCT_WIDTH-1:0] rows [ROWS];

  assign wide_value = PRODUCT_WIDTH'($signed(in_value));

  for (genvar rank = 0; rank < DIGITS; rank++) begin : g_row
    localparam int POSITION = digit_position(rank);
    if (csd_digit(POSITION) < 0) begin : g_negative
      assign rows[rank] = ~wide_value << POSITION;
    end else begin : g_positive
      assign rows[rank] = wide_value << POSITION;
    end
  end
  assign rows[DIGITS] = PRODUCT_WIDTH'(rounding_constant());

  // Compress the rows to two in levels of 3:2 compressors
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;

    logic [PRODUCT_WIDTH-1:0] current [COUNT];
    logic [PRODUCT_WIDTH-1:0] reduced [next_count(COUNT)];

    if (level == 0) begin : g_first
      assign current = rows;
    end else begin : g_later
      assign current = g_level[level-1].reduced;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign reduced[2*group] = PRODUCT_WIDTH'(sum_3to2(ROW'(current[3*group]), ROW'(current[3*group+1]),
                                                        ROW'(current[3*group+2])));
      assign reduced[2*group+1] = PRODUCT_WIDTH'(carry_3to2(ROW'(current[3*group]), ROW'(current[3*group+1]),
                                                            ROW'(current[3*group+2]), 1'b0));
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign reduced[2*GROUPS+row-3*GROUPS] = current[row];
    end
  end

  logic [PRODUCT_WIDTH-1:0] tree_sum;
  logic [PRODUCT_WIDTH-1:0] tree_carry;

  assign tree_sum = g_level[LEVELS-1].reduced[0];
  assign tree_carry = g_level[LEVELS-1].reduced[1];

  // Stage 1: add the low bits for their carry and hold the high bits in carry-save form
  logic [SPLIT-1:0]      unused_low;
  logic                  low_carry;
  logic [HIGH_WIDTH-1:0] high_sum;
  logic [HIGH_WIDTH-1:0] high_carry;
  logic                  low_carry_1;

  ulc_ripple_add #(
    .WIDTH (SPLIT)
  ) u_low (
    .a         (tree_sum[SPLIT-1:0]),
    .b         (tree_carry[SPLIT-1:0]),
    .carry_in  (1'b0),
    .sum       (unused_low),
    .carry_out (low_carry)
  );

  always_ff @(posedge clk) begin
    high_sum <= tree_sum[PRODUCT_WIDTH-1:SPLIT];
    high_carry <= tree_carry[PRODUCT_WIDTH-1:SPLIT];
    low_carry_1 <= low_carry;
  end

  // Stage 2: add the high bits, then clamp or wrap to 16 bits
  logic [HIGH_WIDTH-1:0] high;
  logic                  unused_high_carry;

  ulc_ripple_add #(
    .WIDTH (HIGH_WIDTH)
  ) u_high (
    .a         (high_sum),
    .b         (high_carry),
    .carry_in  (low_carry_1),
    .sum       (high),
    .carry_out (unused_high_carry)
  );

  logic [PRODUCT_WIDTH-18:0] rounded;
  logic [16-SPLIT:0]         unused_fraction;
  logic [15:0]               value_next;
  logic                      saturated_next;

  assign {rounded, unused_fraction} = high;

  if (SATURATE) begin : g_saturate
    logic above;
    logic below;

    assign above = ~rounded[PRODUCT_WIDTH-18] & (rounded[PRODUCT_WIDTH-19:15] != '0);
    assign below = rounded[PRODUCT_WIDTH-18] & (rounded[PRODUCT_WIDTH-19:15] != '1);
    assign value_next = above ? 16'h7FFF : (below ? 16'h8000 : rounded[15:0]);
    assign saturated_next = above | below;
  end else begin : g_wrap
    assign value_next = rounded[15:0];
    assign saturated_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    out_value <= value_next;
    out_saturated <= saturated_next;
  end

endmodule
