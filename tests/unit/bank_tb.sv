// Unit testbench of cre_bank: writes chunks, reads them under a random go pattern and checks the result beats
module bank_tb;
  import cre_pkg::*;

  localparam int MAX_CHUNKS = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  wr_en = '0;
  logic [55:0] wr_addr = '0;
  logic [511:0] wr_data = '0;
  logic        ctl_start = 1'b0;
  logic [1:0]  ctl_slot = '0;
  logic [7:0]  ctl_mask = '0;
  logic        ctl_go = 1'b0;
  logic        ctl_busy;
  logic        out_valid;
  logic        out_last;
  logic [63:0] out_data;
  logic [3:0]  scan_out;

  logic [63:0] data_mem [MAX_CHUNKS*32*8];
  logic [63:0] expect_mem [MAX_CHUNKS*32];
  logic [7:0]  mask_mem [MAX_CHUNKS];
  int chunks;
  int go_percent;
  int hazard;
  int hazard_at = -1;
  int cycle = 0;
  int beats = 0;
  int errors = 0;
  int first_start = -1;
  int first_out = -1;
  int last_out = -1;
  int latency;
  bit done = 1'b0;

  cre_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .ctl_start(ctl_start),
    .ctl_slot(ctl_slot),
    .ctl_mask(ctl_mask),
    .ctl_go(ctl_go),
    .ctl_busy(ctl_busy),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_data(out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  // The chunk after the one being read is written beside the read. With
  // +hazard=n, source 3 instead writes slot 1 once, n cycles into the read
  // of chunk 1, which the bank's slot assertions must catch.
  task automatic write_chunk(int c);
    for (int b = 0; b < 32; b++) begin
      @(posedge clk);
      wr_en <= 8'hFF;
      for (int s = 0; s < 8; s++) begin
        wr_addr[s*7 +: 7] <= {2'(c % 4), 5'(b)};
        wr_data[s*64 +: 64] <= data_mem[(c*32 + b)*8 + s];
      end
      if (cycle == hazard_at) begin
        wr_addr[3*7 +: 7] <= {2'd1, 5'd3};
      end
    end
  endtask

  task automatic run_chunk(int c);
    int steps = 0;
    bit go;
    while (steps < STEPS) begin
      @(posedge clk);
      go = ($urandom_range(99) < go_percent);
      ctl_go <= go;
      ctl_start <= go && steps == 0;
      ctl_slot <= 2'(c % 4);
      ctl_mask <= mask_mem[c];
      if (go) begin
        steps++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("chunks=%d", chunks)) begin
      $fatal(1, "no +chunks");
    end
    if (!$value$plusargs("go=%d", go_percent)) begin
      go_percent = 100;
    end
    if (!$value$plusargs("hazard=%d", hazard)) begin
      hazard = 0;
    end
    $readmemh("data.hex", data_mem, 0, chunks*32*8 - 1);
    $readmemh("expect.hex", expect_mem, 0, chunks*32 - 1);
    $readmemh("mask.hex", mask_mem, 0, chunks - 1);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if ((^{ctl_busy, out_valid, out_last, scan_out}) === 1'bx) begin
      errors++;
      $display("control output unknown after reset: busy %b valid %b last %b scan %b", ctl_busy, out_valid, out_last, scan_out);
    end
    write_chunk(0);
    @(posedge clk);
    wr_en <= '0;
    repeat (2) @(posedge clk);
    for (int c = 0; c < chunks; c++) begin
      if (hazard != 0 && c == 1) begin
        hazard_at = cycle + hazard;
      end
      if (c + 1 < chunks) begin
        fork
          run_chunk(c);
          write_chunk(c + 1);
        join
      end else begin
        fork
          run_chunk(c);
          begin
            @(posedge clk);
            wr_en <= '0;
          end
        join
      end
    end
    @(posedge clk);
    ctl_go <= 1'b0;
    ctl_start <= 1'b0;
    repeat (BANK_LATENCY + 5) @(posedge clk);
    done = 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ctl_start && first_start < 0) begin
      first_start = cycle;
    end
    if (out_valid) begin
      if (first_out < 0) begin
        first_out = cycle;
      end
      last_out = cycle;
      if (out_data !== expect_mem[beats]) begin
        errors++;
        if (errors < 10) begin
          $display("beat %0d: got %h expected %h", beats, out_data, expect_mem[beats]);
        end
      end
      if (out_last !== (beats % 32 == 31)) begin
        errors++;
        $display("beat %0d: out_last %b", beats, out_last);
      end
      beats++;
    end
    if (done) begin
      if (ctl_busy !== 1'b0) begin
        errors++;
        $display("ctl_busy still high at the end");
      end
      if (beats != chunks * 32) begin
        errors++;
      end
      // Edges from the one that samples the start to the one that raises
      // out_valid, both counted
      latency = first_out - first_start;
      $display("start-to-first-result latency %0d cycles", latency);
      if (go_percent == 100 && latency != BANK_FIRST_BEAT) begin
        errors++;
        $display("latency differs from BANK_FIRST_BEAT %0d", BANK_FIRST_BEAT);
      end
      if (go_percent == 100 && last_out - first_out != (chunks * 32 - 1) * HOLD_STEPS) begin
        errors++;
        $display("result beats spread over %0d cycles", last_out - first_out + 1);
      end
      if (errors == 0) begin
        $display("PASS bank: LANES %0d, %0d beats, %0d chunks", LANES, beats, chunks);
      end else begin
        $display("FAIL bank: LANES %0d, %0d errors, %0d of %0d beats", LANES, errors, beats, chunks * 32);
      end
      $finish;
    end
  end
endmodule
