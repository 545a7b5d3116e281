`timescale 1ns / 1ps

// Four-state check of cre_top: no control output unknown after both resets
module four_state_tb;

  // Minimum reset lengths of the specification
  localparam real CORE_RESET_NS = 56.0;
  localparam real APB_RESET_NS = 44.0;

  localparam int IDLE_CYCLES = 200;
  localparam int APB_TIMEOUT_PCLK = 400;
  localparam int REPORT_LIMIT = 10;

  // Clocks
  // pclk starts out of phase with clk, as it would on silicon.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // Inputs, all low
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [7:0]   src_valid = '0;
  logic [511:0] src_data = '0;
  logic [127:0] src_chunk = '0;
  logic [7:0]   src_last = '0;
  logic         egr_ready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;

  // Outputs
  logic [7:0]  src_credit;
  logic [7:0]  src_active;
  logic        egr_valid;
  logic [63:0] egr_data;
  logic        egr_last;
  logic [15:0] egr_chunk;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [8:0]  scan_out;

  cre_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .src_valid   (src_valid),
    .src_data    (src_data),
    .src_chunk   (src_chunk),
    .src_last    (src_last),
    .src_credit  (src_credit),
    .src_active  (src_active),
    .egr_valid   (egr_valid),
    .egr_data    (egr_data),
    .egr_last    (egr_last),
    .egr_chunk   (egr_chunk),
    .egr_ready   (egr_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Unknown counts per output
  localparam int SIGNALS = 8;
  string names [SIGNALS];
  int unknown_count [SIGNALS];
  int sample_count [SIGNALS];
  int reported = 0;
  bit checking = 1'b0;
  int apb_reads = 0;
  bit apb_timeout = 1'b0;

  task automatic sample(int index, logic unknown);
    sample_count[index]++;
    if (unknown) begin
      unknown_count[index]++;
      if (reported < REPORT_LIMIT) begin
        $display("X at %0.3f ns: %s", $realtime, names[index]);
        reported++;
      end
    end
  endtask

  // Core outputs at mid-cycle of clk
  always @(negedge clk) begin
    if (checking) begin
      sample(0, $isunknown(src_credit));
      sample(1, $isunknown(src_active));
      sample(2, $isunknown(egr_valid));
      sample(3, $isunknown(egr_last));
      sample(4, $isunknown(egr_chunk));
    end
  end

  // APB outputs at mid-cycle of pclk
  always @(negedge pclk) begin
    if (checking) begin
      sample(5, $isunknown(apb_pready));
      sample(6, $isunknown(apb_pslverr));
      if (apb_pready === 1'b1) begin
        sample(7, $isunknown(apb_prdata));
      end
    end
  end

  // One APB read, held until pready
  task automatic apb_read(logic [11:0] address);
    int waited = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT_PCLK);
    if (apb_pready !== 1'b1) begin
      $display("APB read of 0x%03h got no pready in %0d pclk cycles", address, APB_TIMEOUT_PCLK);
      apb_timeout = 1'b1;
    end else begin
      apb_reads++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr <= '0;
  endtask

  initial begin
    names[0] = "src_credit";
    names[1] = "src_active";
    names[2] = "egr_valid";
    names[3] = "egr_last";
    names[4] = "egr_chunk";
    names[5] = "apb_pready";
    names[6] = "apb_pslverr";
    names[7] = "apb_prdata(ready)";
  end

  // Resets at their minimum length, released apart
  initial begin
    fork
      #(APB_RESET_NS) presetn = 1'b1;
      #(CORE_RESET_NS) rst_n = 1'b1;
    join
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);

    // Every register, and one unmapped address, read after reset. STATUS.IDLE
    // shows the banks' busy flags, so an unknown bank state reaches prdata.
    for (int offset = 0; offset <= 'h20; offset += 4) begin
      apb_read(offset[11:0]);
    end
    repeat (20) @(posedge clk);
    checking = 1'b0;
    finish_report();
  end

  // Watchdog
  initial begin
    #20000;
    $display("four_state_tb: time-out at %0.3f ns", $realtime);
    $display("four_state_tb: FAIL");
    $finish;
  end

  task automatic finish_report();
    int failures = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      $display("RESULT %-18s samples %6d unknown %6d", names[index], sample_count[index], unknown_count[index]);
      failures += unknown_count[index];
      if (sample_count[index] == 0) begin
        failures++;
      end
    end
    if (apb_timeout || apb_reads != 9) begin
      failures++;
    end
    $display("four_state_tb: apb reads %0d of 9", apb_reads);
    $display("four_state_tb: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

endmodule
