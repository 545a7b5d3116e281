// Read sequencer of the bank. A go cycle with a start, or a go cycle while a
// chunk is open, issues one read step into the read-address register, and
// the SRAM read follows at the next edge through the read clock gate. At two
// lanes a beat is read on the first of its two steps and held by the SRAM
// outputs for the second.
module cre_bank_rd
  import cre_pkg::*;
(
  input  logic                    clk,
  input  logic                    datapath_clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  input  logic                    ctl_start,
  input  logic [SLOT_WIDTH-1:0]   ctl_slot,
  input  logic [NUM_SOURCES-1:0]  ctl_mask,
  input  logic                    ctl_go,
  output logic                    ctl_busy,

  input  logic                    pipeline_busy,
  output logic                    issue,

  output logic                    read_valid,
  output logic                    read_select,
  output logic                    read_last,
  output logic [NUM_SOURCES-1:0]  read_mask,

  output logic                    sram_rclk,
  output logic                    sram_ren,
  output logic [ADDR_WIDTH-1:0]   sram_raddr
);

  // Control pin registers
  logic                   start_q;
  logic                   go_q;
  logic [SLOT_WIDTH-1:0]  slot_q;
  logic [NUM_SOURCES-1:0] mask_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_q <= 1'b0;
      go_q <= 1'b0;
    end else begin
      start_q <= ctl_start;
      go_q <= ctl_go;
    end
  end

  always_ff @(posedge clk) begin
    slot_q <= ctl_slot;
    mask_q <= ctl_mask;
  end

  // Step sequencer
  logic                   running_q;
  logic [STEP_WIDTH-1:0]  step_q;
  logic [SLOT_WIDTH-1:0]  chunk_slot_q;
  logic [NUM_SOURCES-1:0] chunk_mask_q;
  logic [STEP_WIDTH-1:0]  step;
  logic [SLOT_WIDTH-1:0]  slot;
  logic [NUM_SOURCES-1:0] mask;
  logic                   final_step;

  always_comb begin
    issue = go_q & (start_q | running_q);
    if (start_q) begin
      step = '0;
      slot = slot_q;
      mask = mask_q;
    end else begin
      step = step_q;
      slot = chunk_slot_q;
      mask = chunk_mask_q;
    end
    final_step = step == STEP_WIDTH'(STEPS - 1);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running_q <= 1'b0;
      step_q <= '0;
    end else if (issue) begin
      running_q <= ~final_step;
      step_q <= step + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_q) begin
      chunk_slot_q <= slot;
      chunk_mask_q <= mask;
    end
  end

  // Beat address and element half of the step
  logic [BEAT_INDEX_WIDTH-1:0] beat;
  logic                        select;

  if (LANES == 4) begin : g_four_lanes
    always_comb begin
      beat = step;
      select = 1'b0;
    end
  end else begin : g_two_lanes
    always_comb begin
      beat = step[STEP_WIDTH-1:1];
      select = step[0];
    end
  end

  // Read-address register
  logic                   read_valid_q;
  logic                   read_enable_q;
  logic                   read_select_q;
  logic                   read_last_q;
  logic [ADDR_WIDTH-1:0]  read_addr_q;
  logic [NUM_SOURCES-1:0] read_mask_q;

  always_ff @(posedge datapath_clk) begin
    if (!reset_n) begin
      read_valid_q <= 1'b0;
      read_enable_q <= 1'b0;
      read_select_q <= 1'b0;
      read_last_q <= 1'b0;
    end else begin
      read_valid_q <= issue;
      read_enable_q <= issue & ~select;
      read_select_q <= select;
      read_last_q <= issue & final_step;
    end
  end

  always_ff @(posedge datapath_clk) begin
    read_addr_q <= {slot, beat};
    read_mask_q <= mask;
  end

  always_comb begin
    read_valid = read_valid_q;
    read_select = read_select_q;
    read_last = read_last_q;
    read_mask = read_mask_q;
    sram_ren = read_enable_q & ~scan_en;
    sram_raddr = read_addr_q;
  end

  cre_clock_gate u_rclk_gate (
    .clk(clk),
    .enable(sram_ren),
    .test_enable(1'b0),
    .gated_clk(sram_rclk)
  );

  // Busy while a chunk is open or any step is still in the bank
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctl_busy <= 1'b0;
    end else begin
      ctl_busy <= start_q | running_q | read_valid_q | pipeline_busy;
    end
  end

  // Start protocol
  // Checks start once reset_n has been low for four cycles in a row, as in
  // the rest of the bank. After a random start the control registers mean
  // nothing until then. Shift loads scan data, so the checks stop at scan_en
  // and wait for the next reset.
  logic [2:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (scan_en) begin
      reset_seen <= 1'b0;
    end else if (reset_cycles == 3'd4) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      assert (!start_q || go_q)
        else $error("ctl_start without ctl_go");
      assert (!start_q || !running_q)
        else $error("ctl_start while a chunk is still being read");
    end
  end

endmodule
