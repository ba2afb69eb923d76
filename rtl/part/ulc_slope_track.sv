// Slope tracker

module ulc_slope_track (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         anc_valid,
  input  logic         anc_first,
  input  logic         anc_last,
  input  logic [1:0]   anc_port,
  input  logic [127:0] anc_data,
  input  logic [2:0]   loop_gain,
  input  logic [1:0]   track_layer,
  input  logic [15:0]  mag_threshold,
  output logic [11:0]  packet_slope,
  output logic [11:0]  slope0,
  output logic [11:0]  slope1,
  output logic [11:0]  slope2,
  output logic [11:0]  slope3
);

  // Cycles from an anchor to its slope update: input, CORDIC, step, shift, loop
  localparam int UPDATE_LATENCY = 1 + 12 + 1 + 1 + 1;

  if (UPDATE_LATENCY >= 32) begin : g_latency_check
    $error("slope updates of a packet must be done before the next burst");
  end

  // Settings of the packet, taken with its first anchor
  logic        packet_open;
  logic [1:0]  port;
  logic [1:0]  layer;
  logic [15:0] threshold;
  logic [11:0] step_correction;
  logic [2:0]  gain;
  logic [7:0]  shift_select;
  logic [6:0]  low_mask;
  logic        accept;

  assign accept = anc_valid & (anc_first | packet_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (anc_valid) begin
      packet_open <= ~anc_last & (anc_first | packet_open);
    end
  end

  always_ff @(posedge clk) begin
    if (anc_valid && anc_first) begin
      port <= anc_port;
      layer <= track_layer;
      threshold <= mag_threshold;
      gain <= loop_gain;
      shift_select <= 8'b1 << loop_gain;
      low_mask <= 7'((8'b1 << loop_gain) - 8'd1);
      step_correction <= (loop_gain == 3'd0) ? 12'd0 : 12'(13'h1000 >> loop_gain);
    end
  end

  // Select the tracked layer and register it
  logic [1:0]  layer_now;
  logic        valid_0;
  logic        first_0;
  logic [31:0] value_0;

  assign layer_now = anc_first ? track_layer : layer;

  always_ff @(posedge clk) begin
    value_0 <= anc_data[32*layer_now +: 32];
    first_0 <= anc_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= accept;
    end
  end

  // Angle and magnitude of every anchor
  logic        measured_valid;
  logic [11:0] measured_angle;
  logic [15:0] measured_magnitude;
  logic        measured_first;

  ulc_cordic_vector #(
    .TAG_WIDTH (1)
  ) u_vector (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (valid_0),
    .in_i          (value_0[31:16]),
    .in_q          (value_0[15:0]),
    .in_tag        (first_0),
    .out_valid     (measured_valid),
    .out_angle     (measured_angle),
    .out_magnitude (measured_magnitude),
    .out_tag       (measured_first)
  );

  // Step to the previous anchor, taken when both magnitudes pass the threshold
  logic        over_threshold;
  logic        last_over_threshold;
  logic [11:0] last_angle;
  logic        take_1;
  logic [11:0] step_1;

  assign over_threshold = measured_magnitude > threshold;

  always_ff @(posedge clk) begin
    if (measured_valid) begin
      last_over_threshold <= over_threshold;
      last_angle <= measured_angle;
    end
    step_1 <= measured_angle - last_angle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_1 <= 1'b0;
    end else begin
      take_1 <= measured_valid & ~measured_first & over_threshold & last_over_threshold;
    end
  end

  // Shift the step by the loop gain and pick the correction of its sign
  logic        take_2;
  logic [11:0] step_2;
  logic [11:0] step_shifted_2;
  logic [11:0] correction_2;

  always_ff @(posedge clk) begin
    step_2 <= step_1;
    step_shifted_2 <= 12'($signed(step_1) >>> gain);
    correction_2 <= step_1[11] ? step_correction : -step_correction;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_2 <= 1'b0;
    end else begin
      take_2 <= take_1;
    end
  end

  // Slope loop of the packet's port, one update a cycle
  logic [11:0] slope [4];
  logic [11:0] next_slope;

  ulc_slope_update u_update (
    .slope        (slope[port]),
    .step         (step_2),
    .step_shifted (step_shifted_2),
    .correction   (correction_2),
    .shift_select (shift_select),
    .low_mask     (low_mask),
    .next_slope   (next_slope)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        slope[index] <= 12'd0;
      end
    end else if (take_2) begin
      slope[port] <= next_slope;
    end
  end

  assign packet_slope = slope[anc_port];
  assign slope0 = slope[0];
  assign slope1 = slope[1];
  assign slope2 = slope[2];
  assign slope3 = slope[3];

endmodule
