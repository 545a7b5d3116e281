// Port of one source. The R1 register takes the source pins as they are;
// behind it we count beats, check beat 0 against the window and the presence
// row, and form the write that the crossbar registers into R2. A finished
// chunk is reported with its last beat; begin, drop and the three errors
// leave as registered pulses.
module cre_src_port
  import cre_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  // source pins
  input  logic                                        src_valid,
  input  logic [BEAT_WIDTH-1:0]                       src_data,
  input  logic [CHUNK_WIDTH-1:0]                      src_chunk,
  input  logic                                        src_last,

  // window and scoreboard
  input  logic                                        active,
  input  logic                                        enable,
  input  logic [CHUNK_WIDTH-1:WINDOW_INDEX_WIDTH]     base_upper,
  input  logic [CHUNK_WIDTH-1:WINDOW_INDEX_WIDTH]     base_upper_next,
  input  logic [WINDOW-1:0]                           window_low,
  input  logic [WINDOW-1:0]                           presence,

  // write towards R2
  output logic [NUM_BANKS-1:0]                        write_enable,
  output logic [ADDR_WIDTH-1:0]                       write_addr,
  output logic [BEAT_WIDTH-1:0]                       write_data,

  // events
  output logic                                        chunk_begin,
  output logic                                        chunk_finish,
  output logic [WINDOW_INDEX_WIDTH-1:0]               finish_index,
  output logic                                        chunk_drop,
  output logic                                        frame_error,
  output logic                                        window_error,
  output logic                                        duplicate_error,
  output logic                                        busy
);

  localparam logic [BEAT_INDEX_WIDTH-1:0] FINAL_BEAT = BEAT_INDEX_WIDTH'(BEATS - 1);

  // R1 port register
  // port_active is src_active as the source saw it in the cycle of the beat,
  // so a beat presented before src_active rises is ignored even though the
  // mask is already set.
  logic                   port_valid;
  logic                   port_active;
  logic [BEAT_WIDTH-1:0]  port_data;
  logic [CHUNK_WIDTH-1:0] port_chunk;
  logic                   port_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_active <= 1'b0;
    end else begin
      port_valid <= src_valid;
      port_active <= active;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= src_data;
    port_chunk <= src_chunk;
    port_last <= src_last;
  end

  // Framing
  logic [BEAT_INDEX_WIDTH-1:0]   beat;
  logic                          accepted;
  logic [WINDOW_INDEX_WIDTH-1:0] chunk_index;
  logic                          beat_valid;
  logic                          first_beat;
  logic                          chunk_end;
  logic                          good_end;

  assign beat_valid = port_valid & port_active & enable;
  assign first_beat = (beat == '0);
  assign chunk_end = port_last | (beat == FINAL_BEAT);
  assign good_end = port_last & (beat == FINAL_BEAT);

  // Window and duplicate check
  // window_low marks the slots whose chunk in the window has the upper bits
  // of base, the others have those of base + 32. Each bank's enable then
  // needs two eleven-bit equalities and four-way selects of registered bits,
  // which keeps the path into R2 short.
  logic [CHUNK_WIDTH-1:WINDOW_INDEX_WIDTH] chunk_upper;
  logic [WINDOW_INDEX_WIDTH-1:0]           chunk_lower;
  logic [SLOT_WIDTH-1:0]                   chunk_slot;
  logic [BANK_INDEX_WIDTH-1:0]             chunk_bank;
  logic                                    upper_base;
  logic                                    upper_next;
  logic [NUM_BANKS-1:0]                    slot_low;
  logic [NUM_BANKS-1:0]                    slot_present;
  logic [NUM_BANKS-1:0]                    first_enable;
  logic                                    in_window;
  logic                                    duplicate;

  assign chunk_upper = port_chunk[CHUNK_WIDTH-1:WINDOW_INDEX_WIDTH];
  assign chunk_lower = port_chunk[WINDOW_INDEX_WIDTH-1:0];
  assign chunk_slot = chunk_lower[WINDOW_INDEX_WIDTH-1:BANK_INDEX_WIDTH];
  assign chunk_bank = chunk_lower[BANK_INDEX_WIDTH-1:0];
  assign upper_base = (chunk_upper == base_upper);
  assign upper_next = (chunk_upper == base_upper_next);

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      slot_low[b] = window_low[chunk_slot*NUM_BANKS+b];
      slot_present[b] = presence[chunk_slot*NUM_BANKS+b];
      first_enable[b] = (chunk_bank == BANK_INDEX_WIDTH'(b))
                      & !slot_present[b]
                      & (slot_low[b] ? upper_base : upper_next);
    end
  end

  assign in_window = (upper_base & window_low[chunk_lower]) | (upper_next & !window_low[chunk_lower]);
  assign duplicate = presence[chunk_lower];

  // Write
  logic accept;

  assign accept = first_beat ? (|first_enable) : accepted;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (first_beat) begin
        write_enable[b] = beat_valid & first_enable[b];
      end else begin
        write_enable[b] = beat_valid & accepted & (chunk_index[BANK_INDEX_WIDTH-1:0] == BANK_INDEX_WIDTH'(b));
      end
    end
  end

  assign write_addr = {first_beat ? chunk_slot : chunk_index[WINDOW_INDEX_WIDTH-1:BANK_INDEX_WIDTH], beat};
  assign write_data = port_data;

  // Framing state
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      beat <= '0;
      accepted <= 1'b0;
    end else if (beat_valid) begin
      beat <= chunk_end ? '0 : beat + 1'b1;
      accepted <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && first_beat) begin
      chunk_index <= chunk_lower;
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_begin <= 1'b0;
      chunk_drop <= 1'b0;
      busy <= 1'b0;
      frame_error <= 1'b0;
      window_error <= 1'b0;
      duplicate_error <= 1'b0;
    end else begin
      chunk_begin <= beat_valid & first_beat;
      busy <= beat_valid | !first_beat;
      chunk_drop <= beat_valid & chunk_end & !(good_end & accept);
      frame_error <= beat_valid & chunk_end & !good_end;
      window_error <= beat_valid & first_beat & !in_window;
      duplicate_error <= beat_valid & first_beat & in_window & duplicate;
    end
  end

  // The presence bit is set on the edge that loads the last beat into R2
  assign chunk_finish = beat_valid & good_end & accepted;
  assign finish_index = chunk_index;

endmodule
