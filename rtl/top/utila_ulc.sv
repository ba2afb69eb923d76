// Utila-ULC top level

module utila_ulc (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          smp_valid,
  input  logic          smp_first,
  input  logic [3:0]    smp_symbol,
  input  logic [1023:0] smp_data,
  input  logic          fh_clk,
  input  logic          fh_rst_n,
  input  logic          fhi_valid,
  input  logic          fhi_last,
  input  logic [63:0]   fhi_data,
  output logic          fhi_ready,
  output logic          fho_valid,
  output logic          fho_last,
  output logic [63:0]   fho_data,
  input  logic          fho_ready,
  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]    scan_out
);

  // Resets
  logic core_reset_n;
  logic fh_reset_n;
  logic fh_reset_in_core_n;
  logic core_reset_in_fh_n;

  // Sample path
  logic         south_valid [4];
  logic         south_first [4];
  logic [3:0]   south_symbol [4];
  logic [255:0] south_data [4];
  logic         column_valid [4];
  logic         column_first [4];
  logic [3:0]   column_symbol [4];
  logic [255:0] column_data [4];

  // Partition outputs, the psum control of partition 0 standing for all eight
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   psum_valid;
  logic [7:0]   psum_first;
  logic [31:0]  psum_symbol;
  logic [15:0]  psum_layer;
  logic [7:0]   cfg_rvalid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0] psum_i;
  logic [255:0] psum_q;
  logic [127:0] cfg_rdata;
  logic [15:0]  part_scan_out;

  // Combined layer values
  logic         sum_valid;
  logic         sum_first;
  logic [3:0]   sum_symbol;
  logic [1:0]   sum_layer;
  logic [34:0]  sum_i;
  logic [34:0]  sum_q;
  logic [1:0]   saturations;
  logic         record_valid;
  logic [255:0] record_data;
  logic         record_drop;

  // Packet path
  logic         word_valid;
  logic         word_last;
  logic [63:0]  word_data;
  logic         word_ready;
  logic         store_idle;
  logic         store_settled;
  logic         anchor_word_valid;
  logic         anchor_word_second;
  logic [63:0]  anchor_word_data;
  logic         weight_done;
  logic [4:0]   weight_port;
  logic         weight_accepted;
  logic         packet_bad;
  logic         packet_unknown;
  logic [7:0]   anc_valid;
  logic         anc_first;
  logic         anc_last;
  logic [1:0]   anc_port;
  logic [6:0]   anc_index;
  logic [127:0] anc_data;

  // Register path
  logic         register_idle;
  logic         request_valid;
  logic         request_write;
  logic [15:0]  request_address;
  logic [31:0]  request_data;
  logic [7:0]   cfg_valid;
  logic         cfg_write;
  logic [5:0]   cfg_addr;
  logic [15:0]  cfg_wdata;
  logic         response_valid;
  logic [63:0]  response_data;
  logic         response_ready;

  // Synchronize each reset in its own domain and pass it to the other
  ulc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  ulc_reset_sync u_fh_reset_sync (
    .clk       (fh_clk),
    .rst_n_in  (fh_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fh_reset_n)
  );

  ulc_sync u_fh_reset_to_core (
    .clk      (core_clk),
    .async_in (fh_reset_n),
    .sync_out (fh_reset_in_core_n)
  );

  ulc_sync u_core_reset_to_fh (
    .clk      (fh_clk),
    .async_in (core_reset_n),
    .sync_out (core_reset_in_fh_n)
  );

  // Register the samples at the south edge and in the center channel, one pair of stages for each column
  for (genvar c = 0; c < 4; c++) begin : g_column
    ulc_smp_stage u_smp_south (
      .clk        (core_clk),
      .reset_n    (core_reset_n),
      .scan_en    (scan_en),
      .in_valid   (smp_valid),
      .in_first   (smp_first),
      .in_symbol  (smp_symbol),
      .in_data    ({smp_data[128*(c+4) +: 128], smp_data[128*c +: 128]}),
      .out_valid  (south_valid[c]),
      .out_first  (south_first[c]),
      .out_symbol (south_symbol[c]),
      .out_data   (south_data[c])
    );

    ulc_smp_stage u_smp_channel (
      .clk        (core_clk),
      .reset_n    (core_reset_n),
      .scan_en    (scan_en),
      .in_valid   (south_valid[c]),
      .in_first   (south_first[c]),
      .in_symbol  (south_symbol[c]),
      .in_data    (south_data[c]),
      .out_valid  (column_valid[c]),
      .out_first  (column_first[c]),
      .out_symbol (column_symbol[c]),
      .out_data   (column_data[c])
    );
  end

  // Partitions, south row 0 to 3 and north row 4 to 7, with two scan chains each in series
  ulc_part u_part0 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .smp_valid   (column_valid[0]),
    .smp_first   (column_first[0]),
    .smp_symbol  (column_symbol[0]),
    .smp_data    (column_data[0][127:0]),
    .anc_valid   (anc_valid[0]),
    .anc_first   (anc_first),
    .anc_last    (anc_last),
    .anc_port    (anc_port),
    .anc_index   (anc_index),
    .anc_data    (anc_data),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[0]),
    .cfg_rdata   (cfg_rdata[15:0]),
    .psum_valid  (psum_valid[0]),
    .psum_first  (psum_first[0]),
    .psum_symbol (psum_symbol[3:0]),
    .psum_layer  (psum_layer[1:0]),
    .psum_i      (psum_i[31:0]),
    .psum_q      (psum_q[31:0]),
    .scan_en     (scan_en),
    .scan_in     ({part_scan_out[0], scan_in[0]}),
    .scan_out    (part_scan_out[1:0])
  );

  ulc_part u_part1 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .smp_valid   (column_valid[1]),
    .smp_first   (column_first[1]),
    .smp_symbol  (column_symbol[1]),
    .smp_data    (column_data[1][127:0]),
    .anc_valid   (anc_valid[1]),
    .anc_first   (anc_first),
    .anc_last    (anc_last),
    .anc_port    (anc_port),
    .anc_index   (anc_index),
    .anc_data    (anc_data),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[1]),
    .cfg_rdata   (cfg_rdata[31:16]),
    .psum_valid  (psum_valid[1]),
    .psum_first  (psum_first[1]),
    .psum_symbol (psum_symbol[7:4]),
    .psum_layer  (psum_layer[3:2]),
    .psum_i      (psum_i[63:32]),
    .psum_q      (psum_q[63:32]),
    .scan_en     (scan_en),
    .scan_in     ({part_scan_out[2], scan_in[1]}),
    .scan_out    (part_scan_out[3:2])
  );

  ulc_part u_part2 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .smp_valid   (column_valid[2]),
    .smp_first   (column_first[2]),
    .smp_symbol  (column_symbol[2]),
    .smp_data    (column_data[2][127:0]),
    .anc_valid   (anc_valid[2]),
    .anc_first   (anc_first),
    .anc_last    (anc_last),
    .anc_port    (anc_port),
    .anc_index   (anc_index),
    .anc_data    (anc_data),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[2]),
    .cfg_rdata   (cfg_rdata[47:32]),
    .psum_valid  (psum_valid[2]),
    .psum_first  (psum_first[2]),
    .psum_symbol (psum_symbol[11:8]),
    .psum_layer  (psum_layer[5:4]),
    .psum_i      (psum_i[95:64]),
    .psum_q      (psum_q[95:64]),
    .scan_en     (scan_en),
    .scan_in     ({part_scan_out[4], scan_in[2]}),
    .scan_out    (part_scan_out[5:4])
  );

  ulc_part u_part3 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .smp_valid   (column_valid[3]),
    .smp_first   (column_first[3]),
    .smp_symbol  (column_symbol[3]),
    .smp_data    (column_data[3][127:0]),
    .anc_valid   (anc_valid[3]),
    .anc_first   (anc_first),
    .anc_last    (anc_last),
    .anc_port    (anc_port),
    .anc_index   (anc_index),
    .anc_data    (anc_data),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[3]),
    .cfg_rdata   (cfg_rdata[63:48]),
    .psum_valid  (psum_valid[3]),
    .psum_first  (psum_first[3]),
    .psum_symbol (psum_symbol[15:12]),
    .psum_layer  (psum_layer[7:6]),
    .psum_i      (psum_i[127:96]),
    .psum_q      (psum_q[127:96]),
    .scan_en     (scan_en),
    .scan_in     ({part_scan_out[6], scan_in[3]}),
    .scan_out    (part_scan_out[7:6])
  );

  ulc_part u_part4 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .smp_valid   (column_valid[0]),
    .smp_first   (column_first[0]),
    .smp_symbol  (column_symbol[0]),
    .smp_data    (column_data[0][255:128]),
    .anc_valid   (anc_valid[4]),
    .anc_first   (anc_first),
    .anc_last    (anc_last),
    .anc_port    (anc_port),
    .anc_index   (anc_index),
    .anc_data    (anc_data),
    .cfg_valid   (cfg_valid[4]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[4]),
    .cfg_rdata   (cfg_rdata[79:64]),
    .psum_valid  (psum_valid[4]),
    .psum_first  (psum_first[4]),
    .psum_symbol (psum_symbol[19:16]),
    .psum_layer  (psum_layer[9:8]),
    .psum_i      (psum_i[159:128]),
    .psum_q      (psum_q[159:128]),
    .scan_en     (scan_en),
    .scan_in     ({part_scan_out[8], scan_in[4]}),
    .scan_out    (part_scan_out[9:8])
  );

  ulc_part u_part5 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .smp_valid   (column_valid[1]),
    .smp_first   (column_first[1]),
    .smp_symbol  (column_symbol[1]),
    .smp_data    (column_data[1][255:128]),
    .anc_valid   (anc_valid[5]),
    .anc_first   (anc_first),
    .anc_last    (anc_last),
    .anc_port    (anc_port),
    .anc_index   (anc_index),
    .anc_data    (anc_data),
    .cfg_valid   (cfg_valid[5]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[5]),
    .cfg_rdata   (cfg_rdata[95:80]),
    .psum_valid  (psum_valid[5]),
    .psum_first  (psum_first[5]),
    .psum_symbol (psum_symbol[23:20]),
    .psum_layer  (psum_layer[11:10]),
    .psum_i      (psum_i[191:160]),
    .psum_q      (psum_q[191:160]),
    .scan_en     (scan_en),
    .scan_in     ({part_scan_out[10], scan_in[5]}),
    .scan_out    (part_scan_out[11:10])
  );

  ulc_part u_part6 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .smp_valid   (column_valid[2]),
    .smp_first   (column_first[2]),
    .smp_symbol  (column_symbol[2]),
    .smp_data    (column_data[2][255:128]),
    .anc_valid   (anc_valid[6]),
    .anc_first   (anc_first),
    .anc_last    (anc_last),
    .anc_port    (anc_port),
    .anc_index   (anc_index),
    .anc_data    (anc_data),
    .cfg_valid   (cfg_valid[6]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[6]),
    .cfg_rdata   (cfg_rdata[111:96]),
    .psum_valid  (psum_valid[6]),
    .psum_first  (psum_first[6]),
    .psum_symbol (psum_symbol[27:24]),
    .psum_layer  (psum_layer[13:12]),
    .psum_i      (psum_i[223:192]),
    .psum_q      (psum_q[223:192]),
    .scan_en     (scan_en),
    .scan_in     ({part_scan_out[12], scan_in[6]}),
    .scan_out    (part_scan_out[13:12])
  );

  ulc_part u_part7 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .smp_valid   (column_valid[3]),
    .smp_first   (column_first[3]),
    .smp_symbol  (column_symbol[3]),
    .smp_data    (column_data[3][255:128]),
    .anc_valid   (anc_valid[7]),
    .anc_first   (anc_first),
    .anc_last    (anc_last),
    .anc_port    (anc_port),
    .anc_index   (anc_index),
    .anc_data    (anc_data),
    .cfg_valid   (cfg_valid[7]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[7]),
    .cfg_rdata   (cfg_rdata[127:112]),
    .psum_valid  (psum_valid[7]),
    .psum_first  (psum_first[7]),
    .psum_symbol (psum_symbol[31:28]),
    .psum_layer  (psum_layer[15:14]),
    .psum_i      (psum_i[255:224]),
    .psum_q      (psum_q[255:224]),
    .scan_en     (scan_en),
    .scan_in     ({part_scan_out[14], scan_in[7]}),
    .scan_out    (part_scan_out[15:14])
  );

  assign scan_out = {1'b0, part_scan_out[15], part_scan_out[13], part_scan_out[11], part_scan_out[9],
                     part_scan_out[7], part_scan_out[5], part_scan_out[3], part_scan_out[1]};

  // Add the partial sums, taking the control of partition 0 for all eight
  ulc_combine u_combine (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .psum_valid  (psum_valid[0]),
    .psum_first  (psum_first[0]),
    .psum_symbol (psum_symbol[3:0]),
    .psum_layer  (psum_layer[1:0]),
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
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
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

  // Fronthaul input and packets
  ulc_fh_rx u_fh_rx (
    .fh_clk             (fh_clk),
    .fh_reset_n         (fh_reset_n),
    .core_reset_in_fh_n (core_reset_in_fh_n),
    .fhi_valid          (fhi_valid),
    .fhi_last           (fhi_last),
    .fhi_data           (fhi_data),
    .fhi_ready          (fhi_ready),
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .fh_reset_in_core_n (fh_reset_in_core_n),
    .word_valid         (word_valid),
    .word_last          (word_last),
    .word_data          (word_data),
    .word_ready         (word_ready)
  );

  ulc_pkt_dec u_pkt_dec (
    .clk                (core_clk),
    .core_reset_n       (core_reset_n),
    .fh_reset_in_core_n (fh_reset_in_core_n),
    .word_valid         (word_valid),
    .word_last          (word_last),
    .word_data          (word_data),
    .word_ready         (word_ready),
    .store_idle         (store_idle),
    .store_settled      (store_settled),
    .anchor_word_valid  (anchor_word_valid),
    .anchor_word_second (anchor_word_second),
    .anchor_word_data   (anchor_word_data),
    .weight_done        (weight_done),
    .weight_port        (weight_port),
    .register_idle      (register_idle),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .packet_bad         (packet_bad),
    .packet_unknown     (packet_unknown)
  );

  ulc_anchor_dist u_anchor_dist (
    .clk                (core_clk),
    .core_reset_n       (core_reset_n),
    .fh_reset_in_core_n (fh_reset_in_core_n),
    .scan_en            (scan_en),
    .anchor_word_valid  (anchor_word_valid),
    .anchor_word_second (anchor_word_second),
    .anchor_word_data   (anchor_word_data),
    .weight_done        (weight_done),
    .weight_port        (weight_port),
    .store_idle         (store_idle),
    .store_settled      (store_settled),
    .weight_accepted    (weight_accepted),
    .anc_valid          (anc_valid),
    .anc_first          (anc_first),
    .anc_last           (anc_last),
    .anc_port           (anc_port),
    .anc_index          (anc_index),
    .anc_data           (anc_data)
  );

  // Registers
  ulc_cfg u_cfg (
    .clk             (core_clk),
    .core_reset_n    (core_reset_n),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .register_idle   (register_idle),
    .weight_accepted (weight_accepted),
    .packet_bad      (packet_bad),
    .packet_unknown  (packet_unknown),
    .record_drop     (record_drop),
    .saturations     (saturations),
    .part_valid      (cfg_valid),
    .part_write      (cfg_write),
    .part_address    (cfg_addr),
    .part_wdata      (cfg_wdata),
    .part_rdata      (cfg_rdata),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .response_ready  (response_ready)
  );

  // Fronthaul output
  ulc_fh_tx u_fh_tx (
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .fh_reset_in_core_n (fh_reset_in_core_n),
    .record_valid       (record_valid),
    .record_data        (record_data),
    .record_drop        (record_drop),
    .response_valid     (response_valid),
    .response_data      (response_data),
    .response_ready     (response_ready),
    .fh_clk             (fh_clk),
    .fh_reset_n         (fh_reset_n),
    .core_reset_in_fh_n (core_reset_in_fh_n),
    .fho_valid          (fho_valid),
    .fho_last           (fho_last),
    .fho_data           (fho_data),
    .fho_ready          (fho_ready)
  );

endmodule
