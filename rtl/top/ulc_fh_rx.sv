// Fronthaul receive side

module ulc_fh_rx (
  input  logic        fh_clk,
  input  logic        fh_reset_n,
  input  logic        core_reset_in_fh_n,
  input  logic        fhi_valid,
  input  logic        fhi_last,
  input  logic [63:0] fhi_data,
  output logic        fhi_ready,
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        fh_reset_in_core_n,
  output logic        word_valid,
  output logic        word_last,
  output logic [63:0] word_data,
  input  logic        word_ready
);

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = 5;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t value);
    pointer_t result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [64:0] storage [DEPTH];

  logic        fh_blocked;
  logic        fh_joint_reset;
  logic        transfer;
  logic        input_valid;
  logic        input_blocked;
  logic        input_last;
  logic [63:0] input_data;
  logic        in_packet;
  logic        dropping;
  logic        keep;
  pointer_t    write_pointer;
  pointer_t    write_pointer_next;
  pointer_t    write_gray;
  pointer_t    read_gray_sync;
  pointer_t    read_pointer_sync;
  pointer_t    used;
  logic        core_draining;
  logic        core_joint_reset;
  logic        not_empty;
  logic        load;
  logic        discard;
  pointer_t    read_pointer;
  pointer_t    read_pointer_next;
  pointer_t    read_gray;
  pointer_t    write_gray_sync;
  pointer_t    write_pointer_sync;

  // Block the port while either reset is seen
  assign fh_blocked     = !fh_reset_n || !core_reset_in_fh_n;
  assign fh_joint_reset = !fh_reset_n && !core_reset_in_fh_n;
  assign transfer       = fhi_valid && fhi_ready;

  // Register the port, with the reset state of the cycle in which the word was taken
  always_ff @(posedge fh_clk) begin
    if (fh_joint_reset) begin
      input_valid   <= 1'b0;
      input_blocked <= 1'b1;
    end else begin
      input_valid   <= transfer;
      input_blocked <= fh_blocked;
    end
  end

  always_ff @(posedge fh_clk) begin
    if (transfer) begin
      input_last <= fhi_last;
      input_data <= fhi_data;
    end
  end

  // Track packet framing and drop the rest of a packet cut by a reset
  assign keep = input_valid && !input_blocked && !dropping;

  always_ff @(posedge fh_clk) begin
    if (fh_joint_reset) begin
      in_packet <= 1'b0;
      dropping  <= 1'b0;
    end else begin
      if (input_valid) begin
        in_packet <= !input_last;
      end
      if (input_valid && input_last) begin
        dropping <= 1'b0;
      end else if (input_blocked && (input_valid || in_packet)) begin
        dropping <= 1'b1;
      end
    end
  end

  // Write the FIFO
  assign write_pointer_next = write_pointer + pointer_t'(keep);

  always_ff @(posedge fh_clk) begin
    if (fh_joint_reset) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= to_gray(write_pointer_next);
    end
  end

  always_ff @(posedge fh_clk) begin
    if (keep) begin
      storage[write_pointer[POINTER_BITS-2:0]] <= {input_last, input_data};
    end
  end

  ulc_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk      (fh_clk),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  assign read_pointer_sync = from_gray(read_gray_sync);

  // Offer room only for a word that still fits behind the one in the input register
  assign used = write_pointer_next + pointer_t'(transfer) - read_pointer_sync;

  always_ff @(posedge fh_clk) begin
    fhi_ready <= !fh_blocked && (used < pointer_t'(DEPTH));
  end

  // Drain while either reset is seen
  assign core_draining    = !core_reset_n || !fh_reset_in_core_n;
  assign core_joint_reset = !core_reset_n && !fh_reset_in_core_n;

  ulc_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk      (core_clk),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  assign write_pointer_sync = from_gray(write_gray_sync);
  assign not_empty          = read_pointer != write_pointer_sync;

  // Read into the output register, or discard a word a cycle while either reset is seen
  assign load              = not_empty && !core_draining && (!word_valid || word_ready);
  assign discard           = not_empty && core_draining;
  assign read_pointer_next = read_pointer + pointer_t'(load || discard);

  always_ff @(posedge core_clk) begin
    if (core_joint_reset) begin
      read_pointer <= '0;
      read_gray    <= '0;
      word_valid   <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= to_gray(read_pointer_next);
      if (core_draining) begin
        word_valid <= 1'b0;
      end else if (load) begin
        word_valid <= 1'b1;
      end else if (word_ready) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      {word_last, word_data} <= storage[read_pointer[POINTER_BITS-2:0]];
    end
  end

endmodule
