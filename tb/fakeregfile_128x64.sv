// Behavioural model of the fakeregfile_128x64 macro with the pins of its LEF
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Clock phase
  // Both clock pins are gated from one core clock, so an edge of one pin must
  // never meet the opposite edge of the other. Edges at time 0 are the pins
  // leaving X and are not checked.
  realtime write_rise = -1.0;
  realtime write_fall = -1.0;
  realtime read_rise = -1.0;
  realtime read_fall = -1.0;

  always @(posedge wclk) begin
    write_rise = $realtime;
    if ($realtime > 0 && write_rise == read_fall) $error("%m: write clock rises as the read clock falls");
  end

  always @(negedge wclk) begin
    write_fall = $realtime;
    if ($realtime > 0 && write_fall == read_rise) $error("%m: write clock falls as the read clock rises");
  end

  always @(posedge rclk) begin
    read_rise = $realtime;
    if ($realtime > 0 && read_rise == write_fall) $error("%m: write clock falls as the read clock rises");
  end

  always @(negedge rclk) begin
    read_fall = $realtime;
    if ($realtime > 0 && read_fall == write_rise) $error("%m: write clock rises as the read clock falls");
  end

endmodule
