// Anchor memory

module ulc_anchor_mem
  import ulc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         anc_valid,
  input  logic         anc_first,
  input  logic         anc_last,
  input  logic [1:0]   anc_port,
  input  logic [6:0]   anc_index,
  input  logic [127:0] anc_data,

  input  logic [2:0]   loop_gain,
  input  logic [1:0]   track_layer,
  input  logic [15:0]  mag_threshold,

  input  logic         re_first,
  input  logic         re_shift,
  input  logic [6:0]   re_window,
  input  logic         re_decide,
  input  logic [3:0]   re_symbol,

  output logic [511:0] anchor_low,
  output logic [127:0] first_low_next,
  output logic [511:0] anchor_high,
  output logic [3:0]   port_in_use,
  output logic         first_in_use_next,
  output logic [91:0]  ramp_step,
  output logic [15:0]  buffer_state,
  output logic [47:0]  slope,
  output logic         slot_error
);

  logic         input_valid;
  logic         input_first;
  logic         input_last;
  logic [1:0]   input_port;
  logic [6:0]   input_index;
  logic [127:0] input_data;

  logic [11:0]  packet_slope;
  logic [11:0]  slope_latched;
  logic [11:0]  angle_next;
  logic [11:0]  rotate_angle;
  logic         step_start;
  logic [1:0]   burst_port;
  logic         step_done;
  logic [22:0]  step;

  logic         rotated_valid;
  logic [127:0] rotated_data;
  logic [9:0]   rotated_tag;

  logic         head_valid;
  logic [1:0]   head_port;
  logic [6:0]   head_index;
  logic         head_last;
  logic [127:0] head_data;
  logic         full;
  logic [3:0]   write_taken;
  logic [3:0]   swapped;
  // Only port 0 is interpolated in the accept cycle
  // verilator lint_off UNUSEDSIGNAL
  logic [511:0] low_next;
  logic [3:0]   in_use_next;
  // verilator lint_on UNUSEDSIGNAL
  logic         slot_check;

  // Register the anchor input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_last <= 1'b0;
    end else begin
      input_valid <= anc_valid;
      input_first <= anc_valid && anc_first;
      input_last <= anc_valid && anc_last;
    end
  end

  always_ff @(posedge clk) begin
    if (anc_valid) begin
      input_port <= anc_port;
      input_index <= anc_index;
      input_data <= anc_data;
    end
  end

  // Measure the slope on the raw anchors
  ulc_slope_track u_slope_track (
    .clk           (clk),
    .rst_n         (rst_n),
    .anc_valid     (input_valid),
    .anc_first     (input_first),
    .anc_last      (input_last),
    .anc_port      (input_port),
    .anc_data      (input_data),
    .loop_gain     (loop_gain),
    .track_layer   (track_layer),
    .mag_threshold (mag_threshold),
    .packet_slope  (packet_slope),
    .slope0        (slope[11:0]),
    .slope1        (slope[23:12]),
    .slope2        (slope[35:24]),
    .slope3        (slope[47:36])
  );

  // Step the anchor angle by -s, starting from 0 at anchor 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slope_latched <= 12'd0;
      angle_next <= 12'd0;
    end else if (input_valid) begin
      if (input_first) begin
        slope_latched <= packet_slope;
        angle_next <= -packet_slope;
      end else begin
        angle_next <= angle_next - slope_latched;
      end
    end
  end

  assign rotate_angle = input_first ? 12'd0 : angle_next;

  // Remove the ramp from the anchors
  // verilator lint_off PINCONNECTEMPTY
  ulc_rotator #(
    .VALUES    (4),
    .GAIN      (ANCHOR_GAIN),
    .SATURATE  (1'b0),
    .TAG_WIDTH (10)
  ) u_anchor_rotator (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (input_valid),
    .in_angle      (rotate_angle),
    .in_data       (input_data),
    .in_tag        ({input_last, input_port, input_index}),
    .out_valid     (rotated_valid),
    .out_data      (rotated_data),
    .out_tag       (rotated_tag),
    .out_saturated ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // Compute the ramp step of the packet slope
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_start <= 1'b0;
    end else begin
      step_start <= input_valid && input_first;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid && input_first) begin
      burst_port <= input_port;
    end
  end

  ulc_ramp_step u_ramp_step (
    .clk   (clk),
    .rst_n (rst_n),
    .start (step_start),
    .slope (slope_latched),
    .done  (step_done),
    .step  (step)
  );

  // Queue the rotated anchors
  ulc_write_queue u_write_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (rotated_valid),
    .push_port  (rotated_tag[8:7]),
    .push_index (rotated_tag[6:0]),
    .push_last  (rotated_tag[9]),
    .push_data  (rotated_data),
    .pop        (|write_taken),
    .head_valid (head_valid),
    .head_port  (head_port),
    .head_index (head_index),
    .head_last  (head_last),
    .head_data  (head_data),
    .full       (full)
  );

  // One SRAM and its anchor registers for each port
  for (genvar port_index = 0; port_index < 4; port_index++) begin : g_port
    logic packet_start;
    logic step_valid;
    logic write_valid;

    assign packet_start = input_valid && input_first && input_port == port_index;
    assign step_valid = step_done && burst_port == port_index;
    assign write_valid = head_valid && head_port == port_index;

    ulc_anchor_port u_anchor_port (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .re_first        (re_first),
      .re_shift        (re_shift),
      .re_window       (re_window),
      .re_decide       (re_decide),
      .packet_start    (packet_start),
      .step_valid      (step_valid),
      .step            (step),
      .write_valid     (write_valid),
      .write_index     (head_index),
      .write_last      (head_last),
      .write_data      (head_data),
      .queue_full      (full),
      .write_taken     (write_taken[port_index]),
      .anchor_low      (anchor_low[port_index*128 +: 128]),
      .anchor_low_next (low_next[port_index*128 +: 128]),
      .anchor_high     (anchor_high[port_index*128 +: 128]),
      .in_use          (port_in_use[port_index]),
      .in_use_next     (in_use_next[port_index]),
      .ramp_step       (ramp_step[port_index*23 +: 23]),
      .buffer_state    (buffer_state[port_index*4 +: 4]),
      .swapped         (swapped[port_index])
    );
  end

  assign first_low_next = low_next[127:0];
  assign first_in_use_next = in_use_next[0];

  // Count a slot error when the RE after a swap is not symbol 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_check <= 1'b0;
    end else if (|swapped) begin
      slot_check <= 1'b1;
    end else if (re_first) begin
      slot_check <= 1'b0;
    end
  end

  assign slot_error = re_first && slot_check && re_symbol != 4'd0;

endmodule
