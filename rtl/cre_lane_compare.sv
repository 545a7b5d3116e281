// Eight-bit magnitude compare as a three-level tree of greater and equal
module cre_lane_compare (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic       greater,
  output logic       equal
);

  logic [7:0] greater_1;
  logic [7:0] equal_1;
  logic [3:0] greater_2;
  logic [3:0] equal_2;
  logic [1:0] greater_3;
  logic [1:0] equal_3;

  always_comb begin
    greater_1 = a & ~b;
    equal_1 = ~(a ^ b);

    for (int i = 0; i < 4; i++) begin
      greater_2[i] = greater_1[2*i+1] | (equal_1[2*i+1] & greater_1[2*i]);
      equal_2[i] = equal_1[2*i+1] & equal_1[2*i];
    end

    for (int i = 0; i < 2; i++) begin
      greater_3[i] = greater_2[2*i+1] | (equal_2[2*i+1] & greater_2[2*i]);
      equal_3[i] = equal_2[2*i+1] & equal_2[2*i];
    end

    greater = greater_3[1] | (equal_3[1] & greater_3[0]);
    equal = equal_3[1] & equal_3[0];
  end

endmodule
