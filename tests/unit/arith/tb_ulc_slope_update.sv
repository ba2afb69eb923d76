// Slope loop update testbench, every slope, step and loop gain

module tb_ulc_slope_update;

  logic [11:0] slope;
  logic [11:0] step;
  logic [11:0] step_shifted;
  logic [11:0] correction;
  logic [7:0]  shift_select;
  logic [6:0]  low_mask;
  logic [11:0] next_slope;
  int          checked = 0;
  int          errors = 0;

  ulc_slope_update dut (
    .slope        (slope),
    .step         (step),
    .step_shifted (step_shifted),
    .correction   (correction),
    .shift_select (shift_select),
    .low_mask     (low_mask),
    .next_slope   (next_slope)
  );

  // Loop formula of the specification
  function automatic logic [11:0] reference(input logic [11:0] old_slope, input logic [11:0] new_step, input int gain);
    logic [11:0] difference;
    difference = new_step - old_slope;
    return old_slope + 12'($signed(difference) >>> gain);
  endfunction

  initial begin
    for (int gain = 0; gain < 8; gain++) begin
      int gain_errors;
      gain_errors = 0;
      shift_select = 8'b1 << gain;
      low_mask = 7'((8'b1 << gain) - 8'd1);
      for (int slope_value = 0; slope_value < 4096; slope_value++) begin
        for (int step_value = 0; step_value < 4096; step_value++) begin
          slope = 12'(slope_value);
          step = 12'(step_value);
          // registered by the tracker before the loop
          step_shifted = 12'($signed(step) >>> gain);
          correction = (gain == 0) ? 12'd0 : (step[11] ? 12'(13'h1000 >> gain) : 12'(-(13'h1000 >> gain)));
          #1;
          if (next_slope != reference(slope, step, gain)) begin
            if (errors < 10) begin
              $display("ERROR G=%0d slope %h step %h: %h, expected %h", gain, slope, step, next_slope,
                       reference(slope, step, gain));
            end
            errors = errors + 1;
            gain_errors = gain_errors + 1;
          end
          checked = checked + 1;
        end
      end
      $display("G=%0d: %0d errors, %0d pairs checked so far", gain, gain_errors, checked);
    end
    $display("%s: %0d slope and step pairs checked over all loop gains, %0d errors",
             (errors == 0 && checked == 8 * 4096 * 4096) ? "PASS" : "FAIL", checked, errors);
    $finish;
  end

endmodule
