// Rotator

module ulc_rotator #(
  parameter int VALUES = 1,
  parameter int GAIN = 19898,
  parameter bit SATURATE = 1,
  parameter int TAG_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [11:0]           in_angle,
  input  logic [32*VALUES-1:0]  in_data,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  output logic                  out_valid,
  output logic [32*VALUES-1:0]  out_data,
  output logic [TAG_WIDTH-1:0]  out_tag,
  output logic [2*VALUES-1:0]   out_saturated
);

  localparam int WIDTH = 21;

  // One value turns three iterations a stage in 5 cycles. Several values share
  // the directions, whose fanout then needs the 8-cycle pipeline: directions
  // registered a stage ahead and two iterations a stage.
  localparam bit LONG = VALUES > 1;
  localparam int LATENCY = LONG ? 8 : 5;

  // Pairs of equal directions among three, as ulc_cordic_triple takes them
  function automatic logic [2:0] same_of(input logic [2:0] direction);
    return {direction[1] ~^ direction[2], direction[0] ~^ direction[2], direction[0] ~^ direction[1]};
  endfunction

  // Residual angle after the half turn
  logic [15:0] start_angle;

  assign start_angle = {in_angle[10], in_angle[10:0], 4'b0000};

  // Result of the last iteration, one cycle before the output
  logic [WIDTH-1:0] x_last [VALUES];
  logic [WIDTH-1:0] y_last [VALUES];

  if (!LONG) begin : g_short
    // Directions of iterations 0 to 5, decided from the angle alone
    logic [2:0]  unused_direction_0;
    logic [2:0]  later_direction;
    logic [15:0] angle_after_first;

    ulc_cordic_directions #(
      .FIRST (0),
      .COUNT (6)
    ) u_first_directions (
      .angle      (start_angle),
      .direction  ({later_direction, unused_direction_0}),
      .angle_next (angle_after_first)
    );

    // Stage 1: half turn and iterations 0 to 2
    logic [2:0]       direction_1;
    logic [2:0]       same_1;
    logic             odd_1;
    logic [15:0]      angle_1;
    logic [WIDTH-1:0] x_1 [VALUES];
    logic [WIDTH-1:0] y_1 [VALUES];

    for (genvar value = 0; value < VALUES; value++) begin : g_stage_1
      logic [WIDTH-1:0] x_next;
      logic [WIDTH-1:0] y_next;

      ulc_cordic_first #(
        .WIDTH (WIDTH)
      ) u_first (
        .in_i      (in_data[32*value+16 +: 16]),
        .in_q      (in_data[32*value +: 16]),
        .in_angle  (in_angle),
        .out_x     (x_next),
        .out_y     (y_next)
      );

      always_ff @(posedge clk) begin
        x_1[value] <= x_next;
        y_1[value] <= y_next;
      end
    end

    always_ff @(posedge clk) begin
      direction_1 <= later_direction;
      same_1 <= same_of(later_direction);
      odd_1 <= ^later_direction;
      angle_1 <= angle_after_first;
    end

    // Stage 2: iterations 3 to 5
    logic [2:0]       direction_next_2;
    logic [2:0]       direction_2;
    logic [2:0]       same_2;
    logic             odd_2;
    logic [15:0]      angle_next_2;
    logic [15:0]      angle_2;
    logic [WIDTH-1:0] x_2 [VALUES];
    logic [WIDTH-1:0] y_2 [VALUES];

    ulc_cordic_directions #(
      .FIRST (6),
      .COUNT (3)
    ) u_middle_directions (
      .angle      (angle_1),
      .direction  (direction_next_2),
      .angle_next (angle_next_2)
    );

    for (genvar value = 0; value < VALUES; value++) begin : g_stage_2
      logic [WIDTH-1:0] x_next;
      logic [WIDTH-1:0] y_next;

      ulc_cordic_triple #(
        .SHIFT (3),
        .WIDTH (WIDTH)
      ) u_triple (
        .in_x      (x_1[value]),
        .in_y      (y_1[value]),
        .direction (direction_1),
        .same      (same_1),
        .odd       (odd_1),
        .out_x     (x_next),
        .out_y     (y_next)
      );

      always_ff @(posedge clk) begin
        x_2[value] <= x_next;
        y_2[value] <= y_next;
      end
    end

    always_ff @(posedge clk) begin
      direction_2 <= direction_next_2;
      same_2 <= same_of(direction_next_2);
      odd_2 <= ^direction_next_2;
      angle_2 <= angle_next_2;
    end

    // Stage 3: iterations 6 to 8
    logic [2:0]       direction_next_3;
    logic [2:0]       direction_3;
    logic [2:0]       same_3;
    logic             odd_3;
    logic [15:0]      unused_angle_3;
    logic [WIDTH-1:0] x_3 [VALUES];
    logic [WIDTH-1:0] y_3 [VALUES];

    ulc_cordic_directions #(
      .FIRST (9),
      .COUNT (3)
    ) u_last_directions (
      .angle      (angle_2),
      .direction  (direction_next_3),
      .angle_next (unused_angle_3)
    );

    for (genvar value = 0; value < VALUES; value++) begin : g_stage_3
      logic [WIDTH-1:0] x_next;
      logic [WIDTH-1:0] y_next;

      ulc_cordic_triple #(
        .SHIFT (6),
        .WIDTH (WIDTH)
      ) u_triple (
        .in_x      (x_2[value]),
        .in_y      (y_2[value]),
        .direction (direction_2),
        .same      (same_2),
        .odd       (odd_2),
        .out_x     (x_next),
        .out_y     (y_next)
      );

      always_ff @(posedge clk) begin
        x_3[value] <= x_next;
        y_3[value] <= y_next;
      end
    end

    always_ff @(posedge clk) begin
      direction_3 <= direction_next_3;
      same_3 <= same_of(direction_next_3);
      odd_3 <= ^direction_next_3;
    end

    // Stage 4: iterations 9 to 11
    for (genvar value = 0; value < VALUES; value++) begin : g_stage_4
      logic [WIDTH-1:0] x_next;
      logic [WIDTH-1:0] y_next;

      ulc_cordic_triple #(
        .SHIFT (9),
        .WIDTH (WIDTH)
      ) u_triple (
        .in_x      (x_3[value]),
        .in_y      (y_3[value]),
        .direction (direction_3),
        .same      (same_3),
        .odd       (odd_3),
        .out_x     (x_next),
        .out_y     (y_next)
      );

      always_ff @(posedge clk) begin
        x_last[value] <= x_next;
        y_last[value] <= y_next;
      end
    end
  end else begin : g_long
    // Stage 1: register the values with the angle and the residual angle after iteration 2
    logic [2:0]           unused_direction_0;
    logic [15:0]          angle_after_first;
    logic [11:0]          angle_in_1;
    logic [15:0]          angle_1;
    logic [32*VALUES-1:0] data_1;

    ulc_cordic_directions #(
      .FIRST (0),
      .COUNT (3)
    ) u_first_directions (
      .angle      (start_angle),
      .direction  (unused_direction_0),
      .angle_next (angle_after_first)
    );

    always_ff @(posedge clk) begin
      angle_in_1 <= in_angle;
      angle_1 <= angle_after_first;
      data_1 <= in_data;
    end

    // Stage 2: half turn and iterations 0 to 2
    logic [1:0]       direction_next_2;
    logic [1:0]       direction_2;
    logic             same_2;
    logic [15:0]      angle_next_2;
    logic [15:0]      angle_2;
    logic [WIDTH-1:0] x_2 [VALUES];
    logic [WIDTH-1:0] y_2 [VALUES];

    ulc_cordic_directions #(
      .FIRST (3),
      .COUNT (2)
    ) u_directions_2 (
      .angle      (angle_1),
      .direction  (direction_next_2),
      .angle_next (angle_next_2)
    );

    for (genvar value = 0; value < VALUES; value++) begin : g_stage_2
      logic [WIDTH-1:0] x_next;
      logic [WIDTH-1:0] y_next;

      ulc_cordic_first #(
        .WIDTH (WIDTH)
      ) u_first (
        .in_i      (data_1[32*value+16 +: 16]),
        .in_q      (data_1[32*value +: 16]),
        .in_angle  (angle_in_1),
        .out_x     (x_next),
        .out_y     (y_next)
      );

      always_ff @(posedge clk) begin
        x_2[value] <= x_next;
        y_2[value] <= y_next;
      end
    end

    always_ff @(posedge clk) begin
      direction_2 <= direction_next_2;
      same_2 <= direction_next_2[0] ~^ direction_next_2[1];
      angle_2 <= angle_next_2;
    end

    // Stages 3 to 6: iterations 3 and 4, 5 and 6, 7 and 8, 9 and 10
    logic [1:0]       direction_pair [5];
    logic             same_pair [5];
    logic [15:0]      angle_pair [5];
    logic [WIDTH-1:0] x_pair [5][VALUES];
    logic [WIDTH-1:0] y_pair [5][VALUES];

    assign direction_pair[0] = direction_2;
    assign same_pair[0] = same_2;
    assign angle_pair[0] = angle_2;
    assign x_pair[0] = x_2;
    assign y_pair[0] = y_2;

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      localparam int SHIFT = 3 + 2 * pair;
      localparam int NEXT_COUNT = (pair == 3) ? 1 : 2;

      logic [NEXT_COUNT-1:0] direction_next;
      logic [15:0]           angle_next;

      ulc_cordic_directions #(
        .FIRST (SHIFT + 2),
        .COUNT (NEXT_COUNT)
      ) u_directions (
        .angle      (angle_pair[pair]),
        .direction  (direction_next),
        .angle_next (angle_next)
      );

      for (genvar value = 0; value < VALUES; value++) begin : g_value
        logic [WIDTH-1:0] x_next;
        logic [WIDTH-1:0] y_next;

        ulc_cordic_pair #(
          .SHIFT (SHIFT),
          .WIDTH (WIDTH)
        ) u_pair (
          .in_x      (x_pair[pair][value]),
          .in_y      (y_pair[pair][value]),
          .direction (direction_pair[pair]),
          .same      (same_pair[pair]),
          .out_x     (x_next),
          .out_y     (y_next)
        );

        always_ff @(posedge clk) begin
          x_pair[pair+1][value] <= x_next;
          y_pair[pair+1][value] <= y_next;
        end
      end

      always_ff @(posedge clk) begin
        direction_pair[pair+1] <= 2'(direction_next);
        same_pair[pair+1] <= direction_next[0] ~^ direction_next[NEXT_COUNT-1];
        angle_pair[pair+1] <= angle_next;
      end
    end

    // Stage 7: iteration 11
    for (genvar value = 0; value < VALUES; value++) begin : g_stage_7
      logic             up;
      logic [WIDTH-1:0] x_11;
      logic [WIDTH-1:0] y_11;
      logic [WIDTH-1:0] x_turned;
      logic [WIDTH-1:0] y_turned;

      assign up = direction_pair[4][0];
      assign x_11 = x_pair[4][value];
      assign y_11 = y_pair[4][value];
      assign x_turned = up ? ~WIDTH'($signed(y_11) >>> 11) : WIDTH'($signed(y_11) >>> 11);
      assign y_turned = up ? WIDTH'($signed(x_11) >>> 11) : ~WIDTH'($signed(x_11) >>> 11);

      always_ff @(posedge clk) begin
        x_last[value] <= WIDTH'(({x_11, up} + {x_turned, up}) >> 1);
        y_last[value] <= WIDTH'(({y_11, ~up} + {y_turned, ~up}) >> 1);
      end
    end
  end

  // Last stage: gain, rounding and clamp
  for (genvar value = 0; value < VALUES; value++) begin : g_scale
    logic [15:0] i_next;
    logic [15:0] q_next;
    logic        i_saturated;
    logic        q_saturated;

    ulc_rotator_scale #(
      .GAIN     (GAIN),
      .SATURATE (SATURATE),
      .WIDTH    (WIDTH)
    ) u_scale_i (
      .in_value      (x_last[value]),
      .out_value     (i_next),
      .out_saturated (i_saturated)
    );

    ulc_rotator_scale #(
      .GAIN     (GAIN),
      .SATURATE (SATURATE),
      .WIDTH    (WIDTH)
    ) u_scale_q (
      .in_value      (y_last[value]),
      .out_value     (q_next),
      .out_saturated (q_saturated)
    );

    always_ff @(posedge clk) begin
      out_data[32*value +: 32] <= {i_next, q_next};
      out_saturated[2*value +: 2] <= {i_saturated, q_saturated};
    end
  end

  // Valid and tag pipelines
  logic                 valid [LATENCY];
  logic [TAG_WIDTH-1:0] tag [LATENCY];

  assign valid[0] = in_valid;
  assign tag[0] = in_tag;

  for (genvar stage = 1; stage < LATENCY; stage++) begin : g_control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[stage] <= 1'b0;
      end else begin
        valid[stage] <= valid[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      tag[stage] <= tag[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= tag[LATENCY-1];
  end

endmodule
