// Anchor write queue

module ulc_write_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [1:0]   push_port,
  input  logic [6:0]   push_index,
  input  logic         push_last,
  input  logic [127:0] push_data,
  input  logic         pop,
  output logic         head_valid,
  output logic [1:0]   head_port,
  output logic [6:0]   head_index,
  output logic         head_last,
  output logic [127:0] head_data,
  output logic         full
);

  // The entries move towards entry 0 on every pop, so the head and the full flag come
  // straight from registers
  localparam int DEPTH = 4;

  logic [137:0] push_word;
  logic [137:0] word [DEPTH];
  logic         valid [DEPTH];
  logic         kept [DEPTH];

  assign push_word = {push_last, push_index, push_port, push_data};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         above_valid;
    logic [137:0] above_word;
    logic         below_kept;
    logic         load;

    if (entry == DEPTH - 1) begin : g_top
      assign above_valid = 1'b0;
      assign above_word = word[entry];
    end else begin : g_inner
      assign above_valid = valid[entry + 1];
      assign above_word = word[entry + 1];
    end

    if (entry == 0) begin : g_bottom
      assign below_kept = 1'b1;
    end else begin : g_upper
      assign below_kept = kept[entry - 1];
    end

    // Keep the entry or take the one above, then place a push in the lowest free entry
    assign kept[entry] = pop ? above_valid : valid[entry];
    assign load = push && !kept[entry] && below_kept;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[entry] <= 1'b0;
      end else begin
        valid[entry] <= kept[entry] || load;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        word[entry] <= push_word;
      end else if (pop) begin
        word[entry] <= above_word;
      end
    end
  end

  assign head_valid = valid[0];
  assign {head_last, head_index, head_port, head_data} = word[0];
  assign full = valid[DEPTH - 1];

endmodule
