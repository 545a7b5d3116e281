`timescale 1ns / 1ps

// Self-checking top-level testbench of cre_top, one scenario per +test=NAME
module cre_top_tb;

  // Minimum reset lengths
  localparam int CORE_RESET_PCLK = 4;
  localparam int CORE_RESET_CLK = 16;
  localparam int APB_RESET_PCLK = 4;
  localparam int APB_RESET_CLK = 4;

  localparam int SOURCES = 8;
  localparam int BEATS = 32;
  localparam int WINDOW = 32;
  localparam int ELEMENTS = 4;
  localparam int NUM_BANKS = 8;
  localparam string VECTOR_FILE = "tests/cases/reduce_vectors.hex";

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_WINDOW = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CLEAR = 12'h00C;
  localparam logic [11:0] ADDR_SKEW = 12'h010;
  localparam logic [11:0] ADDR_STALL = 12'h014;
  localparam logic [11:0] ADDR_EGRESS_STALL = 12'h018;

  localparam int APB_TIMEOUT_PCLK = 400;

  // STALL against the cycles seen at the ports, for one stretch without credit
  localparam int STALL_SLACK = 4;

  // Chunks by which one source trails or leads the others in the SKEW cases
  localparam int SKEW_BEHIND = 3;
  localparam int SKEW_AHEAD = 5;

  // Clocks
  real clk_period = 1.0;
  real pclk_period = 10.0;
  real func_clk_period = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  int seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    func_clk_period = clk_period;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk starts at a phase taken from the seed, never on a clk edge
  initial begin
    int phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(1.0 + 0.217 + (phase_seed % 7) * 1.131);
    forever #(pclk_period / 2.0) pclk = ~pclk;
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
  logic egr_ready = 1'b0;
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

  // Failure reporting
  longint cycle = 0;
  int errors = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (test %s, cycle %0d, %0t)", message, test_name, cycle, $realtime);
    $error("%s", message);
  endfunction

  // Reduction, from the numeric rules of the interface
  function automatic logic [15:0] reduce_elements(logic [127:0] inputs, logic [7:0] mask);
    logic [15:0] x;
    bit any_nan = 0;
    bit pos_inf = 0;
    bit neg_inf = 0;
    int emax = 0;
    int total = 0;
    int term;
    int shift;
    int magnitude;
    int p;
    int kept;
    int exponent;
    bit sign;
    bit guard;
    bit sticky;

    for (int s = 0; s < SOURCES; s++) begin
      x = inputs[s*16 +: 16];
      if (mask[s] && x[14:7] == 8'hFF) begin
        if (x[6:0] != 0) any_nan = 1;
        else if (x[15]) neg_inf = 1;
        else pos_inf = 1;
      end
      if (mask[s] && x[14:7] != 0 && int'(x[14:7]) > emax) emax = int'(x[14:7]);
    end
    if (any_nan || (pos_inf && neg_inf)) return 16'h7FC0;
    if (pos_inf) return 16'h7F80;
    if (neg_inf) return 16'hFF80;
    if (emax == 0) return 16'h0000;

    for (int s = 0; s < SOURCES; s++) begin
      x = inputs[s*16 +: 16];
      if (mask[s] && x[14:7] != 0) begin
        shift = emax - int'(x[14:7]);
        term = shift < 24 ? ((128 + int'(x[6:0])) << 16) >> shift : 0;
        total += x[15] ? -term : term;
      end
    end
    if (total == 0) return 16'h0000;

    sign = total < 0;
    magnitude = sign ? -total : total;
    p = 30;
    while (magnitude[p] == 1'b0) p--;
    if (p >= 8) begin
      kept = magnitude >> (p - 7);
      guard = magnitude[p-8];
      sticky = (magnitude & ((1 << (p - 8)) - 1)) != 0;
      if (guard && (sticky || kept[0])) kept++;
    end else begin
      kept = magnitude << (7 - p);
    end
    exponent = emax + p - 23;
    if (kept == 256) begin
      kept = 128;
      exponent++;
    end
    if (exponent >= 255) return sign ? 16'hFF80 : 16'h7F80;
    if (exponent <= 0) return {sign, 15'd0};
    return {sign, exponent[7:0], kept[6:0]};
  endfunction

  function automatic logic [63:0] reduce_beat(logic [511:0] beats, logic [7:0] mask);
    logic [127:0] inputs;
    logic [63:0] result;
    for (int e = 0; e < ELEMENTS; e++) begin
      for (int s = 0; s < SOURCES; s++) inputs[s*16 +: 16] = beats[s*64 + e*16 +: 16];
      result[e*16 +: 16] = reduce_elements(inputs, mask);
    end
    return result;
  endfunction

  // Reference vectors
  typedef struct {
    logic [127:0] inputs;
    logic [7:0] mask;
    logic [15:0] expected;
  } vector_t;

  vector_t vectors[$];

  task automatic load_vectors();
    int fd;
    int line_number = 0;
    int fields;
    string line;
    logic [15:0] x[8];
    logic [15:0] mask;
    logic [15:0] expected;
    vector_t v;

    fd = $fopen(VECTOR_FILE, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", VECTOR_FILE));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      line_number++;
      if (line.len() == 0 || line == "\n") continue;
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h",
                       x[0], x[1], x[2], x[3], x[4], x[5], x[6], x[7], mask, expected);
      if (fields != 10) begin
        fail($sformatf("%s line %0d not understood", VECTOR_FILE, line_number));
        continue;
      end
      for (int s = 0; s < SOURCES; s++) v.inputs[s*16 +: 16] = x[s];
      v.mask = mask[7:0];
      v.expected = expected;
      vectors.push_back(v);
    end
    $fclose(fd);
    if (vectors.size() < 1000) fail($sformatf("%s holds only %0d vectors", VECTOR_FILE, vectors.size()));
  endtask

  task automatic check_vectors();
    logic [15:0] got;
    foreach (vectors[i]) begin
      got = reduce_elements(vectors[i].inputs, vectors[i].mask);
      if (got !== vectors[i].expected)
        fail($sformatf("bench reduction of vector %0d (%h mask %h) gives %h, file says %h",
                       i, vectors[i].inputs, vectors[i].mask, got, vectors[i].expected));
    end
    $display("bench reduction matches %0d reference vectors", vectors.size());
  endtask

  // Source data
  int tag_counter = 1;
  logic [63:0] custom_beats[longint];

  function automatic int new_tag();
    tag_counter++;
    return tag_counter;
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] x);
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  // Mostly normal values within 32 binades, so that most terms survive alignment
  function automatic logic [15:0] shape_element(logic [15:0] r);
    if (r[14:10] == 5'd0) return {r[15], 15'd0};
    return {r[15], 8'd112 + {3'd0, r[12:8]}, r[6:0]};
  endfunction

  function automatic logic [63:0] beat_data(int tag, int beat);
    longint index = longint'(tag) * BEATS + beat;
    logic [63:0] raw;
    logic [63:0] data;
    if (custom_beats.exists(index)) return custom_beats[index];
    raw = mix64({32'(seed), 32'(index)});
    for (int e = 0; e < ELEMENTS; e++) data[e*16 +: 16] = shape_element(raw[e*16 +: 16]);
    return data;
  endfunction

  function automatic longint key(int s, int position);
    return longint'(position) * SOURCES + s;
  endfunction

  // Source model
  typedef enum int {SEND_GOOD, SEND_DUPLICATE, SEND_OUTSIDE, SEND_SHORT, SEND_NO_LAST} send_kind_t;

  typedef struct {
    int position;
    send_kind_t kind;
    int length;
    int tag;
    bit either;
    bit forced;
  } send_t;

  send_t plan[SOURCES][$];
  int stream_next[SOURCES];
  int stream_end[SOURCES];
  bit stream_shuffle[SOURCES];
  bit stream_sent[longint];
  int accepted_tag[longint];
  int credits[SOURCES];
  bit paused[SOURCES];
  int gap_percent[SOURCES];
  bit sending[SOURCES];
  int send_beat[SOURCES];
  send_t current[SOURCES];
  int current_tag[SOURCES];
  longint sends_done[SOURCES];
  longint idle_credit_cycles = 0;
  longint credit_cycle[SOURCES];
  longint credit_idle_count[SOURCES];

  logic [7:0] frame_must = '0;
  logic [7:0] window_must = '0;
  logic [7:0] dup_must = '0;
  logic [7:0] dup_or_window = '0;

  logic [7:0] next_valid = '0;
  logic [511:0] next_data = '0;
  logic [127:0] next_chunk = '0;
  logic [7:0] next_last = '0;
  logic next_ready = 1'b0;

  int poke_remaining = 0;
  int poke_beat = 0;
  int poke_position = 0;

  bit checking = 0;
  logic [7:0] mask_now = '0;
  int core_reset_count = 0;

  function automatic void clear_source(int s);
    plan[s].delete();
    stream_next[s] = 0;
    stream_end[s] = 0;
    sending[s] = 0;
  endfunction

  function automatic void forget_source(int s);
    longint doomed[$];
    foreach (accepted_tag[k]) if (k % SOURCES == s) doomed.push_back(k);
    foreach (doomed[i]) accepted_tag.delete(doomed[i]);
  endfunction

  function automatic void start_stream(int s, int from, int count);
    for (int p = from; p < from + count; p++) stream_sent.delete(key(s, p));
    stream_next[s] = from;
    stream_end[s] = from + count;
  endfunction

  function automatic void start_streams(logic [7:0] mask, int from, int count);
    for (int s = 0; s < SOURCES; s++) if (mask[s]) start_stream(s, from, count);
  endfunction

  function automatic void plan_good(int s, int position, int tag = 0);
    send_t send;
    send.position = position;
    send.kind = SEND_GOOD;
    send.length = BEATS;
    send.tag = tag;
    send.either = 0;
    send.forced = 0;
    plan[s].push_back(send);
  endfunction

  // A forced send goes out even when the source holds no credit
  function automatic void plan_bad(int s, int position, send_kind_t kind, int length = BEATS, bit either = 0,
                                   bit forced = 0);
    send_t send;
    send.position = position;
    send.kind = kind;
    send.length = length;
    send.tag = 0;
    send.either = either;
    send.forced = forced;
    plan[s].push_back(send);
  endfunction

  function automatic void skip_sent(int s);
    while (stream_next[s] < stream_end[s] && stream_sent.exists(key(s, stream_next[s]))) stream_next[s]++;
  endfunction

  function automatic bit next_send(int s, output send_t send);
    int choices[$];
    int position;
    if (plan[s].size() != 0) begin
      send = plan[s].pop_front();
      if (send.kind == SEND_GOOD) stream_sent[key(s, send.position)] = 1;
      return 1;
    end
    skip_sent(s);
    if (stream_next[s] >= stream_end[s]) return 0;
    position = stream_next[s];

    // The credits held cover the lowest unsent chunks of the window, so any of them may go first
    if (stream_shuffle[s]) begin
      for (int p = stream_next[s]; p < stream_end[s] && choices.size() < credits[s]; p++)
        if (!stream_sent.exists(key(s, p))) choices.push_back(p);
      position = choices[$urandom_range(choices.size() - 1)];
    end
    stream_sent[key(s, position)] = 1;
    send.position = position;
    send.kind = SEND_GOOD;
    send.length = BEATS;
    send.tag = 0;
    send.either = 0;
    send.forced = 0;
    return 1;
  endfunction

  function automatic void abort_send(int s);
    sending[s] = 0;
    if (current[s].kind == SEND_GOOD) begin
      stream_sent.delete(key(s, current[s].position));
      if (current[s].position < stream_next[s]) stream_next[s] = current[s].position;
    end
  endfunction

  function automatic void note_expected_error(int s, send_t send);
    case (send.kind)
      SEND_DUPLICATE: if (send.either) dup_or_window[s] = 1; else dup_must[s] = 1;
      SEND_OUTSIDE: window_must[s] = 1;
      SEND_SHORT, SEND_NO_LAST: frame_must[s] = 1;
      default: ;
    endcase
  endfunction

  function automatic void drive_beat(int s);
    int last_beat = current[s].kind == SEND_SHORT ? current[s].length - 1 : BEATS - 1;
    next_valid[s] = 1;
    next_data[s*64 +: 64] = beat_data(current_tag[s], send_beat[s]);
    if (send_beat[s] == 0) next_chunk[s*16 +: 16] = current[s].position[15:0];
    next_last[s] = current[s].kind == SEND_NO_LAST ? 1'b0 : send_beat[s] == last_beat;
    if (send_beat[s] == last_beat) begin
      sending[s] = 0;
      sends_done[s]++;
      if (current[s].kind == SEND_GOOD) accepted_tag[key(s, current[s].position)] = current_tag[s];
    end else begin
      send_beat[s]++;
    end
  endfunction

  function automatic void step_source(int s);
    send_t send;
    next_valid[s] = 1'b0;
    next_last[s] = 1'($urandom);
    next_data[s*64 +: 64] = {$urandom, $urandom};
    next_chunk[s*16 +: 16] = 16'($urandom);

    if (src_credit[s]) begin
      if (!src_active[s]) begin
        if (checking) fail($sformatf("src_credit[%0d] high while src_active is low", s));
      end else begin
        credits[s]++;
        credit_cycle[s] = cycle;
        credit_idle_count[s] = idle_credit_cycles;
        if (checking && credits[s] > WINDOW) fail($sformatf("source %0d holds %0d credits", s, credits[s]));
      end
    end
    if (!src_active[s]) begin
      if (sending[s]) abort_send(s);
      credits[s] = 0;
      return;
    end

    if (!sending[s]) begin
      if (paused[s]) return;
      if (credits[s] <= 0 && !(plan[s].size() != 0 && plan[s][0].forced)) return;
      if (gap_percent[s] != 0 && $urandom_range(99) < gap_percent[s]) return;
      if (!next_send(s, send)) return;
      current[s] = send;
      credits[s]--;
      sending[s] = 1;
      send_beat[s] = 0;
      current_tag[s] = send.tag != 0 ? send.tag : new_tag();
      note_expected_error(s, send);
    end
    drive_beat(s);
  endfunction

  // Beats presented regardless of src_active; a beat like this must be ignored while the source is inactive
  function automatic void poke_beat_drive();
    next_valid = '1;
    for (int s = 0; s < SOURCES; s++) begin
      next_data[s*64 +: 64] = {$urandom, $urandom};
      next_chunk[s*16 +: 16] = poke_beat == 0 ? 16'(poke_position) : 16'($urandom);
      next_last[s] = poke_beat == BEATS - 1;
    end
    poke_beat++;
    poke_remaining--;
  endfunction

  task automatic poke_now(int position);
    poke_position = position;
    poke_beat = 0;
    poke_remaining = BEATS;
    poke_beat_drive();
    src_valid = next_valid;
    src_data = next_data;
    src_chunk = next_chunk;
    src_last = next_last;
  endtask

  // Egress model
  typedef struct {
    int position;
    int beat;
    int length;
  } stall_t;

  int egress_position = 0;
  int egress_beat = 0;
  int egress_chunks = 0;
  bit egress_armed = 0;
  logic [7:0] mask_history[$];
  int mask_pointer = 0;
  bit candidate[$];
  bit held_valid = 0;
  logic [63:0] held_data = '0;
  logic held_last = 0;
  logic [15:0] held_chunk = '0;
  longint egress_stall_cycles = 0;
  stall_t stall_script[$];
  int stall_left = 0;
  int ready_percent = 100;

  function automatic bit chunk_complete(int position, logic [7:0] mask);
    for (int s = 0; s < SOURCES; s++)
      if (mask[s] && !accepted_tag.exists(key(s, position))) return 0;
    return 1;
  endfunction

  function automatic logic [63:0] expected_beat(int position, int beat, logic [7:0] mask);
    logic [511:0] beats = '0;
    for (int s = 0; s < SOURCES; s++)
      if (mask[s]) beats[s*64 +: 64] = beat_data(accepted_tag[key(s, position)], beat);
    return reduce_beat(beats, mask);
  endfunction

  function automatic void check_egress_beat();
    logic [63:0] expected;
    logic [63:0] first_expected = '0;
    logic [7:0] first_mask = '0;
    bit any = 0;
    bit matched = 0;

    if (egr_chunk !== egress_position[15:0])
      fail($sformatf("egress chunk %0d, expected %0d (beat %0d)", egr_chunk, egress_position[15:0], egress_beat));
    if (egr_last !== (egress_beat == BEATS - 1))
      fail($sformatf("egr_last %0b on beat %0d of chunk %0d", egr_last, egress_beat, egress_position[15:0]));

    if (egress_beat == 0) begin
      candidate.delete();
      foreach (mask_history[i])
        candidate.push_back(i >= mask_pointer && mask_history[i] != 0 && chunk_complete(egress_position, mask_history[i]));
    end
    foreach (candidate[i]) begin
      if (!candidate[i]) continue;
      expected = expected_beat(egress_position, egress_beat, mask_history[i]);
      if (!any) begin
        first_expected = expected;
        first_mask = mask_history[i];
        any = 1;
      end
      if (expected === egr_data) matched = 1;
      else candidate[i] = 0;
    end
    if (!any)
      fail($sformatf("egress beat %0d of chunk %0d (%h) while no such chunk can be complete",
                     egress_beat, egress_position[15:0], egr_data));
    else if (!matched)
      fail($sformatf("egress chunk %0d beat %0d: %h, expected %h (mask %h)",
                     egress_position[15:0], egress_beat, egr_data, first_expected, first_mask));

    if (egress_beat == BEATS - 1) begin
      foreach (candidate[i]) if (candidate[i]) begin
        mask_pointer = i;
        break;
      end
      egress_chunks++;
      egress_position++;
      egress_beat = 0;
    end else begin
      egress_beat++;
    end
  endfunction

  function automatic void monitor_egress();
    if (!egress_armed || !rst_n) begin
      held_valid = 0;
      return;
    end
    if (held_valid) begin
      if (egr_valid !== 1'b1) fail("egr_valid fell while egr_ready was low");
      else if (egr_data !== held_data || egr_last !== held_last || egr_chunk !== held_chunk)
        fail("egress beat changed while egr_ready was low");
    end
    held_valid = egr_valid && !egr_ready;
    held_data = egr_data;
    held_last = egr_last;
    held_chunk = egr_chunk;
    if (egr_valid && !egr_ready) egress_stall_cycles++;
    if (egr_valid && egr_ready) check_egress_beat();
  endfunction

  function automatic void step_ready();
    while (stall_script.size() != 0 &&
           (stall_script[0].position < egress_position ||
            (stall_script[0].position == egress_position && stall_script[0].beat < egress_beat)))
      void'(stall_script.pop_front());
    if (stall_left > 0) begin
      stall_left--;
      next_ready = 1'b0;
    end else if (stall_script.size() != 0 && stall_script[0].position == egress_position &&
                 stall_script[0].beat == egress_beat) begin
      stall_left = stall_script[0].length - 1;
      void'(stall_script.pop_front());
      next_ready = 1'b0;
    end else begin
      next_ready = ready_percent >= 100 ? 1'b1 : $urandom_range(99) < ready_percent;
    end
  endfunction

  // Throughput counters
  bit measuring = 0;
  longint ingress_count = 0;
  longint egress_count = 0;
  longint source0_count = 0;
  longint measured_cycles = 0;

  // Per-cycle bench model
  always @(posedge clk) begin
    cycle++;
    monitor_egress();
    if (measuring) begin
      ingress_count += $countones(src_valid & src_active);
      egress_count += egr_valid && egr_ready;
      source0_count += src_valid[0] && src_active[0];
      measured_cycles++;
    end
    if (checking && rst_n && (mask_now & src_active) != 0) begin
      for (int s = 0; s < SOURCES; s++)
        if (mask_now[s] && src_active[s] && credits[s] <= 0 && !src_credit[s]) begin
          idle_credit_cycles++;
          break;
        end
    end
    for (int s = 0; s < SOURCES; s++) step_source(s);
    if (poke_remaining > 0) poke_beat_drive();
    step_ready();
  end

  // Sources in inactive_poke present a one-beat chunk in every cycle in which their src_active is low
  logic [7:0] inactive_poke = '0;
  logic [15:0] inactive_position = '0;

  always @(negedge clk) begin
    logic [7:0] valid;
    logic [511:0] data;
    logic [127:0] chunk;
    logic [7:0] last;
    valid = next_valid;
    data = next_data;
    chunk = next_chunk;
    last = next_last;
    if (inactive_poke != 0) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (inactive_poke[s] && !src_active[s]) begin
          valid[s] = 1'b1;
          data[s*64 +: 64] = {$urandom, $urandom};
          chunk[s*16 +: 16] = inactive_position;
          last[s] = 1'b1;
        end
      end
    end
    src_valid <= valid;
    src_data <= data;
    src_chunk <= chunk;
    src_last <= last;
    egr_ready <= next_ready;
  end

  // APB master
  realtime apb_done_time = 0;
  longint pclk_edges = 0;
  realtime pclk_rise_time = 0;
  longint apb_ready_edge = 0;

  always @(posedge pclk) begin
    pclk_edges++;
    pclk_rise_time = $realtime;
  end

  function automatic void apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endfunction

  // One process drives every access, so that each call site of apb_access stays small
  bit apb_write_request = 0;
  logic [11:0] apb_address_request = '0;
  logic [31:0] apb_wdata_request = '0;
  bit apb_immediate_request = 0;
  logic [31:0] apb_rdata_answer = '0;
  bit apb_error_answer = 0;
  bit apb_completed_answer = 0;
  bit apb_busy = 0;
  event apb_start;
  event apb_done;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit completed,
                            input bit immediate = 1'b0);
    while (apb_busy) @(apb_done);
    apb_busy = 1;
    apb_write_request = write;
    apb_address_request = address;
    apb_wdata_request = wdata;
    apb_immediate_request = immediate;
    -> apb_start;
    @(apb_done);
    rdata = apb_rdata_answer;
    error = apb_error_answer;
    completed = apb_completed_answer;
  endtask

  // pready and the response are sampled mid-cycle, where they are stable
  task automatic apb_serve();
    int waited = 0;
    apb_rdata_answer = '0;
    apb_error_answer = 1'b0;
    apb_completed_answer = 1'b0;
    if (!apb_immediate_request) @(negedge pclk or negedge presetn);
    if (!presetn) return;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_write_request;
    apb_paddr = apb_address_request;
    apb_pwdata = apb_wdata_request;
    @(posedge pclk or negedge presetn);
    if (!presetn) begin
      apb_idle();
      return;
    end
    @(negedge pclk or negedge presetn);
    if (!presetn) begin
      apb_idle();
      return;
    end
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk or negedge presetn);
      if (!presetn) begin
        apb_idle();
        return;
      end
      waited++;
      if (waited > APB_TIMEOUT_PCLK) begin
        fail($sformatf("APB access to %h got no pready in %0d pclk cycles", apb_address_request, APB_TIMEOUT_PCLK));
        apb_idle();
        return;
      end
    end
    apb_rdata_answer = apb_prdata;
    apb_error_answer = apb_pslverr;
    apb_ready_edge = pclk_edges;
    @(posedge pclk or negedge presetn);
    if (!presetn) begin
      apb_idle();
      return;
    end
    apb_completed_answer = 1'b1;
    apb_done_time = $realtime;
    @(negedge pclk or negedge presetn);
    apb_idle();
  endtask

  initial begin
    forever begin
      @(apb_start);
      apb_serve();
      apb_busy = 0;
      -> apb_done;
    end
  end

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] rdata;
    bit error;
    bit completed;
    apb_access(1, address, data, rdata, error, completed);
    if (!completed) fail($sformatf("APB write to %h did not complete", address));
    else if (error != expect_error)
      fail($sformatf("APB write %h to %h: pslverr %0b, expected %0b", data, address, error, expect_error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    bit completed;
    apb_access(0, address, 0, data, error, completed);
    if (!completed) fail($sformatf("APB read of %h did not complete", address));
    else if (error != expect_error)
      fail($sformatf("APB read of %h: pslverr %0b, expected %0b", address, error, expect_error));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, input logic [31:0] care = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & care) !== (expected & care))
      fail($sformatf("register %h reads %h, expected %h", address, data, expected & care));
  endtask

  // Register model
  task automatic write_mask(logic [7:0] mask, bit expect_error = 0);
    logic [7:0] old_mask = mask_now;
    int pending;
    mask_history.push_back(mask);
    pending = mask_history.size() - 1;
    apb_write(ADDR_CTRL, {24'd0, mask}, expect_error);
    if (expect_error) begin
      if (mask_pointer < pending && pending == mask_history.size() - 1) mask_history.delete(pending);
      return;
    end
    for (int s = 0; s < SOURCES; s++) begin
      if (old_mask[s] && !mask[s]) clear_source(s);
      if (!old_mask[s] && mask[s]) forget_source(s);
    end
    mask_now = mask;
  endtask

  task automatic write_window(int base, bit expect_error = 0);
    apb_write(ADDR_WINDOW, base, expect_error);
    if (expect_error) return;
    egress_position = base;
    egress_beat = 0;
    accepted_tag.delete();
    stream_sent.delete();
    for (int s = 0; s < SOURCES; s++) clear_source(s);
  endtask

  task automatic wait_idle(int polls = 400);
    logic [31:0] status;
    for (int i = 0; i < polls; i++) begin
      apb_read(ADDR_STATUS, status);
      if (status[0]) return;
    end
    fail("engine never became idle");
  endtask

  task automatic check_errors(bit clear = 1);
    logic [31:0] status;
    logic [7:0] frame;
    logic [7:0] window;
    logic [7:0] dup;
    apb_read(ADDR_STATUS, status);
    frame = status[15:8];
    window = status[23:16];
    dup = status[31:24];
    if (status[7:1] != 0) fail($sformatf("STATUS bits 7:1 read %h", status[7:1]));
    if (frame !== frame_must) fail($sformatf("FRAME_ERR %h, expected %h", frame, frame_must));
    if ((window & window_must) != window_must || (window & ~(window_must | dup_or_window)) != 0)
      fail($sformatf("WINDOW_ERR %h, expected %h (or also %h)", window, window_must, dup_or_window));
    if ((dup & dup_must) != dup_must || (dup & ~(dup_must | dup_or_window)) != 0)
      fail($sformatf("DUP_ERR %h, expected %h (or also %h)", dup, dup_must, dup_or_window));
    if (((window | dup) & dup_or_window) != dup_or_window)
      fail($sformatf("no DUP_ERR or WINDOW_ERR for sources %h", dup_or_window & ~(window | dup)));
    if (!clear) return;
    apb_write(ADDR_STATUS, status & 32'hFFFF_FF00);
    apb_expect(ADDR_STATUS, 0, 32'hFFFF_FF00);
    frame_must = '0;
    window_must = '0;
    dup_must = '0;
    dup_or_window = '0;
  endtask

  // Waits
  task automatic wait_clk(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_egress(int chunks, int timeout = 100000);
    for (int i = 0; i < timeout && egress_chunks < chunks; i++) @(posedge clk);
    if (egress_chunks < chunks) fail($sformatf("egress reached %0d chunks, expected %0d", egress_chunks, chunks));
  endtask

  function automatic bit sources_done();
    for (int s = 0; s < SOURCES; s++) begin
      if (sending[s] || plan[s].size() != 0) return 0;
      skip_sent(s);
      if (src_active[s] && !paused[s] && stream_next[s] < stream_end[s]) return 0;
    end
    return 1;
  endfunction

  task automatic wait_sources(int timeout = 100000);
    for (int i = 0; i < timeout && !sources_done(); i++) @(posedge clk);
    if (!sources_done()) begin
      for (int s = 0; s < SOURCES; s++)
        $display("source %0d: active %0b paused %0b credits %0d sending %0b plan %0d stream %0d..%0d",
                 s, src_active[s], paused[s], credits[s], sending[s], plan[s].size(), stream_next[s], stream_end[s]);
      fail("sources did not finish their chunks");
    end
  endtask

  task automatic wait_credits(int timeout = 400);
    bit full = 0;
    for (int i = 0; i < timeout && !full; i++) begin
      @(posedge clk);
      full = 1;
      for (int s = 0; s < SOURCES; s++) if (mask_now[s] && credits[s] != WINDOW) full = 0;
    end
    for (int s = 0; s < SOURCES; s++) begin
      if (mask_now[s] && credits[s] != WINDOW)
        fail($sformatf("source %0d holds %0d credits when idle, expected %0d", s, credits[s], WINDOW));
      if (!mask_now[s] && (src_active[s] || credits[s] != 0))
        fail($sformatf("disabled source %0d is active or holds credits", s));
    end
  endtask

  // All sources finished, every expected chunk left, the engine idle and every credit back
  task automatic quiesce(int chunks);
    wait_sources();
    wait_egress(chunks);
    wait_idle();
    wait_credits();
    wait_clk(40);
    if (egress_chunks != chunks) fail($sformatf("%0d chunks left the egress, expected %0d", egress_chunks, chunks));
    check_errors();
  endtask

  function automatic void release_sources(logic [7:0] mask = '1);
    for (int s = 0; s < SOURCES; s++) if (mask[s]) paused[s] = 0;
  endfunction

  function automatic void set_gaps(int percent);
    for (int s = 0; s < SOURCES; s++) gap_percent[s] = percent;
  endfunction

  // Resets
  function automatic real core_reset_ns();
    return CORE_RESET_PCLK * pclk_period + CORE_RESET_CLK * clk_period;
  endfunction

  function automatic real apb_reset_ns();
    return APB_RESET_PCLK * pclk_period + APB_RESET_CLK * clk_period;
  endfunction

  function automatic void note_core_reset();
    egress_armed = 0;
    held_valid = 0;
    stall_script.delete();
    stall_left = 0;
    for (int s = 0; s < SOURCES; s++) clear_source(s);
    accepted_tag.delete();
    stream_sent.delete();
    frame_must = '0;
    window_must = '0;
    dup_must = '0;
    dup_or_window = '0;
    mask_now = '0;
  endfunction

  function automatic void arm_egress();
    egress_position = 0;
    egress_beat = 0;
    mask_history.delete();
    mask_history.push_back(8'h00);
    mask_pointer = 0;
    egress_armed = 1;
  endfunction

  task automatic check_in_reset();
    if (src_active !== 8'h00) fail($sformatf("src_active %h at the end of a core reset", src_active));
    if (src_credit !== 8'h00) fail($sformatf("src_credit %h at the end of a core reset", src_credit));
    if (egr_valid !== 1'b0) fail("egr_valid high at the end of a core reset");
  endtask

  // pclk edges seen when rst_n last fell, and whether it fell too close to an edge to tell which side
  longint reset_pclk_edges = 0;
  bit reset_on_edge = 0;

  function automatic void note_reset_phase();
    realtime since = $realtime - pclk_rise_time;
    reset_pclk_edges = pclk_edges;
    reset_on_edge = since < 0.01 || since > pclk_period - 0.01;
  endfunction

  // The flag that rst_n sets passes two pclk edges, and the third ends the access, so an access answered on
  // the third edge after rst_n falls or later carries pslverr
  function automatic void check_reset_answer(bit error, string what);
    if (!reset_on_edge && !error && apb_ready_edge - reset_pclk_edges >= 3)
      fail($sformatf("%s answered without pslverr on pclk edge %0d after rst_n fell", what,
                     apb_ready_edge - reset_pclk_edges));
  endfunction

  // Asserts the chosen resets, each for its own length; returns when the last one is released
  task automatic pulse_resets(bit core, bit apb, real core_ns, real apb_ns, real core_delay = 0, real apb_delay = 0);
    fork
      if (core) begin
        #(core_delay);
        rst_n = 1'b0;
        note_reset_phase();
        core_reset_count++;
        note_core_reset();
        #(core_ns);
        check_in_reset();
        rst_n = 1'b1;
        arm_egress();
      end
      if (apb) begin
        #(apb_delay);
        presetn = 1'b0;
        apb_idle();
        #(apb_ns);
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
          fail($sformatf("apb_pready %b, apb_pslverr %b at the end of an APB reset", apb_pready, apb_pslverr));
        presetn = 1'b1;
      end
    join
  endtask

  // Reads after a core reset may still meet the reset and end in pslverr
  task automatic read_after_reset(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit completed;
    for (int i = 0; i < 20; i++) begin
      apb_access(0, address, 0, data, error, completed);
      if (completed && !error) return;
    end
    fail($sformatf("register %h still answers pslverr long after reset", address));
  endtask

  task automatic check_reset_values();
    logic [31:0] data;
    read_after_reset(ADDR_CTRL, data);
    if (data !== 0) fail($sformatf("CTRL %h after core reset", data));
    apb_expect(ADDR_WINDOW, 0);
    apb_expect(ADDR_STATUS, 32'h1);
    apb_expect(ADDR_CLEAR, 0);
    apb_expect(ADDR_SKEW, 0);
    apb_expect(ADDR_STALL, 0);
    apb_expect(ADDR_EGRESS_STALL, 0);
    if (src_active !== 8'h00) fail($sformatf("src_active %h after core reset", src_active));
  endtask

  // A short stream on all sources from the current window base
  task automatic short_traffic(int count);
    int first = egress_chunks;
    if (mask_now != 8'hFF) write_mask(8'hFF);
    start_streams(8'hFF, egress_position, count);
    release_sources();
    quiesce(first + count);
  endtask

  // Background register reads, stopped through a flag
  bit background_stop = 0;

  task automatic background_reads();
    logic [31:0] data;
    bit error;
    bit completed;
    logic [11:0] addresses[4] = '{ADDR_STATUS, ADDR_SKEW, ADDR_STALL, ADDR_CTRL};
    int resets_before;
    while (!background_stop) begin
      resets_before = core_reset_count;
      apb_access(0, addresses[$urandom_range(3)], 0, data, error, completed);
      if (completed && error && rst_n && core_reset_count == resets_before)
        fail("background register read ended in pslverr");
    end
  endtask

  // Scenarios

  task automatic test_workload();
    int skew[SOURCES] = '{0, 3, 1, 2, 3, 0, 2, 1};
    int window_cycles = 2400;
    write_mask(8'hFF);
    wait_credits();
    for (int s = 0; s < SOURCES; s++) paused[s] = 1;
    start_streams(8'hFF, 0, 120);
    for (int step = 0; step < 4; step++) begin
      for (int s = 0; s < SOURCES; s++) if (skew[s] == step) paused[s] = 0;
      wait_clk(BEATS);
    end

    wait_egress(6);
    measuring = 1;
    wait_clk(window_cycles);
    measuring = 0;
    $display("FIGURE egress_beats_per_kcycle %0d", egress_count * 1000 / measured_cycles);
    $display("FIGURE ingress_beats_per_kcycle %0d", ingress_count * 1000 / measured_cycles);
    if (egress_count == 0) fail("no egress beat in the measurement window");
    quiesce(120);
  endtask

  // The two largest exponents on every ordered pair of sources, one below the other, with a guard term and a
  // sticky term at the bottom of the field. Too large an exponent drops the sticky term, so the tie rounds to
  // even, and too small a one misaligns every term. A wrong exponent compare then shows in the result.
  function automatic void add_exponent_vectors();
    logic [7:0] largest[16] = '{8'h40, 8'h41, 8'h42, 8'h44, 8'h48, 8'h50, 8'h60, 8'h80,
                                8'h81, 8'hA0, 8'hB0, 8'hB8, 8'hBC, 8'hBE, 8'hBF, 8'hC0};
    int rest[$];
    int added = 0;
    logic [7:0] exponent;
    vector_t v;

    for (int i = 0; i < SOURCES; i++) begin
      for (int j = 0; j < SOURCES; j++) begin
        if (i == j) continue;
        rest.delete();
        for (int k = 1; k < SOURCES; k++) if ((j + k) % SOURCES != i) rest.push_back((j + k) % SOURCES);
        foreach (largest[n]) begin
          v.inputs = '0;
          v.inputs[i*16 +: 16] = {1'b0, largest[n], 7'd0};
          v.inputs[j*16 +: 16] = {1'b0, largest[n] - 8'd1, 7'd0};
          v.inputs[rest[0]*16 +: 16] = {1'b0, largest[n] - 8'd8, 7'd0};
          v.inputs[rest[1]*16 +: 16] = {1'b0, largest[n] - 8'd23, 7'd0};
          for (int r = 2; r < rest.size(); r++) begin
            exponent = largest[n] - 8'd22 - 8'(r);
            v.inputs[rest[r]*16 +: 16] = {1'b0, exponent, 7'd0};
          end
          v.mask = 8'hFF;
          v.expected = reduce_elements(v.inputs, v.mask);
          if (v.expected !== {1'b0, largest[n], 7'h41})
            fail($sformatf("exponent vector %h gives %h, expected %h", v.inputs, v.expected, {1'b0, largest[n], 7'h41}));
          vectors.push_back(v);
          added++;
        end
      end
    end
    $display("%0d vectors on the exponent compares of every source pair", added);
  endfunction

  task automatic test_numerics();
    logic [7:0] masks[$];
    int members[$];
    int base = 0;
    int chunks;
    int stride;
    int total;
    int rotation;
    int slot;
    int tag;
    logic [63:0] data;
    bit known;

    add_exponent_vectors();
    foreach (vectors[i]) begin
      known = 0;
      foreach (masks[m]) if (masks[m] == vectors[i].mask) known = 1;
      if (!known) masks.push_back(vectors[i].mask);
    end

    // Each vector goes through every lane and every bank. A pass holds all vectors of one mask in an odd
    // number of chunks, so eight passes with the same lane rotation start in eight different banks.
    foreach (masks[m]) begin
      members.delete();
      foreach (vectors[i]) if (vectors[i].mask == masks[m]) members.push_back(i);
      if (masks[m] == 0) continue;
      if (m != 0) wait_idle();
      write_mask(masks[m]);
      chunks = (members.size() + BEATS * ELEMENTS - 1) / (BEATS * ELEMENTS);
      stride = chunks | 1;
      total = ELEMENTS * NUM_BANKS * stride;
      // chunk k of the group is chunk k mod stride of its pass, with lane rotation k / (8 * stride)
      for (int k = 0; k < total; k++) begin
        rotation = k / (NUM_BANKS * stride);
        for (int s = 0; s < SOURCES; s++) begin
          if (!masks[m][s]) continue;
          tag = new_tag();
          for (int b = 0; b < BEATS; b++) begin
            for (int e = 0; e < ELEMENTS; e++) begin
              slot = (k % stride) * BEATS * ELEMENTS + b * ELEMENTS + ((e - rotation) & (ELEMENTS - 1));
              data[e*16 +: 16] = vectors[members[slot % members.size()]].inputs[s*16 +: 16];
            end
            custom_beats[longint'(tag) * BEATS + b] = data;
          end
          plan_good(s, base + k, tag);
        end
      end
      for (int s = 0; s < SOURCES; s++) gap_percent[s] = (s * 7 + m) % 3 == 0 ? 20 : 0;
      wait_egress(egress_chunks + total, 200000);
      base += total;
      $display("vectors with mask %h: %0d in %0d chunks, each in all lanes and banks", masks[m], members.size(), total);
    end
    quiesce(base);
  endtask

  task automatic test_stalls();
    int lengths[3] = '{1, 10, 100};
    int index = 0;
    stall_t stall;
    logic [31:0] data;

    write_mask(8'hFF);
    wait_credits();
    apb_write(ADDR_CLEAR, 1);
    egress_stall_cycles = 0;

    // every beat position, stalls of 1, 10 and 100 cycles
    foreach (lengths[l]) begin
      for (int p = 0; p < BEATS; p++) begin
        stall.position = 2 + index;
        stall.beat = p;
        stall.length = lengths[l];
        stall_script.push_back(stall);
        index++;
      end
    end
    start_streams(8'hFF, 0, 100);
    wait_egress(100, 200000);
    if (stall_script.size() != 0) fail("stall script not finished");

    // a long stop with every source running
    stall.position = 102;
    stall.beat = 7;
    stall.length = 1500;
    stall_script.push_back(stall);
    start_streams(8'hFF, 100, 50);
    wait_egress(150, 200000);

    // random ready and gaps
    ready_percent = 50;
    set_gaps(10);
    start_streams(8'hFF, 150, 24);
    wait_egress(174, 200000);
    ready_percent = 90;
    start_streams(8'hFF, 174, 24);
    quiesce(198);
    ready_percent = 100;
    set_gaps(0);

    // the last beat held in the egress output register, with everything else drained
    stall.position = 199;
    stall.beat = BEATS - 1;
    stall.length = 900;
    stall_script.push_back(stall);
    start_streams(8'hFF, 198, 2);
    for (int i = 0; i < 4000 && !(egress_position == 199 && egress_beat == BEATS - 1 && egr_valid === 1'b1); i++)
      @(posedge clk);
    wait_clk(40);
    write_mask(8'h00);
    wait_clk(40);
    apb_expect(ADDR_STATUS, 32'h0, 32'h1);
    write_window(300, 1);
    write_mask(8'h01, 1);
    apb_expect(ADDR_WINDOW, 32'd200);
    if (egr_valid !== 1'b1 || stall_left == 0) fail("egress stall on the last beat ended before the checks");
    wait_egress(200);
    wait_idle();
    quiesce(200);

    // one stop of more than 2^16 cycles, so that EGRESS_STALL counts past its low 16 bits
    write_mask(8'hFF);
    wait_credits();
    stall.position = 200;
    stall.beat = 5;
    stall.length = 66000;
    stall_script.push_back(stall);
    start_streams(8'hFF, 200, 2);
    quiesce(202);
    if (egress_stall_cycles <= 65536) fail($sformatf("egress stalled for only %0d cycles", egress_stall_cycles));

    apb_read(ADDR_EGRESS_STALL, data);
    if (data != egress_stall_cycles)
      fail($sformatf("EGRESS_STALL %0d, bench counted %0d", data, egress_stall_cycles));
    $display("EGRESS_STALL %0d, bench counted %0d", data, egress_stall_cycles);
    apb_write(ADDR_CLEAR, 1);
    apb_expect(ADDR_EGRESS_STALL, 0);
  endtask

  task automatic random_state(output logic [7:0] mask, output int target);
    int count = 40 + $urandom_range(40);
    mask = $urandom_range(3) == 0 ? 8'($urandom_range(1, 255)) : 8'hFF;
    wait_idle();
    write_mask(mask);
    for (int s = 0; s < SOURCES; s++) begin
      gap_percent[s] = $urandom_range(3) == 0 ? $urandom_range(40) : 0;
      stream_shuffle[s] = $urandom_range(1);
    end
    ready_percent = $urandom_range(1) ? 100 : $urandom_range(20, 100);
    target = egress_chunks + count;
    start_streams(mask, egress_position, count);
  endtask

  task automatic recover_after_core_reset(int chunks = 16);
    ready_percent = 100;
    set_gaps(0);
    check_reset_values();
    egress_chunks = 0;
    short_traffic(chunks);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit error;
    bit completed;
    logic [7:0] mask;
    int variant;
    int target;

    // core reset alone in mid-traffic, then an access and a source beat in the first cycle
    write_mask(8'hFF);
    ready_percent = 80;
    start_streams(8'hFF, 0, 60);
    wait_egress(10);
    wait_clk($urandom_range(40));
    #($urandom_range(999) * 0.001);
    pulse_resets(1, 0, core_reset_ns(), 0);
    poke_now(0);
    apb_access(0, ADDR_CTRL, 0, data, error, completed, 1);
    if (!completed) fail("APB access in the first cycle after core reset did not complete");
    else if (!error && data !== 0) fail($sformatf("CTRL %h right after core reset", data));
    recover_after_core_reset(24);

    // APB reset alone in mid-traffic, then an access in the first cycle
    target = egress_chunks + 50;
    ready_percent = 70;
    start_streams(8'hFF, egress_position, 50);
    wait_egress(egress_chunks + 8);
    background_stop = 0;
    fork
      background_reads();
      begin
        wait_clk($urandom_range(200));
        #($urandom_range(999) * 0.001);
        background_stop = 1;
        pulse_resets(0, 1, 0, apb_reset_ns());
        apb_access(0, ADDR_CTRL, 0, data, error, completed, 1);
        if (!completed || error || data !== 32'hFF)
          fail($sformatf("CTRL read in the first cycle after APB reset: done %0b pslverr %0b data %h",
                         completed, error, data));
      end
    join
    quiesce(target);

    // minimum-length resets, alone and together, from random states
    for (int trial = 0; trial < 9; trial++) begin
      variant = trial % 3;
      random_state(mask, target);
      background_stop = 0;
      fork
        background_reads();
        begin
          wait_clk($urandom_range(100, 1500));
          #($urandom_range(999) * 0.001);
          background_stop = 1;
          case (variant)
            0: pulse_resets(1, 0, core_reset_ns(), 0);
            1: pulse_resets(0, 1, 0, apb_reset_ns());
            default: pulse_resets(1, 1, core_reset_ns(), apb_reset_ns(),
                                  $urandom_range(10) * 1.37, $urandom_range(10) * 1.37);
          endcase
        end
      join
      if (variant == 1) begin
        quiesce(target);
        ready_percent = 100;
        set_gaps(0);
      end else begin
        recover_after_core_reset();
      end
    end

    // a long core reset, in which every access ends in pslverr and has no effect
    rst_n = 1'b0;
    core_reset_count++;
    note_core_reset();
    repeat (3) @(posedge pclk);
    apb_write(ADDR_CTRL, 32'hFF, 1);
    apb_read(ADDR_CTRL, data, 1);
    apb_write(ADDR_WINDOW, 32'h1234, 1);
    apb_read(ADDR_STATUS, data, 1);
    repeat (3) @(posedge pclk);
    check_in_reset();
    rst_n = 1'b1;
    arm_egress();
    recover_after_core_reset();
  endtask

  // Resets in every cycle of an APB transfer
  task automatic test_apb_resets();
    longint start_cycle;
    int length;
    int window_value = 0;
    int new_value;
    logic [31:0] data;
    bit error;
    bit completed;
    bit interrupted_error;
    bit interrupted_done;
    bit read_variant;
    realtime reset_time;
    logic [31:0] interrupted_data;
    real leads[2] = '{0.4, 1.6};

    // length of one transfer in clk cycles
    @(negedge pclk);
    start_cycle = cycle;
    apb_write(ADDR_WINDOW, 32'h0);
    length = int'(cycle - start_cycle) + 4;
    $display("one APB write takes about %0d clk cycles", length);

    for (int offset = 0; offset < length; offset++) begin
      for (int variant = 0; variant < 3; variant++) begin
        read_variant = offset % 2 == 1;
        new_value = $urandom_range(1, 65535);
        fork
          begin
            if (variant == 1 && read_variant) apb_access(0, ADDR_WINDOW, 0, interrupted_data, interrupted_error, interrupted_done);
            else if (variant == 1) apb_access(1, ADDR_WINDOW, new_value, interrupted_data, interrupted_error, interrupted_done);
            else apb_access(1, ADDR_CTRL, 32'h5A, interrupted_data, interrupted_error, interrupted_done);
          end
          begin
            wait (apb_psel === 1'b1);
            wait_clk(offset);
            #($urandom_range(999) * 0.001);
            reset_time = $realtime;
            case (variant)
              0: pulse_resets(1, 0, core_reset_ns(), 0);
              1: pulse_resets(0, 1, 0, apb_reset_ns());
              default: pulse_resets(1, 1, core_reset_ns(), apb_reset_ns());
            endcase
          end
        join

        if (variant == 1) begin
          // APB reset alone, the interrupted request happened once or not at all
          if (read_variant) begin
            apb_access(0, ADDR_STATUS, 0, data, error, completed, 1);
            if (!completed || error || data !== 32'h1)
              fail($sformatf("STATUS read after APB reset at offset %0d: done %0b pslverr %0b data %h",
                             offset, completed, error, data));
          end else begin
            apb_access(0, ADDR_WINDOW, 0, data, error, completed, 1);
            if (!completed || error)
              fail($sformatf("WINDOW read after APB reset at offset %0d: done %0b pslverr %0b", offset, completed, error));
            else if (data !== window_value && data !== new_value)
              fail($sformatf("WINDOW %h after APB reset at offset %0d, expected %h or %h", data, offset, window_value, new_value));
            else if (interrupted_done && !interrupted_error && data !== new_value)
              fail($sformatf("completed WINDOW write lost by APB reset at offset %0d", offset));
          end
          window_value = $urandom_range(65535);
          apb_write(ADDR_WINDOW, window_value);
          apb_expect(ADDR_WINDOW, window_value);
          repeat (20) @(posedge pclk);
          apb_expect(ADDR_WINDOW, window_value);
        end else begin
          // core reset, a pending access ends in pslverr and nothing repeats after reset
          if (variant == 0 && !interrupted_done)
            fail($sformatf("access interrupted by core reset at offset %0d did not complete", offset));
          else if (variant == 0 && apb_done_time > reset_time)
            check_reset_answer(interrupted_error, $sformatf("access pending over a core reset at offset %0d", offset));
          apb_access(0, ADDR_CTRL, 0, data, error, completed, 1);
          if (!completed) fail($sformatf("access after core reset at offset %0d did not complete", offset));
          else if (!error && data !== 0) fail($sformatf("CTRL %h right after core reset at offset %0d", data, offset));
          read_after_reset(ADDR_CTRL, data);
          if (data !== 0) fail($sformatf("CTRL %h after core reset at offset %0d", data, offset));
          repeat (10) @(posedge pclk);
          apb_expect(ADDR_CTRL, 0);
          window_value = 0;
        end
      end
    end

    // rst_n falling just ahead of a pclk edge, in each pclk cycle of a read
    foreach (leads[i]) begin
      for (int edge_offset = 0; edge_offset < 10; edge_offset++) begin
        fork
          apb_access(0, ADDR_STATUS, 0, interrupted_data, interrupted_error, interrupted_done);
          begin
            wait (apb_psel === 1'b1);
            repeat (edge_offset + 1) @(posedge pclk);
            #(pclk_period - leads[i]);
            reset_time = $realtime;
            pulse_resets(1, 0, core_reset_ns(), 0);
          end
        join
        if (!interrupted_done)
          fail($sformatf("read with rst_n falling %0.1f ns ahead of pclk edge %0d did not complete", leads[i], edge_offset));
        else if (apb_done_time > reset_time)
          check_reset_answer(interrupted_error, $sformatf("read with rst_n falling %0.1f ns ahead of pclk edge %0d",
                                                          leads[i], edge_offset));
        read_after_reset(ADDR_CTRL, data);
        if (data !== 0) fail($sformatf("CTRL %h after core reset", data));
      end
    end

    // the engine still works
    wait_clk(20);
    write_window(0);
    egress_chunks = 0;
    short_traffic(8);
  endtask

  task automatic test_window();
    int base = 65520;
    int first;
    int position;
    logic [31:0] data;
    int leads[3] = '{29, 30, 32};
    int lead;
    longint source1_before;
    longint source0_before;

    // the window across the 16-bit wrap, with chunks out of order
    write_window(base);
    apb_expect(ADDR_WINDOW, base);
    write_mask(8'hFF);
    wait_credits();

    // source 0 fills most of the window, then tries chunks that alias its slots
    for (int s = 1; s < SOURCES; s++) paused[s] = 1;
    for (int p = 0; p < 30; p++) plan_good(0, base + p);
    plan_bad(0, base + 32, SEND_OUTSIDE);
    plan_bad(0, base + 33, SEND_OUTSIDE);
    plan_bad(0, base - 1, SEND_OUTSIDE);
    plan_bad(0, base + 32768, SEND_OUTSIDE);
    plan_bad(0, base + 5, SEND_DUPLICATE);
    plan_bad(0, base + 19, SEND_DUPLICATE);
    for (int p = 30; p < 64; p++) plan_good(0, base + p);
    for (int s = 1; s < SOURCES; s++) begin
      stream_shuffle[s] = s < 4;
      gap_percent[s] = s >= 6 ? 15 : 0;
      start_stream(s, base, 64);
    end
    wait_clk(200);
    for (int i = 0; i < 4000 && plan[0].size() > 34; i++) @(posedge clk);
    if (plan[0].size() > 34) fail("source 0 stuck while its dropped chunks should return their credits");
    release_sources();
    quiesce(64);
    if (egress_position != base + 64) fail("egress position after the wrap");
    for (int s = 0; s < SOURCES; s++) stream_shuffle[s] = 0;
    set_gaps(0);

    // duplicates that meet their chunk waiting, being read or just freed
    base = egress_position;
    write_mask(8'h03);
    first = egress_chunks;
    for (int d = 0; d < 24; d++) begin
      position = base + d;
      plan_good(1, position);
      wait_sources();
      plan_good(0, position);
      for (int k = 0; k < d % 6; k++) plan_bad(0, position + 40, SEND_OUTSIDE);
      plan_bad(0, position, SEND_DUPLICATE, BEATS, 1);
      wait_sources();
    end
    quiesce(first + 24);

    // a fast source leading by 29, 30 and 32 chunks, and slots reused right behind the reads
    foreach (leads[l]) begin
      wait_idle();
      write_mask(8'hFF);
      apb_write(ADDR_CLEAR, 1);
      base = egress_position;
      first = egress_chunks;
      for (int s = 1; s < SOURCES; s++) paused[s] = 1;
      source0_before = sends_done[0];
      start_stream(0, base, leads[l]);
      wait_sources();
      wait_clk(100);
      apb_read(ADDR_SKEW, data);
      if (data[15:0] != leads[l] || data[31:16] != leads[l])
        fail($sformatf("SKEW %h with a lead of %0d chunks", data, leads[l]));

      source1_before = sends_done[1];
      start_stream(0, base + leads[l], 96 - leads[l]);
      for (int s = 1; s < SOURCES; s++) start_stream(s, base, 96);
      release_sources();
      wait_egress(first + 40);
      lead = int'((sends_done[0] - source0_before) - (sends_done[1] - source1_before));
      $display("lead %0d: sustained lead %0d chunks with every source at full rate", leads[l], lead);
      if (lead < 28) fail($sformatf("a lead of %0d chunks shrank to %0d", leads[l], lead));
      quiesce(first + 96);
      apb_read(ADDR_SKEW, data);
      if (data[15:0] != 0 || data[31:16] < leads[l] || data[31:16] > WINDOW)
        fail($sformatf("SKEW %h after the lead of %0d chunks", data, leads[l]));
    end
  endtask

  task automatic test_errors();
    int base;
    int first;
    int chunks = 0;

    // framing errors, then a full window, which needs every dropped chunk's credit back
    write_mask(8'hFF);
    wait_credits();
    for (int s = 1; s < SOURCES; s++) paused[s] = 1;
    plan_bad(0, 0, SEND_SHORT, 1);
    plan_bad(0, 0, SEND_SHORT, 2);
    plan_bad(0, 0, SEND_SHORT, 16);
    plan_bad(0, 0, SEND_SHORT, 31);
    plan_bad(0, 0, SEND_NO_LAST);
    plan_bad(0, 5, SEND_SHORT, 9);
    for (int p = 0; p < WINDOW; p++) plan_good(0, p);
    plan_bad(3, 2, SEND_NO_LAST);
    plan_bad(3, 3, SEND_SHORT, 30);
    for (int i = 0; i < 3000 && (plan[0].size() != 0 || sending[0]); i++) @(posedge clk);
    if (plan[0].size() != 0 || sending[0]) fail("source 0 could not fill its window after framing errors");
    start_streams(8'hFE, 0, 40);
    plan_good(0, 32);
    for (int p = 33; p < 40; p++) plan_good(0, p);
    release_sources();
    chunks = 40;
    quiesce(chunks);

    // 40 duplicates of one waiting chunk, then the out-of-window cases at a known base
    base = egress_position;
    for (int s = 0; s < SOURCES; s++) if (s != 2) paused[s] = 1;
    plan_good(2, base);
    for (int i = 0; i < 40; i++) plan_bad(2, base, SEND_DUPLICATE);
    plan_bad(4, base + 32, SEND_OUTSIDE);
    plan_bad(4, base + 100, SEND_OUTSIDE);
    plan_bad(4, base - 1, SEND_OUTSIDE);
    plan_bad(4, base - 32, SEND_OUTSIDE);
    plan_bad(4, base + 32768, SEND_OUTSIDE);
    paused[4] = 0;
    for (int i = 0; i < 4000 && (plan[2].size() != 0 || sending[2]); i++) @(posedge clk);
    if (plan[2].size() != 0) fail("source 2 stalled by its duplicates");
    wait_clk(100);
    if (credits[2] != WINDOW - 1) fail($sformatf("source 2 holds %0d credits after 40 duplicates, expected %0d", credits[2], WINDOW - 1));
    start_streams(8'hFB, base, 36);
    start_stream(2, base + 1, 35);
    release_sources();
    chunks += 36;
    quiesce(chunks);

    // sticky flags, where W1C of one bit leaves the others
    base = egress_position;
    plan_bad(1, base + 50, SEND_OUTSIDE);
    plan_bad(6, base, SEND_SHORT, 3);
    wait_sources();
    wait_clk(100);
    apb_expect(ADDR_STATUS, 32'h0002_4000 | 32'h1);
    apb_write(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_STATUS, 32'h0002_4001);
    apb_write(ADDR_STATUS, 32'h0000_4000);
    apb_expect(ADDR_STATUS, 32'h0002_0001);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 32'h0000_0001);
    frame_must = '0;
    window_must = '0;
    short_traffic(8);
  endtask

  task automatic test_mask();
    logic [31:0] data;
    int base;
    int first;
    int target;

    // disable and re-enable one source in mid-traffic
    write_mask(8'hFF);
    start_streams(8'hFF, 0, 60);
    wait_egress(20);
    write_mask(8'hDF);
    wait_clk(50);
    if (src_active[5]) fail("src_active[5] still high after its mask bit was cleared");
    write_mask(8'hFF, 1);
    apb_expect(ADDR_CTRL, 32'hDF);
    quiesce(60);
    write_mask(8'hFF);
    wait_credits();
    short_traffic(20);

    // an absent source holds everything until its bit is cleared
    base = egress_position;
    first = egress_chunks;
    paused[7] = 1;
    start_streams(8'h7F, base, 50);
    wait_clk(2500);
    if (egress_chunks != first) fail("egress ran while a source was absent");
    apb_expect(ADDR_STATUS, 32'h0, 32'h1);
    write_window(0, 1);
    write_mask(8'h7F);
    paused[7] = 0;
    quiesce(first + 50);

    // mask of zero held, with no credits, no egress and beats ignored
    write_mask(8'h00);
    first = egress_chunks;
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      poke_now(egress_position + i);
      wait_clk(250);
    end
    if (egress_chunks != first || src_active !== 0) fail("activity with a mask of zero");
    apb_expect(ADDR_STATUS, 32'h1);
    apb_expect(ADDR_SKEW, 0, 32'h0000_FFFF);

    // abort with partial presence, then a new buffer from chunk 0
    write_mask(8'hFF);
    base = egress_position;
    first = egress_chunks;
    start_streams(8'h0F, base, 6);
    start_streams(8'hF0, base, 2);
    wait_sources();
    wait_egress(first + 2);
    wait_clk(100);
    ready_percent = 0;
    start_streams(8'hF0, base + 2, 1);
    for (int i = 0; i < 2000 && egr_valid !== 1'b1; i++) @(posedge clk);
    write_mask(8'h00);
    write_window(0, 1);
    ready_percent = 100;
    wait_egress(first + 3);
    wait_idle();
    write_window(0);
    apb_expect(ADDR_WINDOW, 0);
    write_mask(8'hFF);
    for (int s = 0; s < 4; s++) paused[s] = 1;
    start_streams(8'hFF, 0, 40);
    wait_clk(1500);
    if (egress_chunks != first + 3) fail("chunks started from presence left over from before the abort");
    release_sources();
    quiesce(first + 43);

    // WINDOW write refused while enabled sources hold credits
    wait_idle();
    write_mask(8'h0F);
    wait_credits();
    write_window(100, 1);
    apb_expect(ADDR_WINDOW, egress_position[15:0]);
    short_traffic(8);
  endtask

  task automatic test_scan_resets();
    for (int round = 0; round < 2; round++) begin
      write_mask(8'hFF);
      start_streams(8'hFF, egress_position, 30);
      wait_egress(egress_chunks + 8);

      // shift with random scan data, sources quiet
      checking = 0;
      egress_armed = 0;
      for (int s = 0; s < SOURCES; s++) begin
        paused[s] = 1;
        clear_source(s);
      end
      // The first round keeps the egress open, so the banks still take read
      // steps while scan_en holds the SRAMs off.
      ready_percent = round == 0 ? 100 : 0;
      @(negedge clk);
      clk_period = 5.0;
      pclk_period = 5.0;
      scan_en = 1'b1;
      test_mode = 1'b1;
      repeat (400) @(negedge clk) scan_in = 9'($urandom);
      scan_en = 1'b0;
      @(negedge clk);
      test_mode = 1'b0;
      clk_period = func_clk_period;
      pclk_period = 10.0;
      wait_clk(4);

      // both resets at their minimum length, together or one after the other
      if (round == 0) pulse_resets(1, 1, core_reset_ns(), apb_reset_ns());
      else pulse_resets(1, 1, core_reset_ns(), apb_reset_ns(), 0, core_reset_ns() - 2.0);
      checking = 1;
      release_sources();
      recover_after_core_reset(24);
    end
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] stall_before;
    int base;
    int first;
    longint counted;
    longint clear_cycles;
    logic [11:0] unmapped[5] = '{12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] registers[7] = '{ADDR_CTRL, ADDR_WINDOW, ADDR_STATUS, ADDR_CLEAR, ADDR_SKEW, ADDR_STALL,
                                  ADDR_EGRESS_STALL};
    logic [31:0] alias_values[7] = '{32'hFF, 32'h1234, 32'hFFFF_FFFF, 32'h1, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                                     32'hFFFF_FFFF};
    logic [11:0] alias_address;
    bit known;

    // reset values, unmapped addresses, read-only registers
    check_reset_values();
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1);
      if (data !== 0) fail($sformatf("unmapped %h reads %h", unmapped[i], data));
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1);
    end
    apb_expect(ADDR_CTRL, 0);
    apb_expect(ADDR_WINDOW, 0);

    // every register address with one of bits 11:2 inverted, unless that names another register
    foreach (registers[r]) begin
      for (int bit_index = 2; bit_index < 12; bit_index++) begin
        alias_address = registers[r] ^ (12'h1 << bit_index);
        known = 0;
        foreach (registers[q]) if (registers[q] == alias_address) known = 1;
        if (known) continue;
        apb_read(alias_address, data, 1);
        if (data !== 0) fail($sformatf("unmapped %h reads %h", alias_address, data));
        apb_write(alias_address, alias_values[r], 1);
      end
    end
    apb_expect(ADDR_CTRL, 0);
    apb_expect(ADDR_WINDOW, 0);
    apb_expect(ADDR_STATUS, 32'h1);
    apb_write(ADDR_SKEW, 32'h1234_5678, 1);
    apb_write(ADDR_STALL, 32'h1234_5678, 1);
    apb_write(ADDR_EGRESS_STALL, 32'h1234_5678, 1);
    apb_write(ADDR_CLEAR, 32'h0);
    apb_expect(ADDR_CLEAR, 0);
    write_window(32'hA5);
    apb_expect(ADDR_WINDOW, 32'hA5);
    apb_expect(ADDR_WINDOW | 12'h3, 32'hA5);
    write_window(0);

    // CTRL sets bits only while idle and clears them at any time
    write_mask(8'h0F);
    apb_expect(ADDR_CTRL, 32'h0F);
    wait_credits();
    for (int s = 1; s < 4; s++) paused[s] = 1;
    start_streams(8'h0F, 0, 10);
    wait_sources();
    wait_clk(50);
    write_mask(8'h1F, 1);
    write_mask(8'h17, 1);
    apb_expect(ADDR_CTRL, 32'h0F);
    write_mask(8'h0F);
    write_window(7, 1);
    apb_write(ADDR_CLEAR, 1);

    // SKEW follows presence, STALL counts a starved source
    apb_read(ADDR_SKEW, data);
    if (data[15:0] != 10) fail($sformatf("SKEW.CURRENT %0d with a lead of 10", data[15:0]));
    write_mask(8'h03);
    apb_expect(ADDR_CTRL, 32'h03);
    paused[1] = 0;
    start_stream(1, 0, 4);
    wait_sources();
    wait_egress(4);
    wait_clk(100);
    apb_read(ADDR_SKEW, data);
    if (data[15:0] != 6 || data[31:16] != 10) fail($sformatf("SKEW %h, expected MAX 10 and CURRENT 6", data));
    start_stream(1, 4, 6);
    quiesce(10);
    apb_expect(ADDR_SKEW, 32'h000A_0000);
    apb_write(ADDR_CLEAR, 1);
    apb_expect(ADDR_SKEW, 0);

    apb_read(ADDR_STALL, stall_before);
    wait_clk(300);
    apb_expect(ADDR_STALL, stall_before);
    apb_write(ADDR_CLEAR, 1);
    apb_expect(ADDR_STALL, 0);
    idle_credit_cycles = 0;
    paused[1] = 1;
    start_stream(0, 10, WINDOW);
    start_stream(1, 10, WINDOW);
    wait_clk(1600);
    release_sources();
    quiesce(10 + WINDOW);
    counted = idle_credit_cycles;
    apb_read(ADDR_STALL, data);
    if (data + 16 < counted || data > counted + 16)
      fail($sformatf("STALL %0d, bench saw a source without credit for %0d cycles", data, counted));
    $display("STALL %0d against %0d cycles seen at the ports; saturation at 2^32 cycles is not reachable here", data, counted);

    // STATUS W1C while traffic runs, CLEAR while the egress stalls
    write_mask(8'hFF);
    wait_credits();
    base = egress_position;
    plan_bad(5, base + 40, SEND_OUTSIDE);
    start_streams(8'hFF, base, 30);
    ready_percent = 60;
    wait_egress(egress_chunks + 5);
    apb_read(ADDR_STATUS, data);
    if (data[23:16] != 8'h20) fail($sformatf("STATUS %h, expected WINDOW_ERR[5]", data));
    apb_write(ADDR_STATUS, 32'h0020_0000);
    window_must = '0;
    apb_expect(ADDR_STATUS, 0, 32'hFFFF_FF00);
    egress_stall_cycles = 0;
    clear_cycles = cycle;
    apb_write(ADDR_CLEAR, 1);
    clear_cycles = cycle - clear_cycles;
    counted = egress_stall_cycles;
    apb_read(ADDR_EGRESS_STALL, data);
    if (data > egress_stall_cycles || data + clear_cycles < counted)
      fail($sformatf("EGRESS_STALL %0d after CLEAR in traffic, bench saw %0d to %0d", data, counted - clear_cycles, egress_stall_cycles));
    apb_write(ADDR_CTRL, 32'hFF);
    ready_percent = 100;
    quiesce(10 + WINDOW + 30);
    apb_expect(ADDR_CTRL, 32'hFF);
    write_mask(8'h00);
    apb_expect(ADDR_CTRL, 0);

    // a source starved for more than 2^16 cycles, so that STALL counts past its low 16 bits
    write_mask(8'h03);
    wait_credits();
    apb_write(ADDR_CLEAR, 1);
    apb_expect(ADDR_STALL, 0);
    idle_credit_cycles = 0;
    base = egress_position;
    first = egress_chunks;
    paused[1] = 1;
    start_stream(0, base, WINDOW);
    start_stream(1, base, WINDOW);
    wait_clk(68000);
    release_sources();
    quiesce(first + WINDOW);
    counted = idle_credit_cycles;
    if (counted <= 65536) fail($sformatf("source starved for only %0d cycles", counted));
    apb_read(ADDR_STALL, data);
    if (data + 16 < counted || data > counted + 16)
      fail($sformatf("STALL %0d, bench saw a source without credit for %0d cycles", data, counted));
    $display("STALL %0d against %0d cycles seen at the ports, past the 16-bit carry", data, counted);
    write_mask(8'h00);
    starve_each_source();
  endtask

  // Each source in turn holds no credit while the others hold all of theirs. It then begins a chunk outside
  // the window with no credit, which is not counted against it, so the credit that the drop returns ends the
  // stall although the source itself has spent it.
  task automatic starve_each_source();
    logic [31:0] stall_start;
    logic [31:0] starved;
    logic [31:0] later;
    longint idle_start;
    longint expected;
    longint mark;
    int base;
    for (int s = 0; s < SOURCES; s++) begin
      wait_idle();
      write_mask(8'hFF);
      wait_credits();
      base = egress_position;
      for (int t = 0; t < SOURCES; t++) paused[t] = t != s;
      apb_read(ADDR_STALL, stall_start);
      idle_start = idle_credit_cycles;
      start_stream(s, base, WINDOW);
      wait_sources();
      wait_clk(200);

      mark = cycle;
      plan_bad(s, base + WINDOW + 8, SEND_OUTSIDE, BEATS, 0, 1);
      for (int i = 0; i < 400 && credit_cycle[s] <= mark; i++) @(posedge clk);
      if (credit_cycle[s] <= mark) fail($sformatf("source %0d got no credit back for its dropped chunk", s));
      expected = credit_idle_count[s] - idle_start;
      wait_clk(20);
      apb_read(ADDR_STALL, starved);
      wait_clk(200);
      apb_read(ADDR_STALL, later);
      $display("source %0d without credit: STALL rose by %0d, bench saw %0d cycles", s, starved - stall_start, expected);
      if (starved - stall_start + STALL_SLACK < expected || starved - stall_start > expected + STALL_SLACK)
        fail($sformatf("STALL rose by %0d while source %0d alone held no credit for %0d cycles",
                       starved - stall_start, s, expected));
      if (later != starved)
        fail($sformatf("STALL moved from %0d to %0d while every source held a credit", starved, later));

      write_mask(8'h00);
      release_sources();
      check_errors();
    end
  endtask

  // Beats presented in every cycle in which src_active is low, through the mask write that raises it
  task automatic test_activation();
    logic [7:0] masks[4] = '{8'hFF, 8'h01, 8'h80, 8'h5A};
    foreach (masks[m]) begin
      wait_idle();
      inactive_position = egress_position[15:0] + 16'd100;
      inactive_poke = '1;
      wait_clk(20);
      write_mask(masks[m]);
      wait_clk(10);
      inactive_poke = '0;
      wait_credits();
      check_errors();
      start_streams(masks[m], egress_position, 8);
      quiesce(egress_chunks + 8);
      write_mask(8'h00);
    end
  endtask

  // One ramp of SKEW: source 0 fills its window at full rate while source 1 sends nothing, so CURRENT steps up
  // by one every 32 cycles and never falls, and MAX follows it. SKEW is read back to back until CURRENT is 32.
  task automatic skew_ramp(real period, bit clear_each, inout int reads);
    logic [31:0] data;
    logic [15:0] skew_current;
    logic [15:0] skew_max;
    logic [15:0] last_current = 0;
    logic [15:0] last_max = 0;
    longint sent_before;
    longint sent;
    string reads_after = "no CLEAR since the ramp began";

    if (clear_each) reads_after = "CLEAR before each read";
    wait_idle();
    write_mask(8'h03);
    wait_credits();
    pclk_period = period;
    apb_write(ADDR_CLEAR, 1);
    apb_expect(ADDR_SKEW, 0);
    sent_before = sends_done[0];
    start_stream(0, egress_position, WINDOW);

    // reads against the steps of CURRENT
    skew_current = 0;
    for (int i = 0; i < 4 * WINDOW && skew_current != WINDOW; i++) begin
      if (clear_each) apb_write(ADDR_CLEAR, 1);
      apb_read(ADDR_SKEW, data);
      sent = sends_done[0] - sent_before;
      skew_current = data[15:0];
      skew_max = data[31:16];
      reads++;
      if (skew_max < skew_current)
        fail($sformatf("SKEW %h: MAX %0d below CURRENT %0d in one read (pclk %0.3f ns, %s)", data, skew_max,
                       skew_current, period, reads_after));
      if (skew_max > skew_current)
        fail($sformatf("SKEW %h: MAX %0d above CURRENT %0d, which has only risen since CLEAR", data, skew_max,
                       skew_current));
      if (skew_current > WINDOW)
        fail($sformatf("SKEW.CURRENT %0d above the window of %0d chunks", skew_current, WINDOW));
      if (skew_current > sent)
        fail($sformatf("SKEW.CURRENT %0d with only %0d chunks of source 0 sent", skew_current, sent));
      if (skew_current < last_current)
        fail($sformatf("SKEW.CURRENT fell from %0d to %0d while source 0 only added chunks", last_current,
                       skew_current));
      if (!clear_each && skew_max < last_max)
        fail($sformatf("SKEW.MAX fell from %0d to %0d without a CLEAR", last_max, skew_max));
      last_current = skew_current;
      last_max = skew_max;
    end
    if (skew_current != WINDOW)
      fail($sformatf("SKEW.CURRENT reached only %0d with source 0 filling its window", skew_current));

    // Clear both bits in one write; with bit 1 cleared alone, the chunks of source 0 would start
    wait_sources();
    write_mask(8'h00);
    apb_expect(ADDR_SKEW, WINDOW << 16);
    pclk_period = 10.0;
  endtask

  // SKEW fields from one core edge. Each pclk period from 10.003 to 10.037 ns moves the core edge of the reads
  // against the steps of CURRENT by another amount per read.
  task automatic test_skew();
    int reads;
    int ramps;
    real period;

    for (int pass = 0; pass < 2; pass++) begin
      reads = 0;
      ramps = 0;
      for (int step = 0; step < 18; step++) begin
        period = 10.003 + step * 0.002;
        skew_ramp(period, pass == 0, reads);
        ramps++;
      end
      if (pass == 0) $display("SKEW read %0d times over %0d ramps, each read after a CLEAR", reads, ramps);
      else $display("SKEW read %0d times over %0d ramps, one CLEAR per ramp", reads, ramps);
    end

    // clean state
    pclk_period = 10.0;
    wait_idle();
    wait_credits();
    check_errors();
    apb_write(ADDR_CLEAR, 1);
    apb_expect(ADDR_SKEW, 0);
  endtask

  // SKEW with source t alone behind the other enabled sources, and then alone ahead of them, each time
  // until they catch up
  task automatic skew_one_source(logic [7:0] mask, int t);
    int first;

    apb_write(ADDR_CLEAR, 1);
    first = egress_chunks;
    paused[t] = 1;
    start_streams(mask, egress_position, SKEW_BEHIND);
    wait_sources();
    wait_clk(30);
    apb_expect(ADDR_SKEW, {16'(SKEW_BEHIND), 16'(SKEW_BEHIND)});
    release_sources();
    quiesce(first + SKEW_BEHIND);
    apb_expect(ADDR_SKEW, {16'(SKEW_BEHIND), 16'd0});

    apb_write(ADDR_CLEAR, 1);
    first = egress_chunks;
    for (int s = 0; s < SOURCES; s++) paused[s] = s != t;
    start_streams(mask, egress_position, SKEW_AHEAD);
    wait_sources();
    wait_clk(30);
    apb_expect(ADDR_SKEW, {16'(SKEW_AHEAD), 16'(SKEW_AHEAD)});
    release_sources();
    quiesce(first + SKEW_AHEAD);
    apb_expect(ADDR_SKEW, {16'(SKEW_AHEAD), 16'd0});
  endtask

  // Each enabled source in turn the least and then the most advanced one, under the masks 0xFF, 0xF0 and
  // 0x0F, so that every compare in the spread's tree has to pass either of its inputs
  task automatic test_skew_sources();
    logic [7:0] masks[3] = '{8'hFF, 8'hF0, 8'h0F};
    foreach (masks[m]) begin
      wait_idle();
      write_mask(masks[m]);
      wait_credits();
      for (int t = 0; t < SOURCES; t++) if (masks[m][t]) skew_one_source(masks[m], t);
      write_mask(8'h00);
    end
    apb_write(ADDR_CLEAR, 1);
    apb_expect(ADDR_SKEW, 0);
  endtask

  // Mixed random traffic with masks, gaps, stalls and dropped chunks
  task automatic test_random();
    logic [7:0] mask;
    int count;
    int drop;
    int first;
    stall_t stall;
    for (int episode = 0; episode < 10; episode++) begin
      wait_idle();
      mask = $urandom_range(2) == 0 ? 8'($urandom_range(1, 255)) : 8'hFF;
      write_mask(mask);
      count = $urandom_range(10, 40);
      first = egress_chunks;
      for (int s = 0; s < SOURCES; s++) begin
        gap_percent[s] = $urandom_range(2) == 0 ? $urandom_range(60) : 0;
        stream_shuffle[s] = $urandom_range(1);
        if (mask[s] && $urandom_range(3) == 0) begin
          case ($urandom_range(2))
            0: plan_bad(s, egress_position + WINDOW + $urandom_range(100), SEND_OUTSIDE);
            1: plan_bad(s, egress_position + $urandom_range(WINDOW - 1), SEND_SHORT, $urandom_range(1, 31));
            default: plan_bad(s, egress_position + $urandom_range(WINDOW - 1), SEND_NO_LAST);
          endcase
        end
      end
      ready_percent = $urandom_range(1) ? 100 : $urandom_range(10, 95);
      if ($urandom_range(1)) begin
        stall.position = egress_position + $urandom_range(count - 1);
        stall.beat = $urandom_range(31);
        stall.length = $urandom_range(1, 300);
        stall_script.push_back(stall);
      end
      start_streams(mask, egress_position, count);
      drop = 0;
      if ($countones(mask) > 1 && $urandom_range(3) == 0) begin
        wait_egress(first + count / 2);
        for (int s = SOURCES - 1; s >= 0; s--) if (mask[s]) drop = s;
        write_mask(mask & ~(8'h1 << drop));
      end
      quiesce(first + count);
    end
    ready_percent = 100;
    set_gaps(0);
  endtask

  // Watchdog
  initial begin
    real limit_us = 3000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
    $finish;
  end

  // Run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int s = 0; s < SOURCES; s++) begin
      clear_source(s);
      credits[s] = 0;
      paused[s] = 0;
      gap_percent[s] = 0;
      stream_shuffle[s] = 0;
      sends_done[s] = 0;
      send_beat[s] = 0;
      current_tag[s] = 0;
    end
    load_vectors();
    check_vectors();

    // power-on reset of both domains
    #(2.0 * core_reset_ns());
    #($urandom_range(999) * 0.001);
    presetn = 1'b1;
    #($urandom_range(20) * 0.7);
    rst_n = 1'b1;
    note_core_reset();
    arm_egress();
    wait_clk(4);
    checking = 1;
    repeat (10) @(posedge pclk);

    case (test_name)
      "workload": test_workload();
      "numerics": test_numerics();
      "stalls": test_stalls();
      "resets": test_resets();
      "apb_resets": test_apb_resets();
      "window": test_window();
      "errors": test_errors();
      "mask": test_mask();
      "scan_resets": test_scan_resets();
      "regs": begin
        test_regs();
        test_skew();
        test_skew_sources();
      end
      "random": test_random();
      "activation": test_activation();
      "skew": test_skew();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_clk(20);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
