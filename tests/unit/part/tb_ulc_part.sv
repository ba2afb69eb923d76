// Partition unit testbench

`timescale 1ns / 1ps

module tb_ulc_part;

  logic         core_clk;
  logic         core_rst_n;
  logic         smp_valid;
  logic         smp_first;
  logic [3:0]   smp_symbol;
  logic [127:0] smp_data;
  logic         anc_valid;
  logic         anc_first;
  logic         anc_last;
  logic [1:0]   anc_port;
  logic [6:0]   anc_index;
  logic [127:0] anc_data;
  logic         cfg_valid;
  logic         cfg_write;
  logic [5:0]   cfg_addr;
  logic [15:0]  cfg_wdata;
  logic         cfg_rvalid;
  logic [15:0]  cfg_rdata;
  logic         psum_valid;
  logic         psum_first;
  logic [3:0]   psum_symbol;
  logic [1:0]   psum_layer;
  logic [31:0]  psum_i;
  logic [31:0]  psum_q;
  logic [1:0]   scan_out;

  ulc_part dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .smp_valid   (smp_valid),
    .smp_first   (smp_first),
    .smp_symbol  (smp_symbol),
    .smp_data    (smp_data),
    .anc_valid   (anc_valid),
    .anc_first   (anc_first),
    .anc_last    (anc_last),
    .anc_port    (anc_port),
    .anc_index   (anc_index),
    .anc_data    (anc_data),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata),
    .psum_valid  (psum_valid),
    .psum_first  (psum_first),
    .psum_symbol (psum_symbol),
    .psum_layer  (psum_layer),
    .psum_i      (psum_i),
    .psum_q      (psum_q),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
  );

  int          stimulus;
  int          log;
  int          cycle;
  int          next_cycle;
  string       kind;
  int          field_a;
  int          field_b;
  int          field_c;
  int          field_d;
  logic [127:0] field_data;
  bit          finished;

  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  // Read the next command line
  task automatic read_command();
    if ($fscanf(stimulus, "%d %s", next_cycle, kind) != 2) begin
      kind = "X";
    end
  endtask

  // Apply the commands of each cycle at the falling edge
  initial begin
    string stimulus_name;
    string log_name;

    if (!$value$plusargs("stimulus=%s", stimulus_name)) begin
      $fatal(1, "no +stimulus");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "no +log");
    end
    stimulus = $fopen(stimulus_name, "r");
    log = $fopen(log_name, "w");
    cycle = 0;
    finished = 1'b0;
    core_rst_n = 1'b0;
    {smp_valid, smp_first, anc_valid, anc_first, anc_last, cfg_valid, cfg_write} = '0;
    smp_symbol = '0;
    smp_data = '0;
    anc_port = '0;
    anc_index = '0;
    anc_data = '0;
    cfg_addr = '0;
    cfg_wdata = '0;
    read_command();

    while (!finished) begin
      @(negedge core_clk);
      core_rst_n = cycle >= 10;
      {smp_valid, smp_first, anc_valid, anc_first, anc_last, cfg_valid, cfg_write} = '0;
      while (kind != "X" && next_cycle == cycle) begin
        case (kind)
          "S": begin
            void'($fscanf(stimulus, "%d %d %h", field_a, field_b, field_data));
            smp_valid = 1'b1;
            smp_first = field_a[0];
            smp_symbol = field_b[3:0];
            smp_data = field_data;
          end
          "A": begin
            void'($fscanf(stimulus, "%d %d %d %d %h", field_a, field_b, field_c, field_d, field_data));
            anc_valid = 1'b1;
            anc_first = field_a[0];
            anc_last = field_b[0];
            anc_port = field_c[1:0];
            anc_index = field_d[6:0];
            anc_data = field_data;
          end
          "W": begin
            void'($fscanf(stimulus, "%d %d", field_a, field_b));
            cfg_valid = 1'b1;
            cfg_write = 1'b1;
            cfg_addr = field_a[5:0];
            cfg_wdata = field_b[15:0];
          end
          "R": begin
            void'($fscanf(stimulus, "%d", field_a));
            cfg_valid = 1'b1;
            cfg_addr = field_a[5:0];
          end
          "E": begin
            finished = 1'b1;
          end
          default: $fatal(1, "bad command %s", kind);
        endcase
        read_command();
      end
    end
    @(posedge core_clk);
    $fclose(log);
    $finish;
  end

  // Log the outputs at every rising edge
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (psum_valid) begin
        $fdisplay(log, "P %0d %0d %0d %0d %0d %0d", cycle, psum_layer, psum_first, psum_symbol,
                  $signed(psum_i), $signed(psum_q));
      end
      if (cfg_rvalid) begin
        $fdisplay(log, "D %0d %0d", cycle, cfg_rdata);
      end
      if (!cfg_rvalid && cfg_rdata != 16'd0) begin
        $fdisplay(log, "F %0d cfg_rdata not zero without cfg_rvalid", cycle);
      end
      if (scan_out != 2'b00) begin
        $fdisplay(log, "F %0d scan_out not zero", cycle);
      end
    end
    cycle <= cycle + 1;
  end

endmodule
