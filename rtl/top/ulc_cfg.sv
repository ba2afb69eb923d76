// Top registers and partition register bus

module ulc_cfg
  import ulc_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [15:0]  request_address,
  input  logic [31:0]  request_data,
  output logic         register_idle,
  input  logic         weight_accepted,
  input  logic         packet_bad,
  input  logic         packet_unknown,
  input  logic         record_drop,
  input  logic [1:0]   saturations,
  output logic [7:0]   part_valid,
  output logic         part_write,
  output logic [5:0]   part_address,
  output logic [15:0]  part_wdata,
  input  logic [127:0] part_rdata,
  output logic         response_valid,
  output logic [63:0]  response_data,
  input  logic         response_ready
);

  localparam logic [31:0] ID_VALUE = 32'h554C_4301;
  localparam int COUNTERS = 5;
  localparam logic [7:0] COUNTER_BASE = 8'h10;
  localparam logic [3:0] TYPE_READ = 4'h3;

  logic [7:0]  offset;
  logic        top_block;
  logic        part_block;
  logic [31:0] top_value;
  logic [31:0] scratch;
  logic [15:0] counter [COUNTERS];
  logic [1:0]  counter_event [COUNTERS];
  logic [1:0]  spacing;
  logic [2:0]  read_stage;
  logic [15:0] read_address;
  logic [15:0] part_read_data;

  function automatic logic [15:0] saturating_add(logic [15:0] count, logic [1:0] increment);
    logic [16:0] total;
    total = {1'b0, count} + {15'd0, increment};
    return total[16] ? 16'hFFFF : total[15:0];
  endfunction

  // Decode the block
  assign offset     = request_address[7:0];
  assign top_block  = request_address[15:8] == 8'h00;
  assign part_block = request_address[15:11] == 5'b00010 && offset[7:6] == 2'b00;

  // Read the top registers
  always_comb begin
    top_value = '0;
    case (offset)
      8'h00: top_value = ID_VALUE;
      8'h01: top_value = scratch;
      8'h02: top_value = 32'(LANES);
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (offset == COUNTER_BASE + 8'(i)) begin
            top_value = {16'd0, counter[i]};
          end
        end
      end
    endcase
  end

  // Count events
  assign counter_event[0] = {1'b0, weight_accepted};
  assign counter_event[1] = {1'b0, packet_bad};
  assign counter_event[2] = {1'b0, packet_unknown};
  assign counter_event[3] = {1'b0, record_drop};
  assign counter_event[4] = saturations;

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!core_reset_n) begin
        counter[i] <= '0;
      end else if (request_valid && request_write && top_block && offset == COUNTER_BASE + 8'(i)) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= saturating_add(counter[i], counter_event[i]);
      end
    end
  end

  // Merge the partition read data
  always_comb begin
    part_read_data = '0;
    for (int c = 0; c < 8; c++) begin
      part_read_data = part_read_data | part_rdata[16*c +: 16];
    end
  end

  // Hold off the next access until a partition access is four cycles old and any response has left
  assign register_idle = spacing == '0 && read_stage == '0 && !response_valid;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      scratch        <= '0;
      part_valid     <= '0;
      spacing        <= '0;
      read_stage     <= '0;
      response_valid <= 1'b0;
    end else begin
      part_valid <= '0;
      read_stage <= {read_stage[1:0], request_valid && part_block && !request_write};
      if (spacing != '0) begin
        spacing <= spacing - 2'd1;
      end

      if (request_valid && part_block) begin
        part_valid <= 8'b1 << request_address[10:8];
        spacing    <= 2'd3;
      end

      if (request_valid && request_write && top_block && offset == 8'h01) begin
        scratch <= request_data;
      end

      if (request_valid && !request_write && !part_block) begin
        response_valid <= 1'b1;
      end else if (read_stage[2]) begin
        response_valid <= 1'b1;
      end else if (response_ready) begin
        response_valid <= 1'b0;
      end
    end
  end

  // Drive the shared bus fields with every partition access
  always_ff @(posedge clk) begin
    if (request_valid && part_block) begin
      part_write   <= request_write;
      part_address <= offset[5:0];
      part_wdata   <= request_data[15:0];
      read_address <= request_address;
    end
  end

  // Form the read response
  always_ff @(posedge clk) begin
    if (request_valid && !request_write && !part_block) begin
      response_data <= {TYPE_READ, 12'd0, request_address, top_block ? top_value : 32'd0};
    end else if (read_stage[2]) begin
      response_data <= {TYPE_READ, 12'd0, read_address, 16'd0, part_read_data};
    end
  end

endmodule
