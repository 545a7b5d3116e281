`timescale 1ns / 1ps

// SKEW of cre_top with each enabled source in turn the only one behind and then the only one ahead of the
// others, under the masks 0xFF, 0xF0 and 0x0F. The spread is taken in a tree of compares, two sources, then
// four, then eight; with every source in turn the least and the most advanced one, each compare of the tree
// has to pass either of its inputs to give the expected CURRENT and MAX.
module cre_skew_tb;

  localparam int SOURCES = 8;
  localparam int BEATS = 32;
  localparam int WINDOW = 32;
  localparam int BEHIND = 3;
  localparam int AHEAD = 5;
  localparam int SETTLE_CLK = 30;
  localparam int TIMEOUT_CLK = 20000;
  localparam int APB_TIMEOUT_PCLK = 400;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CLEAR = 12'h00C;
  localparam logic [11:0] ADDR_SKEW = 12'h010;

  // Clocks: clk from +period_ns, pclk at 10 ns out of phase with clk
  real clk_period = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // Ports
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [7:0] src_valid = '0;
  logic [511:0] src_data = '0;
  logic [127:0] src_chunk = '0;
  logic [7:0] src_last = '0;
  wire [7:0] src_credit;
  wire [7:0] src_active;
  wire egr_valid;
  wire [63:0] egr_data;
  wire egr_last;
  wire [15:0] egr_chunk;
  logic egr_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  cre_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .src_valid(src_valid),
    .src_data(src_data),
    .src_chunk(src_chunk),
    .src_last(src_last),
    .src_credit(src_credit),
    .src_active(src_active),
    .egr_valid(egr_valid),
    .egr_data(egr_data),
    .egr_last(egr_last),
    .egr_chunk(egr_chunk),
    .egr_ready(egr_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
    $error("%s", message);
  endfunction

  // Sources: each sends chunks todo_next up to todo_end, one per credit, 32 contiguous beats each. Outputs
  // are sampled and inputs driven on the falling edge of clk.
  int todo_next[SOURCES];
  int todo_end[SOURCES];
  int credits[SOURCES];
  bit sending[SOURCES];
  int beat[SOURCES];
  int position[SOURCES];
  bit hold[SOURCES];

  // Egress: egr_ready stays high; chunks must leave in window order
  int egress_position = 0;
  int egress_beat = 0;
  int egress_chunks = 0;

  always @(negedge clk) begin
    logic [7:0] valid;
    logic [511:0] data;
    logic [127:0] chunk;
    logic [7:0] last;
    cycle++;
    valid = '0;
    data = '0;
    chunk = '0;
    last = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (!src_active[s]) begin
        credits[s] = 0;
        if (sending[s] || todo_next[s] < todo_end[s]) fail($sformatf("source %0d lost src_active with chunks to send", s));
        continue;
      end
      if (src_credit[s]) begin
        credits[s]++;
        if (credits[s] > WINDOW) fail($sformatf("source %0d holds %0d credits", s, credits[s]));
      end
      if (!sending[s] && !hold[s] && credits[s] > 0 && todo_next[s] < todo_end[s]) begin
        position[s] = todo_next[s];
        todo_next[s]++;
        credits[s]--;
        sending[s] = 1;
        beat[s] = 0;
      end
      if (sending[s]) begin
        valid[s] = 1'b1;
        data[s*64 +: 64] = {16'h3F80, 8'(s), 8'(beat[s]), 16'h3F80, 16'(position[s])};
        chunk[s*16 +: 16] = beat[s] == 0 ? 16'(position[s]) : 16'h0;
        last[s] = beat[s] == BEATS - 1;
        beat[s]++;
        if (beat[s] == BEATS) sending[s] = 0;
      end
    end
    src_valid <= valid;
    src_data <= data;
    src_chunk <= chunk;
    src_last <= last;

    if (rst_n && egr_valid && egr_ready) begin
      if (egr_chunk !== 16'(egress_position))
        fail($sformatf("egress chunk %0d, expected %0d", egr_chunk, egress_position));
      if (egr_last !== (egress_beat == BEATS - 1))
        fail($sformatf("egr_last %b on beat %0d of chunk %0d", egr_last, egress_beat, egress_position));
      egress_beat++;
      if (egress_beat == BEATS) begin
        egress_beat = 0;
        egress_position++;
        egress_chunks++;
      end
    end
  end

  // APB master: setup on a falling pclk edge, access on the next, response sampled mid-cycle
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waited < APB_TIMEOUT_PCLK) begin
      @(negedge pclk);
      waited++;
    end
    if (apb_pready !== 1'b1) fail($sformatf("APB access to %h got no pready", address));
    error = apb_pslverr;
    rdata = apb_prdata;
    @(posedge pclk);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error) fail($sformatf("APB write %h to %h ended in pslverr", data, address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error) fail($sformatf("APB read of %h ended in pslverr", address));
  endtask

  // Reads shortly after the core reset may still meet it and end in pslverr
  task automatic wait_out_of_reset();
    logic [31:0] data;
    bit error = 1;
    for (int i = 0; i < 20 && error; i++) apb_access(1'b0, ADDR_STATUS, '0, data, error);
    if (error) fail("STATUS still answers pslverr long after reset");
  endtask

  task automatic expect_skew(logic [15:0] current, logic [15:0] max, string what);
    logic [31:0] data;
    apb_read(ADDR_SKEW, data);
    if (data !== {max, current})
      fail($sformatf("SKEW %h %s, expected MAX %0d and CURRENT %0d", data, what, max, current));
  endtask

  task automatic wait_clk(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_sent();
    bit done = 0;
    for (int i = 0; i < TIMEOUT_CLK && !done; i++) begin
      @(negedge clk);
      done = 1;
      for (int s = 0; s < SOURCES; s++) if (!hold[s] && (sending[s] || todo_next[s] < todo_end[s])) done = 0;
    end
    if (!done) fail("sources did not send their chunks");
  endtask

  task automatic wait_egress(int chunks);
    for (int i = 0; i < TIMEOUT_CLK && egress_chunks < chunks; i++) @(negedge clk);
    if (egress_chunks < chunks) fail($sformatf("egress reached %0d chunks, expected %0d", egress_chunks, chunks));
  endtask

  task automatic wait_idle();
    logic [31:0] status = '0;
    for (int i = 0; i < 400 && !status[0]; i++) apb_read(ADDR_STATUS, status);
    if (!status[0]) fail("engine never became idle");
  endtask

  task automatic wait_credits(logic [7:0] mask);
    bit full = 0;
    for (int i = 0; i < 400 && !full; i++) begin
      @(negedge clk);
      full = 1;
      for (int s = 0; s < SOURCES; s++) if (mask[s] && credits[s] != WINDOW) full = 0;
    end
    if (!full) fail($sformatf("enabled sources of mask %h did not get %0d credits", mask, WINDOW));
  endtask

  function automatic void queue_chunks(logic [7:0] which, int from, int count);
    for (int s = 0; s < SOURCES; s++) begin
      if (which[s]) begin
        todo_next[s] = from;
        todo_end[s] = from + count;
      end
    end
  endfunction

  // Source t alone behind, then alone ahead, of the other enabled sources
  task automatic one_source(logic [7:0] mask, int t);
    logic [7:0] others = mask & ~(8'h1 << t);
    int base;

    apb_write(ADDR_CLEAR, 1);
    base = egress_position;
    hold[t] = 1;
    queue_chunks(mask, base, BEHIND);
    wait_sent();
    wait_clk(SETTLE_CLK);
    expect_skew(BEHIND, BEHIND, $sformatf("with source %0d behind the others of mask %h", t, mask));
    hold[t] = 0;
    wait_egress(egress_chunks + BEHIND);
    wait_idle();
    expect_skew(0, BEHIND, $sformatf("after source %0d caught up under mask %h", t, mask));

    apb_write(ADDR_CLEAR, 1);
    base = egress_position;
    for (int s = 0; s < SOURCES; s++) hold[s] = others[s];
    queue_chunks(mask, base, AHEAD);
    wait_sent();
    wait_clk(SETTLE_CLK);
    expect_skew(AHEAD, AHEAD, $sformatf("with source %0d ahead of the others of mask %h", t, mask));
    for (int s = 0; s < SOURCES; s++) hold[s] = 0;
    wait_egress(egress_chunks + AHEAD);
    wait_idle();
    expect_skew(0, AHEAD, $sformatf("after the others caught up with source %0d under mask %h", t, mask));
  endtask

  // Watchdog
  initial begin
    #(2000.0 * 1000.0);
    fail("watchdog: run still going after 2000 us");
    $finish;
  end

  initial begin
    logic [7:0] masks[3];
    masks[0] = 8'hFF;
    masks[1] = 8'hF0;
    masks[2] = 8'h0F;
    for (int s = 0; s < SOURCES; s++) begin
      credits[s] = 0;
      sending[s] = 0;
      hold[s] = 0;
      todo_next[s] = 0;
      todo_end[s] = 0;
    end

    // both resets for 200 ns, released apart
    #200.0;
    presetn = 1'b1;
    #13.7;
    rst_n = 1'b1;
    wait_out_of_reset();
    wait_idle();
    expect_skew(0, 0, "after reset");

    foreach (masks[m]) begin
      wait_idle();
      apb_write(ADDR_CTRL, {24'd0, masks[m]});
      wait_credits(masks[m]);
      for (int t = 0; t < SOURCES; t++) if (masks[m][t]) one_source(masks[m], t);
    end
    $display("SKEW checked with each source alone behind and alone ahead, %0d chunks out", egress_chunks);

    apb_write(ADDR_CTRL, 0);
    apb_write(ADDR_CLEAR, 1);
    wait_clk(SETTLE_CLK);
    expect_skew(0, 0, "with every source disabled");

    wait_clk(20);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
