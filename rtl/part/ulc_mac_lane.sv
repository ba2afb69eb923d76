// MAC lane

module ulc_mac_lane #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [31:0]          in_sample,
  input  logic [23:0]          in_weight,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_sum_i,
  output logic [31:0]          out_sum_q,
  output logic [TAG_WIDTH-1:0] out_tag
);

  import ulc_carry_save_pkg::*;

  localparam int SUM_WIDTH = 31;

  // Sum of the Booth rows: -2**16 for each of the twelve rows of a component, modulo 2**31
  localparam logic [SUM_WIDTH-1:0] ROW_CONSTANT = SUM_WIDTH'(-(64'd2 * 64'd1365) << 16);

  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [11:0] weight_i;
  logic [11:0] weight_q;

  assign sample_i = in_sample[31:16];
  assign sample_q = in_sample[15:0];
  assign weight_i = in_weight[23:12];
  assign weight_q = in_weight[11:0];

  // Radix-4 Booth digits of both weight components
  logic [5:0] i_one;
  logic [5:0] i_two;
  logic [5:0] i_negative;
  logic [5:0] q_one;
  logic [5:0] q_two;
  logic [5:0] q_negative;

  for (genvar digit = 0; digit < 6; digit++) begin : g_digit
    logic [2:0] i_group;
    logic [2:0] q_group;

    if (digit == 0) begin : g_low
      assign i_group = {weight_i[1:0], 1'b0};
      assign q_group = {weight_q[1:0], 1'b0};
    end else begin : g_high
      assign i_group = weight_i[2*digit+1 -: 3];
      assign q_group = weight_q[2*digit+1 -: 3];
    end

    assign i_one[digit] = i_group[1] ^ i_group[0];
    assign i_two[digit] = (i_group == 3'b011) | (i_group == 3'b100);
    assign i_negative[digit] = i_group[2];
    assign q_one[digit] = q_group[1] ^ q_group[0];
    assign q_two[digit] = (q_group == 3'b011) | (q_group == 3'b100);
    assign q_negative[digit] = q_group[2];
  end

  // Rows of one product: the digit times the sample, its sign bit inverted for
  // the constant above, and the unit of the previous negated row in the free
  // low bits. Negating the whole product flips every digit's sign.
  function automatic logic [SUM_WIDTH-1:0] booth_row(
    input logic [15:0] sample,
    input logic        one,
    input logic        two,
    input logic        negative,
    input logic        previous_negative,
    input int          digit
  );
    logic [16:0] magnitude;
    logic [16:0] part;
    magnitude = one ? {sample[15], sample} : (two ? {sample, 1'b0} : 17'd0);
    part = negative ? ~magnitude : magnitude;
    if (digit == 0) begin
      return SUM_WIDTH'({~part[16], part[15:0]});
    end
    return (SUM_WIDTH'({~part[16], part[15:0]}) << (2 * digit)) | (SUM_WIDTH'(previous_negative) << (2 * digit - 2));
  endfunction

  // Real part sI*wI - sQ*wQ and imaginary part sI*wQ + sQ*wI
  logic [SUM_WIDTH-1:0] i_rows [13];
  logic [SUM_WIDTH-1:0] q_rows [13];
  logic [5:0]           q_flipped;
  logic [1:0]           i_last_units;
  logic [1:0]           q_last_units;

  assign q_flipped = ~q_negative;

  for (genvar digit = 0; digit < 6; digit++) begin : g_rows
    if (digit == 0) begin : g_first
      assign i_rows[digit] = booth_row(sample_i, i_one[0], i_two[0], i_negative[0], 1'b0, 0);
      assign i_rows[6+digit] = booth_row(sample_q, q_one[0], q_two[0], q_flipped[0], 1'b0, 0);
      assign q_rows[digit] = booth_row(sample_i, q_one[0], q_two[0], q_negative[0], 1'b0, 0);
      assign q_rows[6+digit] = booth_row(sample_q, i_one[0], i_two[0], i_negative[0], 1'b0, 0);
    end else begin : g_next
      assign i_rows[digit] = booth_row(sample_i, i_one[digit], i_two[digit], i_negative[digit], i_negative[digit-1], digit);
      assign i_rows[6+digit] = booth_row(sample_q, q_one[digit], q_two[digit], q_flipped[digit], q_flipped[digit-1], digit);
      assign q_rows[digit] = booth_row(sample_i, q_one[digit], q_two[digit], q_negative[digit], q_negative[digit-1], digit);
      assign q_rows[6+digit] = booth_row(sample_q, i_one[digit], i_two[digit], i_negative[digit], i_negative[digit-1], digit);
    end
  end

  // Units of the two top negated rows, added as a 2-bit value beside the constant
  assign i_last_units = {1'b0, i_negative[5]} + {1'b0, q_flipped[5]};
  assign q_last_units = {1'b0, q_negative[5]} + {1'b0, i_negative[5]};
  assign i_rows[12] = ROW_CONSTANT | (SUM_WIDTH'(i_last_units) << 10);
  assign q_rows[12] = ROW_CONSTANT | (SUM_WIDTH'(q_last_units) << 10);

  // Compress the products in three levels, 13 rows to 2: 4:2 groups and a 3:2 for a remainder of three
  logic [SUM_WIDTH-1:0] level_1 [2][7];
  logic [SUM_WIDTH-1:0] level_2 [2][4];
  logic [SUM_WIDTH-1:0] product_sum [2];
  logic [SUM_WIDTH-1:0] product_carry [2];

  for (genvar part = 0; part < 2; part++) begin : g_tree
    logic [SUM_WIDTH-1:0] rows [13];

    if (part == 0) begin : g_real
      assign rows = i_rows;
    end else begin : g_imaginary
      assign rows = q_rows;
    end

    for (genvar group = 0; group < 3; group++) begin : g_level_1
      assign level_1[part][2*group] = SUM_WIDTH'(sum_4to2(ROW'(rows[4*group]), ROW'(rows[4*group+1]), ROW'(rows[4*group+2]),
                                                          ROW'(rows[4*group+3]), 1'b0));
      assign level_1[part][2*group+1] = SUM_WIDTH'(carry_4to2(ROW'(rows[4*group]), ROW'(rows[4*group+1]), ROW'(rows[4*group+2]),
                                                              ROW'(rows[4*group+3]), 1'b0));
    end
    assign level_1[part][6] = rows[12];

    assign level_2[part][0] = SUM_WIDTH'(sum_4to2(ROW'(level_1[part][0]), ROW'(level_1[part][1]), ROW'(level_1[part][2]),
                                                  ROW'(level_1[part][3]), 1'b0));
    assign level_2[part][1] = SUM_WIDTH'(carry_4to2(ROW'(level_1[part][0]), ROW'(level_1[part][1]), ROW'(level_1[part][2]),
                                                    ROW'(level_1[part][3]), 1'b0));
    assign level_2[part][2] = SUM_WIDTH'(sum_3to2(ROW'(level_1[part][4]), ROW'(level_1[part][5]), ROW'(level_1[part][6])));
    assign level_2[part][3] = SUM_WIDTH'(carry_3to2(ROW'(level_1[part][4]), ROW'(level_1[part][5]), ROW'(level_1[part][6]), 1'b0));

    assign product_sum[part] = SUM_WIDTH'(sum_4to2(ROW'(level_2[part][0]), ROW'(level_2[part][1]), ROW'(level_2[part][2]),
                                                   ROW'(level_2[part][3]), 1'b0));
    assign product_carry[part] = SUM_WIDTH'(carry_4to2(ROW'(level_2[part][0]), ROW'(level_2[part][1]), ROW'(level_2[part][2]),
                                                       ROW'(level_2[part][3]), 1'b0));
  end

  // Carry-save accumulator, restarted by in_first
  logic [SUM_WIDTH-1:0] i_accumulator_sum;
  logic [SUM_WIDTH-1:0] i_accumulator_carry;
  logic [SUM_WIDTH-1:0] q_accumulator_sum;
  logic [SUM_WIDTH-1:0] q_accumulator_carry;
  logic [SUM_WIDTH-1:0] i_kept_sum;
  logic [SUM_WIDTH-1:0] i_kept_carry;
  logic [SUM_WIDTH-1:0] q_kept_sum;
  logic [SUM_WIDTH-1:0] q_kept_carry;
  logic [SUM_WIDTH-1:0] i_next_sum;
  logic [SUM_WIDTH-1:0] i_next_carry;
  logic [SUM_WIDTH-1:0] q_next_sum;
  logic [SUM_WIDTH-1:0] q_next_carry;

  assign i_kept_sum = in_first ? '0 : i_accumulator_sum;
  assign i_kept_carry = in_first ? '0 : i_accumulator_carry;
  assign q_kept_sum = in_first ? '0 : q_accumulator_sum;
  assign q_kept_carry = in_first ? '0 : q_accumulator_carry;
  assign i_next_sum = SUM_WIDTH'(sum_4to2(ROW'(i_kept_sum), ROW'(i_kept_carry), ROW'(product_sum[0]), ROW'(product_carry[0]), 1'b0));
  assign i_next_carry = SUM_WIDTH'(carry_4to2(ROW'(i_kept_sum), ROW'(i_kept_carry), ROW'(product_sum[0]), ROW'(product_carry[0]), 1'b0));
  assign q_next_sum = SUM_WIDTH'(sum_4to2(ROW'(q_kept_sum), ROW'(q_kept_carry), ROW'(product_sum[1]), ROW'(product_carry[1]), 1'b0));
  assign q_next_carry = SUM_WIDTH'(carry_4to2(ROW'(q_kept_sum), ROW'(q_kept_carry), ROW'(product_sum[1]), ROW'(product_carry[1]), 1'b0));

  logic                 last_1;
  logic [TAG_WIDTH-1:0] tag_1;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      i_accumulator_sum <= i_next_sum;
      i_accumulator_carry <= i_next_carry;
      q_accumulator_sum <= q_next_sum;
      q_accumulator_carry <= q_next_carry;
      tag_1 <= in_tag;
    end
  end

  // Resolve the sum after the last input
  logic [SUM_WIDTH-1:0] i_total;
  logic [SUM_WIDTH-1:0] q_total;

  assign i_total = i_accumulator_sum + i_accumulator_carry;
  assign q_total = q_accumulator_sum + q_accumulator_carry;

  always_ff @(posedge clk) begin
    if (last_1) begin
      out_sum_i <= {i_total[SUM_WIDTH-1], i_total};
      out_sum_q <= {q_total[SUM_WIDTH-1], q_total};
      out_tag <= tag_1;
    end
  end

  // Control pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_1 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      last_1 <= in_valid & in_last;
      out_valid <= last_1;
    end
  end

endmodule
