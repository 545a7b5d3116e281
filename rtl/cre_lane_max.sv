// Largest of the eight biased exponents. Every pair is compared at once,
// and the exponents that are not below any other are ORed together, which
// is exact because tied winners carry the same value.
module cre_lane_max
  import cre_pkg::*;
(
  input  logic [NUM_SOURCES*8-1:0] exponents,
  output logic [7:0]               largest
);

  localparam int PAIRS = NUM_SOURCES * (NUM_SOURCES - 1) / 2;

  // Pair p compares sources i < j, numbered row by row
  function automatic int pair_index(int i, int j);
    return i * NUM_SOURCES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [PAIRS-1:0]       greater;
  logic [PAIRS-1:0]       equal;
  logic [NUM_SOURCES-1:0] not_below [NUM_SOURCES];
  logic [NUM_SOURCES-1:0] winner;

  for (genvar i = 0; i < NUM_SOURCES; i++) begin : g_row
    for (genvar j = i + 1; j < NUM_SOURCES; j++) begin : g_pair
      cre_lane_compare u_compare (
        .a(exponents[i*8 +: 8]),
        .b(exponents[j*8 +: 8]),
        .greater(greater[pair_index(i, j)]),
        .equal(equal[pair_index(i, j)])
      );
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_SOURCES; i++) begin
      for (int j = 0; j < NUM_SOURCES; j++) begin
        if (j > i) begin
          not_below[i][j] = greater[pair_index(i, j)] | equal[pair_index(i, j)];
        end else if (j < i) begin
          not_below[i][j] = ~greater[pair_index(j, i)];
        end else begin
          not_below[i][j] = 1'b1;
        end
      end
      winner[i] = &not_below[i];
    end

    largest = 8'd0;
    for (int i = 0; i < NUM_SOURCES; i++) begin
      largest = largest | (exponents[i*8 +: 8] & {8{winner[i]}});
    end
  end

endmodule
