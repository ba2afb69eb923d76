// Interpolator testbench

module tb_ulc_interp;

  localparam int TAG_WIDTH = 24;
  localparam int LATENCY = 3;
  localparam int DEPTH = 1 << 20;

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic                 in_valid;
  logic [31:0]          in_anchor_a;
  logic [31:0]          in_anchor_b;
  logic [5:0]           in_fraction;
  logic [TAG_WIDTH-1:0] in_tag;
  logic                 out_valid;
  logic [23:0]          out_weight;
  logic [1:0]           out_saturated;
  logic [TAG_WIDTH-1:0] out_tag;

  logic [71:0] stimulus [DEPTH];
  logic [25:0] expected [DEPTH];
  int          count;
  int          due [$];
  int          index_queue [$];
  int          cycle = 0;
  int          checked = 0;
  int          errors = 0;
  int          saturations = 0;

  ulc_interp #(
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_anchor_a   (in_anchor_a),
    .in_anchor_b   (in_anchor_b),
    .in_fraction   (in_fraction),
    .in_tag        (in_tag),
    .out_valid     (out_valid),
    .out_weight    (out_weight),
    .out_saturated (out_saturated),
    .out_tag       (out_tag)
  );

  always #5 clk = ~clk;

  // Check every output against the next expected input in order
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && out_valid) begin
      if (index_queue.size() == 0) begin
        $display("ERROR cycle %0d: unexpected output", cycle);
        errors <= errors + 1;
      end else begin
        int index;
        int due_cycle;
        index = index_queue.pop_front();
        due_cycle = due.pop_front();
        if (cycle != due_cycle || out_tag != TAG_WIDTH'(index) || {out_weight, out_saturated} != expected[index]) begin
          if (errors < 10) begin
            $display("ERROR vector %0d: cycle %0d (due %0d) tag %0d weight %h sat %b, expected %h",
                     index, cycle, due_cycle, out_tag, out_weight, out_saturated, expected[index]);
          end
          errors <= errors + 1;
        end
        if (out_saturated != 2'b00) begin
          saturations <= saturations + 1;
        end
        checked <= checked + 1;
      end
    end
  end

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
    in_valid = 1'bx;
    in_anchor_a = 'x;
    in_anchor_b = 'x;
    in_fraction = 'x;
    in_tag = 'x;
    repeat (3) @(posedge clk);
    #1;
    if (out_valid !== 1'b0) begin
      $display("ERROR: out_valid is %b in reset", out_valid);
      errors = errors + 1;
    end

    // One stimulus word a cycle: mode, anchor a, anchor b, fraction
    for (int index = 0; index < count; index++) begin
      logic [1:0] mode;
      mode = stimulus[index][71:70];
      rst_n = (mode != 2'd2);
      in_valid = (mode == 2'd1);
      in_anchor_a = stimulus[index][69:38];
      in_anchor_b = stimulus[index][37:6];
      in_fraction = stimulus[index][5:0];
      in_tag = TAG_WIDTH'(index);
      if (mode == 2'd2) begin
        index_queue.delete();
        due.delete();
      end else if (mode == 2'd1) begin
        index_queue.push_back(index);
        due.push_back(cycle + LATENCY);
      end
      @(posedge clk);
      #1;
    end
    rst_n = 1'b1;
    in_valid = 1'b0;
    repeat (LATENCY + 2) @(posedge clk);
    #1;

    if (index_queue.size() != 0) begin
      $display("ERROR: %0d outputs missing", index_queue.size());
      errors = errors + 1;
    end
    $display("%s: %0d outputs checked, %0d with a clamped component, %0d errors",
             (errors == 0 && checked > 0) ? "PASS" : "FAIL", checked, saturations, errors);
    $finish;
  end

endmodule
