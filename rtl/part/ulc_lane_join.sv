// Join of rotated samples and weights for the MAC lanes

module ulc_lane_join
  import ulc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                sample_valid,
  input  logic [31:0]         sample_data,
  input  logic [6:0]          sample_tag,

  input  logic                weight_valid,
  input  logic [LANES*24-1:0] weight_data,
  input  logic                weight_start,

  output logic                mac_valid,
  output logic [31:0]         mac_sample,
  output logic [LANES*24-1:0] mac_weight,
  output logic                mac_first,
  output logic                mac_last,
  output logic [6:0]          mac_tag
);

  // The rotator and the interpolators have fixed latencies that this block does not
  // know. Each RE starts in the first cycle in which its port 0 sample is present and
  // its first weight has been queued, so either stream may lead: the weights by up to
  // four cycles (queue depth), the samples by up to RE_CYCLES - 1 (two REs of samples
  // are kept, and one start may be pending). The weights always pass the queue, so
  // that the MAC takes them straight from registers.
  localparam int DEPTH = 4;
  localparam logic [2:0] LAST_STEP = 3'(RE_CYCLES - 1);

  logic [31:0]         sample_store [8];
  logic                info_first [2];
  logic [3:0]          info_symbol [2];
  logic [1:0]          sample_port;
  logic                sample_head;
  logic                write_parity;
  logic                read_parity;
  logic                sample_pending;
  logic                pending_next;

  logic [LANES*24-1:0] weight_word [DEPTH];
  logic                weight_first [DEPTH];
  logic                weight_kept [DEPTH];
  logic                weight_held [DEPTH];
  logic                weight_ready;
  logic                push;
  logic                pop;

  logic                start;
  logic                start_first;
  logic [3:0]          start_symbol;
  logic                issue_busy;
  logic [2:0]          issue_step;
  logic                issue_first;
  logic [3:0]          issue_symbol;
  logic [1:0]          port_now;
  logic [1:0]          port_next;
  logic                parity_next;
  logic [31:0]         sample_hold;
  logic                direct;
  logic                direct_next;
  logic                direct_layer;

  // Keep the rotated samples of two REs, alternating by RE
  assign sample_port = sample_tag[6:5];
  assign sample_head = sample_valid && sample_port == 2'd0;

  // Write the entries one by one, so that synthesis keeps them as registers and the
  // sample register below is not turned into a registered read address
  for (genvar entry = 0; entry < 8; entry++) begin : g_sample
    always_ff @(posedge clk) begin
      if (sample_valid && {write_parity, sample_port} == 3'(entry)) begin
        sample_store[entry] <= sample_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_head) begin
      info_first[write_parity] <= sample_tag[4];
      info_symbol[write_parity] <= sample_tag[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_parity <= 1'b0;
      read_parity <= 1'b0;
      sample_pending <= 1'b0;
    end else begin
      if (sample_valid && sample_port == 2'd3) begin
        write_parity <= ~write_parity;
      end
      if (start) begin
        read_parity <= ~read_parity;
      end
      sample_pending <= pending_next;
    end
  end

  always_comb begin
    if (sample_head && !start) begin
      pending_next = 1'b1;
    end else if (start && !sample_head) begin
      pending_next = 1'b0;
    end else begin
      pending_next = sample_pending;
    end
  end

  // Queue the weights. The entries move towards entry 0, so the head comes straight
  // from registers.
  assign weight_ready = weight_held[0] && weight_first[0];
  assign pop = mac_valid;
  assign push = weight_valid;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_weight
    logic                above_held;
    logic [LANES*24-1:0] above_word;
    logic                above_first;
    logic                below_kept;
    logic                load;

    if (entry == DEPTH - 1) begin : g_top
      assign above_held = 1'b0;
      assign above_word = weight_word[entry];
      assign above_first = weight_first[entry];
    end else begin : g_inner
      assign above_held = weight_held[entry + 1];
      assign above_word = weight_word[entry + 1];
      assign above_first = weight_first[entry + 1];
    end

    if (entry == 0) begin : g_bottom
      assign below_kept = 1'b1;
    end else begin : g_upper
      assign below_kept = weight_kept[entry - 1];
    end

    assign weight_kept[entry] = pop ? above_held : weight_held[entry];
    assign load = push && !weight_kept[entry] && below_kept;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        weight_held[entry] <= 1'b0;
      end else begin
        weight_held[entry] <= weight_kept[entry] || load;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        weight_word[entry] <= weight_data;
        weight_first[entry] <= weight_start;
      end else if (pop) begin
        weight_word[entry] <= above_word;
        weight_first[entry] <= above_first;
      end
    end
  end

  // Issue one port and layer slot a cycle to every lane
  assign start = !issue_busy && (sample_pending || sample_head) && weight_ready;
  assign start_first = sample_pending ? info_first[read_parity] : sample_tag[4];
  assign start_symbol = sample_pending ? info_symbol[read_parity] : sample_tag[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_busy <= 1'b0;
      issue_step <= 3'd0;
    end else if (start) begin
      issue_busy <= 1'b1;
      issue_step <= 3'd1;
    end else if (issue_busy) begin
      issue_step <= issue_step + 3'd1;
      if (issue_step == LAST_STEP) begin
        issue_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_first <= start_first;
      issue_symbol <= start_symbol;
    end
  end

  // Find the port and RE of the next issue one cycle ahead, and read its sample, taking
  // it from the rotator when it arrives in this cycle. Outside an RE the next issue can
  // only be port 0 of the RE to start.
  always_comb begin
    if (start) begin
      port_next = 2'd1;
      parity_next = read_parity;
    end else if (issue_busy && issue_step != LAST_STEP) begin
      port_next = issue_step[1:0] + 2'd1;
      parity_next = ~read_parity;
    end else begin
      port_next = 2'd0;
      parity_next = read_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid && sample_port == port_next && write_parity == parity_next) begin
      sample_hold <= sample_data;
    end else begin
      sample_hold <= sample_store[{parity_next, port_next}];
    end
  end

  // An RE whose port 0 sample arrives in its start cycle takes the samples of its first
  // layer slot straight from the rotator, each in the cycle it arrives. Decide this one
  // cycle ahead, so that the MAC sample multiplexer is selected by a register.
  always_comb begin
    if (start) begin
      direct_next = !sample_pending;
    end else if (issue_busy && issue_step != LAST_STEP) begin
      direct_next = direct_layer && issue_step < 3'd3;
    end else begin
      direct_next = !pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_now <= 2'd0;
      direct <= 1'b0;
      direct_layer <= 1'b0;
    end else begin
      port_now <= port_next;
      direct <= direct_next;
      if (start) begin
        direct_layer <= !sample_pending;
      end
    end
  end

  assign mac_valid = start || issue_busy;
  assign mac_sample = direct ? sample_data : sample_hold;
  assign mac_weight = weight_word[0];
  assign mac_first = port_now == 2'd0;
  assign mac_last = port_now == 2'd3;
  assign mac_tag = issue_busy ? {1'b0, issue_step[2], issue_first, issue_symbol} : {2'b00, start_first, start_symbol};

endmodule
