-- Sycorax-CRE alignment control pipeline, one rule firing per clock edge

-- Cut to two sources, two banks of two slots (a window of four chunks) and
-- chunks of two beats. Chunk c still goes to bank c mod BANKS, slot
-- (c div BANKS) mod SLOTS and presence index c mod WINDOW, as in the design.
-- Source 1 is modelled beat by beat through R1 to R4 and may send in any
-- order. Source 0 is reduced to its presence bits: at any edge it may
-- complete the oldest chunk of the window that it does not hold, and its
-- cells then count as written.
const
  SOURCES: 2;
  BANKS: 2;
  SLOTS: 2;
  WINDOW: BANKS * SLOTS;
  BEATS: 2;
  LANES: 4;
  STEPS: BEATS * 4 / LANES;
  INDEX: 2 * WINDOW;
  -- edges from the top's issue register to the free: the control copy
  -- beside the bank, the bank's pin register, the read address and the SRAM
  -- read edge of the chunk's last step
  FREE_DELAY: 4;
  -- run_models.sh checks both settings, one at a time, since both together
  -- take longer than the time limit
  ERRANT_SOURCE: true;
  MASK_CLEARS: false;
  ACTIONS: 4 + 2 * WINDOW;

type
  source_t: 0 .. SOURCES - 1;
  bank_t: 0 .. BANKS - 1;
  slot_t: 0 .. SLOTS - 1;
  index_t: 0 .. WINDOW - 1;
  beat_t: 0 .. BEATS - 1;
  step_t: 0 .. STEPS;
  chunk_t: 0 .. INDEX - 1;
  count_t: 0 .. WINDOW;
  delay_t: 1 .. FREE_DELAY;
  mask_t: array [source_t] of boolean;
  action_t: 0 .. ACTIONS - 1;

  framing_t: enum { FRAMED, SHORT, UNTERMINATED };
  send_t: enum { NOTHING, GOOD, DUPLICATE, OUTSIDE, EARLY_LAST, NO_LAST };
  register_write_t: enum { NO_WRITE, CLEAR_1, SET_0, SET_1 };

  port_beat_t: record
    valid: boolean;
    chunk: chunk_t;
    last: boolean;
    good: boolean;
    beat: beat_t;
  end;

  frame_t: record
    beat: beat_t;
    accept: boolean;
    index: index_t;
    chunk: chunk_t;
  end;

  -- chunk is not a port; it follows the write for the checks
  write_t: record
    valid: boolean;
    index: index_t;
    beat: beat_t;
    good: boolean;
    chunk: chunk_t;
    present: boolean;
  end;

  source_state_t: record
    credits: count_t;
    sending: boolean;
    chunk: chunk_t;
    beat: beat_t;
    framing: framing_t;
    good: boolean;
  end;

  -- chunk is not a port; it follows the start for the checks
  control_t: record
    go: boolean;
    start: boolean;
    bank: bank_t;
    slot: slot_t;
    mask: mask_t;
    chunk: chunk_t;
  end;

  bank_state_t: record
    busy: boolean;
    step: step_t;
    slot: slot_t;
    mask: mask_t;
    chunk: chunk_t;
  end;

  read_t: record
    valid: boolean;
    slot: slot_t;
    beat: beat_t;
    final: boolean;
    mask: mask_t;
    chunk: chunk_t;
  end;

var
  -- registers and port outputs of the top
  mask: mask_t;
  active: mask_t;
  credit: mask_t;
  queue: array [source_t] of count_t;
  r1: array [source_t] of port_beat_t;
  frame: array [source_t] of frame_t;
  r2: array [source_t] of write_t;
  presence: array [source_t] of array [index_t] of boolean;
  base: chunk_t;
  next: chunk_t;
  running: boolean;
  issued: step_t;
  top_control: control_t;
  copy_control: control_t;
  free_line: array [delay_t] of boolean;

  -- banks
  r3: array [source_t] of write_t;
  r4: array [source_t] of write_t;
  pin_control: control_t;
  bank: array [bank_t] of bank_state_t;
  read_address: array [bank_t] of read_t;
  -- A cell is true while it holds its beat of the chunk that its index
  -- stands for now; a free moves the index on to the chunk a window later.
  sram: array [source_t] of array [index_t] of array [beat_t] of boolean;

  -- sources
  source: array [source_t] of source_state_t;

  -- observers
  reading: array [index_t] of chunk_t;
  expect_chunk: chunk_t;
  expect_beat: beat_t;

-- helpers
function offset(chunk: chunk_t): chunk_t;
begin
  return (chunk + INDEX - base) % INDEX;
end;

function index_of(b: bank_t; slot: slot_t): index_t;
begin
  return slot * BANKS + b;
end;

function held(s: source_t): count_t;
var total: count_t;
begin
  total := 0;
  for i: index_t do
    if presence[s][i] then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function chunk_end(beat: port_beat_t): boolean;
begin
  return beat.last | beat.beat = BEATS - 1;
end;

-- chunks that the source has delivered or is delivering
function pending(s: source_t; i: index_t): boolean;
begin
  return presence[s][i]
    | (r2[s].valid & r2[s].present & r2[s].index = i)
    | (r1[s].valid & r1[s].beat > 0 & frame[s].accept & frame[s].index = i
       & (chunk_end(r1[s]) -> (r1[s].last & r1[s].beat = BEATS - 1)));
end;

function idle(): boolean;
begin
  return next = base
    & !running
    & (forall d: delay_t do !free_line[d] endforall)
    & !top_control.start
    & !copy_control.start
    & !pin_control.start
    & (forall b: bank_t do !bank[b].busy & !read_address[b].valid endforall)
    & (forall s: source_t do
         !r1[s].valid & !r2[s].valid & !r3[s].valid & !r4[s].valid
         & frame[s].beat = 0
         & (forall i: index_t do !presence[s][i] endforall)
       endforall);
end;

function last_beat_of(framing: framing_t): beat_t;
begin
  return (framing = SHORT) ? BEATS - 2 : BEATS - 1;
end;

function may_send(s: source_t; send: send_t; o: index_t): boolean;
var i: index_t;
begin
  if send = NOTHING then
    return true;
  endif;
  if !active[s] | source[s].sending | source[s].credits = 0 then
    return false;
  endif;
  i := (base + o) % WINDOW;
  switch send
    case GOOD, EARLY_LAST, NO_LAST:
      return !pending(s, i);
    case DUPLICATE:
      return pending(s, i);
    case OUTSIDE:
      return true;
  endswitch;
  return false;
end;

-- oldest chunk of the window that the source does not hold
function oldest_free(s: source_t): index_t;
begin
  for o: index_t do
    if !pending(s, (base + o) % WINDOW) then
      return o;
    endif;
  endfor;
  return 0;
end;

-- source 1 choice: nothing, a chunk outside the window, a framing error on
-- its oldest free chunk, or a good or duplicate chunk at a window offset
function send_of(action: action_t): send_t;
begin
  switch action
    case 0: return NOTHING;
    case 1: return OUTSIDE;
    case 2: return EARLY_LAST;
    case 3: return NO_LAST;
  endswitch;
  return ((action - 4) / WINDOW = 0) ? GOOD : DUPLICATE;
end;

function offset_of(action: action_t): index_t;
begin
  if action = 2 | action = 3 then
    return oldest_free(1);
  endif;
  return (action < 4) ? 0 : (action - 4) % WINDOW;
end;

procedure empty_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure empty_beat(var b: port_beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure reset_frame(s: source_t);
begin
  undefine frame[s];
  frame[s].beat := 0;
end;

procedure empty_control(var c: control_t);
begin
  undefine c;
  c.go := false;
  c.start := false;
end;

procedure stop_source(s: source_t);
begin
  undefine source[s];
  source[s].credits := 0;
  source[s].sending := false;
end;

-- one clock edge
procedure clock(complete: boolean;
                send: array [source_t] of send_t;
                choice: array [source_t] of index_t;
                go: boolean;
                write: register_write_t);
var
  mask_next: mask_t;
  port: array [source_t] of port_beat_t;
  next_r2: array [source_t] of write_t;
  set_presence: array [source_t] of boolean;
  set_index: array [source_t] of index_t;
  returned: array [source_t] of count_t;
  read_done: array [index_t] of boolean;
  read_now: array [index_t] of boolean;
  readers: 0 .. BANKS;
  accept: boolean;
  framed: boolean;
  ended: boolean;
  i: index_t;
  step: step_t;
  do_read: boolean;
  start: boolean;
  last_step: boolean;
  free: boolean;
  chunk: chunk_t;
  chunk_before: chunk_t;
  oldest_0: index_t;
  framing: framing_t;
begin
  -- CTRL write
  chunk_before := base;
  oldest_0 := oldest_free(0);
  mask_next := mask;
  switch write
    case CLEAR_1: mask_next[1] := false;
    case SET_0: mask_next[0] := true;
    case SET_1: mask_next[1] := true;
  endswitch;

  -- beats on the source ports
  for s: source_t do
    empty_beat(port[s]);
    if active[s] then
      if source[s].sending then
        port[s].valid := true;
        port[s].chunk := source[s].chunk;
        port[s].good := source[s].good;
        port[s].last := source[s].framing != UNTERMINATED
                        & source[s].beat = last_beat_of(source[s].framing);
      elsif send[s] != NOTHING then
        if send[s] = OUTSIDE then
          chunk := (base + WINDOW) % INDEX;
        else
          chunk := (base + choice[s]) % INDEX;
        endif;
        port[s].valid := true;
        port[s].chunk := chunk;
        port[s].good := send[s] = GOOD | send[s] = OUTSIDE;
        port[s].last := send[s] = EARLY_LAST & last_beat_of(SHORT) = 0;
      endif;
    endif;
  endfor;

  -- SRAM read edge
  readers := 0;
  for j: index_t do
    read_done[j] := false;
    read_now[j] := false;
  endfor;
  for b: bank_t do
    if read_address[b].valid then
      readers := readers + 1;
      i := index_of(b, read_address[b].slot);
      read_now[i] := true;
      if offset(read_address[b].chunk) >= WINDOW then
        error "beat read after its chunk was freed";
      endif;
      for s: source_t do
        if read_address[b].mask[s] & !sram[s][i][read_address[b].beat] then
          error "beat read before its write";
        endif;
      endfor;
      if read_address[b].chunk != expect_chunk | read_address[b].beat != expect_beat then
        error "read out of chunk order";
      endif;
      if expect_beat = BEATS - 1 then
        expect_beat := 0;
        expect_chunk := (expect_chunk + 1) % INDEX;
      else
        expect_beat := expect_beat + 1;
      endif;
      if read_address[b].final then
        read_done[i] := true;
      endif;
    endif;
  endfor;
  if readers > 1 then
    error "two banks read in one cycle";
  endif;

  -- SRAM write edge (R4)
  for s: source_t do
    if r4[s].valid then
      if !isundefined(reading[r4[s].index]) & reading[r4[s].index] != r4[s].chunk then
        error "slot written before the last read of its previous chunk";
      endif;
      if read_now[r4[s].index] then
        error "slot read and written in one cycle";
      endif;
      if offset(r4[s].chunk) >= WINDOW then
        error "write lands after its chunk was freed";
      endif;
      sram[s][r4[s].index][r4[s].beat] := r4[s].good;
    endif;
  endfor;

  -- bank read sequencer: pin registers to the read-address register
  for b: bank_t do
    undefine read_address[b];
    read_address[b].valid := false;
    if pin_control.go & ((pin_control.start & pin_control.bank = b) | bank[b].busy) then
      if pin_control.start & pin_control.bank = b then
        if bank[b].busy then
          error "start at a busy bank";
        endif;
        bank[b].busy := true;
        bank[b].step := 0;
        bank[b].slot := pin_control.slot;
        bank[b].mask := pin_control.mask;
        bank[b].chunk := pin_control.chunk;
      endif;
      step := bank[b].step;
      if LANES = 4 then
        do_read := true;
      else
        do_read := step % 2 = 0;
      endif;
      if do_read then
        read_address[b].valid := true;
        read_address[b].slot := bank[b].slot;
        read_address[b].beat := step * LANES / 4;
        read_address[b].final := step * LANES / 4 = BEATS - 1;
        read_address[b].mask := bank[b].mask;
        read_address[b].chunk := bank[b].chunk;
      endif;
      if step + 1 = STEPS then
        undefine bank[b];
        bank[b].busy := false;
      else
        bank[b].step := step + 1;
      endif;
    endif;
  endfor;
  pin_control := copy_control;
  copy_control := top_control;

  -- bank write registers: R3 to R4, R2 to R3 (write issued to the bank)
  for s: source_t do
    r4[s] := r3[s];
    set_presence[s] := false;
    undefine set_index[s];
    empty_write(r3[s]);
    if r2[s].valid & mask_next[s] then
      if presence[s][r2[s].index] then
        error "write issued to a held slot";
      endif;
      r3[s] := r2[s];
      r3[s].present := false;
      if r2[s].present then
        set_presence[s] := true;
        set_index[s] := r2[s].index;
      endif;
    endif;
  endfor;

  -- R1 checks, R1 to R2
  for s: source_t do
    returned[s] := 0;
    empty_write(next_r2[s]);
    if r1[s].valid & mask_next[s] then
      if r1[s].beat = 0 then
        i := r1[s].chunk % WINDOW;
        -- The previous chunk's last beat may still be in R2 with its presence
        -- not yet set, so a duplicate sent right behind it is caught here.
        accept := offset(r1[s].chunk) < WINDOW
                  & !presence[s][i]
                  & !(r2[s].valid & r2[s].present & r2[s].index = i);
      else
        i := frame[s].index;
        accept := frame[s].accept;
      endif;
      ended := chunk_end(r1[s]);
      framed := r1[s].last & r1[s].beat = BEATS - 1;
      next_r2[s].valid := accept;
      next_r2[s].present := accept & ended & framed;
      if accept then
        next_r2[s].index := i;
        next_r2[s].beat := r1[s].beat;
        next_r2[s].good := r1[s].good;
        next_r2[s].chunk := (r1[s].beat = 0) ? r1[s].chunk : frame[s].chunk;
      endif;
      if ended & !(accept & framed) then
        returned[s] := 1;
      endif;
      if ended then
        undefine frame[s].accept;
        undefine frame[s].index;
        undefine frame[s].chunk;
      elsif r1[s].beat = 0 then
        frame[s].accept := accept;
        frame[s].index := i;
        frame[s].chunk := r1[s].chunk;
      endif;
    endif;
  endfor;
  r2 := next_r2;

  -- port registers (R1) and the framing counter
  for s: source_t do
    empty_beat(r1[s]);
    if port[s].valid & mask_next[s] then
      r1[s] := port[s];
      r1[s].beat := frame[s].beat;
      if chunk_end(r1[s]) then
        frame[s].beat := 0;
      else
        frame[s].beat := frame[s].beat + 1;
      endif;
    endif;
  endfor;

  -- start and go
  free := free_line[FREE_DELAY];
  start := false;
  last_step := false;
  if go then
    if running then
      issued := issued + 1;
    elsif (exists s: source_t do mask[s] endexists)
          & (forall s: source_t do mask[s] -> presence[s][next % WINDOW] endforall) then
      if (next + INDEX - base) % INDEX >= WINDOW then
        error "start beyond the window";
      endif;
      start := true;
      running := true;
      issued := 1;
    endif;
    if running & issued = STEPS then
      last_step := true;
      running := false;
      undefine issued;
    endif;
  endif;
  for d: delay_t do
    if d > 1 then
      free_line[FREE_DELAY + 2 - d] := free_line[FREE_DELAY + 1 - d];
    endif;
  endfor;
  free_line[1] := last_step;

  -- free, a fixed delay after the last step is issued
  if free then
    if next = base then
      error "free with no chunk started";
    endif;
    i := base % WINDOW;
    for s: source_t do
      presence[s][i] := false;
      for k: beat_t do
        sram[s][i][k] := false;
      endfor;
      if mask_next[s] then
        returned[s] := returned[s] + 1;
      endif;
    endfor;
    base := (base + 1) % INDEX;
  endif;

  for j: index_t do
    if read_done[j] then
      undefine reading[j];
    endif;
  endfor;
  -- A bank ignores ctl_go while it is idle and not started, so the model
  -- keeps it low then.
  empty_control(top_control);
  top_control.go := go & (start | last_step | running);
  if start then
    top_control.start := true;
    top_control.bank := next % BANKS;
    top_control.slot := (next / BANKS) % SLOTS;
    top_control.mask := mask;
    top_control.chunk := next;
    reading[next % WINDOW] := next;
    next := (next + 1) % INDEX;
  endif;

  -- presence set as the last beat leaves R2; a MASK clear wins
  if complete then
    set_presence[0] := true;
    set_index[0] := (chunk_before + oldest_0) % WINDOW;
  endif;
  for s: source_t do
    if !mask_next[s] then
      for j: index_t do
        presence[s][j] := false;
      endfor;
    elsif set_presence[s] then
      presence[s][set_index[s]] := true;
      if s = 0 then
        for k: beat_t do
          sram[0][set_index[0]][k] := true;
        endfor;
      endif;
    endif;
  endfor;

  -- sources see src_active and src_credit as registered in the last cycle
  for s: source_t do
    if !active[s] then
      stop_source(s);
    else
      if credit[s] then
        if source[s].credits = WINDOW then
          error "credit beyond the window";
        endif;
        source[s].credits := source[s].credits + 1;
      endif;
      if source[s].sending then
        if source[s].beat = last_beat_of(source[s].framing) then
          undefine source[s].chunk;
          undefine source[s].beat;
          undefine source[s].framing;
          undefine source[s].good;
          source[s].sending := false;
        else
          source[s].beat := source[s].beat + 1;
        endif;
      elsif send[s] != NOTHING then
        source[s].credits := source[s].credits - 1;
        switch send[s]
          case EARLY_LAST: framing := SHORT;
          case NO_LAST: framing := UNTERMINATED;
          else framing := FRAMED;
        endswitch;
        if last_beat_of(framing) > 0 then
          source[s].sending := true;
          source[s].chunk := port[s].chunk;
          source[s].good := port[s].good;
          source[s].framing := framing;
          source[s].beat := 1;
        endif;
      endif;
    endif;
  endfor;

  -- credit queue and src_credit (source 0 has no credit loop)
  for s: source_t do
    if !mask_next[s] | s = 0 then
      queue[s] := 0;
      credit[s] := false;
      reset_frame(s);
    else
      credit[s] := queue[s] > 0;
      queue[s] := queue[s] + returned[s] - (credit[s] ? 1 : 0);
      if !mask[s] then
        queue[s] := WINDOW;
      endif;
    endif;
  endfor;

  -- src_active is MASK through one register
  active := mask;
  mask := mask_next;
end;

-- Moving every chunk number by a whole window changes no index, bank or
-- slot, so states are kept with base in the first window.
procedure shift(var chunk: chunk_t);
begin
  if !isundefined(chunk) then
    chunk := (chunk + INDEX - WINDOW) % INDEX;
  endif;
end;

procedure normalize();
begin
  if base >= WINDOW then
    shift(base);
    shift(next);
    shift(expect_chunk);
    for i: index_t do
      shift(reading[i]);
    endfor;
    shift(top_control.chunk);
    shift(copy_control.chunk);
    shift(pin_control.chunk);
    for b: bank_t do
      shift(bank[b].chunk);
      shift(read_address[b].chunk);
    endfor;
    for s: source_t do
      shift(source[s].chunk);
      shift(r1[s].chunk);
      shift(frame[s].chunk);
      shift(r2[s].chunk);
      shift(r3[s].chunk);
      shift(r4[s].chunk);
    endfor;
  endif;
end;

startstate
begin
  for s: source_t do
    mask[s] := false;
    active[s] := false;
    credit[s] := false;
    queue[s] := 0;
    empty_beat(r1[s]);
    reset_frame(s);
    empty_write(r2[s]);
    empty_write(r3[s]);
    empty_write(r4[s]);
    for i: index_t do
      presence[s][i] := false;
    endfor;
    stop_source(s);
  endfor;
  for s: source_t do
    for i: index_t do
      for k: beat_t do
        sram[s][i][k] := false;
      endfor;
    endfor;
  endfor;
  base := 0;
  next := 0;
  running := false;
  undefine issued;
  empty_control(top_control);
  empty_control(copy_control);
  empty_control(pin_control);
  for d: delay_t do
    free_line[d] := false;
  endfor;
  for b: bank_t do
    undefine bank[b];
    bank[b].busy := false;
    undefine read_address[b];
    read_address[b].valid := false;
  endfor;
  undefine reading;
  expect_chunk := 0;
  expect_beat := 0;
end;

-- Every edge takes one choice per source, the stop/go of the egress and at
-- most one CTRL write. A bit is set only while idle, and only once the
-- source has seen src_active low, since APB accesses are several pclk apart.
-- With ERRANT_SOURCE, source 1 also sends duplicates, chunks outside the
-- window and framing errors, and with MASK_CLEARS, its CTRL bit is cleared
-- at any time. Source 0 stays enabled once set.
ruleset complete: boolean; action: action_t; go: boolean;
        write: register_write_t do
  rule "clock"
    (complete -> (mask[0] & held(0) < WINDOW))
    & may_send(1, send_of(action), offset_of(action))
    & (send_of(action) = NOTHING | send_of(action) = GOOD | ERRANT_SOURCE)
    & (write = CLEAR_1 -> (mask[1] & MASK_CLEARS))
    & (write = SET_0 -> (!mask[0] & !active[0] & idle()))
    & (write = SET_1 -> (!mask[1] & !active[1] & idle()))
  ==>
  var
    send: array [source_t] of send_t;
    choice: array [source_t] of index_t;
  begin
    send[0] := NOTHING;
    send[1] := send_of(action);
    choice[0] := 0;
    choice[1] := offset_of(action);
    clock(complete, send, choice, go, write);
    normalize();
  end;
end;

-- checks
invariant "presence only for enabled sources"
  forall s: source_t do
    !mask[s] -> forall i: index_t do !presence[s][i] endforall
  endforall;

invariant "disabled source holds nothing"
  forall s: source_t do
    !mask[s] -> (queue[s] = 0 & !credit[s] & !r1[s].valid & !r2[s].valid & frame[s].beat = 0)
  endforall;

invariant "src_credit only while src_active"
  forall s: source_t do
    credit[s] -> active[s]
  endforall;

invariant "credits balanced"
  forall s: source_t do
    (s = 1 & mask[s] & active[s]) ->
      source[s].credits + (credit[s] ? 1 : 0) + queue[s]
      + (source[s].sending ? 1 : 0)
      + ((r1[s].valid & chunk_end(r1[s])) ? 1 : 0)
      + ((r2[s].valid & r2[s].present) ? 1 : 0)
      + held(s) = WINDOW
  endforall;
