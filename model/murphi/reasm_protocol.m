const
  -- Two streams need the cuts to one fragment a chunk and a run of one rejected
  -- fragment. make model also runs one stream at two fragments and a run of two.
  STREAMS: 2;                     -- up to 4 in the design
  ROWS: 2;                        -- slice rows a frame
  FRAMES: 3;                      -- frame numbers wrap here (2^16 in the design)
  POSITIONS: 6;                   -- FRAMES * ROWS
  SLICES: 1;                      -- chunks a row (ENGINES x SLICE_HEIGHT)
  SLOTS: 4;                       -- 2 x STREAMS x SLICES, the slot rule
  FRAGS: 1;                       -- fragments a chunk, up to 16 in the design
  LOSS_LIMIT: 1;                  -- 16 in the design
  MISS_LIMIT: 2;

  -- Fixes found by this model. Each is set to false once by make model-faults,
  -- which must then find its counterexample.
  FIX_KILL: true;                 -- a row that goes kills its open fragment
  FIX_UNSYNC_FREE: true;          -- loss of sync frees the filling slots
  FIX_RELEASED_STATE: true;       -- a released slot leaves the lookup
  FIX_SYNC_AT_END: true;          -- a row 0 fragment syncs only at its good end

  -- Each rule of one stream touches only that stream's slots and fragment.
  -- make model-faults also sets these to false, which must give a counterexample.
  SCOPE_UNSYNC: true;             -- loss of sync frees only its stream's slots
  SCOPE_KILL: true;               -- a row that goes kills only its stream's fragment

  CORE_RESET: false;

type
  pos_t: 0..POSITIONS-1;
  dist_t: -(POSITIONS/2)..(POSITIONS/2)-1;
  slice_t: 0..SLICES-1;
  frag_t: 0..FRAGS-1;
  stream_t: scalarset(STREAMS);
  slot_t: scalarset(SLOTS);
  slot_state_t: enum { FREE, FILLING, COMPLETE, RELEASED };
  word_t: enum { GOOD, BAD };
  verdict_t: enum { ACCEPT, DUPLICATE, LATE, OUT_OF_WINDOW, NO_SLOT, UNSYNCED };
  rx_phase_t: enum { RX_IDLE, RX_HEADER, RX_DATA };

  slot_rec: record
    state: slot_state_t;
    stream: stream_t;
    pos: pos_t;
    slice: slice_t;
    bits: array [frag_t] of boolean;
    word: array [frag_t] of word_t;
  end;

  fragment_rec: record
    stream: stream_t;
    pos: pos_t;
    slice: slice_t;
    index: frag_t;
    good: boolean;                -- known to the listener only at the end word
  end;

  open_rec: record
    active: boolean;
    verdict: verdict_t;
    slot: slot_t;
    new: boolean;                 -- slot taken by this fragment
    killed: boolean;
    synced_before: boolean;       -- stream state at the header
  end;

  -- ptr is undefined while unsynchronised, expect while a frame start is expected.
  stream_rec: record
    synced: boolean;
    ptr: pos_t;
    loss: 0..LOSS_LIMIT;
    miss: 0..MISS_LIMIT;
    expect: pos_t;
    frame_start: boolean;         -- the output expects a row 0 next
  end;

var
  slot: array [slot_t] of slot_rec;
  enabled: boolean;
  stopping: boolean;
  halted: boolean;                -- core side reached its row boundary
  stream: array [stream_t] of stream_rec;
  open: open_rec;
  rx_phase: rx_phase_t;
  frag: fragment_rec;
  demux_owns: array [slot_t] of boolean;

-- FUNCTIONS
function row_of(p: pos_t): 0..ROWS-1;
begin
  return p % ROWS;
end;

function distance(a: pos_t; b: pos_t): dist_t;
var d: 0..POSITIONS-1;
begin
  d := (a + POSITIONS - b) % POSITIONS;
  if d >= POSITIONS/2 then
    return d - POSITIONS;
  end;
  return d;
end;

function live(s: slot_t): boolean;
begin
  return slot[s].state = FILLING | slot[s].state = COMPLETE
         | (!FIX_RELEASED_STATE & slot[s].state = RELEASED);
end;

function any_free(): boolean;
begin
  return exists s: slot_t do slot[s].state = FREE end;
end;

procedure free_slot(s: slot_t);
begin
  slot[s].state := FREE;
  undefine slot[s].stream;
  undefine slot[s].pos;
  undefine slot[s].slice;
  undefine slot[s].bits;
  undefine slot[s].word;
end;

procedure kill_open(t: stream_t; p: pos_t);
begin
  if FIX_KILL & open.active & open.verdict = ACCEPT & !open.killed then
    if (slot[open.slot].stream = t | !SCOPE_KILL) & slot[open.slot].pos = p then
      open.killed := true;
    end;
  end;
end;

-- OUTPUT SIDE
procedure sched_row(t: stream_t; p: pos_t);
begin
  if stream[t].frame_start then
    assert row_of(p) = 0 "row released or filled before its frame start";
    stream[t].frame_start := false;
  else
    assert p = stream[t].expect "row released or filled out of order";
  end;
  stream[t].expect := (p + 1) % POSITIONS;
end;

procedure sched_close(t: stream_t);
begin
  stream[t].frame_start := true;
  undefine stream[t].expect;
end;

-- SYNC LOSS
procedure unsync(t: stream_t);
begin
  stream[t].synced := false;
  undefine stream[t].ptr;
  stream[t].loss := 0;
  stream[t].miss := 0;
  sched_close(t);
  if FIX_UNSYNC_FREE then
    if open.active & open.verdict = ACCEPT & frag.stream = t then
      open.killed := true;
    end;
    for s: slot_t do
      if (slot[s].state = FILLING | slot[s].state = COMPLETE) & (slot[s].stream = t | !SCOPE_UNSYNC) then
        free_slot(s);
      end;
    end;
  end;
end;

-- HEADER LOOKUP
procedure lookup(candidate: slot_t);
var d: dist_t;
var found: boolean;
var t: stream_t;
begin
  t := frag.stream;
  assert !open.active "header while a fragment is open";
  open.active := true;
  open.killed := false;
  open.synced_before := stream[t].synced;
  open.new := false;
  undefine open.slot;
  found := false;

  if !stream[t].synced then
    if row_of(frag.pos) != 0 then
      open.verdict := UNSYNCED;
      return;
    end;
    d := 0;
  else
    d := distance(frag.pos, stream[t].ptr);
  end;

  if d < 0 then
    open.verdict := LATE;
    return;
  end;
  if d >= 2 then
    open.verdict := OUT_OF_WINDOW;
    return;
  end;

  for s: slot_t do
    if live(s) & slot[s].stream = t & slot[s].pos = frag.pos & slot[s].slice = frag.slice then
      assert !found "two slots hold one chunk";
      found := true;
      open.slot := s;
    end;
  end;

  if found then
    if slot[open.slot].bits[frag.index] then
      open.verdict := DUPLICATE;
      undefine open.slot;
    else
      open.verdict := ACCEPT;
    end;
    return;
  end;

  if slot[candidate].state != FREE then
    open.verdict := NO_SLOT;
    return;
  end;

  open.verdict := ACCEPT;
  open.slot := candidate;
  open.new := true;
  slot[candidate].state := FILLING;
  slot[candidate].stream := t;
  slot[candidate].pos := frag.pos;
  slot[candidate].slice := frag.slice;
  for i: frag_t do
    slot[candidate].bits[i] := false;
  end;

  -- The decided protocol sets the pointer here, from a header not yet checked.
  if !stream[t].synced & !FIX_SYNC_AT_END then
    stream[t].synced := true;
    stream[t].ptr := frag.pos;
    stream[t].loss := 0;
    stream[t].miss := 0;
  end;
end;

-- PAYLOAD WORD
procedure write_word();
begin
  assert open.active "payload word outside a fragment";
  if open.verdict = ACCEPT & !open.killed then
    assert slot[open.slot].state != FREE "word written to a free slot";
    assert !slot[open.slot].bits[frag.index] "committed word overwritten";
    slot[open.slot].word[frag.index] := frag.good ? GOOD : BAD;
  end;
end;

-- END WORD
procedure finish(good: boolean);
var s: slot_t;
var complete: boolean;
var t: stream_t;
begin
  t := frag.stream;
  assert open.active "end word outside a fragment";
  open.active := false;

  if open.verdict = ACCEPT & !open.killed then
    s := open.slot;
    if good then
      assert slot[s].state = FILLING "commit into a slot that is not filling";
      if !stream[t].synced then
        stream[t].synced := true;
        stream[t].ptr := frag.pos;
        stream[t].miss := 0;
      end;
      assert slot[s].word[frag.index] = GOOD "good end after a bad word";
      slot[s].bits[frag.index] := true;
      undefine slot[s].word[frag.index];
      complete := true;
      for i: frag_t do
        if !slot[s].bits[i] then
          complete := false;
        end;
      end;
      if complete then
        slot[s].state := COMPLETE;
      end;
      stream[t].loss := 0;
    elsif open.new then
      free_slot(s);
    end;
  end;

  if !good then
    assert open.synced_before | !stream[t].synced "bad fragment synchronised the stream";
  elsif good & stream[t].synced then
    if open.verdict = LATE | open.verdict = OUT_OF_WINDOW then
      if stream[t].loss + 1 = LOSS_LIMIT then
        unsync(t);
      else
        stream[t].loss := stream[t].loss + 1;
      end;
    elsif open.verdict = DUPLICATE | open.verdict = NO_SLOT then
      stream[t].loss := 0;
    end;
  end;

  undefine open;
  open.active := false;
end;

-- RELEASE OR EVICT
procedure due(t: stream_t);
var complete: boolean;
var seen: boolean;
var p: pos_t;
begin
  p := stream[t].ptr;
  complete := true;
  seen := false;
  for c: slice_t do
    if !exists s: slot_t do live(s) & slot[s].stream = t & slot[s].pos = p & slot[s].slice = c
                            & slot[s].state = COMPLETE end then
      complete := false;
    end;
  end;

  kill_open(t, p);
  for s: slot_t do
    if live(s) & slot[s].stream = t & slot[s].pos = p then
      seen := true;
      if complete then
        assert !demux_owns[s] "slot released twice";
        for i: frag_t do
          assert slot[s].bits[i] "released chunk misses a fragment";
        end;
        slot[s].state := RELEASED;
        demux_owns[s] := true;
        if FIX_RELEASED_STATE then
          undefine slot[s].stream;
          undefine slot[s].pos;
          undefine slot[s].slice;
          undefine slot[s].bits;
          undefine slot[s].word;
        end;
      else
        free_slot(s);
      end;
    end;
  end;

  sched_row(t, p);
  stream[t].ptr := (p + 1) % POSITIONS;
  if seen then
    stream[t].miss := 0;
  elsif stream[t].miss + 1 = MISS_LIMIT then
    unsync(t);
  else
    stream[t].miss := stream[t].miss + 1;
  end;
end;

-- STOP AT ROW BOUNDARY
procedure halt_core();
begin
  for t: stream_t do
    if stream[t].synced then
      unsync(t);
    end;
  end;
  for s: slot_t do
    if slot[s].state = FILLING | slot[s].state = COMPLETE then
      free_slot(s);
    end;
  end;
  if open.active & open.verdict = ACCEPT then
    open.killed := true;
  end;
  halted := true;
end;

procedure reset_core();
begin
  for s: slot_t do
    free_slot(s);
    demux_owns[s] := false;
  end;
  for t: stream_t do
    stream[t].synced := false;
    undefine stream[t].ptr;
    stream[t].loss := 0;
    stream[t].miss := 0;
    sched_close(t);
  end;
  halted := false;
  undefine open;
  open.active := false;
  rx_phase := RX_IDLE;
  undefine frag;
end;

startstate
begin
  reset_core();
  enabled := true;
  stopping := false;
end;

-- LISTENER
-- A synchronised stream is sent rows from one behind its pointer to one past
-- its window, which covers late, duplicate and out-of-window fragments.
ruleset t: stream_t; p: pos_t; c: slice_t; i: frag_t; g: boolean; s: slot_t do
  rule "fragment header"
    enabled & !stopping & rx_phase = RX_IDLE & (slot[s].state = FREE | !any_free())
    & (!stream[t].synced | (distance(p, stream[t].ptr) >= -1 & distance(p, stream[t].ptr) <= 2))
  ==>
  begin
    frag.stream := t;
    frag.pos := p;
    frag.slice := c;
    frag.index := i;
    frag.good := g;
    rx_phase := RX_HEADER;
    lookup(s);
  end;
end;

rule "fragment word"
  rx_phase = RX_HEADER
==>
begin
  rx_phase := RX_DATA;
  write_word();
end;

rule "fragment end"
  rx_phase = RX_DATA
==>
begin
  finish(frag.good);
  rx_phase := RX_IDLE;
  undefine frag;
end;

rule "rx reset abort"
  rx_phase != RX_IDLE
==>
begin
  finish(false);
  rx_phase := RX_IDLE;
  undefine frag;
end;

-- MEDIA CLOCK
ruleset t: stream_t do
  rule "row due"
    enabled & stream[t].synced & !halted
  ==>
  begin
    due(t);
    if stopping then
      halt_core();
    end;
  end;
end;

-- DEMULTIPLEXER
ruleset s: slot_t do
  rule "chunk read"
    demux_owns[s]
  ==>
  begin
    assert slot[s].state = RELEASED | (!FIX_RELEASED_STATE & slot[s].state = COMPLETE)
           "demultiplexer frees a slot that was not released";
    demux_owns[s] := false;
    free_slot(s);
  end;
end;

-- REGISTERS
rule "disable"
  enabled & !stopping
==>
begin
  stopping := true;
end;

-- An unsynchronised stream has no row boundary to wait for.
rule "halt unsynchronised"
  stopping & !halted & forall t: stream_t do !stream[t].synced end
==>
begin
  halt_core();
end;

rule "stopped"
  stopping & halted & rx_phase = RX_IDLE
  & forall s: slot_t do slot[s].state = FREE end
==>
begin
  enabled := false;
  stopping := false;
end;

rule "enable"
  !enabled
==>
begin
  enabled := true;
  halted := false;
  for t: stream_t do
    sched_close(t);
  end;
end;

rule "core reset"
  CORE_RESET
==>
begin
  reset_core();
end;

-- PROPERTIES
invariant "a filling slot lies in the row window"
  forall s: slot_t do
    (slot[s].state = FILLING | slot[s].state = COMPLETE)
    -> ((stream[slot[s].stream].synced & distance(slot[s].pos, stream[slot[s].stream].ptr) >= 0
         & distance(slot[s].pos, stream[slot[s].stream].ptr) <= 1)
        | (open.active & open.new & open.slot = s))
  end;

invariant "one slot a chunk"
  forall a: slot_t do forall b: slot_t do
    (a != b & live(a) & live(b))
    -> !(slot[a].stream = slot[b].stream & slot[a].pos = slot[b].pos & slot[a].slice = slot[b].slice)
  end end;

invariant "a set bit holds a committed word"
  forall s: slot_t do forall i: frag_t do
    (live(s) & slot[s].bits[i]) -> isundefined(slot[s].word[i])
  end end;

invariant "a freed slot is owned by nobody"
  forall s: slot_t do
    slot[s].state = FREE -> (!demux_owns[s] & !(open.active & open.verdict = ACCEPT & !open.killed & open.slot = s))
  end;

invariant "a released slot belongs to the demultiplexer"
  forall s: slot_t do
    slot[s].state = RELEASED -> demux_owns[s]
  end;

liveness "every slot comes free"
  forall s: slot_t do slot[s].state = FREE end;

liveness "disable completes"
  !stopping;

cover "row released"
  exists s: slot_t do slot[s].state = RELEASED end;

cover "no slot"
  open.active & open.verdict = NO_SLOT;

cover "late fragment"
  open.active & open.verdict = LATE;

-- COVERS AT TWO STREAMS
-- The one-stream run of make model cuts the model here.
cover "no slot while the other stream holds one"
  open.active & open.verdict = NO_SLOT
  & exists s: slot_t do live(s) & slot[s].stream != frag.stream end;

cover "late fragment while the other stream holds a slot"
  open.active & open.verdict = LATE
  & exists s: slot_t do live(s) & slot[s].stream != frag.stream end;

cover "both streams synchronised"
  forall t: stream_t do stream[t].synced end;
