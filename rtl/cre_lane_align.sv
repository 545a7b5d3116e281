// Aligns one significand to the largest exponent in the 24-bit term field
module cre_lane_align (
  input  logic [7:0]  significand,
  input  logic [7:0]  exponent,
  input  logic [7:0]  largest,
  output logic [23:0] term,
  output logic        beyond
);

  logic [7:0] distance;

  cre_lane_prefix_add #(.WIDTH(8)) u_distance (
    .a(largest),
    .b(~exponent),
    .carry_in(1'b1),
    .sum(distance)
  );

  // Distances of 24 to 31 shift the whole word out. Distances of 32 and more
  // are flagged, and the term is cleared in the next stage, off this path.
  always_comb begin
    term = {significand, 16'd0} >> distance[4:0];
    beyond = distance[7:5] != 3'd0;
  end

endmodule
