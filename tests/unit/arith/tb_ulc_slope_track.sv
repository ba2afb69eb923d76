// Slope tracker testbench

module tb_ulc_slope_track;

  localparam int DEPTH = 1 << 20;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         anc_valid;
  logic         anc_first;
  logic         anc_last;
  logic [1:0]   anc_port;
  logic [127:0] anc_data;
  logic [2:0]   loop_gain;
  logic [1:0]   track_layer;
  logic [15:0]  mag_threshold;
  logic [11:0]  packet_slope;
  logic [11:0]  slope0;
  logic [11:0]  slope1;
  logic [11:0]  slope2;
  logic [11:0]  slope3;

  logic [154:0] stimulus [DEPTH];
  logic [60:0]  expected [DEPTH];
  int           count;
  int           checked = 0;
  int           errors = 0;
  int           moved = 0;

  ulc_slope_track dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .anc_valid     (anc_valid),
    .anc_first     (anc_first),
    .anc_last      (anc_last),
    .anc_port      (anc_port),
    .anc_data      (anc_data),
    .loop_gain     (loop_gain),
    .track_layer   (track_layer),
    .mag_threshold (mag_threshold),
    .packet_slope  (packet_slope),
    .slope0        (slope0),
    .slope1        (slope1),
    .slope2        (slope2),
    .slope3        (slope3)
  );

  always #5 clk = ~clk;

  initial begin
    string stimulus_file;
    string expected_file;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("count=%d", count)) begin
      $fatal(1, "missing +stimulus, +expected or +count");
    end
    $readmemh(stimulus_file, stimulus, 0, count - 1);
    $readmemh(expected_file, expected, 0, count - 1);

    // Reset with unknown inputs
    rst_n = 1'b0;
    anc_valid = 1'bx;
    anc_first = 1'bx;
    anc_last = 1'bx;
    anc_port = 'x;
    anc_data = 'x;
    loop_gain = 'x;
    track_layer = 'x;
    mag_threshold = 'x;
    repeat (3) @(posedge clk);
    #1;

    // Apply one stimulus word a cycle and check the slopes where the expected word asks
    for (int index = 0; index < count; index++) begin
      logic [1:0] mode;
      mode = stimulus[index][154:153];
      rst_n = (mode != 2'd2);
      anc_valid = (mode == 2'd1);
      anc_first = stimulus[index][152];
      anc_last = stimulus[index][151];
      anc_port = stimulus[index][150:149];
      loop_gain = stimulus[index][148:146];
      track_layer = stimulus[index][145:144];
      mag_threshold = stimulus[index][143:128];
      anc_data = stimulus[index][127:0];
      #1;
      if (expected[index][60]) begin
        if ({slope3, slope2, slope1, slope0, packet_slope} != expected[index][59:0]) begin
          if (errors < 10) begin
            $display("ERROR word %0d: slopes %h %h %h %h packet %h, expected %h", index,
                     slope3, slope2, slope1, slope0, packet_slope, expected[index][59:0]);
          end
          errors = errors + 1;
        end
        if (expected[index][59:12] != '0) begin
          moved = moved + 1;
        end
        checked = checked + 1;
      end
      @(posedge clk);
      #1;
    end

    $display("%s: %0d checks of the four slopes, %0d with a slope away from 0, %0d errors",
             (errors == 0 && checked > 0) ? "PASS" : "FAIL", checked, moved, errors);
    $finish;
  end

endmodule
