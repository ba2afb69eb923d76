// Fronthaul packet decoder

module ulc_pkt_dec
  import ulc_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        fh_reset_in_core_n,
  input  logic        word_valid,
  input  logic        word_last,
  input  logic [63:0] word_data,
  output logic        word_ready,
  input  logic        store_idle,
  input  logic        store_settled,
  output logic        anchor_word_valid,
  output logic        anchor_word_second,
  output logic [63:0] anchor_word_data,
  output logic        weight_done,
  output logic [4:0]  weight_port,
  input  logic        register_idle,
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic        packet_bad,
  output logic        packet_unknown
);

  localparam logic [7:0] LAST_WORD = 8'(2 * ANCHORS);
  localparam logic [7:0] TOO_LONG = LAST_WORD + 8'd1;

  localparam logic [3:0] TYPE_WEIGHT = 4'h1;
  localparam logic [3:0] TYPE_WRITE = 4'h2;
  localparam logic [3:0] TYPE_READ = 4'h3;

  typedef enum logic [1:0] {
    HEADER,
    WEIGHT,
    DISCARD
  } state_t;

  state_t     state;
  logic [7:0] word_index;
  logic       header_bad;
  logic       discard_unknown;
  logic       abort;
  logic       accept;
  logic       at_header;
  logic       in_weight;
  logic       in_discard;
  logic [3:0] header_type;
  logic       known_type;
  logic       weight_clean;
  logic       write_clean;
  logic       read_clean;
  logic       single_good;

  // Drop the packet in progress while either reset is seen
  assign abort = !core_reset_n || !fh_reset_in_core_n;

  // Start a packet only after the previous one has taken effect
  assign word_ready = !abort && (state != HEADER || (store_idle && register_idle && (header_type == TYPE_WEIGHT || store_settled)));
  assign accept     = word_valid && word_ready;
  assign at_header  = accept && state == HEADER;
  assign in_weight  = accept && state == WEIGHT;
  assign in_discard = accept && state == DISCARD;

  // Check the header
  assign header_type  = word_data[63:60];
  assign known_type   = header_type == TYPE_WEIGHT || header_type == TYPE_WRITE || header_type == TYPE_READ;
  assign weight_clean = word_data[59:53] == '0 && word_data[47:0] == '0;
  assign write_clean  = word_data[59:48] == '0;
  assign read_clean   = word_data[59:48] == '0 && word_data[31:0] == '0;
  assign single_good  = (header_type == TYPE_WRITE && write_clean) || (header_type == TYPE_READ && read_clean);

  // Register accesses
  assign request_valid   = at_header && word_last && single_good;
  assign request_write   = header_type == TYPE_WRITE;
  assign request_address = word_data[47:32];
  assign request_data    = word_data[31:0];

  // Anchor words, upper half first
  assign anchor_word_valid  = in_weight && !header_bad && word_index <= LAST_WORD;
  assign anchor_word_second = !word_index[0];
  assign anchor_word_data   = word_data;
  assign weight_done        = in_weight && word_last && !header_bad && word_index == LAST_WORD;

  // Count dropped packets at their last word
  assign packet_bad = (at_header && word_last && known_type && !single_good)
                   || (in_weight && word_last && !weight_done)
                   || (in_discard && word_last && !discard_unknown);
  assign packet_unknown = (at_header && word_last && !known_type)
                       || (in_discard && word_last && discard_unknown);

  always_ff @(posedge clk) begin
    if (abort) begin
      state <= HEADER;
    end else if (accept) begin
      case (state)
        HEADER: begin
          if (!word_last && header_type == TYPE_WEIGHT) begin
            state <= WEIGHT;
          end else if (!word_last) begin
            state <= DISCARD;
          end
        end
        WEIGHT, DISCARD: begin
          if (word_last) begin
            state <= HEADER;
          end
        end
        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  // Keep the header fields of a multi-word packet
  always_ff @(posedge clk) begin
    if (at_header) begin
      word_index      <= 8'd1;
      header_bad      <= !weight_clean;
      discard_unknown <= !known_type;
      weight_port     <= word_data[52:48];
    end else if (in_weight && word_index != TOO_LONG) begin
      word_index <= word_index + 8'd1;
    end
  end

endmodule
