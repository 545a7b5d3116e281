// Round to nearest even and pack the BF16 result, with the special cases
module cre_lane_round (
  input  logic       negative,
  input  logic       zero,
  input  logic [6:0] fraction,
  input  logic       guard,
  input  logic       sticky,
  input  logic [7:0] exponent,
  input  logic       exponent_high,
  input  logic       exponent_top,
  input  logic       exponent_low,
  input  logic       exponent_bottom,
  input  logic       special_nan,
  input  logic       special_inf,
  input  logic       special_negative,
  output logic [15:0] result
);

  logic       round_up;
  logic [7:0] rounded;
  logic       carry;
  logic [7:0] biased;
  logic       overflow;
  logic       underflow;

  // The hidden bit is one for every nonzero sum, so a carry out of the
  // fraction is a carry out of the significand and raises E by one. The
  // flags compare the unrounded E with the ends of the range: high is
  // E >= 255, top is E = 254, low is E < 0 and bottom is E = 0.
  always_comb begin
    round_up = guard & (sticky | fraction[0]);
    rounded = {1'b0, fraction} + {7'd0, round_up};
    carry = rounded[7];
    biased = exponent + {7'd0, carry};
    overflow = exponent_high | (exponent_top & carry);
    underflow = exponent_low | (exponent_bottom & ~carry);

    if (special_nan) begin
      result = 16'h7FC0;
    end else if (special_inf) begin
      result = {special_negative, 15'h7F80};
    end else if (zero) begin
      result = 16'h0000;
    end else if (overflow) begin
      result = {negative, 15'h7F80};
    end else if (underflow) begin
      result = {negative, 15'h0000};
    end else begin
      result = {negative, biased, rounded[6:0]};
    end
  end

endmodule
