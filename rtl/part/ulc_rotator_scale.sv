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

  // Sum the rows
  logic [PRODUCT_WIDTH-1:0] tree_sum;
  logic [PRODUCT_WIDTH-1:0] tree_carry;

  ulc_csa_tree #(
    .ROWS  (DIGITS + 1),
    .WIDTH (PRODUCT_WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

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
