// Utila-ULC shared parameters

package ulc_pkg;

  // Sizing
  localparam int LANES = 2;
  localparam int RE_CYCLES = 16 / LANES;

  // Carrier
  localparam int SUBCARRIERS = 3276;
  localparam int ANCHORS = 69;
  localparam int ANCHOR_SPACING = 48;
  localparam int LAST_GROUP_K = 3264;
  localparam int LAST_SYMBOL = 13;

  // CORDIC angle constants, 65,536 units to a turn
  localparam int CORDIC_ITERATIONS = 12;
  localparam logic [15:0] CORDIC_ATAN [CORDIC_ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5
  };

  // Gain compensation, 17 fractional bits after the 2 guard bits
  localparam int SAMPLE_GAIN = 19898;
  localparam int ANCHOR_GAIN = 9949;

endpackage
