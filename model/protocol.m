-- Sycorax-CRE source protocol: credits, src_active, window, presence, start and free

-- Sizes are cut to the smallest case where requests meet: two sources, a
-- window of two chunks (so a slot is reused every second chunk) and chunk
-- indices modulo 4 (so the window wraps and an index can lie outside it).
const
  SOURCES: 2;
  WINDOW: 2;
  INDEX: 4;
  GARBAGE: INDEX;

type
  source_t: 0 .. SOURCES - 1;
  chunk_t: 0 .. INDEX - 1;
  slot_t: 0 .. WINDOW - 1;
  count_t: 0 .. WINDOW;
  content_t: 0 .. GARBAGE;
  verdict_t: enum { ACCEPT, WINDOW_DROP, DUPLICATE_DROP };
  mask_t: array [source_t] of boolean;

  port_t: record
    busy: boolean;
    chunk: chunk_t;
    verdict: verdict_t;
  end;

  source_state_t: record
    credits: count_t;
    sending: boolean;
    chunk: chunk_t;
    framed: boolean;
  end;

  read_t: record
    chunk: chunk_t;
    mask: mask_t;
  end;

var
  mask: mask_t;
  active: mask_t;
  queue: array [source_t] of count_t;
  port: array [source_t] of port_t;
  presence: array [source_t] of array [slot_t] of boolean;
  content: array [source_t] of array [slot_t] of content_t;
  base: chunk_t;
  next: chunk_t;
  egress: chunk_t;
  reading: array [slot_t] of read_t;
  source: array [source_t] of source_state_t;
  settled: boolean;
  progress: boolean;

-- window arithmetic, modulo INDEX as the design is modulo 2^16
function offset(chunk: chunk_t): chunk_t;
begin
  return (chunk + INDEX - base) % INDEX;
end;

function started_count(): chunk_t;
begin
  return (next + INDEX - base) % INDEX;
end;

function started(slot: slot_t): boolean;
begin
  return (slot + WINDOW - base % WINDOW) % WINDOW < started_count();
end;

function held(s: source_t): count_t;
var total: count_t;
begin
  total := 0;
  for slot: slot_t do
    if presence[s][slot] then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function any_enabled(): boolean;
begin
  return exists s: source_t do mask[s] endexists;
end;

function idle(): boolean;
begin
  return next = base
    & (forall s: source_t do !port[s].busy endforall)
    & (forall s: source_t do forall slot: slot_t do !presence[s][slot] endforall endforall);
end;

procedure close_port(s: source_t);
begin
  undefine port[s];
  port[s].busy := false;
end;

procedure write_slot(s: source_t; slot: slot_t; value: content_t);
begin
  assert !presence[s][slot] "slot written while its chunk is present";
  assert !started(slot) "slot written while it is read";
  content[s][slot] := value;
end;

-- beat 0 at the port
procedure open_chunk(s: source_t; chunk: chunk_t);
var slot: slot_t;
begin
  if port[s].busy then
    error "beat 0 while a chunk is open";
  endif;
  slot := chunk % WINDOW;
  port[s].busy := true;
  port[s].chunk := chunk;
  if offset(chunk) >= WINDOW then
    port[s].verdict := WINDOW_DROP;
  elsif presence[s][slot] then
    port[s].verdict := DUPLICATE_DROP;
  else
    port[s].verdict := ACCEPT;
    write_slot(s, slot, GARBAGE);
  endif;
end;

-- last beat, or beat 31 without a last flag
procedure close_chunk(s: source_t; framed: boolean);
var slot: slot_t;
begin
  if !port[s].busy then
    error "chunk end with no chunk open";
  endif;
  slot := port[s].chunk % WINDOW;
  if port[s].verdict = ACCEPT & framed then
    write_slot(s, slot, port[s].chunk);
    presence[s][slot] := true;
  else
    queue[s] := queue[s] + 1;
  endif;
  close_port(s);
end;

procedure receive_credit(s: source_t);
begin
  if !active[s] then
    error "credit while src_active is low";
  endif;
  if source[s].credits = WINDOW then
    error "credit beyond the window";
  endif;
  source[s].credits := source[s].credits + 1;
end;

startstate
begin
  for s: source_t do
    mask[s] := false;
    active[s] := false;
    queue[s] := 0;
    close_port(s);
    for slot: slot_t do
      presence[s][slot] := false;
      content[s][slot] := GARBAGE;
    endfor;
    source[s].credits := 0;
    source[s].sending := false;
    undefine source[s].chunk;
    undefine source[s].framed;
  endfor;
  base := 0;
  next := 0;
  egress := 0;
  undefine reading;
  settled := false;
  progress := false;
end;

-- sources
-- A source may send any index, so duplicates and chunks outside the window
-- are covered, and any chunk may carry a framing error.
ruleset s: source_t; chunk: chunk_t; framed: boolean do
  rule "source sends beat 0"
    active[s] & source[s].credits > 0 & !source[s].sending
  ==>
  begin
    source[s].credits := source[s].credits - 1;
    source[s].sending := true;
    source[s].chunk := chunk;
    source[s].framed := framed;
    if mask[s] then
      open_chunk(s, chunk);
    endif;
    progress := false;
  end;
end;

ruleset s: source_t do
  rule "source sends the last beat"
    source[s].sending
  ==>
  begin
    if mask[s] then
      close_chunk(s, source[s].framed);
    endif;
    source[s].sending := false;
    undefine source[s].chunk;
    undefine source[s].framed;
    progress := false;
  end;

  -- The source sees the registered src_active one cycle after MASK, and drops
  -- its credits and any open chunk when it sees it low.
  rule "src_active follows MASK"
    active[s] != mask[s]
  ==>
  begin
    active[s] := mask[s];
    if !active[s] then
      source[s].credits := 0;
      source[s].sending := false;
      undefine source[s].chunk;
      undefine source[s].framed;
    endif;
    progress := false;
  end;

  rule "credit pulse"
    queue[s] > 0 & mask[s] & active[s]
  ==>
  begin
    queue[s] := queue[s] - 1;
    receive_credit(s);
    progress := false;
  end;
end;

-- alignment control
-- The second term keeps a chunk from starting on the presence of the chunk
-- a window earlier, which is still set until that chunk is freed.
rule "start"
  any_enabled()
  & started_count() < WINDOW
  & (forall s: source_t do mask[s] -> presence[s][next % WINDOW] endforall)
==>
var slot: slot_t;
begin
  slot := next % WINDOW;
  for s: source_t do
    if mask[s] & content[s][slot] != next then
      error "chunk started without its data";
    endif;
  endfor;
  reading[slot].chunk := next;
  reading[slot].mask := mask;
  next := (next + 1) % INDEX;
  progress := false;
end;

rule "free"
  next != base
==>
var slot: slot_t;
begin
  slot := base % WINDOW;
  for s: source_t do
    if reading[slot].mask[s] & content[s][slot] != reading[slot].chunk then
      error "chunk data changed while it was read";
    endif;
  endfor;
  if reading[slot].chunk != egress then
    error "egress out of chunk order";
  endif;
  egress := (egress + 1) % INDEX;
  for s: source_t do
    presence[s][slot] := false;
    if mask[s] then
      queue[s] := queue[s] + 1;
    endif;
  endfor;
  undefine reading[slot];
  base := (base + 1) % INDEX;
  progress := true;
end;

-- register writes
ruleset s: source_t do
  rule "clear MASK bit"
    mask[s] & !settled
  ==>
  begin
    mask[s] := false;
    for slot: slot_t do
      presence[s][slot] := false;
    endfor;
    close_port(s);
    queue[s] := 0;
    progress := false;
  end;

  -- Setting a bit also waits for src_active to have fallen, which the APB
  -- handshake guarantees, since two accesses are several pclk periods apart.
  rule "set MASK bit"
    !mask[s] & !active[s] & idle() & !settled
  ==>
  begin
    mask[s] := true;
    queue[s] := WINDOW;
    for slot: slot_t do
      content[s][slot] := GARBAGE;
    endfor;
    progress := false;
  end;
end;

ruleset value: chunk_t do
  rule "write WINDOW"
    !any_enabled() & idle() & !settled
  ==>
  begin
    base := value;
    next := value;
    egress := value;
    for s: source_t do
      for slot: slot_t do
        content[s][slot] := GARBAGE;
      endfor;
    endfor;
    progress := false;
  end;
end;

-- From here on software writes nothing, so the liveness check below also
-- asks the sources alone to make progress under a fixed nonzero mask.
rule "software stops"
  !settled & any_enabled()
==>
begin
  settled := true;
  progress := false;
end;

-- checks
invariant "credits within free window slots"
  forall s: source_t do
    source[s].credits + held(s)
      + ((port[s].busy & port[s].verdict = ACCEPT) ? 1 : 0) <= WINDOW
  endforall;

invariant "no credit lost"
  forall s: source_t do
    (mask[s] & active[s]) ->
      (source[s].credits + queue[s] + (port[s].busy ? 1 : 0) + held(s) = WINDOW
       & source[s].sending = port[s].busy)
  endforall;

invariant "disabled source holds nothing"
  forall s: source_t do
    !mask[s] ->
      (queue[s] = 0 & !port[s].busy
       & forall slot: slot_t do !presence[s][slot] endforall)
  endforall;

liveness "a chunk is freed"
  progress;
