// Sycorax-CRE shared constants
package cre_pkg;

  // Sources, banks and window
  localparam int NUM_SOURCES = 8;
  localparam int NUM_BANKS = 8;
  localparam int BEATS = 32;
  localparam int WINDOW = 32;
  localparam int SLOTS = 4;

  // Reduction lanes per bank (2 or 4)
  localparam int LANES = 4;
  localparam int ELEMENTS = 4;
  localparam int STEPS = (ELEMENTS * BEATS) / LANES;
  localparam int HOLD_STEPS = ELEMENTS / LANES;

  // Field widths
  localparam int ELEMENT_WIDTH = 16;
  localparam int BEAT_WIDTH = ELEMENTS * ELEMENT_WIDTH;
  localparam int CHUNK_WIDTH = 16;
  localparam int BEAT_INDEX_WIDTH = 5;
  localparam int SLOT_WIDTH = 2;
  localparam int ADDR_WIDTH = SLOT_WIDTH + BEAT_INDEX_WIDTH;
  localparam int BANK_INDEX_WIDTH = 3;
  localparam int WINDOW_INDEX_WIDTH = 5;
  localparam int CHUNK_UPPER_WIDTH = CHUNK_WIDTH - WINDOW_INDEX_WIDTH;
  localparam int STEP_WIDTH = (LANES == 4) ? 5 : 6;

  // Scan chains per bank
  localparam int BANK_CHAINS = 4;

  // Bank read pipeline: pin register, read address, SRAM read, lane
  // registers and output register. BANK_LATENCY counts the clock edges from
  // the one that samples a go at the bank pins to the one that raises
  // out_valid for that step. At two lanes a beat leaves with its second
  // step, so the first beat of a chunk follows its start by one edge more.
  localparam int LANE_STAGES = 7;
  localparam int BANK_LATENCY = 3 + LANE_STAGES + 1;
  localparam int BANK_FIRST_BEAT = BANK_LATENCY + HOLD_STEPS - 1;

  // Top registers from the read issue to the bank control pins: the issue
  // register at the crossbar centre and one control register beside each bank
  localparam int CTL_STAGES = 2;

endpackage
