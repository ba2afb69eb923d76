// Weight interpolator

module ulc_interp #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [31:0]          in_anchor_a,
  input  logic [31:0]          in_anchor_b,
  input  logic [5:0]           in_fraction,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [23:0]          out_weight,
  output logic [1:0]           out_saturated,
  output logic [TAG_WIDTH-1:0] out_tag
);

  import ulc_carry_save_pkg::*;

  localparam int SUM_WIDTH = 25;

  // Coefficient of anchor n+1 for every fraction, with fractions 48 to 63 taken as 0
  function automatic logic [7:0] next_coefficient(input int fraction);
    return (fraction < 48) ? 8'((256 * fraction + 24) / 48) : 8'd0;
  endfunction

  logic [7:0] coefficient_table [64];

  for (genvar fraction = 0; fraction < 64; fraction++) begin : g_table
    assign coefficient_table[fraction] = next_coefficient(fraction);
  end

  // Stage 1: look up the coefficients
  logic                 valid_1;
  logic [TAG_WIDTH-1:0] tag_1;
  logic [31:0]          anchor_a_1;
  logic [31:0]          anchor_b_1;
  logic [8:0]           c0_1;
  logic [7:0]           c1_1;

  always_ff @(posedge clk) begin
    tag_1 <= in_tag;
    anchor_a_1 <= in_anchor_a;
    anchor_b_1 <= in_anchor_b;
    c1_1 <= coefficient_table[in_fraction];
    c0_1 <= 9'd256 - {1'b0, coefficient_table[in_fraction]};
  end

  // Stage 2: one row per bit position of the two anchors, selecting 0, C0, C1
  // or C0 + C1 = 256, summed in a 4:2 tree, as the distributed arithmetic of
  // "Thiết kế bộ biến đổi SA-DCT/IDCT (trong mã hóa MPEG-4) trên FPGA"
  // (Trần Quang Việt, 2008), sections 2.3.1 and 2.3.2. The sign row has
  // negative weight, so it is inverted and its unit goes into the constant
  // with the rounding.
  logic                 valid_2;
  logic [TAG_WIDTH-1:0] tag_2;
  logic [SUM_WIDTH-1:0] sum_2 [2];
  logic [SUM_WIDTH-1:0] carry_2 [2];

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [15:0]          a;
    logic [15:0]          b;
    logic [8:0]           select [16];
    logic [SUM_WIDTH-1:0] rows [16];
    logic [SUM_WIDTH-1:0] tree_sum;
    logic [SUM_WIDTH-1:0] tree_carry;

    assign a = anchor_a_1[16*part +: 16];
    assign b = anchor_b_1[16*part +: 16];

    for (genvar position = 0; position < 16; position++) begin : g_row
      always_comb begin
        case ({b[position], a[position]})
          2'b01:   select[position] = c0_1;
          2'b10:   select[position] = {1'b0, c1_1};
          2'b11:   select[position] = 9'd256;
          default: select[position] = 9'd0;
        endcase
      end

      // Rounding 2048 and the unit of the sign row ride in the free bits of row 0
      if (position == 0) begin : g_first
        assign rows[position] = SUM_WIDTH'(select[position]) | SUM_WIDTH'(25'h0_8800);
      end else if (position == 15) begin : g_sign
        assign rows[position] = SUM_WIDTH'({1'b1, ~select[position]}) << 15;
      end else begin : g_plain
        assign rows[position] = SUM_WIDTH'(select[position]) << position;
      end
    end

    // Three 4:2 levels, 16 rows to 2
    logic [SUM_WIDTH-1:0] level_1 [8];
    logic [SUM_WIDTH-1:0] level_2 [4];

    for (genvar group = 0; group < 4; group++) begin : g_level_1
      assign level_1[2*group] = SUM_WIDTH'(sum_4to2(ROW'(rows[4*group]), ROW'(rows[4*group+1]), ROW'(rows[4*group+2]),
                                                    ROW'(rows[4*group+3]), 1'b0));
      assign level_1[2*group+1] = SUM_WIDTH'(carry_4to2(ROW'(rows[4*group]), ROW'(rows[4*group+1]), ROW'(rows[4*group+2]),
                                                        ROW'(rows[4*group+3]), 1'b0));
    end

    for (genvar group = 0; group < 2; group++) begin : g_level_2
      assign level_2[2*group] = SUM_WIDTH'(sum_4to2(ROW'(level_1[4*group]), ROW'(level_1[4*group+1]), ROW'(level_1[4*group+2]),
                                                    ROW'(level_1[4*group+3]), 1'b0));
      assign level_2[2*group+1] = SUM_WIDTH'(carry_4to2(ROW'(level_1[4*group]), ROW'(level_1[4*group+1]), ROW'(level_1[4*group+2]),
                                                        ROW'(level_1[4*group+3]), 1'b0));
    end

    assign tree_sum = SUM_WIDTH'(sum_4to2(ROW'(level_2[0]), ROW'(level_2[1]), ROW'(level_2[2]), ROW'(level_2[3]), 1'b0));
    assign tree_carry = SUM_WIDTH'(carry_4to2(ROW'(level_2[0]), ROW'(level_2[1]), ROW'(level_2[2]), ROW'(level_2[3]), 1'b0));

    always_ff @(posedge clk) begin
      sum_2[part] <= tree_sum;
      carry_2[part] <= tree_carry;
    end
  end

  always_ff @(posedge clk) begin
    tag_2 <= tag_1;
  end

  // Stage 3: carry-propagate add, shift by 12 and clamp to 12 bits
  for (genvar part = 0; part < 2; part++) begin : g_round
    logic [12:0] rounded;
    logic        above;
    logic        below;

    assign rounded = 13'((sum_2[part] + carry_2[part]) >> 12);
    assign above = ~rounded[12] & rounded[11];
    assign below = rounded[12] & ~rounded[11];

    always_ff @(posedge clk) begin
      out_weight[12*part +: 12] <= above ? 12'h7FF : (below ? 12'h800 : rounded[11:0]);
      out_saturated[part] <= above | below;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= tag_2;
  end

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      out_valid <= valid_2;
    end
  end

endmodule
