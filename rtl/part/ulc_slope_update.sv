// Slope loop update

module ulc_slope_update (
  input  logic [11:0] slope,
  input  logic [11:0] step,
  input  logic [11:0] step_shifted,
  input  logic [11:0] correction,
  input  logic [7:0]  shift_select,
  input  logic [6:0]  low_mask,
  output logic [11:0] next_slope
);

  import ulc_carry_save_pkg::*;

  // wrap(slope + (wrap(step - slope) >>> G)) is formed as
  // slope - (slope >>> G) + (step >>> G) - borrow, where borrow says that the
  // shifted-out bits of step are below those of slope. When step - slope
  // overflows 12 bits, the wrapped difference changes sign, which the
  // correction term of 2**(12-G) with the sign of step puts right. The caller
  // registers step_shifted and correction, so one carry-propagate add is left.
  logic [11:0] slope_shifted;

  always_comb begin
    slope_shifted = '0;
    for (int shift = 0; shift < 8; shift++) begin
      slope_shifted = slope_shifted | ({12{shift_select[shift]}} & 12'($signed(slope) >>> shift));
    end
  end

  // Borrow from the shifted-out bits, and overflow of step - slope
  logic borrow;
  logic no_borrow;
  logic below;
  logic overflow;

  assign borrow = (step[6:0] & low_mask) < (slope[6:0] & low_mask);
  assign no_borrow = ~borrow;
  assign below = step[10:0] < slope[10:0];
  assign overflow = (step[11] ^ slope[11]) & (step[11] ? below : ~below);

  // One 4:2 level, the borrow in its free carry slot, and the carry-propagate add
  logic [11:0] correction_taken;
  logic [11:0] slope_shifted_inverted;
  logic [11:0] sum;
  logic [11:0] carry;

  assign correction_taken = overflow ? correction : 12'd0;
  assign slope_shifted_inverted = ~slope_shifted;
  assign sum = 12'(sum_4to2(ROW'(slope), ROW'(slope_shifted_inverted), ROW'(step_shifted), ROW'(correction_taken), no_borrow));
  assign carry = 12'(carry_4to2(ROW'(slope), ROW'(slope_shifted_inverted), ROW'(step_shifted), ROW'(correction_taken), no_borrow));
  assign next_slope = sum + carry;

endmodule
