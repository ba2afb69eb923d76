// Partition of four antenna ports

module ulc_part
  import ulc_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         smp_valid,
  input  logic         smp_first,
  input  logic [3:0]   smp_symbol,
  input  logic [127:0] smp_data,

  input  logic         anc_valid,
  input  logic         anc_first,
  input  logic         anc_last,
  input  logic [1:0]   anc_port,
  input  logic [6:0]   anc_index,
  input  logic [127:0] anc_data,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [15:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [15:0]  cfg_rdata,

  output logic         psum_valid,
  output logic         psum_first,
  output logic [3:0]   psum_symbol,
  output logic [1:0]   psum_layer,
  output logic [31:0]  psum_i,
  output logic [31:0]  psum_q,

  input  logic         scan_en,
  // Scan chains are stitched by the flow after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out
);

  logic                re_first;
  logic                re_shift;
  logic [6:0]          re_window;
  logic                re_decide;
  logic [3:0]          re_symbol;

  logic [511:0]        anchor_low;
  logic [127:0]        first_low_next;
  logic [511:0]        anchor_high;
  logic [3:0]          port_in_use;
  logic                first_in_use_next;
  logic [91:0]         ramp_step;
  logic [15:0]         buffer_state;
  logic [47:0]         slope;
  logic                slot_error;
  logic                spacing_error;
  logic                symbol_error;
  logic [2:0]          loop_gain;
  logic [1:0]          track_layer;
  logic [15:0]         mag_threshold;

  logic                rotate_valid;
  logic [11:0]         rotate_angle;
  logic [31:0]         rotate_data;
  logic [6:0]          rotate_tag;
  logic                rotated_valid;
  logic [31:0]         rotated_data;
  logic [6:0]          rotated_tag;
  logic [1:0]          rotated_saturated;

  logic                interp_valid;
  logic [LANES*32-1:0] interp_anchor_a;
  logic [LANES*32-1:0] interp_anchor_b;
  logic [5:0]          interp_fraction;
  logic                interp_tag;
  logic [LANES-1:0]    weight_valid;
  logic [LANES*24-1:0] weight_data;
  logic [LANES*2-1:0]  weight_saturated;
  // Lane 0 paces the join and the output, and the other lanes run in step with it
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES-1:0]    weight_tag;

  logic                mac_valid;
  logic [31:0]         mac_sample;
  logic [LANES*24-1:0] mac_weight;
  logic                mac_first;
  logic                mac_last;
  logic [6:0]          mac_tag;
  logic [LANES-1:0]    sum_valid;
  logic [LANES*32-1:0] sum_i;
  logic [LANES*32-1:0] sum_q;
  logic [LANES*7-1:0]  sum_tag;
  // verilator lint_on UNUSEDSIGNAL
  logic [2*LANES+1:0]  saturations;

  // Sample schedule
  ulc_smp_sched u_smp_sched (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .smp_valid         (smp_valid),
    .smp_first         (smp_first),
    .smp_symbol        (smp_symbol),
    .smp_data          (smp_data),
    .anchor_low        (anchor_low),
    .first_low_next    (first_low_next),
    .anchor_high       (anchor_high),
    .port_in_use       (port_in_use),
    .first_in_use_next (first_in_use_next),
    .ramp_step         (ramp_step),
    .re_first          (re_first),
    .re_shift          (re_shift),
    .re_window         (re_window),
    .re_decide         (re_decide),
    .re_symbol         (re_symbol),
    .rotate_valid      (rotate_valid),
    .rotate_angle      (rotate_angle),
    .rotate_data       (rotate_data),
    .rotate_tag        (rotate_tag),
    .interp_valid      (interp_valid),
    .interp_anchor_a   (interp_anchor_a),
    .interp_anchor_b   (interp_anchor_b),
    .interp_fraction   (interp_fraction),
    .interp_tag        (interp_tag),
    .spacing_error     (spacing_error),
    .symbol_error      (symbol_error)
  );

  // Anchor memory
  ulc_anchor_mem u_anchor_mem (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .anc_valid         (anc_valid),
    .anc_first         (anc_first),
    .anc_last          (anc_last),
    .anc_port          (anc_port),
    .anc_index         (anc_index),
    .anc_data          (anc_data),
    .loop_gain         (loop_gain),
    .track_layer       (track_layer),
    .mag_threshold     (mag_threshold),
    .re_first          (re_first),
    .re_shift          (re_shift),
    .re_window         (re_window),
    .re_decide         (re_decide),
    .re_symbol         (re_symbol),
    .anchor_low        (anchor_low),
    .first_low_next    (first_low_next),
    .anchor_high       (anchor_high),
    .port_in_use       (port_in_use),
    .first_in_use_next (first_in_use_next),
    .ramp_step         (ramp_step),
    .buffer_state      (buffer_state),
    .slope             (slope),
    .slot_error        (slot_error)
  );

  // Sample rotator
  ulc_rotator #(
    .VALUES    (1),
    .GAIN      (SAMPLE_GAIN),
    .SATURATE  (1'b1),
    .TAG_WIDTH (7)
  ) u_sample_rotator (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .in_valid      (rotate_valid),
    .in_angle      (rotate_angle),
    .in_data       (rotate_data),
    .in_tag        (rotate_tag),
    .out_valid     (rotated_valid),
    .out_data      (rotated_data),
    .out_tag       (rotated_tag),
    .out_saturated (rotated_saturated)
  );

  // Interpolators, one a lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_interp
    ulc_interp #(
      .TAG_WIDTH (1)
    ) u_interp (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .in_valid      (interp_valid),
      .in_anchor_a   (interp_anchor_a[lane*32 +: 32]),
      .in_anchor_b   (interp_anchor_b[lane*32 +: 32]),
      .in_fraction   (interp_fraction),
      .in_tag        (interp_tag),
      .out_valid     (weight_valid[lane]),
      .out_weight    (weight_data[lane*24 +: 24]),
      .out_saturated (weight_saturated[lane*2 +: 2]),
      .out_tag       (weight_tag[lane])
    );
  end

  // Pair samples with weights
  ulc_lane_join u_lane_join (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .sample_valid (rotated_valid),
    .sample_data  (rotated_data),
    .sample_tag   (rotated_tag),
    .weight_valid (weight_valid[0]),
    .weight_data  (weight_data),
    .weight_start (weight_tag[0]),
    .mac_valid    (mac_valid),
    .mac_sample   (mac_sample),
    .mac_weight   (mac_weight),
    .mac_first    (mac_first),
    .mac_last     (mac_last),
    .mac_tag      (mac_tag)
  );

  // MAC lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ulc_mac_lane #(
      .TAG_WIDTH (7)
    ) u_mac_lane (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .in_valid  (mac_valid),
      .in_sample (mac_sample),
      .in_weight (mac_weight[lane*24 +: 24]),
      .in_first  (mac_first),
      .in_last   (mac_last),
      .in_tag    (mac_tag),
      .out_valid (sum_valid[lane]),
      .out_sum_i (sum_i[lane*32 +: 32]),
      .out_sum_q (sum_q[lane*32 +: 32]),
      .out_tag   (sum_tag[lane*7 +: 7])
    );
  end

  // Partial sums
  ulc_psum_out u_psum_out (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .mac_valid   (sum_valid[0]),
    .mac_sum_i   (sum_i),
    .mac_sum_q   (sum_q),
    .mac_tag     (sum_tag[6:0]),
    .psum_valid  (psum_valid),
    .psum_first  (psum_first),
    .psum_symbol (psum_symbol),
    .psum_layer  (psum_layer),
    .psum_i      (psum_i),
    .psum_q      (psum_q)
  );

  // Registers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_saturation
    assign saturations[2 + lane*2 +: 2] = weight_valid[lane] ? weight_saturated[lane*2 +: 2] : 2'b00;
  end

  assign saturations[1:0] = rotated_valid ? rotated_saturated : 2'b00;

  ulc_part_cfg u_part_cfg (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .slope         (slope),
    .buffer_state  (buffer_state),
    .saturations   (saturations),
    .slot_error    (slot_error),
    .spacing_error (spacing_error),
    .symbol_error  (symbol_error),
    .loop_gain     (loop_gain),
    .track_layer   (track_layer),
    .mag_threshold (mag_threshold)
  );

  assign scan_out = 2'b00;

endmodule
