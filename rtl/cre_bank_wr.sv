// Write side of the bank: R3 pin registers, R4 write registers beside the
// SRAMs and one write clock gate per SRAM. R4's enable opens the gate for the
// following edge, so a write reaches its SRAM at the third edge after the
// pins. scan_en holds every write enable and write clock off.
module cre_bank_wr
  import cre_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,

  input  logic [NUM_SOURCES-1:0]              wr_en,
  input  logic [NUM_SOURCES*ADDR_WIDTH-1:0]   wr_addr,
  input  logic [NUM_SOURCES*BEAT_WIDTH-1:0]   wr_data,

  output logic [NUM_SOURCES-1:0]              sram_wclk,
  output logic [NUM_SOURCES-1:0]              sram_wen,
  output logic [NUM_SOURCES*ADDR_WIDTH-1:0]   sram_waddr,
  output logic [NUM_SOURCES*BEAT_WIDTH-1:0]   sram_wdata
);

  // R3 pin registers
  logic [NUM_SOURCES-1:0]            pin_en_q;
  logic [NUM_SOURCES*ADDR_WIDTH-1:0] pin_addr_q;
  logic [NUM_SOURCES*BEAT_WIDTH-1:0] pin_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_en_q <= '0;
    end else begin
      pin_en_q <= wr_en;
    end
  end

  always_ff @(posedge clk) begin
    pin_addr_q <= wr_addr;
    pin_data_q <= wr_data;
  end

  // R4 write registers
  logic [NUM_SOURCES-1:0]            write_en_q;
  logic [NUM_SOURCES*ADDR_WIDTH-1:0] write_addr_q;
  logic [NUM_SOURCES*BEAT_WIDTH-1:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_en_q <= '0;
    end else begin
      write_en_q <= pin_en_q;
    end
  end

  always_ff @(posedge clk) begin
    write_addr_q <= pin_addr_q;
    write_data_q <= pin_data_q;
  end

  // SRAM write ports
  always_comb begin
    sram_wen = write_en_q & {NUM_SOURCES{~scan_en}};
    sram_waddr = write_addr_q;
    sram_wdata = write_data_q;
  end

  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_wclk
    cre_clock_gate u_wclk_gate (
      .clk(clk),
      .enable(sram_wen[s]),
      .test_enable(1'b0),
      .gated_clk(sram_wclk[s])
    );
  end

endmodule
