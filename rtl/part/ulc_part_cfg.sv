// Partition registers

module ulc_part_cfg
  import ulc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 cfg_valid,
  input  logic                 cfg_write,
  input  logic [5:0]           cfg_addr,
  input  logic [15:0]          cfg_wdata,
  output logic                 cfg_rvalid,
  output logic [15:0]          cfg_rdata,

  input  logic [47:0]          slope,
  input  logic [15:0]          buffer_state,
  input  logic [2*LANES+1:0]   saturations,
  input  logic                 slot_error,
  input  logic                 spacing_error,
  input  logic                 symbol_error,

  output logic [2:0]           loop_gain,
  output logic [1:0]           track_layer,
  output logic [15:0]          mag_threshold
);

  localparam logic [5:0] ADDRESS_LOOP_GAIN = 6'h00;
  localparam logic [5:0] ADDRESS_TRACK_LAYER = 6'h01;
  localparam logic [5:0] ADDRESS_MAG_THRESHOLD = 6'h02;
  localparam logic [5:0] ADDRESS_SLOPE0 = 6'h04;
  localparam logic [5:0] ADDRESS_SLOPE1 = 6'h05;
  localparam logic [5:0] ADDRESS_SLOPE2 = 6'h06;
  localparam logic [5:0] ADDRESS_SLOPE3 = 6'h07;
  localparam logic [5:0] ADDRESS_CNT_SAT = 6'h08;
  localparam logic [5:0] ADDRESS_CNT_SLOT_ERR = 6'h09;
  localparam logic [5:0] ADDRESS_CNT_SPACING = 6'h0A;
  localparam logic [5:0] ADDRESS_CNT_SYMBOL = 6'h0B;
  localparam logic [5:0] ADDRESS_BUF_STATE = 6'h0C;

  logic        access_valid;
  logic        access_write;
  logic [5:0]  access_address;
  logic [15:0] access_data;
  logic        write_enable;
  logic [15:0] read_value;

  logic [3:0]  saturation_total;
  logic [3:0]  saturation_increment;
  logic        slot_increment;
  logic        spacing_increment;
  logic        symbol_increment;
  logic [15:0] count_saturation;
  logic [15:0] count_slot;
  logic [15:0] count_spacing;
  logic [15:0] count_symbol;

  // Register the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
      access_write <= cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      access_address <= cfg_addr;
      access_data <= cfg_wdata;
    end
  end

  assign write_enable = access_valid && access_write;

  // Settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_gain <= 3'd2;
      track_layer <= 2'd0;
      mag_threshold <= 16'h0100;
    end else if (write_enable) begin
      case (access_address)
        ADDRESS_LOOP_GAIN:     loop_gain <= access_data[2:0];
        ADDRESS_TRACK_LAYER:   track_layer <= access_data[1:0];
        ADDRESS_MAG_THRESHOLD: mag_threshold <= access_data;
        default: ;
      endcase
    end
  end

  // Add up the saturations of the cycle
  always_comb begin
    saturation_total = 4'd0;
    for (int bit_index = 0; bit_index < 2 * LANES + 2; bit_index++) begin
      saturation_total = saturation_total + {3'd0, saturations[bit_index]};
    end
  end

  // Register the events of each cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturation_increment <= 4'd0;
      slot_increment <= 1'b0;
      spacing_increment <= 1'b0;
      symbol_increment <= 1'b0;
    end else begin
      saturation_increment <= saturation_total;
      slot_increment <= slot_error;
      spacing_increment <= spacing_error;
      symbol_increment <= symbol_error;
    end
  end

  // Counters
  ulc_part_counter u_count_saturation (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_enable && access_address == ADDRESS_CNT_SAT),
    .increment (saturation_increment),
    .count     (count_saturation)
  );

  ulc_part_counter u_count_slot (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_enable && access_address == ADDRESS_CNT_SLOT_ERR),
    .increment ({3'd0, slot_increment}),
    .count     (count_slot)
  );

  ulc_part_counter u_count_spacing (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_enable && access_address == ADDRESS_CNT_SPACING),
    .increment ({3'd0, spacing_increment}),
    .count     (count_spacing)
  );

  ulc_part_counter u_count_symbol (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_enable && access_address == ADDRESS_CNT_SYMBOL),
    .increment ({3'd0, symbol_increment}),
    .count     (count_symbol)
  );

  // Read
  always_comb begin
    case (access_address)
      ADDRESS_LOOP_GAIN:     read_value = {13'd0, loop_gain};
      ADDRESS_TRACK_LAYER:   read_value = {14'd0, track_layer};
      ADDRESS_MAG_THRESHOLD: read_value = mag_threshold;
      ADDRESS_SLOPE0:        read_value = {{4{slope[11]}}, slope[11:0]};
      ADDRESS_SLOPE1:        read_value = {{4{slope[23]}}, slope[23:12]};
      ADDRESS_SLOPE2:        read_value = {{4{slope[35]}}, slope[35:24]};
      ADDRESS_SLOPE3:        read_value = {{4{slope[47]}}, slope[47:36]};
      ADDRESS_CNT_SAT:       read_value = count_saturation;
      ADDRESS_CNT_SLOT_ERR:  read_value = count_slot;
      ADDRESS_CNT_SPACING:   read_value = count_spacing;
      ADDRESS_CNT_SYMBOL:    read_value = count_symbol;
      ADDRESS_BUF_STATE:     read_value = buffer_state;
      default:               read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= 16'd0;
    end else begin
      cfg_rvalid <= access_valid && !access_write;
      cfg_rdata <= access_valid && !access_write ? read_value : 16'd0;
    end
  end

endmodule
