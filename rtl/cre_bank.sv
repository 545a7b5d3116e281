// Bank partition: eight source SRAMs with their write pipeline, the read
// sequencer and LANES reduction lanes. A started chunk is read one step per
// go cycle, each step passes the SRAM read, the lanes and the output register
// in BANK_LATENCY edges, and the pipeline never stalls. The read side and the
// lanes run on a gated clock that is open while a chunk is open, while any
// step is in the pipeline and in every reset cycle.
module cre_bank
  import cre_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // write
  input  logic [NUM_SOURCES-1:0]              wr_en,
  input  logic [NUM_SOURCES*ADDR_WIDTH-1:0]   wr_addr,
  input  logic [NUM_SOURCES*BEAT_WIDTH-1:0]   wr_data,

  // control
  input  logic                                ctl_start,
  input  logic [SLOT_WIDTH-1:0]               ctl_slot,
  input  logic [NUM_SOURCES-1:0]              ctl_mask,
  input  logic                                ctl_go,
  output logic                                ctl_busy,

  // result
  output logic                                out_valid,
  output logic                                out_last,
  output logic [BEAT_WIDTH-1:0]               out_data,

  // test
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [BANK_CHAINS-1:0]              scan_in,
  output logic [BANK_CHAINS-1:0]              scan_out
);

  // Reset pin register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Write side
  logic [NUM_SOURCES-1:0]            sram_wclk;
  logic [NUM_SOURCES-1:0]            sram_wen;
  logic [NUM_SOURCES*ADDR_WIDTH-1:0] sram_waddr;
  logic [NUM_SOURCES*BEAT_WIDTH-1:0] sram_wdata;

  cre_bank_wr u_wr (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .sram_wclk(sram_wclk),
    .sram_wen(sram_wen),
    .sram_waddr(sram_waddr),
    .sram_wdata(sram_wdata)
  );

  // Read side
  logic                   datapath_clk;
  logic                   datapath_enable;
  logic                   pipeline_busy;
  logic                   issue;
  logic                   read_valid;
  logic                   read_select;
  logic                   read_last;
  logic [NUM_SOURCES-1:0] read_mask;
  logic                   sram_rclk;
  logic                   sram_ren;
  logic [ADDR_WIDTH-1:0]  sram_raddr;

  cre_bank_rd u_rd (
    .clk(clk),
    .datapath_clk(datapath_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .ctl_start(ctl_start),
    .ctl_slot(ctl_slot),
    .ctl_mask(ctl_mask),
    .ctl_go(ctl_go),
    .ctl_busy(ctl_busy),
    .pipeline_busy(pipeline_busy),
    .issue(issue),
    .read_valid(read_valid),
    .read_select(read_select),
    .read_last(read_last),
    .read_mask(read_mask),
    .sram_rclk(sram_rclk),
    .sram_ren(sram_ren),
    .sram_raddr(sram_raddr)
  );

  // Source SRAMs
  logic [BEAT_WIDTH-1:0] sram_rdata [NUM_SOURCES];

  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_sram
    cre_sram_2p u_sram (
      .wclk(sram_wclk[s]),
      .wen(sram_wen[s]),
      .waddr(sram_waddr[s*ADDR_WIDTH +: ADDR_WIDTH]),
      .wdata(sram_wdata[s*BEAT_WIDTH +: BEAT_WIDTH]),
      .rclk(sram_rclk),
      .ren(sram_ren),
      .raddr(sram_raddr),
      .rdata(sram_rdata[s])
    );
  end

  // Step pipeline beside the datapath
  logic                   sram_valid_q;
  logic                   sram_select_q;
  logic                   sram_last_q;
  logic [NUM_SOURCES-1:0] sram_mask_q;
  logic [LANE_STAGES-1:0] lane_valid_q;
  logic [LANE_STAGES-1:0] lane_select_q;
  logic [LANE_STAGES-1:0] lane_last_q;

  always_ff @(posedge datapath_clk) begin
    if (!reset_n) begin
      sram_valid_q <= 1'b0;
      sram_select_q <= 1'b0;
      sram_last_q <= 1'b0;
      lane_valid_q <= '0;
      lane_select_q <= '0;
      lane_last_q <= '0;
    end else begin
      sram_valid_q <= read_valid;
      sram_select_q <= read_select;
      sram_last_q <= read_last;
      lane_valid_q <= {lane_valid_q[LANE_STAGES-2:0], sram_valid_q};
      lane_select_q <= {lane_select_q[LANE_STAGES-2:0], sram_select_q};
      lane_last_q <= {lane_last_q[LANE_STAGES-2:0], sram_last_q};
    end
  end

  always_ff @(posedge datapath_clk) begin
    sram_mask_q <= read_mask;
  end

  // Datapath clock gate. It stays open in reset, because the step pipeline
  // on the gated clock takes its reset only through clock edges.
  always_comb begin
    pipeline_busy = sram_valid_q | (|lane_valid_q) | out_valid;
    datapath_enable = ~reset_n | issue | read_valid | sram_valid_q | (|lane_valid_q);
  end

  cre_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(test_mode),
    .gated_clk(datapath_clk)
  );

  // Reduction lanes. At two lanes, lane l takes element l on the first step
  // of a beat and element l + 2 on the second.
  logic [ELEMENT_WIDTH-1:0] lane_result [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [NUM_SOURCES*ELEMENT_WIDTH-1:0] lane_data;

    if (HOLD_STEPS == 1) begin : g_direct
      always_comb begin
        for (int s = 0; s < NUM_SOURCES; s++) begin
          lane_data[s*ELEMENT_WIDTH +: ELEMENT_WIDTH] = sram_rdata[s][l*ELEMENT_WIDTH +: ELEMENT_WIDTH];
        end
      end
    end else begin : g_select
      always_comb begin
        for (int s = 0; s < NUM_SOURCES; s++) begin
          if (sram_select_q) begin
            lane_data[s*ELEMENT_WIDTH +: ELEMENT_WIDTH] = sram_rdata[s][(l+LANES)*ELEMENT_WIDTH +: ELEMENT_WIDTH];
          end else begin
            lane_data[s*ELEMENT_WIDTH +: ELEMENT_WIDTH] = sram_rdata[s][l*ELEMENT_WIDTH +: ELEMENT_WIDTH];
          end
        end
      end
    end

    cre_reduce_lane u_lane (
      .clk(datapath_clk),
      .in_data(lane_data),
      .in_mask(sram_mask_q),
      .result(lane_result[l])
    );
  end

  // Output register. A beat is complete on the last step that holds it.
  localparam logic FINAL_SELECT = 1'(HOLD_STEPS - 1);

  logic lane_done;
  logic lane_done_select;
  logic lane_done_last;

  always_comb begin
    lane_done = lane_valid_q[LANE_STAGES-1];
    lane_done_select = lane_select_q[LANE_STAGES-1];
    lane_done_last = lane_last_q[LANE_STAGES-1];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= lane_done & (lane_done_select == FINAL_SELECT);
      out_last <= lane_done & lane_done_last;
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < HOLD_STEPS; k++) begin
      if (lane_done && lane_done_select == 1'(k)) begin
        for (int l = 0; l < LANES; l++) begin
          out_data[(l+k*LANES)*ELEMENT_WIDTH +: ELEMENT_WIDTH] <= lane_result[l];
        end
      end
    end
  end

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Slot hazards. A slot is open from the first read of its chunk to the
  // read of beat 31, and no write may reach it in that time.
  logic slot_open_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_open_q <= 1'b0;
    end else if (sram_ren) begin
      slot_open_q <= sram_raddr[BEAT_INDEX_WIDTH-1:0] != BEAT_INDEX_WIDTH'(BEATS - 1);
    end
  end

  // Checks start once rst_n has been low for four cycles in a row, as in the
  // crossbar. After a random start, reset_n and the state behind it mean
  // nothing until then. Shift loads scan data, so the checks stop at scan_en
  // and wait for the next reset.
  logic [2:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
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
      for (int s = 0; s < NUM_SOURCES; s++) begin
        assert (!(sram_wen[s] && sram_ren && sram_waddr[s*ADDR_WIDTH+BEAT_INDEX_WIDTH +: SLOT_WIDTH] == sram_raddr[ADDR_WIDTH-1:BEAT_INDEX_WIDTH]))
          else $error("source %0d writes slot %0d in the cycle it is read", s, sram_raddr[ADDR_WIDTH-1:BEAT_INDEX_WIDTH]);
        assert (!(sram_wen[s] && slot_open_q && sram_waddr[s*ADDR_WIDTH+BEAT_INDEX_WIDTH +: SLOT_WIDTH] == sram_raddr[ADDR_WIDTH-1:BEAT_INDEX_WIDTH]))
          else $error("source %0d writes slot %0d before the last read of its chunk", s, sram_raddr[ADDR_WIDTH-1:BEAT_INDEX_WIDTH]);
      end
    end
  end

endmodule
