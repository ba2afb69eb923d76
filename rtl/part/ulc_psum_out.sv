// Partial sum output

module ulc_psum_out
  import ulc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                mac_valid,
  input  logic [LANES*32-1:0] mac_sum_i,
  input  logic [LANES*32-1:0] mac_sum_q,
  input  logic [6:0]          mac_tag,

  output logic                psum_valid,
  output logic                psum_first,
  output logic [3:0]          psum_symbol,
  output logic [1:0]          psum_layer,
  output logic [31:0]         psum_i,
  output logic [31:0]         psum_q
);

  // Layer l comes from lane l / LAYERS_PER_LANE, slot l % LAYERS_PER_LANE, and the slots
  // of an RE leave the lanes four cycles apart. Layer 0 is loaded into the output
  // register OUTPUT_DELAY cycles after slot 0 is out, the earliest cycle from which
  // layers 1 to 3 can follow it without a gap.
  localparam int LAYERS_PER_LANE = 4 / LANES;
  localparam int OUTPUT_DELAY = 4 * (LAYERS_PER_LANE - 1) + 1 - LAYERS_PER_LANE;
  localparam logic [3:0] FIRST_POSITION = 4'(OUTPUT_DELAY);
  localparam logic [3:0] LAST_POSITION = 4'(OUTPUT_DELAY + 3);

  logic [31:0] hold_i [4];
  logic [31:0] hold_q [4];
  logic [31:0] value_i [4];
  logic [31:0] value_q [4];
  logic [1:0]  slot;
  logic        trigger;
  logic        sequence_busy;
  logic [3:0]  sequence_count;
  logic [3:0]  position;
  logic [3:0]  layer_position;
  logic        sending;
  logic [1:0]  layer;
  logic        sequence_first;
  logic [3:0]  sequence_symbol;
  logic        first_now;
  logic [3:0]  symbol_now;

  assign slot = mac_tag[6:5];
  assign trigger = mac_valid && slot == 2'd0;

  // Hold every lane result until its turn
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar lane_slot = 0; lane_slot < LAYERS_PER_LANE; lane_slot++) begin : g_slot
      localparam int LAYER = lane * LAYERS_PER_LANE + lane_slot;

      always_ff @(posedge clk) begin
        if (mac_valid && slot == 2'(lane_slot)) begin
          hold_i[LAYER] <= mac_sum_i[lane*32 +: 32];
          hold_q[LAYER] <= mac_sum_q[lane*32 +: 32];
        end
      end

      assign value_i[LAYER] = mac_valid && slot == 2'(lane_slot) ? mac_sum_i[lane*32 +: 32] : hold_i[LAYER];
      assign value_q[LAYER] = mac_valid && slot == 2'(lane_slot) ? mac_sum_q[lane*32 +: 32] : hold_q[LAYER];
    end
  end

  // Count from the cycle in which slot 0 is out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_busy <= 1'b0;
      sequence_count <= 4'd0;
    end else if (trigger) begin
      sequence_busy <= 1'b1;
      sequence_count <= 4'd1;
    end else if (sequence_busy) begin
      sequence_count <= sequence_count + 4'd1;
      if (sequence_count == LAST_POSITION) begin
        sequence_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      sequence_first <= mac_tag[4];
      sequence_symbol <= mac_tag[3:0];
    end
  end

  assign position = trigger ? 4'd0 : sequence_count;
  assign layer_position = position - FIRST_POSITION;
  assign sending = (trigger || sequence_busy) && layer_position < 4'd4;
  assign layer = layer_position[1:0];
  assign first_now = trigger ? mac_tag[4] : sequence_first;
  assign symbol_now = trigger ? mac_tag[3:0] : sequence_symbol;

  // Send layers 0 to 3 in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psum_valid <= 1'b0;
      psum_first <= 1'b0;
      psum_symbol <= 4'd0;
      psum_layer <= 2'd0;
      psum_i <= 32'd0;
      psum_q <= 32'd0;
    end else begin
      psum_valid <= sending;
      psum_first <= sending && first_now;
      psum_symbol <= sending ? symbol_now : 4'd0;
      psum_layer <= sending ? layer : 2'd0;
      if (sending) begin
        psum_i <= value_i[layer];
        psum_q <= value_q[layer];
      end
    end
  end

endmodule
