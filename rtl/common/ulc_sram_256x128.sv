// Anchor SRAM, 256 words of 128 bits

module ulc_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic gated_clk;
  logic macro_enable;

  // Clock the macro only on an access, so that its read data holds between reads
  ulc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Hold the macro idle during scan shift
  assign macro_enable = chip_enable & ~scan_en;

  fakeram_256x128 u_macro (
    .clk     (gated_clk),
    .ce_in   (macro_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
