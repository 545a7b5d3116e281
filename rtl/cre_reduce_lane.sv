// One BF16 reduction lane: the sum of one element across the eight sources.
// Every input is aligned to the largest exponent in a 24-bit field that keeps
// 16 bits below the largest significand, the signed terms are added exactly in
// a carry-save tree and one carry-propagate adder, and the 28-bit sum is
// normalized and rounded once to nearest even. The lane has LANE_STAGES
// register stages and ends in the round-and-pack logic, which the bank's
// output register samples.
module cre_reduce_lane
  import cre_pkg::*;
(
  input  logic                                   clk,
  input  logic [NUM_SOURCES*ELEMENT_WIDTH-1:0]   in_data,
  input  logic [NUM_SOURCES-1:0]                 in_mask,
  output logic [ELEMENT_WIDTH-1:0]               result
);

  localparam int TERM_WIDTH = 24;
  localparam int SUM_WIDTH = 28;
  localparam int MAGNITUDE_WIDTH = 27;

  // Stage 0: input register
  logic [ELEMENT_WIDTH-1:0] input_q [NUM_SOURCES];

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SOURCES; s++) begin
      if (in_mask[s]) begin
        input_q[s] <= in_data[s*ELEMENT_WIDTH +: ELEMENT_WIDTH];
      end else begin
        input_q[s] <= '0;
      end
    end
  end

  // Stage 1: unpack, special cases, largest exponent
  logic [NUM_SOURCES*8-1:0] exponents;
  logic [7:0]               largest;
  logic [7:0]               significand [NUM_SOURCES];
  logic [NUM_SOURCES-1:0]   signs;
  logic [NUM_SOURCES-1:0]   is_nan;
  logic [NUM_SOURCES-1:0]   is_inf;
  logic                     any_nan;
  logic                     positive_inf;
  logic                     negative_inf;

  always_comb begin
    for (int s = 0; s < NUM_SOURCES; s++) begin
      exponents[s*8 +: 8] = input_q[s][14:7];
      signs[s] = input_q[s][15];
      is_nan[s] = (input_q[s][14:7] == 8'hFF) && (input_q[s][6:0] != 7'd0);
      is_inf[s] = (input_q[s][14:7] == 8'hFF) && (input_q[s][6:0] == 7'd0);
      if (input_q[s][14:7] == 8'd0) begin
        significand[s] = 8'd0;
      end else begin
        significand[s] = {1'b1, input_q[s][6:0]};
      end
    end
    any_nan = |is_nan;
    positive_inf = |(is_inf & ~signs);
    negative_inf = |(is_inf & signs);
  end

  cre_lane_max u_max (
    .exponents(exponents),
    .largest(largest)
  );

  logic [7:0]             unpack_significand_q [NUM_SOURCES];
  logic [7:0]             unpack_exponent_q [NUM_SOURCES];
  logic [NUM_SOURCES-1:0] unpack_sign_q;
  logic [7:0]             unpack_largest_q;
  logic                   unpack_nan_q;
  logic                   unpack_inf_q;
  logic                   unpack_inf_negative_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SOURCES; s++) begin
      unpack_significand_q[s] <= significand[s];
      unpack_exponent_q[s] <= exponents[s*8 +: 8];
    end
    unpack_sign_q <= signs;
    unpack_largest_q <= largest;
    unpack_nan_q <= any_nan | (positive_inf & negative_inf);
    unpack_inf_q <= positive_inf | negative_inf;
    unpack_inf_negative_q <= negative_inf;
  end

  // Stage 2: alignment shift, count of negative terms, exponent base
  logic [TERM_WIDTH-1:0]  term [NUM_SOURCES];
  logic [NUM_SOURCES-1:0] beyond;
  logic [1:0]             pair_negative [NUM_SOURCES/2];
  logic [8:0]             base;

  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_align
    cre_lane_align u_align (
      .significand(unpack_significand_q[s]),
      .exponent(unpack_exponent_q[s]),
      .largest(unpack_largest_q),
      .term(term[s]),
      .beyond(beyond[s])
    );
  end

  // The result exponent is E = largest + 3 - leading zeros, so the constant
  // part is added here, where it is off every critical path.
  always_comb begin
    for (int p = 0; p < NUM_SOURCES / 2; p++) begin
      pair_negative[p] = {1'b0, unpack_sign_q[2*p]} + {1'b0, unpack_sign_q[2*p+1]};
    end
    base = {1'b0, unpack_largest_q} + 9'd3;
  end

  logic [TERM_WIDTH-1:0]  align_term_q [NUM_SOURCES];
  logic [NUM_SOURCES-1:0] align_beyond_q;
  logic [NUM_SOURCES-1:0] align_sign_q;
  logic [1:0]             align_pair_negative_q [NUM_SOURCES/2];
  logic [8:0]             align_base_q;
  logic                   align_nan_q;
  logic                   align_inf_q;
  logic                   align_inf_negative_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SOURCES; s++) begin
      align_term_q[s] <= term[s];
    end
    align_beyond_q <= beyond;
    align_sign_q <= unpack_sign_q;
    for (int p = 0; p < NUM_SOURCES / 2; p++) begin
      align_pair_negative_q[p] <= pair_negative[p];
    end
    align_base_q <= base;
    align_nan_q <= unpack_nan_q;
    align_inf_q <= unpack_inf_q;
    align_inf_negative_q <= unpack_inf_negative_q;
  end

  // Stage 3: one's complement of negative terms and the CSA tree. The tree
  // first joins the source pairs (0,1), (2,3), (4,5) and (6,7); the third
  // operand of each pair adder carries the +1 of its negated terms, so a term
  // cleared for distance is still negated correctly. The pairs then meet in
  // two halves (0-3 and 4-7), and the halves in the last two levels.
  logic [SUM_WIDTH-1:0] operand [NUM_SOURCES];
  logic [SUM_WIDTH-1:0] pair_sum [NUM_SOURCES/2];
  logic [SUM_WIDTH-1:0] pair_carry [NUM_SOURCES/2];
  logic [SUM_WIDTH-1:0] quad_sum [2];
  logic [SUM_WIDTH-1:0] quad_carry [2];
  logic [SUM_WIDTH-1:0] half_sum [2];
  logic [SUM_WIDTH-1:0] half_carry [2];
  logic [SUM_WIDTH-1:0] join_sum;
  logic [SUM_WIDTH-1:0] join_carry;
  logic [SUM_WIDTH-1:0] level5_sum;
  logic [SUM_WIDTH-1:0] level5_carry;

  always_comb begin
    for (int s = 0; s < NUM_SOURCES; s++) begin
      operand[s] = {4'd0, align_term_q[s] & {TERM_WIDTH{~align_beyond_q[s]}}} ^ {SUM_WIDTH{align_sign_q[s]}};
    end
  end

  for (genvar g = 0; g < NUM_SOURCES / 2; g++) begin : g_pair
    cre_lane_csa #(.WIDTH(SUM_WIDTH)) u_csa (
      .a(operand[2*g]),
      .b(operand[2*g+1]),
      .c({26'd0, align_pair_negative_q[g]}),
      .sum(pair_sum[g]),
      .carry(pair_carry[g])
    );
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    cre_lane_csa #(.WIDTH(SUM_WIDTH)) u_quad (
      .a(pair_sum[2*h]),
      .b(pair_carry[2*h]),
      .c(pair_sum[2*h+1]),
      .sum(quad_sum[h]),
      .carry(quad_carry[h])
    );

    cre_lane_csa #(.WIDTH(SUM_WIDTH)) u_half (
      .a(quad_sum[h]),
      .b(quad_carry[h]),
      .c(pair_carry[2*h+1]),
      .sum(half_sum[h]),
      .carry(half_carry[h])
    );
  end

  cre_lane_csa #(.WIDTH(SUM_WIDTH)) u_join (
    .a(half_sum[0]),
    .b(half_carry[0]),
    .c(half_sum[1]),
    .sum(join_sum),
    .carry(join_carry)
  );

  cre_lane_csa #(.WIDTH(SUM_WIDTH)) u_level5 (
    .a(join_sum),
    .b(join_carry),
    .c(half_carry[1]),
    .sum(level5_sum),
    .carry(level5_carry)
  );

  logic [SUM_WIDTH-1:0] tree_sum_q;
  logic [SUM_WIDTH-1:0] tree_carry_q;
  logic [8:0]           tree_base_q;
  logic                 tree_nan_q;
  logic                 tree_inf_q;
  logic                 tree_inf_negative_q;

  always_ff @(posedge clk) begin
    tree_sum_q <= level5_sum;
    tree_carry_q <= level5_carry;
    tree_base_q <= align_base_q;
    tree_nan_q <= align_nan_q;
    tree_inf_q <= align_inf_q;
    tree_inf_negative_q <= align_inf_negative_q;
  end

  // Stage 4: carry-propagate adds for S and for S - 1, each split as a carry
  // select. The low half is added here, and the high half for both values of
  // the carry out of the low half. S - 1 gives the magnitude of a negative
  // sum as ~(S - 1) without a second carry chain in the next stage.
  localparam int HALF = SUM_WIDTH / 2;

  logic [SUM_WIDTH-1:0] less_sum;
  logic [SUM_WIDTH-1:0] less_carry;
  logic [HALF:0]        low_total [2];
  logic [HALF-1:0]      high_total [2];
  logic [HALF-1:0]      high_total_carry [2];

  // Adding all ones to the two rows is one CSA level with a constant
  always_comb begin
    less_sum = ~(tree_sum_q ^ tree_carry_q);
    less_carry = {tree_sum_q[SUM_WIDTH-2:0] | tree_carry_q[SUM_WIDTH-2:0], 1'b0};
  end

  for (genvar k = 0; k < 2; k++) begin : g_total
    logic [SUM_WIDTH-1:0] row_a;
    logic [SUM_WIDTH-1:0] row_b;

    always_comb begin
      if (k == 0) begin
        row_a = tree_sum_q;
        row_b = tree_carry_q;
      end else begin
        row_a = less_sum;
        row_b = less_carry;
      end
    end

    cre_lane_prefix_add #(.WIDTH(HALF+1)) u_low (
      .a({1'b0, row_a[HALF-1:0]}),
      .b({1'b0, row_b[HALF-1:0]}),
      .carry_in(1'b0),
      .sum(low_total[k])
    );

    cre_lane_prefix_add #(.WIDTH(HALF)) u_high (
      .a(row_a[SUM_WIDTH-1:HALF]),
      .b(row_b[SUM_WIDTH-1:HALF]),
      .carry_in(1'b0),
      .sum(high_total[k])
    );

    cre_lane_prefix_add #(.WIDTH(HALF)) u_high_carry (
      .a(row_a[SUM_WIDTH-1:HALF]),
      .b(row_b[SUM_WIDTH-1:HALF]),
      .carry_in(1'b1),
      .sum(high_total_carry[k])
    );
  end

  logic [HALF:0]   sum_low_q [2];
  logic [HALF-1:0] sum_high_q [2];
  logic [HALF-1:0] sum_high_carry_q [2];
  logic [8:0]      sum_base_q;
  logic            sum_nan_q;
  logic            sum_inf_q;
  logic            sum_inf_negative_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      sum_low_q[k] <= low_total[k];
      sum_high_q[k] <= high_total[k];
      sum_high_carry_q[k] <= high_total_carry[k];
    end
    sum_base_q <= tree_base_q;
    sum_nan_q <= tree_nan_q;
    sum_inf_q <= tree_inf_q;
    sum_inf_negative_q <= tree_inf_negative_q;
  end

  // Stage 5: carry selects, absolute value and leading-zero count. The sum
  // lies within +-(2^27 - 1), so the magnitude fits 27 bits.
  logic [SUM_WIDTH-1:0]       total [2];
  logic                       negative;
  logic [MAGNITUDE_WIDTH-1:0] magnitude;
  logic [4:0]                 leading_zeros;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (sum_low_q[k][HALF]) begin
        total[k] = {sum_high_carry_q[k], sum_low_q[k][HALF-1:0]};
      end else begin
        total[k] = {sum_high_q[k], sum_low_q[k][HALF-1:0]};
      end
    end
    negative = total[0][SUM_WIDTH-1];
    if (negative) begin
      magnitude = ~total[1][MAGNITUDE_WIDTH-1:0];
    end else begin
      magnitude = total[0][MAGNITUDE_WIDTH-1:0];
    end
  end

  cre_lane_lzc u_lzc (
    .magnitude(magnitude),
    .count(leading_zeros)
  );

  logic [MAGNITUDE_WIDTH-2:0] count_magnitude_q;
  logic [4:0]                 count_zeros_q;
  logic                       count_zero_q;
  logic                       count_negative_q;
  logic [8:0]                 count_base_q;
  logic                       count_nan_q;
  logic                       count_inf_q;
  logic                       count_inf_negative_q;

  always_ff @(posedge clk) begin
    count_magnitude_q <= magnitude[MAGNITUDE_WIDTH-2:0];
    count_zeros_q <= leading_zeros;
    count_zero_q <= magnitude == '0;
    count_negative_q <= negative;
    count_base_q <= sum_base_q;
    count_nan_q <= sum_nan_q;
    count_inf_q <= sum_inf_q;
    count_inf_negative_q <= sum_inf_negative_q;
  end

  // Stage 6: normalize, sticky bit, unrounded exponent E = base - zeros.
  // The leading one is shifted to bit 26 and dropped, so 26 bits are kept.
  logic [MAGNITUDE_WIDTH-2:0] normalized;
  logic [9:0]                 exponent;

  cre_lane_prefix_add #(.WIDTH(10)) u_exponent (
    .a({1'b0, count_base_q}),
    .b({5'b11111, ~count_zeros_q}),
    .carry_in(1'b1),
    .sum(exponent)
  );

  always_comb begin
    normalized = count_magnitude_q << count_zeros_q;
  end

  logic [6:0] norm_fraction_q;
  logic       norm_guard_q;
  logic       norm_sticky_q;
  logic [7:0] norm_exponent_q;
  logic       norm_exponent_high_q;
  logic       norm_exponent_top_q;
  logic       norm_exponent_low_q;
  logic       norm_exponent_bottom_q;
  logic       norm_zero_q;
  logic       norm_negative_q;
  logic       norm_nan_q;
  logic       norm_inf_q;
  logic       norm_inf_negative_q;

  // E lies in -23 to 258, so bit 9 is its sign and bit 8 marks 256 and up
  always_ff @(posedge clk) begin
    norm_fraction_q <= normalized[25:19];
    norm_guard_q <= normalized[18];
    norm_sticky_q <= normalized[17:0] != 18'd0;
    norm_exponent_q <= exponent[7:0];
    norm_exponent_high_q <= ~exponent[9] & (exponent[8] | (exponent[7:0] == 8'hFF));
    norm_exponent_top_q <= exponent == 10'd254;
    norm_exponent_low_q <= exponent[9];
    norm_exponent_bottom_q <= exponent == 10'd0;
    norm_zero_q <= count_zero_q;
    norm_negative_q <= count_negative_q;
    norm_nan_q <= count_nan_q;
    norm_inf_q <= count_inf_q;
    norm_inf_negative_q <= count_inf_negative_q;
  end

  // Round and pack, sampled by the bank output register
  cre_lane_round u_round (
    .negative(norm_negative_q),
    .zero(norm_zero_q),
    .fraction(norm_fraction_q),
    .guard(norm_guard_q),
    .sticky(norm_sticky_q),
    .exponent(norm_exponent_q),
    .exponent_high(norm_exponent_high_q),
    .exponent_top(norm_exponent_top_q),
    .exponent_low(norm_exponent_low_q),
    .exponent_bottom(norm_exponent_bottom_q),
    .special_nan(norm_nan_q),
    .special_inf(norm_inf_q),
    .special_negative(norm_inf_negative_q),
    .result(result)
  );

endmodule
