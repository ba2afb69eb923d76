// Anchor buffers and prefetch of one port

module ulc_anchor_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         re_first,
  input  logic         re_shift,
  input  logic [6:0]   re_window,
  input  logic         re_decide,

  input  logic         packet_start,
  input  logic         step_valid,
  input  logic [22:0]  step,

  input  logic         write_valid,
  input  logic [6:0]   write_index,
  input  logic         write_last,
  input  logic [127:0] write_data,
  input  logic         queue_full,
  output logic         write_taken,

  output logic [127:0] anchor_low,
  output logic [127:0] anchor_low_next,
  output logic [127:0] anchor_high,
  output logic         in_use,
  output logic         in_use_next,
  output logic [22:0]  ramp_step,
  output logic [3:0]   buffer_state,
  output logic         swapped
);

  localparam logic [1:0] TO_HIGH = 2'd0;
  localparam logic [1:0] TO_ZERO = 2'd1;
  localparam logic [1:0] TO_STAGE = 2'd2;

  logic         active;
  logic         active_buffer;
  logic [1:0]   complete;
  logic         target_buffer;
  logic         inactive_buffer;
  logic         activate;
  logic         change;
  logic         next_active_buffer;
  logic         last_group_entry;
  logic         use_next;

  logic [22:0]  step_buffer [2];
  logic [22:0]  step_in_use;

  logic [127:0] anchor_zero;
  logic [127:0] anchor_stage;
  logic         zero_valid;
  logic         stage_holds_one;
  logic         request_high;
  logic         request_zero;
  logic         request_stage;
  logic [6:0]   stage_index;
  logic [6:0]   read_index;
  logic [1:0]   read_target;
  logic         read_now;
  logic         write_now;
  logic         read_pending;
  logic [1:0]   read_pending_target;
  logic         read_pending_one;
  logic [7:0]   sram_address;
  logic [127:0] sram_read_data;

  // Buffer decisions
  assign inactive_buffer = ~active_buffer;
  assign swapped = re_decide && active && complete[inactive_buffer];
  assign activate = !active && complete[inactive_buffer];
  assign change = swapped || activate;
  assign next_active_buffer = change ? inactive_buffer : active_buffer;
  assign last_group_entry = re_shift && re_window == 7'd68;
  assign use_next = active && zero_valid;

  // Keep the buffer state. A swap in the cycle of a packet start takes effect first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_buffer <= 1'b0;
      complete <= 2'b00;
      target_buffer <= 1'b1;
    end else begin
      if (change) begin
        active <= 1'b1;
        active_buffer <= inactive_buffer;
      end
      if (write_now && write_last) begin
        complete[target_buffer] <= 1'b1;
      end
      if (swapped) begin
        complete[active_buffer] <= 1'b0;
      end
      if (packet_start) begin
        target_buffer <= ~next_active_buffer;
        complete[~next_active_buffer] <= 1'b0;
      end
    end
  end

  // Keep the ramp step of each buffer and the one in use
  always_ff @(posedge clk) begin
    if (step_valid) begin
      step_buffer[target_buffer] <= step;
    end
  end

  assign in_use_next = re_first ? use_next : in_use;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= 1'b0;
      step_in_use <= 23'd0;
    end else begin
      in_use <= in_use_next;
      if (re_first) begin
        step_in_use <= use_next ? step_buffer[active_buffer] : 23'd0;
      end
    end
  end

  // Request prefetch reads. A request raised in the cycle its read is issued is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_high <= 1'b0;
      request_zero <= 1'b0;
      request_stage <= 1'b0;
      stage_index <= 7'd0;
    end else begin
      if (read_now && read_target == TO_HIGH) begin
        request_high <= 1'b0;
      end
      if (read_now && read_target == TO_ZERO) begin
        request_zero <= 1'b0;
      end
      if (read_now && read_target == TO_STAGE) begin
        request_stage <= 1'b0;
      end
      if (in_use && re_shift && re_window <= 7'd66) begin
        request_stage <= 1'b1;
        stage_index <= re_window + 7'd2;
      end
      if (in_use && last_group_entry) begin
        request_stage <= 1'b1;
        stage_index <= 7'd1;
      end
      if (re_first && use_next) begin
        request_high <= !stage_holds_one;
        request_stage <= 1'b1;
        stage_index <= 7'd2;
      end
      if (change) begin
        request_zero <= 1'b1;
        request_stage <= 1'b1;
        stage_index <= 7'd1;
      end
    end
  end

  // Issue one access a cycle, reads first unless the write queue is full
  always_comb begin
    if (request_high) begin
      read_target = TO_HIGH;
      read_index = 7'd1;
    end else if (request_zero) begin
      read_target = TO_ZERO;
      read_index = 7'd0;
    end else begin
      read_target = TO_STAGE;
      read_index = stage_index;
    end
  end

  assign read_now = (request_high || request_zero || request_stage) && !(write_valid && queue_full);
  assign write_now = write_valid && !read_now;
  assign write_taken = write_now;
  assign sram_address = read_now ? {active_buffer, read_index} : {target_buffer, write_index};

  ulc_sram_256x128 u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (read_now || write_now),
    .write_enable (write_now),
    .address      (sram_address),
    .write_data   (write_data),
    .read_data    (sram_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_pending_target <= read_target;
      read_pending_one <= read_index == 7'd1;
    end
  end

  // Track what the zero and stage registers hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_valid <= 1'b0;
      stage_holds_one <= 1'b0;
    end else begin
      if (read_pending && read_pending_target == TO_ZERO) begin
        zero_valid <= 1'b1;
      end
      if (read_pending && read_pending_target == TO_STAGE) begin
        stage_holds_one <= read_pending_one;
      end
      if (change) begin
        zero_valid <= 1'b0;
        stage_holds_one <= 1'b0;
      end
    end
  end

  // Load the anchor registers
  always_ff @(posedge clk) begin
    if (read_pending && read_pending_target == TO_ZERO) begin
      anchor_zero <= sram_read_data;
    end
    if (read_pending && read_pending_target == TO_STAGE) begin
      anchor_stage <= sram_read_data;
    end
  end

  // The next value of anchor n also serves the first interpolation of the RE
  always_comb begin
    if (re_first && use_next) begin
      anchor_low_next = anchor_zero;
    end else if (in_use && re_shift) begin
      anchor_low_next = anchor_high;
    end else begin
      anchor_low_next = anchor_low;
    end
  end

  always_ff @(posedge clk) begin
    anchor_low <= anchor_low_next;
  end

  always_ff @(posedge clk) begin
    if (read_pending && read_pending_target == TO_HIGH) begin
      anchor_high <= sram_read_data;
    end else if (re_first && use_next && stage_holds_one) begin
      anchor_high <= anchor_stage;
    end else if (in_use && re_shift) begin
      anchor_high <= anchor_stage;
    end
  end

  assign ramp_step = step_in_use;
  assign buffer_state = {active, active_buffer, complete};

endmodule
