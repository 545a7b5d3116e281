// Kogge-Stone parallel-prefix adder with carry in, carry out dropped
module cre_lane_prefix_add #(
  parameter int WIDTH = 28
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  function automatic int prefix_levels(int width);
    int levels = 0;
    while ((1 << levels) < width + 1) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = prefix_levels(WIDTH);

  // Position 0 holds the carry in, so bit i of the sum takes the group
  // generate of positions 0 to i.
  logic [WIDTH:0] generate_level [LEVELS+1];
  logic [WIDTH:0] propagate_level [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  always_comb begin
    half_sum = a ^ b;
    generate_level[0] = {a & b, carry_in};
    propagate_level[0] = {half_sum, 1'b0};

    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i <= WIDTH; i++) begin
        if (i >= (1 << level)) begin
          generate_level[level+1][i] = generate_level[level][i] | (propagate_level[level][i] & generate_level[level][i-(1<<level)]);
          propagate_level[level+1][i] = propagate_level[level][i] & propagate_level[level][i-(1<<level)];
        end else begin
          generate_level[level+1][i] = generate_level[level][i];
          propagate_level[level+1][i] = propagate_level[level][i];
        end
      end
    end

    sum = half_sum ^ generate_level[LEVELS][WIDTH-1:0];
  end

endmodule
