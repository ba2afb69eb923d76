// Top-level testbench for the fronthaul path, resets and latency

`timescale 1ps / 1ps

module tb_utila_ulc;

  localparam int CORE_HALF = 500;
  localparam int FH_HALF = 1280;
  localparam int ANCHORS = 69;
  localparam int RE_SPACING = 8;
  localparam int SYMBOL_RES = 48;

  // Ports
  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          smp_valid = 1'b0;
  logic          smp_first = 1'b0;
  logic [3:0]    smp_symbol = '0;
  logic [1023:0] smp_data = '0;
  logic          fh_clk = 1'b0;
  logic          fh_rst_n = 1'b0;
  logic          fhi_valid = 1'b0;
  logic          fhi_last = 1'b0;
  logic [63:0]   fhi_data = '0;
  logic          fhi_ready;
  logic          fho_valid;
  logic          fho_last;
  logic [63:0]   fho_data;
  logic          fho_ready = 1'b0;
  logic [8:0]    scan_out;

  // Bookkeeping
  int            errors = 0;
  bit            monitors_on = 1'b0;
  int            core_cycle = 0;
  int            fh_cycle = 0;
  string         test_name;

  // Clocks, asynchronous with no common edge
  always #CORE_HALF core_clk = ~core_clk;

  initial begin
    #317;
    forever #FH_HALF fh_clk = ~fh_clk;
  end

  always @(posedge core_clk) core_cycle++;
  always @(posedge fh_clk) fh_cycle++;

  utila_ulc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .smp_valid  (smp_valid),
    .smp_first  (smp_first),
    .smp_symbol (smp_symbol),
    .smp_data   (smp_data),
    .fh_clk     (fh_clk),
    .fh_rst_n   (fh_rst_n),
    .fhi_valid  (fhi_valid),
    .fhi_last   (fhi_last),
    .fhi_data   (fhi_data),
    .fhi_ready  (fhi_ready),
    .fho_valid  (fho_valid),
    .fho_last   (fho_last),
    .fho_data   (fho_data),
    .fho_ready  (fho_ready),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  task automatic fail(input string message);
    $display("FAIL [%0t ps]: %s", $time, message);
    errors++;
  endtask

  // Sample stream

  bit samples_on = 1'b0;
  int sample_k = 0;
  int sample_symbol = 0;
  int top_edges [$];
  int partition_in_edges [$];
  int partition_out_edges [$];
  int rounded_edges [$];

  always @(negedge core_clk) begin
    smp_valid = 1'b0;
    smp_first = 1'b0;
    if (samples_on && core_cycle % RE_SPACING == 0) begin
      top_edges.push_back(core_cycle + 1);
      smp_valid  = 1'b1;
      smp_first  = sample_k == 0;
      smp_symbol = 4'(sample_symbol);
      for (int w = 0; w < 32; w++) begin
        smp_data[32*w +: 32] = $urandom();
      end
      sample_k++;
      if (sample_k == SYMBOL_RES) begin
        sample_k = 0;
        sample_symbol = (sample_symbol + 1) % 14;
      end
    end
  end

  // Probe the partition and rounding stage edges of every RE, layer 3 for the outputs
  always @(negedge core_clk) begin
    if (monitors_on) begin
      if (dut.u_part0.smp_valid) partition_in_edges.push_back(core_cycle + 1);
      if (dut.u_part0.psum_valid && dut.u_part0.psum_layer == 2'd3) partition_out_edges.push_back(core_cycle);
      if (dut.u_bfp.rounded_valid && dut.u_bfp.rounded_layer == 2'd3) rounded_edges.push_back(core_cycle);
    end
  end

  // Count records cut in the output FIFO by a core reset
  int cut_records = 0;

  always @(negedge core_clk) begin
    if (monitors_on && dut.u_fh_tx.record_active && !dut.core_reset_n) cut_records++;
  end

  // Count records offered while the core side sees the fronthaul reset, and those it took
  int records_offered_in_fh_reset = 0;
  int records_taken_in_fh_reset = 0;

  always @(negedge core_clk) begin
    if (monitors_on && dut.record_valid && !dut.fh_reset_in_core_n) records_offered_in_fh_reset++;
    if (monitors_on && dut.u_fh_tx.record_start && !dut.fh_reset_in_core_n) records_taken_in_fh_reset++;
  end

  // Fronthaul input sender

  int words_sent = 0;

  // Offer a word at a falling edge and keep it until a rising edge takes it
  task automatic fh_put(input logic last, input logic [63:0] data);
    bit taken;
    fhi_valid = 1'b1;
    fhi_last  = last;
    fhi_data  = data;
    taken = 1'b0;
    while (!taken) begin
      taken = fhi_ready;
      @(negedge fh_clk);
    end
    words_sent++;
    fhi_valid = 1'b0;
    fhi_last  = 1'b0;
  endtask

  task automatic send_packet(input logic [63:0] words [$]);
    for (int w = 0; w < words.size(); w++) begin
      fh_put(w == words.size() - 1, words[w]);
    end
  endtask

  function automatic logic [127:0] anchor_value(input int port, input int n, input int seed);
    return {32'(seed), 8'(port), 8'(n), 16'hA5C3, 32'(n * 7919 + port), 32'(~seed)};
  endfunction

  task automatic weight_words(output logic [63:0] words [$], input int port, input int seed);
    logic [127:0] anchor;
    words = {};
    words.push_back({4'h1, 7'd0, 5'(port), 48'd0});
    for (int n = 0; n < ANCHORS; n++) begin
      anchor = anchor_value(port, n, seed);
      words.push_back(anchor[127:64]);
      words.push_back(anchor[63:0]);
    end
  endtask

  // Anchor bus monitor

  int expected_ports [$];
  int expected_seeds [$];
  int bursts = 0;
  int burst_count = 0;
  int burst_port = -1;
  int burst_seed = 0;
  int burst_partition = 0;
  int last_anchor_cycle = -1000;
  int last_cfg_cycle = -1;

  always @(negedge core_clk) begin
    if (!monitors_on) begin
      // Ignore the outputs until the first reset has reached them
    end else if (dut.anc_valid != '0) begin
      if ($countones(dut.anc_valid) != 1) begin
        fail($sformatf("anc_valid not one-hot: %b", dut.anc_valid));
      end
      if (dut.anc_first) begin
        if (core_cycle - last_anchor_cycle - 1 < 32) begin
          fail($sformatf("bursts only %0d cycles apart", core_cycle - last_anchor_cycle - 1));
        end
        if (expected_ports.size() == 0) begin
          fail("unexpected anchor burst");
          burst_port = -1;
        end else begin
          burst_port = expected_ports.pop_front();
          burst_seed = expected_seeds.pop_front();
        end
        burst_count = 0;
        burst_partition = 0;
        for (int c = 0; c < 8; c++) begin
          if (dut.anc_valid[c]) begin
            burst_partition = c;
          end
        end
      end
      if (burst_port >= 0) begin
        if (burst_partition != burst_port / 4 || int'(dut.anc_port) != burst_port % 4) begin
          fail($sformatf("burst for port %0d went to partition %0d local port %0d", burst_port, burst_partition, dut.anc_port));
        end
        if (int'(dut.anc_index) != burst_count || dut.anc_data !== anchor_value(burst_port, burst_count, burst_seed)) begin
          fail($sformatf("anchor %0d of port %0d: index %0d data %032x", burst_count, burst_port, dut.anc_index, dut.anc_data));
        end
        if (dut.anc_last != (burst_count == ANCHORS - 1) || dut.anc_first != (burst_count == 0)) begin
          fail($sformatf("anc_first or anc_last wrong at anchor %0d", burst_count));
        end
      end
      burst_count++;
      last_anchor_cycle = core_cycle;
      if (dut.anc_last) begin
        bursts++;
        if (burst_count != ANCHORS) begin
          fail($sformatf("burst of %0d anchors", burst_count));
        end
        burst_port = -1;
      end
    end else if (burst_port >= 0) begin
      fail("gap inside an anchor burst");
      burst_port = -1;
    end
    if (dut.cfg_valid != '0) begin
      last_cfg_cycle = core_cycle;
    end
  end

  // Fronthaul output monitor

  int          ready_percent = 100;
  bit          ready_hold_low = 1'b0;
  logic [63:0] responses [$];
  logic [63:0] record_words [$];
  logic [63:0] taken_words [$];
  int          record_position = 0;
  int          records = 0;
  logic [1:0]  last_layer = 2'd3;
  logic [12:0] last_prb_key = '1;

  always @(negedge fh_clk) begin
    if (ready_hold_low) begin
      fho_ready = 1'b0;
    end else begin
      fho_ready = ($urandom_range(99) < ready_percent);
    end
    if (monitors_on && fho_valid && fho_ready) begin
      taken_words.push_back(fho_data);
      if (record_position == 0) begin
        case (fho_data[63:60])
          4'h3: begin
            if (!fho_last) fail("read response without fho_last");
            responses.push_back(fho_data);
          end
          4'h1: begin
            if (fho_last) fail("PRB record ended after one word");
            record_words = {fho_data};
            record_position = 1;
          end
          default: fail($sformatf("word %016x does not start a record", fho_data));
        endcase
      end else begin
        record_words.push_back(fho_data);
        if (fho_last != (record_position == 3)) begin
          fail($sformatf("fho_last wrong at word %0d of a PRB record", record_position));
        end
        record_position = (record_position + 1) % 4;
        if (record_position == 0) begin
          check_record();
        end
      end
    end
  end

  task automatic check_record();
    logic [255:0] record;
    logic [12:0]  prb_key;
    record = {record_words[0], record_words[1], record_words[2], record_words[3]};
    records++;
    if (record[232:216] != '0 || record[236:233] > 4'd7) begin
      fail($sformatf("malformed PRB record %064x", record));
    end
    prb_key = {record[249:246], record[245:237]};
    if (prb_key == last_prb_key && record[251:250] <= last_layer) begin
      fail($sformatf("layers out of order in PRB %0d", record[245:237]));
    end
    last_prb_key = prb_key;
    last_layer   = record[251:250];
  endtask

  // Register access

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] response;
    int          waited;
    send_packet('{{4'h3, 12'd0, address, 32'd0}});
    waited = 0;
    while (responses.size() == 0 && waited < 2000) begin
      @(negedge fh_clk);
      waited++;
    end
    if (responses.size() == 0) begin
      fail($sformatf("no response to the read of %04x", address));
      data = 'x;
      return;
    end
    response = responses.pop_front();
    if (response[63:32] != {4'h3, 12'd0, address}) begin
      fail($sformatf("response %016x to the read of %04x", response, address));
    end
    data = response[31:0];
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (%04x) reads %08x, expected %08x", name, address, data, expected));
    end else begin
      $display("  %s = %08x", name, data);
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    send_packet('{{4'h2, 12'd0, address, data}});
  endtask

  // Resets

  task automatic joint_reset();
    @(negedge fh_clk);
    core_rst_n = 1'b0;
    fh_rst_n   = 1'b0;
    repeat (4) @(negedge fh_clk);
    monitors_on = 1'b1;
    repeat (16) @(negedge fh_clk);
    if (fhi_ready || fho_valid) fail("fhi_ready or fho_valid high in the joint reset");
    core_rst_n = 1'b1;
    fh_rst_n   = 1'b1;
    repeat (8) @(negedge fh_clk);
  endtask

  // Hold fh_rst_n low, then check that a word can be taken at edge 3 after release
  task automatic fh_reset_alone(input int length, input bit expect_output);
    @(negedge fh_clk);
    fh_rst_n = 1'b0;
    repeat (3) @(negedge fh_clk);
    for (int c = 3; c < length; c++) begin
      if (fhi_ready || fho_valid) fail("fhi_ready or fho_valid high in the fronthaul reset");
      @(negedge fh_clk);
    end
    fh_rst_n = 1'b1;
    for (int edge_number = 0; edge_number < 3; edge_number++) begin
      @(negedge fh_clk);
      if (fhi_ready != (edge_number == 2)) begin
        fail($sformatf("fhi_ready is %0b after edge %0d of the fronthaul release", fhi_ready, edge_number));
      end
      if (expect_output && fho_valid != (edge_number == 2)) begin
        fail($sformatf("fho_valid is %0b after edge %0d of the fronthaul release", fho_valid, edge_number));
      end
    end
  endtask

  // Hold core_rst_n low, then find the first fh_clk edge at which a word can be taken
  task automatic core_reset_alone(input int length, input bit immediate);
    int first_edge;
    if (!immediate) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (16) @(negedge core_clk);
    for (int c = 3; c < length; c++) begin
      @(negedge fh_clk);
      if (fhi_ready) fail("fhi_ready high while the core reset is seen");
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
    @(posedge fh_clk);
    first_edge = -1;
    for (int edge_number = 0; edge_number < 8 && first_edge < 0; edge_number++) begin
      @(negedge fh_clk);
      if (fhi_ready) begin
        first_edge = edge_number + 1;
      end
    end
    if (first_edge != 3 && first_edge != 4) begin
      fail($sformatf("after the core release a word can first be taken at fh_clk edge %0d", first_edge));
    end else begin
      $display("  first word after the core release can be taken at fh_clk edge %0d", first_edge);
    end
  endtask

  // Scenarios

  task automatic test_decoder();
    logic [63:0] words [$];
    logic [63:0] bad [$];
    int          burst_end;

    $display("decoder: registers");
    expect_register(16'h0000, 32'h554C_4301, "ID");
    expect_register(16'h0002, 32'd2, "LANES");
    write_register(16'h0001, 32'hDEAD_BEEF);
    expect_register(16'h0001, 32'hDEAD_BEEF, "SCRATCH");
    expect_register(16'h1200, 32'd2, "LOOP_GAIN of partition 2");
    expect_register(16'h1702, 32'h0100, "MAG_THRESHOLD of partition 7");

    $display("decoder: weight packet for port 13, then a write and a read of its partition");
    weight_words(words, 13, 1);
    expected_ports.push_back(13);
    expected_seeds.push_back(1);
    send_packet(words);
    write_register(16'h1300, 32'd5);
    expect_register(16'h1300, 32'd5, "LOOP_GAIN of partition 3");
    if (bursts != 1) fail($sformatf("%0d bursts after one weight packet", bursts));
    if (last_cfg_cycle <= last_anchor_cycle) fail("partition write reached the bus before the burst ended");
    expect_register(16'h0010, 32'd1, "CNT_PKT_WEIGHT");

    $display("decoder: unknown packets");
    send_packet('{64'h7000_0000_0000_0000});
    send_packet('{64'hF000_0000_0000_0001, 64'h1, 64'h2});
    send_packet('{64'h0000_0000_0000_0000});
    expect_register(16'h0012, 32'd3, "CNT_PKT_UNKNOWN");

    $display("decoder: bad packets");
    weight_words(words, 4, 2);
    bad = words[0:9];
    send_packet(bad);
    bad = words;
    bad.push_back(64'h1234);
    bad.push_back(64'h5678);
    send_packet(bad);
    bad = words[0:137];
    send_packet(bad);
    bad = words;
    bad[0][55] = 1'b1;
    send_packet(bad);
    bad = words;
    bad[0][0] = 1'b1;
    send_packet(bad);
    send_packet('{64'h1000_0000_0000_0000});
    send_packet('{{4'h2, 12'd0, 16'h0001, 32'h1111_1111}, 64'h0});
    send_packet('{{4'h2, 12'h010, 16'h0001, 32'h1111_1111}});
    send_packet('{{4'h3, 12'd0, 16'h0001, 32'h0000_0100}});
    send_packet('{{4'h3, 12'h800, 16'h0001, 32'h0}});
    expect_register(16'h0011, 32'd10, "CNT_PKT_BAD");
    expect_register(16'h0001, 32'hDEAD_BEEF, "SCRATCH after the bad writes");
    if (bursts != 1) fail("a bad weight packet reached a partition");

    $display("decoder: unmapped addresses and counter clear");
    expect_register(16'h0003, 32'd0, "unmapped top address");
    expect_register(16'h1040, 32'd0, "partition offset 0x40");
    expect_register(16'h1800, 32'd0, "block 0x18");
    write_register(16'h1840, 32'hFFFF);
    write_register(16'h0012, 32'd77);
    expect_register(16'h0012, 32'd0, "CNT_PKT_UNKNOWN after clear");
    expect_register(16'h0011, 32'd10, "CNT_PKT_BAD kept");

    $display("decoder: two weight packets back to back");
    weight_words(words, 0, 3);
    expected_ports.push_back(0);
    expected_seeds.push_back(3);
    send_packet(words);
    weight_words(words, 31, 4);
    expected_ports.push_back(31);
    expected_seeds.push_back(4);
    send_packet(words);
    expect_register(16'h0010, 32'd3, "CNT_PKT_WEIGHT");
    if (bursts != 3) fail($sformatf("%0d bursts after three weight packets", bursts));
    if (expected_ports.size() != 0) fail("an expected burst did not come");
  endtask

  task automatic test_resets();
    logic [63:0] words [$];
    logic [63:0] represent;
    logic [31:0] data;
    int          sent_before;
    int          taken_before;
    int          records_before;

    $display("resets: traffic");
    write_register(16'h0001, 32'h1234_5678);
    samples_on = 1'b1;
    ready_percent = 90;
    repeat (600) @(negedge fh_clk);
    if (records == 0) fail("no PRB records before the resets");
    $display("  %0d PRB records so far", records);

    $display("resets: output stalled until records are dropped");
    ready_hold_low = 1'b1;
    repeat (300) @(negedge fh_clk);
    ready_hold_low = 1'b0;
    read_register(16'h0013, data);
    if (data == 32'd0) fail("no record dropped while the output was stalled");
    $display("  CNT_REC_DROP = %0d", data);
    repeat (200) @(negedge fh_clk);

    $display("resets: fronthaul reset in the middle of a PRB record, read in the first cycle after it");
    wait (record_position == 2);
    ready_hold_low = 1'b1;
    @(negedge fh_clk);
    while (!fho_valid) @(negedge fh_clk);
    represent = fho_data;
    taken_before = taken_words.size();
    fork
      fh_reset_alone(20, 1'b1);
      begin
        repeat (5) @(negedge fh_clk);
        ready_percent  = 100;
        ready_hold_low = 1'b0;
        read_register(16'h0001, data);
      end
    join
    if (taken_words[taken_before] !== represent) begin
      fail($sformatf("word %016x was not sent again after the fronthaul reset", represent));
    end
    if (data != 32'h1234_5678) fail("read in the first cycle after the fronthaul reset");
    ready_percent = 90;
    repeat (200) @(negedge fh_clk);

    $display("resets: fronthaul reset in the middle of a weight packet");
    weight_words(words, 5, 5);
    sent_before = words_sent;
    fork
      send_packet(words);
      begin
        wait (words_sent == sent_before + 40);
        fh_reset_alone(20, 1'b0);
      end
    join
    expect_register(16'h0010, 32'd0, "CNT_PKT_WEIGHT after the cut packet");
    expect_register(16'h0011, 32'd0, "CNT_PKT_BAD after the cut packet");
    expect_register(16'h0012, 32'd0, "CNT_PKT_UNKNOWN after the cut packet");
    if (bursts != 0) fail("the cut weight packet reached a partition");
    expected_ports.push_back(5);
    expected_seeds.push_back(6);
    weight_words(words, 5, 6);
    send_packet(words);
    expect_register(16'h0010, 32'd1, "CNT_PKT_WEIGHT after a whole packet");

    $display("resets: core reset in the middle of a weight packet");
    weight_words(words, 22, 7);
    sent_before = words_sent;
    fork
      send_packet(words);
      begin
        wait (words_sent == sent_before + 40);
        core_reset_alone(20, 1'b0);
      end
    join
    expect_register(16'h0001, 32'd0, "SCRATCH after the core reset");
    expect_register(16'h0010, 32'd0, "CNT_PKT_WEIGHT after the core reset");
    expect_register(16'h0011, 32'd0, "CNT_PKT_BAD after the core reset");
    expect_register(16'h0012, 32'd0, "CNT_PKT_UNKNOWN after the core reset");
    if (bursts != 1) fail("the weight packet cut by the core reset reached a partition");

    $display("resets: core reset while a PRB record is written, read in the first cycle after it");
    write_register(16'h0001, 32'h0BAD_F00D);
    ready_percent = 70;
    repeat (300) @(negedge fh_clk);
    records_before = records;
    @(negedge core_clk);
    while (!dut.record_valid) @(negedge core_clk);
    fork
      core_reset_alone(20, 1'b1);
      begin
        repeat (8) @(negedge fh_clk);
        read_register(16'h0001, data);
      end
    join
    if (cut_records == 0) fail("the core reset did not cut a record in the output FIFO");
    if (data != 32'd0) fail("read in the first cycle after the core reset");
    ready_percent = 100;
    repeat (600) @(negedge fh_clk);
    if (records <= records_before) fail("no PRB records after the core reset");
    samples_on = 1'b0;
    repeat (400) @(negedge fh_clk);
    if (record_position != 0) fail("PRB record left unfinished");
    if (records_offered_in_fh_reset == 0) fail("no record was produced during a fronthaul reset");
    if (records_taken_in_fh_reset != 0) fail("records produced during a fronthaul reset were queued");
    $display("  %0d PRB records received in all, %0d dropped during fronthaul resets", records, records_offered_in_fh_reset);
  endtask

  task automatic test_latency();
    int top;
    int partition_in;
    int partition_out;
    int rounded;
    int worst = 0;
    int measured = 0;

    samples_on = 1'b1;
    repeat (3000) @(negedge core_clk);
    samples_on = 1'b0;
    repeat (100) @(negedge core_clk);
    while (rounded_edges.size() > 0) begin
      top           = top_edges.pop_front();
      partition_in  = partition_in_edges.pop_front();
      partition_out = partition_out_edges.pop_front();
      rounded       = rounded_edges.pop_front();
      if (measured == 0) begin
        $display("latency: sample stages %0d, partition %0d, combine and rounding %0d, total %0d core cycles",
                 partition_in - top, partition_out - partition_in, rounded - partition_out, rounded - top);
      end
      if (rounded - top > worst) worst = rounded - top;
      measured++;
    end
    $display("latency: %0d REs measured, worst total %0d core cycles", measured, worst);
    if (measured < 300) fail("too few REs reached the rounding stage");
    if (worst > 30) fail($sformatf("latency %0d core cycles exceeds 30", worst));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "decoder";
    end
    $display("tb_utila_ulc: %s", test_name);
    joint_reset();
    case (test_name)
      "decoder": test_decoder();
      "resets":  test_resets();
      "latency": test_latency();
      default:   fail({"unknown test ", test_name});
    endcase
    if (errors == 0) begin
      $display("PASS tb_utila_ulc %s", test_name);
    end else begin
      $display("FAIL tb_utila_ulc %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
