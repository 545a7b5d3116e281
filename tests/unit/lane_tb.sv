// Unit testbench of cre_reduce_lane against precomputed vectors
module lane_tb;
  import cre_pkg::*;

  localparam int DEPTH = 1 << 17;

  logic         clk = 1'b0;
  logic [151:0] vectors [DEPTH];
  logic [127:0] in_data = '0;
  logic [7:0]   in_mask = '0;
  logic [15:0]  result;
  int           count;
  int           applied = 0;
  int           checked = 0;
  int           errors = 0;
  int           index;

  cre_reduce_lane dut (
    .clk(clk),
    .in_data(in_data),
    .in_mask(in_mask),
    .result(result)
  );

  always #1 clk = ~clk;

  initial begin
    if (!$value$plusargs("count=%d", count) || count > DEPTH) begin
      $fatal(1, "missing or oversized +count");
    end
    $readmemh("vectors.hex", vectors, 0, count - 1);
  end

  // The vector applied at edge n is sampled at edge n + LANE_STAGES + 1, as
  // the bank output register samples the lane.
  always @(posedge clk) begin
    index = applied - LANE_STAGES - 1;
    if (index >= 0 && index < count) begin
      checked++;
      if (result !== vectors[index][15:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("vector %0d: mask %h inputs %h result %h expected %h", index, vectors[index][151:144],
                   vectors[index][143:16], result, vectors[index][15:0]);
        end
      end
    end
    if (applied < count) begin
      in_mask <= vectors[applied][151:144];
      in_data <= vectors[applied][143:16];
    end
    applied <= applied + 1;
    if (index >= count) begin
      if (errors == 0 && checked == count) begin
        $display("PASS lane: %0d vectors", checked);
      end else begin
        $display("FAIL lane: %0d errors in %0d vectors", errors, checked);
      end
      $finish;
    end
  end
endmodule
