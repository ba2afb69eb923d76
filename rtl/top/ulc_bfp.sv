// Rounding and block floating point compressor

module ulc_bfp (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         sum_valid,
  input  logic         sum_first,
  input  logic [3:0]   sum_symbol,
  input  logic [1:0]   sum_layer,
  input  logic [34:0]  sum_i,
  input  logic [34:0]  sum_q,
  output logic [1:0]   saturations,
  output logic         record_valid,
  output logic [255:0] record_data
);

  localparam int PAIRS = 12;
  localparam int MANTISSA_BITS = 9;
  localparam int PRB_BITS = 2 * PAIRS * MANTISSA_BITS;
  localparam int KEPT_BITS = PRB_BITS - 2 * MANTISSA_BITS;
  localparam int ENTRY_BITS = 2 + 4 + 9 + 3 + PRB_BITS;
  localparam int QUEUE = 4;
  localparam logic [3:0] LAST_PAIR = 4'(PAIRS - 1);
  localparam logic [3:0] TYPE_PRB = 4'h1;

  // Rounding stage
  logic        rounded_valid;
  logic        rounded_first;
  logic [3:0]  rounded_symbol;
  logic [1:0]  rounded_layer;
  logic [15:0] rounded_i;
  logic [15:0] rounded_q;
  logic [16:0] round_result_i;
  logic [16:0] round_result_q;

  // Exponent stage
  logic        scaled_valid;
  logic        scaled_first;
  logic [3:0]  scaled_symbol;
  logic [1:0]  scaled_layer;
  logic [15:0] scaled_i;
  logic [15:0] scaled_q;
  logic [2:0]  scaled_exponent;
  logic [2:0]  exponent_i;
  logic [2:0]  exponent_q;

  // Collection ring, one slot for each layer
  logic                     ring_clk;
  logic [PRB_BITS-1:0]      slot_mantissas [4];
  logic [2:0]               slot_exponent [4];
  logic                     started;
  logic [3:0]               pair_index;
  logic [8:0]               prb_index;
  logic [3:0]               symbol;
  logic                     arrival;
  logic                     layer_zero;
  logic [3:0]               pair_now;
  logic [8:0]               prb_now;
  logic [2:0]               base_exponent;
  logic [2:0]               new_exponent;
  logic [2:0]               delta;
  logic [KEPT_BITS-1:0]     shifted_mantissas;
  logic [PRB_BITS-1:0]      ring_tail;
  logic                     completion;
  logic [1:0]               completion_layer;
  logic [3:0]               completion_symbol;
  logic [8:0]               completion_prb;

  // Record queue, entry 0 on the output
  logic [ENTRY_BITS-1:0]    entry [QUEUE];
  logic [QUEUE-1:0]         entry_valid;
  logic [QUEUE-1:0]         entry_move;
  logic                     entry0_leave;
  logic [1:0]               hold;
  logic                     push;
  logic [1:0]               record_layer;
  logic [3:0]               record_symbol;
  logic [8:0]               record_prb;
  logic [2:0]               record_exponent;
  logic [PRB_BITS-1:0]      record_mantissas;

  function automatic logic [16:0] round_component(logic [34:0] sum);
    logic [24:0] shifted;
    shifted = 25'(({sum[34], sum} + 36'd1024) >> 11);
    if (&shifted[24:15] || ~|shifted[24:15]) begin
      return {1'b0, shifted[15:0]};
    end
    return {1'b1, shifted[24] ? 16'h8000 : 16'h7FFF};
  endfunction

  // Smallest e for which value >>> e fits 9 bits
  function automatic logic [2:0] exponent_of(logic [7:0] upper);
    logic [6:0] spread;
    spread = upper[6:0] ^ {7{upper[7]}};
    exponent_of = 3'd0;
    for (int e = 1; e <= 7; e++) begin
      if (spread[e-1]) begin
        exponent_of = 3'(e);
      end
    end
  endfunction

  function automatic logic [8:0] scale(logic [15:0] value, logic [2:0] exponent);
    return 9'(signed'(value) >>> exponent);
  endfunction

  function automatic logic [8:0] rescale(logic [8:0] mantissa, logic [2:0] amount);
    return 9'(signed'(mantissa) >>> amount);
  endfunction

  // Round to 16 bits
  assign round_result_i = round_component(sum_i);
  assign round_result_q = round_component(sum_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rounded_valid <= 1'b0;
      saturations   <= '0;
    end else begin
      rounded_valid <= sum_valid;
      saturations   <= {1'b0, sum_valid && round_result_i[16]} + {1'b0, sum_valid && round_result_q[16]};
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      rounded_first  <= sum_first;
      rounded_symbol <= sum_symbol;
      rounded_layer  <= sum_layer;
      rounded_i      <= round_result_i[15:0];
      rounded_q      <= round_result_q[15:0];
    end
  end

  // Find the exponent of each I and Q pair
  assign exponent_i = exponent_of(rounded_i[15:8]);
  assign exponent_q = exponent_of(rounded_q[15:8]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= rounded_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rounded_valid) begin
      scaled_first    <= rounded_first;
      scaled_symbol   <= rounded_symbol;
      scaled_layer    <= rounded_layer;
      scaled_i        <= rounded_i;
      scaled_q        <= rounded_q;
      scaled_exponent <= exponent_i > exponent_q ? exponent_i : exponent_q;
    end
  end

  // Place the pair in its PRB, counted from the last first RE
  assign arrival    = scaled_valid && (started || scaled_first);
  assign layer_zero = scaled_layer == 2'd0;

  always_comb begin
    pair_now = pair_index;
    prb_now  = prb_index;
    if (layer_zero) begin
      if (scaled_first) begin
        pair_now = '0;
        prb_now  = '0;
      end else if (pair_index == LAST_PAIR) begin
        pair_now = '0;
        prb_now  = prb_index + 9'd1;
      end else begin
        pair_now = pair_index + 4'd1;
      end
    end
  end

  // Raise the layer's exponent and shift its stored mantissas to match. Shifting a stored mantissa
  // again gives exactly the mantissa of the value, because both shifts round toward minus infinity.
  assign base_exponent = pair_now == '0 ? 3'd0 : slot_exponent[0];
  assign new_exponent  = scaled_exponent > base_exponent ? scaled_exponent : base_exponent;
  assign delta         = new_exponent - base_exponent;

  always_comb begin
    for (int m = 0; m < 2 * PAIRS - 2; m++) begin
      shifted_mantissas[MANTISSA_BITS*m +: MANTISSA_BITS] = rescale(slot_mantissas[0][MANTISSA_BITS*m +: MANTISSA_BITS], delta);
    end
  end

  assign ring_tail = {shifted_mantissas, scale(scaled_i, new_exponent), scale(scaled_q, new_exponent)};

  // Clock the ring only when a layer value arrives
  ulc_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (arrival),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  // Rotate the ring so that the head slot always belongs to the arriving layer
  always_ff @(posedge ring_clk) begin
    for (int s = 0; s < 3; s++) begin
      slot_mantissas[s] <= slot_mantissas[s+1];
      slot_exponent[s]  <= slot_exponent[s+1];
    end
    slot_mantissas[3] <= ring_tail;
    slot_exponent[3]  <= new_exponent;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      started    <= 1'b0;
      pair_index <= '0;
      prb_index  <= '0;
      completion <= 1'b0;
    end else begin
      completion <= arrival && pair_now == LAST_PAIR;
      if (arrival && layer_zero) begin
        started    <= 1'b1;
        pair_index <= pair_now;
        prb_index  <= prb_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival && layer_zero && scaled_first) begin
      symbol <= scaled_symbol;
    end
    if (arrival && pair_now == LAST_PAIR) begin
      completion_layer  <= scaled_layer;
      completion_symbol <= symbol;
      completion_prb    <= prb_now;
    end
  end

  // Queue completed layers, falling through toward entry 0
  assign push          = completion;
  assign entry0_leave  = entry_valid[0] && hold == 2'd3;
  assign entry_move[0] = entry_valid[1] && (!entry_valid[0] || entry0_leave);
  assign entry_move[1] = entry_valid[2] && (!entry_valid[1] || entry_move[0]);
  assign entry_move[2] = entry_valid[3] && (!entry_valid[2] || entry_move[1]);
  assign entry_move[3] = push;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid  <= '0;
      hold         <= '0;
      record_valid <= 1'b0;
    end else begin
      entry_valid[0] <= entry_move[0] || (entry_valid[0] && !entry0_leave);
      entry_valid[1] <= entry_move[1] || (entry_valid[1] && !entry_move[0]);
      entry_valid[2] <= entry_move[2] || (entry_valid[2] && !entry_move[1]);
      entry_valid[3] <= entry_move[3] || (entry_valid[3] && !entry_move[2]);
      record_valid   <= entry_move[0];
      if (entry_move[0]) begin
        hold <= '0;
      end else if (hold != 2'd3) begin
        hold <= hold + 2'd1;
      end
    end
  end

  // Hold entry 0 for four cycles while its words are written out
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUE - 1; q++) begin
      if (entry_move[q]) begin
        entry[q] <= entry[q+1];
      end
    end
    if (push) begin
      entry[QUEUE-1] <= {completion_layer, completion_symbol, completion_prb, slot_exponent[3], slot_mantissas[3]};
    end
  end

  assign {record_layer, record_symbol, record_prb, record_exponent, record_mantissas} = entry[0];
  assign record_data = {TYPE_PRB, record_layer, record_symbol, record_prb, 1'b0, record_exponent, 17'd0, record_mantissas};

endmodule
