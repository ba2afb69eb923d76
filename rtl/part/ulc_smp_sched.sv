// Sample scheduler

module ulc_smp_sched
  import ulc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                smp_valid,
  input  logic                smp_first,
  input  logic [3:0]          smp_symbol,
  input  logic [127:0]        smp_data,

  input  logic [511:0]        anchor_low,
  input  logic [127:0]        first_low_next,
  input  logic [511:0]        anchor_high,
  input  logic [3:0]          port_in_use,
  input  logic                first_in_use_next,
  input  logic [91:0]         ramp_step,

  output logic                re_first,
  output logic                re_shift,
  output logic [6:0]          re_window,
  output logic                re_decide,
  output logic [3:0]          re_symbol,

  output logic                rotate_valid,
  output logic [11:0]         rotate_angle,
  output logic [31:0]         rotate_data,
  output logic [6:0]          rotate_tag,

  output logic                interp_valid,
  output logic [LANES*32-1:0] interp_anchor_a,
  output logic [LANES*32-1:0] interp_anchor_b,
  output logic [5:0]          interp_fraction,
  output logic                interp_tag,

  output logic                spacing_error,
  output logic                symbol_error
);

  localparam int LAYERS_PER_LANE = 4 / LANES;
  localparam logic [2:0] LAST_STEP = 3'(RE_CYCLES - 1);
  localparam logic [6:0] LAST_WINDOW = 7'(ANCHORS - 1);
  localparam logic [5:0] LAST_OFFSET = 6'(SUBCARRIERS - 1 - LAST_GROUP_K);

  logic         input_valid;
  logic         input_first;
  logic [3:0]   input_symbol;
  logic [95:0]  input_data;

  logic [2:0]   spacing_count;
  logic         on_time;
  logic         accept_first;
  logic         accept_next;
  logic         overrun;
  logic         accept;
  logic         started;
  logic         symbol_done;
  logic         overrun_counted;
  logic [5:0]   offset;
  logic [6:0]   window;
  logic [5:0]   offset_next;
  logic [6:0]   window_next;
  logic         group_end;
  logic [3:0]   symbol;
  logic [3:0]   symbol_now;

  // Ports 2 and 3 are rotated after their accumulator has been updated
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0]  angle_next [4];
  // verilator lint_on UNUSEDSIGNAL
  logic [11:0]  angle [4];

  logic         feed_busy;
  logic [1:0]   feed_port;
  logic         feed_next;
  logic [1:0]   next_port;
  logic         feed_first;
  logic [3:0]   feed_symbol;
  logic [31:0]  next_sample;

  logic         launch_busy;
  logic [2:0]   launch_step;
  logic [1:0]   launch_port;
  logic         launch_slot;
  logic         launch_in_use;
  logic [127:0] launch_low;
  logic [127:0] launch_high;

  // Register the sample input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_symbol <= 4'd0;
    end else begin
      input_valid <= smp_valid;
      input_first <= smp_first;
      input_symbol <= smp_symbol;
    end
  end

  // Hold ports 1 to 3 while they are fed, so that an early RE cannot overwrite them
  always_ff @(posedge clk) begin
    if (smp_valid && !feed_next) begin
      input_data <= smp_data[127:32];
    end
  end

  // Accept or drop the RE
  assign on_time = input_valid && spacing_count == 3'd0;
  assign accept_first = on_time && input_first;
  assign accept_next = on_time && !input_first && started && !symbol_done;
  assign overrun = on_time && !input_first && started && symbol_done;
  assign accept = accept_first || accept_next;

  assign spacing_error = input_valid && spacing_count != 3'd0;
  assign symbol_error = (accept_first && started && !symbol_done) || (overrun && !overrun_counted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing_count <= 3'd0;
    end else if (accept) begin
      spacing_count <= LAST_STEP;
    end else if (spacing_count != 3'd0) begin
      spacing_count <= spacing_count - 3'd1;
    end
  end

  // Advance the subcarrier index, kept as anchor window and offset
  assign group_end = offset == 6'(ANCHOR_SPACING - 1);
  assign offset_next = (accept_first || group_end) ? 6'd0 : offset + 6'd1;
  assign window_next = accept_first ? 7'd0 : window + {6'd0, group_end};
  assign symbol_now = accept_first ? input_symbol : symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      symbol_done <= 1'b0;
      overrun_counted <= 1'b0;
      offset <= 6'd0;
      window <= 7'd0;
      symbol <= 4'd0;
    end else begin
      if (accept) begin
        started <= 1'b1;
        symbol_done <= window_next == LAST_WINDOW && offset_next == LAST_OFFSET;
        offset <= offset_next;
        window <= window_next;
        symbol <= symbol_now;
      end
      if (accept_first) begin
        overrun_counted <= 1'b0;
      end else if (overrun) begin
        overrun_counted <= 1'b1;
      end
    end
  end

  assign re_first = accept_first;
  assign re_shift = accept_next && group_end;
  assign re_window = window + 7'd1;
  assign re_decide = re_shift && window == LAST_WINDOW - 7'd1 && symbol == 4'(LAST_SYMBOL);
  assign re_symbol = input_symbol;

  // Ramp angle of each port
  for (genvar port_index = 0; port_index < 4; port_index++) begin : g_ramp
    ulc_ramp_angle u_ramp_angle (
      .clk        (clk),
      .rst_n      (rst_n),
      .advance    (accept),
      .restart    (accept_first),
      .step       (ramp_step[port_index*23 +: 23]),
      .angle_next (angle_next[port_index]),
      .angle      (angle[port_index])
    );
  end

  // Feed the rotator port 0 in the accept cycle and ports 1 to 3 after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_busy <= 1'b0;
      feed_port <= 2'd0;
    end else if (accept) begin
      feed_busy <= 1'b1;
      feed_port <= 2'd1;
    end else if (feed_busy) begin
      feed_port <= feed_port + 2'd1;
      if (feed_port == 2'd3) begin
        feed_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      feed_first <= accept_first;
      feed_symbol <= symbol_now;
    end
  end

  assign feed_next = accept || (feed_busy && feed_port != 2'd3);
  assign next_port = accept ? 2'd1 : feed_port + 2'd1;

  always_comb begin
    case (next_port)
      2'd1:    next_sample = input_data[31:0];
      2'd2:    next_sample = input_data[63:32];
      default: next_sample = input_data[95:64];
    endcase
  end

  // Load the rotator inputs one cycle ahead, because the rotator starts its first
  // iterations straight from them. Port 0 is loaded from the partition inputs in case
  // the RE is accepted, so it still enters in the accept cycle.
  always_ff @(posedge clk) begin
    if (feed_next) begin
      rotate_data <= next_sample;
      rotate_angle <= accept ? (input_first ? 12'd0 : angle_next[1]) : angle[next_port];
      rotate_tag <= accept ? {next_port, input_first, symbol_now} : {next_port, feed_first, feed_symbol};
    end else begin
      rotate_data <= smp_data[31:0];
      rotate_angle <= smp_first ? 12'd0 : angle_next[0];
      rotate_tag <= {2'd0, smp_first, smp_first ? smp_symbol : symbol};
    end
  end

  assign rotate_valid = accept || feed_busy;

  // Select one port and layer a cycle in lane order, and register them for the
  // interpolators. Port 0 is selected in the accept cycle from the next values of its
  // anchor registers. Those change only at j = 0, where anchor n + 1 is not used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_busy <= 1'b0;
      launch_step <= 3'd0;
    end else if (accept) begin
      launch_busy <= 1'b1;
      launch_step <= 3'd1;
    end else if (launch_busy) begin
      launch_step <= launch_step + 3'd1;
      if (launch_step == LAST_STEP) begin
        launch_busy <= 1'b0;
      end
    end
  end

  assign launch_port = launch_busy ? launch_step[1:0] : 2'd0;
  assign launch_slot = launch_busy && launch_step[2];
  assign launch_in_use = launch_busy ? port_in_use[launch_port] : first_in_use_next;
  assign launch_low = launch_busy ? anchor_low[launch_port*128 +: 128] : first_low_next;
  assign launch_high = anchor_high[launch_port*128 +: 128];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0] layer;

    assign layer = 2'(lane * LAYERS_PER_LANE) + {1'b0, launch_slot};

    always_ff @(posedge clk) begin
      if (accept || launch_busy) begin
        interp_anchor_a[lane*32 +: 32] <= launch_in_use ? launch_low[layer*32 +: 32] : 32'd0;
        interp_anchor_b[lane*32 +: 32] <= launch_in_use ? launch_high[layer*32 +: 32] : 32'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interp_valid <= 1'b0;
      interp_tag <= 1'b0;
    end else begin
      interp_valid <= accept || launch_busy;
      interp_tag <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      interp_fraction <= window_next == LAST_WINDOW ? 6'd0 : offset_next;
    end
  end

endmodule
