// Sample register stage

module ulc_smp_stage (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [3:0]   in_symbol,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic         out_first,
  output logic [3:0]   out_symbol,
  output logic [255:0] out_data
);

  logic gated_clk;

  // Clock the data only when an RE arrives
  ulc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    out_first  <= in_first;
    out_symbol <= in_symbol;
    out_data   <= in_data;
  end

endmodule
