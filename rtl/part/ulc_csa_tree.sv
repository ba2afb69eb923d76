// Carry-save adder tree

module ulc_csa_tree #(
  parameter int ROWS = 8,
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Rows left after one level of 4:2 compressors and a 3:2 for a remainder of three
  function automatic int next_count(input int count);
    int remainder;
    remainder = count % 4;
    return (count / 4) * 2 + ((remainder == 3) ? 2 : remainder);
  endfunction

  function automatic int level_count(input int count);
    int levels;
    int left;
    levels = 0;
    left = count;
    while (left > 2) begin
      left = next_count(left);
      levels = levels + 1;
    end
    return levels;
  endfunction

  function automatic int rows_at(input int count, input int level);
    int left;
    left = count;
    for (int step = 0; step < level; step++) begin
      left = next_count(left);
    end
    return left;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(ROWS, level);
    localparam int GROUPS = COUNT / 4;
    localparam int REMAINDER = COUNT % 4;
    localparam int NEXT = next_count(COUNT);

    logic [WIDTH-1:0] current [COUNT];
    logic [WIDTH-1:0] reduced [NEXT];

    if (level == 0) begin : g_first
      assign current = rows;
    end else begin : g_later
      assign current = g_level[level-1].reduced;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      ulc_compress_4to2 #(
        .WIDTH (WIDTH)
      ) u_compress (
        .in_a     (current[4*group]),
        .in_b     (current[4*group+1]),
        .in_c     (current[4*group+2]),
        .in_late  (current[4*group+3]),
        .carry_in (1'b0),
        .sum      (reduced[2*group]),
        .carry    (reduced[2*group+1])
      );
    end

    if (REMAINDER == 3) begin : g_three
      ulc_compress_3to2 #(
        .WIDTH (WIDTH)
      ) u_compress (
        .in_a     (current[4*GROUPS]),
        .in_b     (current[4*GROUPS+1]),
        .in_c     (current[4*GROUPS+2]),
        .carry_in (1'b0),
        .sum      (reduced[2*GROUPS]),
        .carry    (reduced[2*GROUPS+1])
      );
    end else begin : g_pass
      for (genvar row = 0; row < REMAINDER; row++) begin : g_row
        assign reduced[2*GROUPS+row] = current[4*GROUPS+row];
      end
    end
  end

  // Two rows out, or one row and zero
  if (LEVELS > 0) begin : g_out
    assign sum = g_level[LEVELS-1].reduced[0];
    assign carry = g_level[LEVELS-1].reduced[1];
  end else if (ROWS == 2) begin : g_two
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_one
    assign sum = rows[0];
    assign carry = '0;
  end

endmodule
