// Control and status registers in the core clock domain. A command from the
// APB handshake is decoded and answered in the cycle it is presented; the
// idle flag that guards CTRL and WINDOW writes is registered from the units'
// own idle terms.
module cre_regs
  import cre_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // command from the APB handshake
  input  logic                            command_valid,
  input  logic                            command_write,
  input  logic [9:0]                      command_address,
  input  logic [31:0]                     command_wdata,
  output logic [31:0]                     response_rdata,
  output logic                            response_error,

  // control
  output logic [NUM_SOURCES-1:0]          mask,
  output logic [NUM_SOURCES-1:0]          port_mask,
  output logic                            window_write,
  output logic [CHUNK_WIDTH-1:0]          window_base,

  // status
  input  logic [CHUNK_WIDTH-1:0]          base,
  input  logic [WINDOW_INDEX_WIDTH:0]     skew_current,
  input  logic                            credit_stall,
  input  logic                            egress_stall,
  input  logic [NUM_SOURCES-1:0]          frame_error,
  input  logic [NUM_SOURCES-1:0]          window_error,
  input  logic [NUM_SOURCES-1:0]          duplicate_error,

  // idle terms
  input  logic [NUM_SOURCES-1:0]          port_busy,
  input  logic                            align_idle,
  input  logic                            xbar_idle,
  input  logic [NUM_BANKS-1:0]            bank_busy,
  input  logic                            egress_idle
);

  // Register map, word addresses
  localparam logic [9:0] ADDRESS_CTRL = 10'h000;
  localparam logic [9:0] ADDRESS_WINDOW = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_CLEAR = 10'h003;
  localparam logic [9:0] ADDRESS_SKEW = 10'h004;
  localparam logic [9:0] ADDRESS_STALL = 10'h005;
  localparam logic [9:0] ADDRESS_EGRESS_STALL = 10'h006;

  // Idle
  // Every term arrives one register late, so they still overlap as a chunk
  // moves from one unit to the next; only a new beat at a port is seen a
  // cycle or two late, and that races the APB access in any case.
  logic idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !(|port_busy) & align_idle & xbar_idle & !(|bank_busy) & egress_idle;
    end
  end

  // Decode
  logic select_ctrl;
  logic select_window;
  logic select_status;
  logic select_clear;
  logic select_skew;
  logic select_stall;
  logic select_egress_stall;
  logic mapped;
  logic read_only;
  logic ctrl_refused;
  logic window_refused;
  logic write_command;

  assign select_ctrl = (command_address == ADDRESS_CTRL);
  assign select_window = (command_address == ADDRESS_WINDOW);
  assign select_status = (command_address == ADDRESS_STATUS);
  assign select_clear = (command_address == ADDRESS_CLEAR);
  assign select_skew = (command_address == ADDRESS_SKEW);
  assign select_stall = (command_address == ADDRESS_STALL);
  assign select_egress_stall = (command_address == ADDRESS_EGRESS_STALL);
  assign mapped = select_ctrl | select_window | select_status | select_clear
                | select_skew | select_stall | select_egress_stall;
  assign read_only = select_skew | select_stall | select_egress_stall;

  // A mask bit may rise only while idle; clearing is always allowed
  assign ctrl_refused = select_ctrl & (|(command_wdata[NUM_SOURCES-1:0] & ~mask)) & !idle;
  assign window_refused = select_window & ((|mask) | !idle);

  assign response_error = !mapped | (command_write & (read_only | ctrl_refused | window_refused));
  assign write_command = command_valid & command_write;

  // CTRL
  logic mask_write;

  assign mask_write = write_command & select_ctrl & !ctrl_refused;

  // keep, as on the port copies below
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (mask_write) begin
      mask <= command_wdata[NUM_SOURCES-1:0];
    end
  end

  // Mask copies, one per source port
  // A port's bit gates each of its beats and clears its framing, which loads
  // many cells at the west and south edges, far from this block. Each port
  // gets its own copy, placed beside it and loaded by the same write, so a
  // clear still acts in one cycle. A copy has the same reset, enable and data
  // as its mask bit, and keep stops synthesis from merging the two.
  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_mask_copy
    logic enable;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
      end else if (mask_write) begin
        enable <= command_wdata[s];
      end
    end

    assign port_mask[s] = enable;
  end

  // The copies equal mask in every cycle once a reset has loaded both
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen) begin
      assert (port_mask == mask)
        else $error("mask copies %b differ from CTRL.MASK %b", port_mask, mask);
    end
  end

  // WINDOW, registered towards the alignment control and the egress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_write <= 1'b0;
    end else begin
      window_write <= write_command & select_window & !window_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (write_command && select_window) begin
      window_base <= command_wdata[CHUNK_WIDTH-1:0];
    end
  end

  // STATUS error flags, write one to clear
  logic [NUM_SOURCES-1:0] frame_flag;
  logic [NUM_SOURCES-1:0] window_flag;
  logic [NUM_SOURCES-1:0] duplicate_flag;
  logic                   status_clear;

  assign status_clear = write_command & select_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_flag <= '0;
      window_flag <= '0;
      duplicate_flag <= '0;
    end else if (status_clear) begin
      frame_flag <= (frame_flag & ~command_wdata[15:8]) | frame_error;
      window_flag <= (window_flag & ~command_wdata[23:16]) | window_error;
      duplicate_flag <= (duplicate_flag & ~command_wdata[31:24]) | duplicate_error;
    end else begin
      frame_flag <= frame_flag | frame_error;
      window_flag <= window_flag | window_error;
      duplicate_flag <= duplicate_flag | duplicate_error;
    end
  end

  // Counters, cleared through CLEAR
  // skew_max takes CURRENT one edge after it steps, so a read returns the
  // larger of the two as MAX to keep MAX at least CURRENT in every read.
  logic                        counter_clear;
  logic [WINDOW_INDEX_WIDTH:0] skew_max;
  logic [WINDOW_INDEX_WIDTH:0] skew_max_read;

  assign counter_clear = write_command & select_clear & command_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      skew_max <= '0;
    end else if (skew_current > skew_max) begin
      skew_max <= skew_current;
    end
  end

  assign skew_max_read = (skew_current > skew_max) ? skew_current : skew_max;

  // Saturating stall counters
  // Each counter is kept as two halves. The upper half steps on the edge
  // that wraps the lower half, flagged one cycle ahead, so no carry runs
  // through all 32 bits in one cycle.
  localparam int COUNTERS = 2;
  localparam int HALF = 16;
  localparam logic [HALF-1:0] NEARLY_FULL = {{(HALF-1){1'b1}}, 1'b0};

  logic [COUNTERS-1:0] count_event;
  logic [HALF-1:0]     count_low [COUNTERS];
  logic [HALF-1:0]     count_high [COUNTERS];
  logic [COUNTERS-1:0] low_full;
  logic [COUNTERS-1:0] saturated;

  assign count_event = {egress_stall, credit_stall};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n || counter_clear) begin
        count_low[c] <= '0;
        count_high[c] <= '0;
        low_full[c] <= 1'b0;
        saturated[c] <= 1'b0;
      end else if (count_event[c] && !saturated[c]) begin
        count_low[c] <= count_low[c] + 1'b1;
        low_full[c] <= (count_low[c] == NEARLY_FULL);
        saturated[c] <= (count_low[c] == NEARLY_FULL) & (count_high[c] == '1);
        if (low_full[c]) begin
          count_high[c] <= count_high[c] + 1'b1;
        end
      end
    end
  end

  // Read data
  always_comb begin
    response_rdata = '0;
    if (!command_write) begin
      case (1'b1)
        select_ctrl: response_rdata = 32'(mask);
        select_window: response_rdata = 32'(base);
        select_status: response_rdata = {duplicate_flag, window_flag, frame_flag, 7'b0, idle};
        select_skew: response_rdata = {16'(skew_max_read), 16'(skew_current)};
        select_stall: response_rdata = {count_high[0], count_low[0]};
        select_egress_stall: response_rdata = {count_high[1], count_low[1]};
        default: response_rdata = '0;
      endcase
    end
  end

endmodule
