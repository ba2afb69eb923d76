// MAC lane testbench

module tb_ulc_mac_lane;

  localparam int TAG_WIDTH = 24;
  localparam int LATENCY = 2;
  localparam int DEPTH = 1 << 20;

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic                 in_valid;
  logic [31:0]          in_sample;
  logic [23:0]          in_weight;
  logic                 in_first;
  logic                 in_last;
  logic [TAG_WIDTH-1:0] in_tag;
  logic                 out_valid;
  logic [31:0]          out_sum_i;
  logic [31:0]          out_sum_q;
  logic [TAG_WIDTH-1:0] out_tag;

  logic [59:0] stimulus [DEPTH];
  logic [63:0] expected [DEPTH];
  int          count;
  int          due [$];
  int          index_queue [$];
  int          cycle = 0;
  int          checked = 0;
  int          errors = 0;
  longint      largest = 0;

  ulc_mac_lane #(
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_sample (in_sample),
    .in_weight (in_weight),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_sum_i (out_sum_i),
    .out_sum_q (out_sum_q),
    .out_tag   (out_tag)
  );

  always #5 clk = ~clk;

  // Check every sum against the next last input in order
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
        if (cycle != due_cycle || out_tag != TAG_WIDTH'(index) || {out_sum_i, out_sum_q} != expected[index]) begin
          if (errors < 10) begin
            $display("ERROR vector %0d: cycle %0d (due %0d) tag %0d sums %h %h, expected %h",
                     index, cycle, due_cycle, out_tag, out_sum_i, out_sum_q, expected[index]);
          end
          errors <= errors + 1;
        end
        if (longint'($signed(out_sum_i)) > largest) begin
          largest <= longint'($signed(out_sum_i));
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
    in_sample = 'x;
    in_weight = 'x;
    in_first = 1'bx;
    in_last = 1'bx;
    in_tag = 'x;
    repeat (3) @(posedge clk);
    #1;
    if (out_valid !== 1'b0) begin
      $display("ERROR: out_valid is %b in reset", out_valid);
      errors = errors + 1;
    end

    // One stimulus word a cycle: mode, first, last, sample, weight
    for (int index = 0; index < count; index++) begin
      logic [1:0] mode;
      mode = stimulus[index][59:58];
      rst_n = (mode != 2'd2);
      in_valid = (mode == 2'd1);
      in_first = stimulus[index][57];
      in_last = stimulus[index][56];
      in_sample = stimulus[index][55:24];
      in_weight = stimulus[index][23:0];
      in_tag = TAG_WIDTH'(index);
      if (mode == 2'd2) begin
        index_queue.delete();
        due.delete();
      end else if (mode == 2'd1 && in_last) begin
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
    $display("%s: %0d sums checked, largest real part %0d, %0d errors",
             (errors == 0 && checked > 0) ? "PASS" : "FAIL", checked, largest, errors);
    $finish;
  end

endmodule
