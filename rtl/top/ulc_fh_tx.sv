// Fronthaul transmit side

module ulc_fh_tx (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         fh_reset_in_core_n,
  input  logic         record_valid,
  input  logic [255:0] record_data,
  output logic         record_drop,
  input  logic         response_valid,
  input  logic [63:0]  response_data,
  output logic         response_ready,
  input  logic         fh_clk,
  input  logic         fh_reset_n,
  input  logic         core_reset_in_fh_n,
  output logic         fho_valid,
  output logic         fho_last,
  output logic [63:0]  fho_data,
  input  logic         fho_ready
);

  localparam int DEPTH = 32;
  localparam int POINTER_BITS = 6;
  localparam int RECORD_WORDS = 4;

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

  logic        core_joint_reset;
  pointer_t    write_pointer;
  pointer_t    commit_pointer;
  pointer_t    publish_pointer;
  pointer_t    publish_pointer_next;
  pointer_t    publish_gray;
  pointer_t    read_gray_sync;
  pointer_t    read_pointer_sync;
  pointer_t    used;
  logic        record_fits;
  logic        response_fits;
  logic        record_offer;
  logic        record_start;
  logic        record_active;
  logic [1:0]  record_word;
  logic        response_write;
  logic        write_enable;
  logic        write_last;
  logic [63:0] write_word;
  logic        fh_joint_reset;
  pointer_t    publish_gray_sync;
  pointer_t    publish_pointer_sync;
  pointer_t    read_pointer;
  pointer_t    read_pointer_next;
  pointer_t    read_gray;
  logic        not_empty;
  logic        taken;
  logic        holding;
  logic        holding_after;
  logic        load;

  // Core side
  assign core_joint_reset = !core_reset_n && !fh_reset_in_core_n;

  ulc_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk      (core_clk),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  assign read_pointer_sync = from_gray(read_gray_sync);
  assign used              = write_pointer - read_pointer_sync;
  assign record_fits       = used <= pointer_t'(DEPTH - RECORD_WORDS);
  assign response_fits     = used < pointer_t'(DEPTH);

  // Take a record whole or drop it, and drop records while the fronthaul reset is seen
  assign record_offer   = record_valid && !record_active && core_reset_n;
  assign record_start   = record_offer && fh_reset_in_core_n && record_fits;
  assign record_drop    = record_offer && fh_reset_in_core_n && !record_fits;

  // Let a read response wait for room and for the end of a record
  assign response_write = response_valid && !record_valid && !record_active && response_fits && core_reset_n;
  assign response_ready = response_write;

  assign write_enable = record_start || record_active || response_write;
  assign write_last   = response_write || (record_active && record_word == 2'd3);

  // Read the record words one a cycle, the compressor holding the record for four cycles
  always_comb begin
    if (record_start) begin
      write_word = record_data[255:192];
    end else if (record_active) begin
      case (record_word)
        2'd1:    write_word = record_data[191:128];
        2'd2:    write_word = record_data[127:64];
        default: write_word = record_data[63:0];
      endcase
    end else begin
      write_word = response_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_enable) begin
      storage[write_pointer[POINTER_BITS-2:0]] <= {write_last, write_word};
    end
  end

  // Commit whole records, and roll back a record cut by a core reset
  always_ff @(posedge core_clk) begin
    if (core_joint_reset) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
      record_active  <= 1'b0;
      record_word    <= 2'd0;
    end else if (!core_reset_n) begin
      write_pointer <= commit_pointer;
      record_active <= 1'b0;
      record_word   <= 2'd0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (write_enable && write_last) begin
        commit_pointer <= write_pointer + 1'b1;
      end
      if (record_start) begin
        record_active <= 1'b1;
        record_word   <= 2'd1;
      end else if (record_active) begin
        record_active <= record_word != 2'd3;
        record_word   <= record_word + 1'b1;
      end
    end
  end

  // Publish the commit pointer one step a cycle, so that its Gray code changes one bit at a time
  assign publish_pointer_next = publish_pointer + pointer_t'(publish_pointer != commit_pointer);

  always_ff @(posedge core_clk) begin
    if (core_joint_reset) begin
      publish_pointer <= '0;
      publish_gray    <= '0;
    end else begin
      publish_pointer <= publish_pointer_next;
      publish_gray    <= to_gray(publish_pointer_next);
    end
  end

  // Fronthaul side
  assign fh_joint_reset = !fh_reset_n && !core_reset_in_fh_n;

  ulc_sync #(
    .WIDTH (POINTER_BITS)
  ) u_publish_pointer_sync (
    .clk      (fh_clk),
    .async_in (publish_gray),
    .sync_out (publish_gray_sync)
  );

  assign publish_pointer_sync = from_gray(publish_gray_sync);
  assign not_empty            = read_pointer != publish_pointer_sync;

  // Keep a word that was not taken, and send it again after a fronthaul reset
  assign taken             = fho_valid && fho_ready;
  assign holding_after     = holding && !taken;
  assign load              = !holding_after && not_empty && fh_reset_n;
  assign read_pointer_next = read_pointer + pointer_t'(load);

  always_ff @(posedge fh_clk) begin
    if (fh_joint_reset) begin
      read_pointer <= '0;
      read_gray    <= '0;
      holding      <= 1'b0;
      fho_valid    <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= to_gray(read_pointer_next);
      holding      <= holding_after || load;
      fho_valid    <= (holding_after || load) && fh_reset_n;
    end
  end

  always_ff @(posedge fh_clk) begin
    if (fh_joint_reset) begin
      fho_last <= 1'b0;
    end else if (load) begin
      fho_last <= storage[read_pointer[POINTER_BITS-2:0]][64];
    end
  end

  always_ff @(posedge fh_clk) begin
    if (load) begin
      fho_data <= storage[read_pointer[POINTER_BITS-2:0]][63:0];
    end
  end

endmodule
