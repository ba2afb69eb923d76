// Utila-ULC sample latency

`timescale 1ns / 1ps

module ulc_latency_tb;

  localparam int RESET_CYCLES = 60;
  localparam int RE_GAP = 8;
  localparam int DENSE_RES = 60;
  localparam int QUEUE_DEPTH = 256;

  logic core_clk;
  logic core_rst_n;
  logic smp_valid;
  logic smp_first;
  logic [3:0] smp_symbol;
  logic [1023:0] smp_data;
  logic fh_clk;
  logic fh_rst_n;
  logic fhi_ready;
  logic fho_valid;
  logic fho_last;
  logic [63:0] fho_data;
  logic [8:0] scan_out;

  utila_ulc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .smp_valid  (smp_valid),
    .smp_first  (smp_first),
    .smp_symbol (smp_symbol),
    .smp_data   (smp_data),
    .fh_clk     (fh_clk),
    .fh_rst_n   (fh_rst_n),
    .fhi_valid  (1'b0),
    .fhi_last   (1'b0),
    .fhi_data   (64'd0),
    .fhi_ready  (fhi_ready),
    .fho_valid  (fho_valid),
    .fho_last   (fho_last),
    .fho_data   (fho_data),
    .fho_ready  (1'b1),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  int cycle;
  int limit;
  int sent;
  int measured;
  int worst;
  int queue [QUEUE_DEPTH];
  int head;
  bit failed;

  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    fh_clk = 1'b0;
    #0.25;
    forever begin
      fh_clk = ~fh_clk;
      #1.28;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Pair each RE with the registered rounding of its layer 3
  always @(posedge core_clk) begin
    int latency;
    if (smp_valid) begin
      queue[sent % QUEUE_DEPTH] = cycle;
      sent++;
    end
    if (core_rst_n && dut.u_bfp.rounded_valid && dut.u_bfp.rounded_layer == 2'd3) begin
      latency = cycle - 1 - queue[head % QUEUE_DEPTH];
      head++;
      measured++;
      if (latency > worst) begin
        worst = latency;
      end
      if (latency > limit && !failed) begin
        failed = 1'b1;
        $display("ERROR: RE %0d took %0d cycles to its last rounded value, over the limit of %0d", head - 1, latency, limit);
      end
    end
  end

  initial begin
    cycle = 0;
    sent = 0;
    measured = 0;
    worst = 0;
    head = 0;
    failed = 1'b0;
    limit = 30;
    if ($value$plusargs("limit=%d", limit)) begin
      $display("latency limit %0d cycles", limit);
    end
    core_rst_n = 1'b0;
    fh_rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_symbol = 4'd0;
    smp_data = '0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    fh_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);

    // Send REs at the minimum spacing, then a few with wider gaps
    for (int k = 0; k < DENSE_RES + 4; k++) begin
      repeat ((k < DENSE_RES ? RE_GAP : RE_GAP + 5 * k % 23) - 1) @(posedge core_clk);
      #0.2;
      smp_valid = 1'b1;
      smp_first = (k == 0);
      for (int word = 0; word < 32; word++) begin
        smp_data[32*word +: 32] = 32'h1234_0567 * (k + word + 1);
      end
      @(posedge core_clk);
      #0.2;
      smp_valid = 1'b0;
      smp_first = 1'b0;
    end
    repeat (200) @(posedge core_clk);

    if (measured != sent) begin
      failed = 1'b1;
      $display("ERROR: %0d REs sent, %0d reached the rounding stage", sent, measured);
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (failed) begin
      $display("LATENCY FAIL");
    end else begin
      $display("LATENCY PASS");
    end
    $finish;
  end

endmodule
