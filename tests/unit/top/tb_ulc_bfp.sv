// Compressor testbench

`timescale 1ps / 1ps

module tb_ulc_bfp;

  localparam int MAX_BEATS = 4096;
  localparam int MAX_RECORDS = 1024;

  logic         clk = 1'b0;
  logic         reset_n = 1'b0;
  logic         psum_valid = 1'b0;
  logic         psum_first = 1'b0;
  logic [3:0]   psum_symbol = '0;
  logic [1:0]   psum_layer = '0;
  logic [255:0] psum_i = '0;
  logic [255:0] psum_q = '0;
  logic         sum_valid;
  logic         sum_first;
  logic [3:0]   sum_symbol;
  logic [1:0]   sum_layer;
  logic [34:0]  sum_i;
  logic [34:0]  sum_q;
  logic [1:0]   saturations;
  logic         record_valid;
  logic [255:0] record_data;

  logic [527:0] beats [MAX_BEATS];
  logic [255:0] expected [MAX_RECORDS];
  logic [31:0]  counts [3];
  int           received = 0;
  int           errors = 0;
  int           saturation_total = 0;
  int           last_record_cycle = -100;
  int           cycle = 0;
  logic [255:0] held_record;
  int           hold_left = 0;

  always #500 clk = ~clk;

  ulc_combine u_combine (
    .clk         (clk),
    .reset_n     (reset_n),
    .psum_valid  (psum_valid),
    .psum_first  (psum_first),
    .psum_symbol (psum_symbol),
    .psum_layer  (psum_layer),
    .psum_i      (psum_i),
    .psum_q      (psum_q),
    .sum_valid   (sum_valid),
    .sum_first   (sum_first),
    .sum_symbol  (sum_symbol),
    .sum_layer   (sum_layer),
    .sum_i       (sum_i),
    .sum_q       (sum_q)
  );

  ulc_bfp u_bfp (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (1'b0),
    .sum_valid    (sum_valid),
    .sum_first    (sum_first),
    .sum_symbol   (sum_symbol),
    .sum_layer    (sum_layer),
    .sum_i        (sum_i),
    .sum_q        (sum_q),
    .saturations  (saturations),
    .record_valid (record_valid),
    .record_data  (record_data)
  );

  // Check records, their spacing and that each one holds for four cycles
  always @(negedge clk) begin
    cycle++;
    if (reset_n) begin
      saturation_total += int'(saturations);
    end
    if (hold_left > 0) begin
      if (record_data !== held_record) begin
        $display("FAIL: record changed %0d cycles after its pulse", 4 - hold_left);
        errors++;
      end
      hold_left--;
    end
    if (reset_n && record_valid) begin
      if (cycle - last_record_cycle < 4) begin
        $display("FAIL: records %0d cycles apart", cycle - last_record_cycle);
        errors++;
      end
      last_record_cycle = cycle;
      held_record = record_data;
      hold_left = 3;
      if (received >= int'(counts[1])) begin
        $display("FAIL: extra record %064x", record_data);
        errors++;
      end else if (record_data !== expected[received]) begin
        $display("FAIL: record %0d\n  got      %064x\n  expected %064x", received, record_data, expected[received]);
        errors++;
      end
      received++;
    end
  end

  initial begin
    string folder;
    if (!$value$plusargs("data=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/psum_stimulus.hex"}, beats);
    $readmemh({folder, "/records_expected.hex"}, expected);
    $readmemh({folder, "/counts_expected.hex"}, counts);
    $display("tb_ulc_bfp: %0d beats, %0d records expected", counts[0], counts[1]);

    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    repeat (2) @(negedge clk);

    // Drive each beat after its idle cycles
    for (int b = 0; b < int'(counts[0]); b++) begin
      for (int g = 0; g < int'(beats[b][527:520]); g++) begin
        psum_valid = 1'b0;
        @(negedge clk);
      end
      psum_valid  = 1'b1;
      psum_first  = beats[b][518];
      psum_symbol = beats[b][517:514];
      psum_layer  = beats[b][513:512];
      for (int p = 0; p < 8; p++) begin
        psum_i[32*p +: 32] = beats[b][512 - 32*p - 1 -: 32];
        psum_q[32*p +: 32] = beats[b][256 - 32*p - 1 -: 32];
      end
      @(negedge clk);
      if (b % 500 == 499) begin
        $display("tb_ulc_bfp: %0d beats driven, %0d records received", b + 1, received);
      end
    end
    psum_valid = 1'b0;
    repeat (64) @(negedge clk);

    if (received != int'(counts[1])) begin
      $display("FAIL: %0d records received, %0d expected", received, counts[1]);
      errors++;
    end
    if (saturation_total != int'(counts[2])) begin
      $display("FAIL: %0d saturations counted, %0d expected", saturation_total, counts[2]);
      errors++;
    end else begin
      $display("tb_ulc_bfp: %0d saturations counted", saturation_total);
    end
    if (errors == 0) begin
      $display("PASS tb_ulc_bfp: %0d records match", received);
    end else begin
      $display("FAIL tb_ulc_bfp: %0d errors", errors);
    end
    $finish;
  end

endmodule
