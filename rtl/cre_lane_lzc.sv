// Leading-zero count of the 27-bit magnitude, a five-level priority tree
module cre_lane_lzc (
  input  logic [26:0] magnitude,
  output logic [4:0]  count
);

  // Padding with ones below bit 0 makes a zero magnitude count 27 and keeps
  // every node of the tree valid at the root.
  logic [31:0] padded;
  logic [15:0] found_1;
  logic [15:0] count_1;
  logic [7:0]  found_2;
  logic [1:0]  count_2 [8];
  logic [3:0]  found_3;
  logic [2:0]  count_3 [4];
  logic        found_upper;
  logic [3:0]  count_4 [2];

  always_comb begin
    padded = {magnitude, 5'b11111};

    for (int i = 0; i < 16; i++) begin
      found_1[i] = padded[2*i+1] | padded[2*i];
      count_1[i] = ~padded[2*i+1];
    end

    for (int i = 0; i < 8; i++) begin
      found_2[i] = found_1[2*i+1] | found_1[2*i];
      if (found_1[2*i+1]) begin
        count_2[i] = {1'b0, count_1[2*i+1]};
      end else begin
        count_2[i] = {1'b1, count_1[2*i]};
      end
    end

    for (int i = 0; i < 4; i++) begin
      found_3[i] = found_2[2*i+1] | found_2[2*i];
      if (found_2[2*i+1]) begin
        count_3[i] = {1'b0, count_2[2*i+1]};
      end else begin
        count_3[i] = {1'b1, count_2[2*i]};
      end
    end

    for (int i = 0; i < 2; i++) begin
      if (found_3[2*i+1]) begin
        count_4[i] = {1'b0, count_3[2*i+1]};
      end else begin
        count_4[i] = {1'b1, count_3[2*i]};
      end
    end

    found_upper = found_3[3] | found_3[2];
    if (found_upper) begin
      count = {1'b0, count_4[1]};
    end else begin
      count = {1'b1, count_4[0]};
    end
  end

endmodule
