// Rotator gain and rounding

module ulc_rotator_scale #(
  parameter int GAIN = 19898,
  parameter bit SATURATE = 1,
  parameter int WIDTH = 21
) (
  input  logic [WIDTH-1:0] in_value,
  output logic [15:0]      out_value,
  output logic             out_saturated
);

  import ulc_carry_save_pkg::*;

  localparam int PRODUCT_WIDTH = WIDTH + 18;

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

  // Bit position of the nonzero digit with the given rank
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

  logic [PRODUCT_WIDTH-1:0] wide_value;
  logic [PRODUCT_WIDTH-1:0] rows [DIGITS+1];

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

  // Rows left after one level of 4:2 compressors and a 3:2 for a remainder of three
  function automatic int next_count(input int count);
    int remainder;
    remainder = count % 4;
    return (count / 4) * 2 + ((remainder == 3) ? 2 : remainder);
  endfunction

  function automatic int rows_at(input int level);
    int left;
    left = DIGITS + 1;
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

  // Sum the rows
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 4;
    localparam int REMAINDER = COUNT % 4;

    logic [PRODUCT_WIDTH-1:0] current [COUNT];
    logic [PRODUCT_WIDTH-1:0] reduced [next_count(COUNT)];

    if (level == 0) begin : g_first
      assign current = rows;
    end else begin : g_later
      assign current = g_level[level-1].reduced;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign reduced[2*group] = PRODUCT_WIDTH'(sum_4to2(ROW'(current[4*group]), ROW'(current[4*group+1]),
                                                        ROW'(current[4*group+2]), ROW'(current[4*group+3]), 1'b0));
      assign reduced[2*group+1] = PRODUCT_WIDTH'(carry_4to2(ROW'(current[4*group]), ROW'(current[4*group+1]),
                                                            ROW'(current[4*group+2]), ROW'(current[4*group+3]), 1'b0));
    end

    if (REMAINDER == 3) begin : g_three
      assign reduced[2*GROUPS] = PRODUCT_WIDTH'(sum_3to2(ROW'(current[4*GROUPS]), ROW'(current[4*GROUPS+1]),
                                                         ROW'(current[4*GROUPS+2])));
      assign reduced[2*GROUPS+1] = PRODUCT_WIDTH'(carry_3to2(ROW'(current[4*GROUPS]), ROW'(current[4*GROUPS+1]),
                                                             ROW'(current[4*GROUPS+2]), 1'b0));
    end else begin : g_pass
      for (genvar row = 0; row < REMAINDER; row++) begin : g_row
        assign reduced[2*GROUPS+row] = current[4*GROUPS+row];
      end
    end
  end

  logic [PRODUCT_WIDTH-1:0] tree_sum;
  logic [PRODUCT_WIDTH-1:0] tree_carry;

  if (LEVELS > 0) begin : g_tree
    assign tree_sum = g_level[LEVELS-1].reduced[0];
    assign tree_carry = g_level[LEVELS-1].reduced[1];
  end else begin : g_single
    assign tree_sum = rows[0];
    assign tree_carry = rows[1];
  end

  // Clamp to 16 bits, or keep the low 16 bits where the result always fits
  if (SATURATE) begin : g_saturate
    logic [PRODUCT_WIDTH-18:0] rounded;
    logic                      above;
    logic                      below;

    assign rounded = (PRODUCT_WIDTH-17)'((tree_sum + tree_carry) >> 17);
    assign above = ~rounded[PRODUCT_WIDTH-18] & (rounded[PRODUCT_WIDTH-19:15] != '0);
    assign below = rounded[PRODUCT_WIDTH-18] & (rounded[PRODUCT_WIDTH-19:15] != '1);
    assign out_value = above ? 16'h7FFF : (below ? 16'h8000 : rounded[15:0]);
    assign out_saturated = above | below;
  end else begin : g_wrap
    assign out_value = 16'((tree_sum + tree_carry) >> 17);
    assign out_saturated = 1'b0;
  end

endmodule
