const
  ROWS: 2;                        -- slice rows a frame
  FRAMES: 3;                      -- frame numbers wrap here (2^16 in the design)
  POSITIONS: 6;                   -- FRAMES * ROWS
  FRAGS: 2;                       -- fragments a chunk
  SLOTS: 2;                       -- 2 x streams x chunks a row
  LOSS_LIMIT: 2;                  -- 16 in the design

  -- Fix found by this model, set to false once by make model-faults
  FIX_KILL_COUNT: true;           -- a killed fragment is counted late

  CORE_RESET: false;

  -- listener word choices: 0 none, 1 to 12 a header, then payload and end
  HEADERS: 12;                    -- POSITIONS * FRAGS
  W_PAYLOAD: 13;
  W_GOOD: 14;
  W_BAD: 15;
  W_ABORT: 16;                    -- rx reset, a pulse of rd_abort

type
  frame_t: 0..FRAMES-1;
  row_t: 0..ROWS-1;
  pos_t: 0..POSITIONS-1;
  frag_t: 0..FRAGS-1;
  slot_t: 0..SLOTS-1;
  loss_t: 0..LOSS_LIMIT-1;
  word_choice_t: 0..W_ABORT;

  slot_state_t: enum { FREE, FILLING, COMPLETE, RELEASED };
  ctrl_state_t: enum { S_IDLE, S_HDR_CMP, S_HDR_PICK, S_HDR_DECIDE, S_HDR_BASE, S_HDR_ADDR,
                       S_END, S_DUE_CMP, S_DUE_SUM, S_DUE_DECIDE, S_CLOSE };
  verdict_t: enum { V_ACCEPT, V_DUPLICATE, V_LATE, V_WINDOW, V_NO_SLOT };
  row_kind_t: enum { ROW_RELEASE, ROW_FILL, ROW_CLOSE };
  tag_t: enum { CURRENT, STALE, COMMITTED };
  rx_phase_t: enum { RX_IDLE, RX_WORD, RX_END };
  core_t: enum { RUN, DRAIN, STOPPED };

  -- Registers of reasm_ctrl. A field is undefined while the RTL does not read it.
  ctrl_rec: record
    state: ctrl_state_t;
    drained: boolean;
    abort_pending: boolean;

    slot_state: array [slot_t] of slot_state_t;
    slot_pos: array [slot_t] of pos_t;
    slot_bits: array [slot_t] of array [frag_t] of boolean;

    synced: boolean;
    ptr: pos_t;
    loss: loss_t;
    missed: boolean;

    hdr_pos: pos_t;
    hdr_index: frag_t;

    look_match: array [slot_t] of boolean;
    look_free: array [slot_t] of boolean;
    look_synced: boolean;
    look_d0: boolean;
    look_d1: boolean;
    look_late: boolean;

    pick_found: boolean;
    pick_slot: slot_t;
    pick_bits: array [frag_t] of boolean;
    pick_free_any: boolean;
    pick_free_slot: slot_t;

    open_active: boolean;
    open_verdict: verdict_t;
    open_killed: boolean;
    open_new: boolean;
    open_slot: slot_t;
    open_bits: array [frag_t] of boolean;
    open_left: boolean;           -- one payload word a fragment
    addr_slot: slot_t;            -- open_addr
    addr_index: frag_t;
    end_good: boolean;

    due_match: array [slot_t] of boolean;
    due_complete: array [slot_t] of boolean;
    due_have: boolean;            -- one chunk a row, so due_all = due_have
    due_slot: slot_t;
    due_seen: boolean;
    due_open_hit: boolean;

    write_valid: boolean;
    write_slot: slot_t;
    write_index: frag_t;
    mc_valid: boolean;
    row_valid: boolean;
    row_kind: row_kind_t;
    row_slot: slot_t;
  end;

var
  r: ctrl_rec;
  core: core_t;
  rx_phase: rx_phase_t;

  -- checker state
  buffer: array [slot_t] of array [frag_t] of tag_t;
  write_tag: tag_t;
  demux_owns: array [slot_t] of boolean;
  sched_expect: pos_t;
  sched_frame_start: boolean;

-- FUNCTIONS
function frame_of(p: pos_t): frame_t;
begin
  return p / ROWS;
end;

function row_of(p: pos_t): row_t;
begin
  return p % ROWS;
end;

function live(q: ctrl_rec; s: slot_t): boolean;
begin
  return q.slot_state[s] = FILLING | q.slot_state[s] = COMPLETE;
end;

function pending_out(q: ctrl_rec): boolean;
begin
  return q.write_valid | q.mc_valid | q.row_valid;
end;

function open_owns(q: ctrl_rec; s: slot_t): boolean;
begin
  return q.open_active & q.open_verdict = V_ACCEPT & !q.open_killed & q.open_slot = s;
end;

function due_start(q: ctrl_rec; due: boolean): boolean;
begin
  return q.state = S_IDLE & core = RUN & !q.drained & !q.abort_pending & !pending_out(q)
         & due & q.synced;
end;

function rd_ready(q: ctrl_rec; due: boolean): boolean;
begin
  return q.state = S_IDLE & core = RUN & !q.abort_pending & !pending_out(q) & !(due & q.synced);
end;

function header_sent(p: pos_t): boolean;
var d: 0..POSITIONS-1;
begin
  if !r.synced then
    return row_of(p) = 0 | p = 1;
  end;
  d := (p + POSITIONS - r.ptr) % POSITIONS;
  return d <= 2 | d = POSITIONS - 1;
end;

procedure free_slot(s: slot_t);
begin
  r.slot_state[s] := FREE;
  undefine r.slot_pos[s];
  undefine r.slot_bits[s];
  undefine buffer[s];
end;

procedure close_open();
begin
  undefine r.open_verdict;
  undefine r.open_killed;
  undefine r.open_new;
  undefine r.open_slot;
  undefine r.open_bits;
  undefine r.open_left;
  undefine r.addr_slot;
  undefine r.addr_index;
  undefine r.hdr_pos;
  undefine r.hdr_index;
  r.open_active := false;
end;

-- The fix turns a kill into a late verdict for the end word's count only.
procedure kill_open();
begin
  r.open_killed := true;
end;

-- OUTPUT SIDE
procedure sched_row(p: pos_t);
begin
  if sched_frame_start then
    assert row_of(p) = 0 "row released or filled before its frame start";
    sched_frame_start := false;
  else
    assert p = sched_expect "row released or filled out of order";
  end;
  sched_expect := (p + 1) % POSITIONS;
end;

procedure sched_close();
begin
  sched_frame_start := true;
  undefine sched_expect;
end;

-- LOSS OF SYNC
procedure unsync(q: ctrl_rec);
begin
  r.synced := false;
  undefine r.ptr;
  r.loss := 0;
  r.missed := false;
  for s: slot_t do
    if live(q, s) then
      free_slot(s);
    end;
  end;
end;

-- CORE CLEAR
procedure clear_core();
begin
  undefine r;
  r.state := S_IDLE;
  r.drained := false;
  r.abort_pending := false;
  for s: slot_t do
    free_slot(s);
    demux_owns[s] := false;
  end;
  r.synced := false;
  r.loss := 0;
  r.missed := false;
  r.open_active := false;
  r.write_valid := false;
  r.mc_valid := false;
  r.row_valid := false;
  undefine write_tag;
  rx_phase := RX_IDLE;
  sched_close();
end;

-- ONE CORE CLOCK CYCLE
-- Every register is computed from q, the state before the edge, and
-- assignments later in the procedure win as nonblocking ones do in the RTL.
procedure tick(w: word_choice_t; free: 0..SLOTS; due: boolean);
var q: ctrl_rec;
var take: boolean;
var p: pos_t;
var df: frame_t;
var complete: boolean;
var committed: boolean;
var counted: boolean;
begin
  q := r;
  take := w != 0 & w != W_ABORT & rd_ready(q, due);

  -- output handshakes
  if q.write_valid then
    r.write_valid := false;
    assert q.slot_state[q.write_slot] != COMPLETE & q.slot_state[q.write_slot] != RELEASED
           "payload word lands in a complete or released slot";
    if q.slot_state[q.write_slot] = FILLING then
      assert !q.slot_bits[q.write_slot][q.write_index] "committed word overwritten";
      buffer[q.write_slot][q.write_index] := write_tag;
    end;
    undefine r.write_slot;
    undefine r.write_index;
    undefine write_tag;
  end;
  if q.mc_valid then
    r.mc_valid := false;
  end;
  if q.row_valid then
    if q.row_kind = ROW_RELEASE then
      demux_owns[q.row_slot] := true;
    end;
    r.row_valid := false;
    undefine r.row_kind;
    undefine r.row_slot;
  end;
  if w = W_ABORT then
    r.abort_pending := true;
    rx_phase := RX_IDLE;
  end;

  -- chunk read by the demultiplexer
  if free != SLOTS then
    assert q.slot_state[free] = RELEASED "demultiplexer frees a slot that was not released";
    demux_owns[free] := false;
    free_slot(free);
  end;

  switch q.state
  case S_IDLE:
    if core = DRAIN & !q.drained then
      r.drained := true;
      if q.open_active then
        kill_open();
      end;
      r.synced := false;
      undefine r.ptr;
      r.loss := 0;
      r.missed := false;
      for s: slot_t do
        if live(q, s) then
          free_slot(s);
        end;
      end;

    elsif q.abort_pending then
      r.abort_pending := false;
      if q.open_active then
        if q.open_verdict = V_ACCEPT & !q.open_killed & q.open_new then
          free_slot(q.open_slot);
        end;
        close_open();
      end;

    elsif due_start(q, due) then
      r.state := S_DUE_CMP;

    elsif take then
      if w <= HEADERS then
        assert !q.open_active "header inside an open fragment";
        r.hdr_pos := (w - 1) / FRAGS;
        r.hdr_index := (w - 1) % FRAGS;
        r.state := S_HDR_CMP;
        rx_phase := RX_WORD;
        for s: slot_t do
          for i: frag_t do
            if !isundefined(buffer[s][i]) & buffer[s][i] = CURRENT then
              buffer[s][i] := STALE;
            end;
          end;
        end;
        if q.write_valid then
          write_tag := STALE;
        end;
      elsif w = W_PAYLOAD then
        rx_phase := RX_END;
        if q.open_active then
          if q.open_verdict = V_ACCEPT & !q.open_killed & q.open_left then
            r.write_valid := true;
            r.write_slot := q.addr_slot;
            r.write_index := q.addr_index;
            write_tag := CURRENT;
            r.open_left := false;
          end;
        end;
      else
        rx_phase := RX_IDLE;
        if q.open_active then
          r.end_good := w = W_GOOD;
          r.state := S_END;
        end;
      end;
    end;

  -- HEADER LOOKUP
  case S_HDR_CMP:
    for s: slot_t do
      r.look_match[s] := live(q, s) & q.slot_pos[s] = q.hdr_pos;
      r.look_free[s] := q.slot_state[s] = FREE;
    end;
    r.look_synced := q.synced;
    if q.synced then
      df := (frame_of(q.hdr_pos) + FRAMES - frame_of(q.ptr)) % FRAMES;
      r.look_d0 := df = 0 & row_of(q.hdr_pos) = row_of(q.ptr);
      r.look_d1 := (df = 0 & row_of(q.hdr_pos) = row_of(q.ptr) + 1)
                   | (df = 1 & row_of(q.hdr_pos) = 0 & row_of(q.ptr) = ROWS - 1);
      r.look_late := (df = 0 & row_of(q.hdr_pos) < row_of(q.ptr)) | df > FRAMES / 2;
    end;
    r.state := S_HDR_PICK;

  case S_HDR_PICK:
    r.pick_found := exists s: slot_t do q.look_match[s] end;
    r.pick_slot := q.look_match[1] ? 1 : 0;
    for i: frag_t do
      r.pick_bits[i] := exists s: slot_t do q.look_match[s] & q.slot_bits[s][i] end;
    end;
    r.pick_free_any := exists s: slot_t do q.look_free[s] end;
    r.pick_free_slot := q.look_free[0] ? 0 : 1;
    undefine r.look_match;
    undefine r.look_free;
    r.state := S_HDR_DECIDE;

  case S_HDR_DECIDE:
    r.open_active := true;
    r.open_killed := false;
    r.open_new := false;
    r.open_left := true;
    r.state := S_IDLE;
    if !q.look_synced & row_of(q.hdr_pos) != 0 then
      r.open_verdict := V_WINDOW;
    elsif q.look_synced & q.look_late then
      r.open_verdict := V_LATE;
    elsif q.look_synced & !q.look_d0 & !q.look_d1 then
      r.open_verdict := V_WINDOW;
    elsif q.pick_found & q.pick_bits[q.hdr_index] then
      r.open_verdict := V_DUPLICATE;
    elsif q.pick_found then
      r.open_verdict := V_ACCEPT;
      r.open_slot := q.pick_slot;
      r.open_bits := q.pick_bits;
      r.state := S_HDR_BASE;
    elsif q.pick_free_any then
      r.open_verdict := V_ACCEPT;
      r.open_slot := q.pick_free_slot;
      for i: frag_t do
        r.open_bits[i] := false;
      end;
      r.open_new := true;
      r.slot_state[q.pick_free_slot] := FILLING;
      r.slot_pos[q.pick_free_slot] := q.hdr_pos;
      for i: frag_t do
        r.slot_bits[q.pick_free_slot][i] := false;
      end;
      r.state := S_HDR_BASE;
    else
      r.open_verdict := V_NO_SLOT;
    end;
    undefine r.pick_found;
    undefine r.pick_slot;
    undefine r.pick_bits;
    undefine r.pick_free_any;
    undefine r.pick_free_slot;
    undefine r.look_match;
    undefine r.look_free;
    undefine r.look_synced;
    undefine r.look_d0;
    undefine r.look_d1;
    undefine r.look_late;

  case S_HDR_BASE:
    r.state := S_HDR_ADDR;

  case S_HDR_ADDR:
    r.addr_slot := q.open_slot;
    r.addr_index := q.hdr_index;
    r.state := S_IDLE;

  -- END WORD
  case S_END:
    r.state := S_IDLE;
    committed := false;
    counted := false;
    if q.open_verdict = V_ACCEPT & !q.open_killed then
      if q.end_good then
        p := q.hdr_pos;
        assert q.slot_state[q.open_slot] = FILLING "commit into a slot that is not filling";
        assert q.slot_pos[q.open_slot] = p "commit into the slot of another chunk";
        assert !isundefined(buffer[q.open_slot][q.hdr_index])
               & buffer[q.open_slot][q.hdr_index] = CURRENT "commit of a word not written by this fragment";
        committed := true;
        r.slot_bits[q.open_slot] := q.open_bits;
        r.slot_bits[q.open_slot][q.hdr_index] := true;
        buffer[q.open_slot][q.hdr_index] := COMMITTED;
        complete := true;
        for i: frag_t do
          if !r.slot_bits[q.open_slot][i] then
            complete := false;
          end;
        end;
        if complete then
          r.slot_state[q.open_slot] := COMPLETE;
        end;
        r.loss := 0;
        r.mc_valid := true;
        if !q.synced then
          assert row_of(p) = 0 "stream synchronised on a row other than 0";
          r.synced := true;
          r.ptr := frame_of(p) * ROWS;
          r.missed := false;
        end;
      elsif q.open_new then
        free_slot(q.open_slot);
      end;
    elsif q.end_good & q.open_verdict != V_ACCEPT then
      counted := true;
      if q.synced then
        if q.open_verdict = V_LATE | q.open_verdict = V_WINDOW then
          if q.loss = LOSS_LIMIT - 1 then
            unsync(q);
            r.mc_valid := true;
            r.row_valid := true;
            r.row_kind := ROW_CLOSE;
            sched_close();
          else
            r.loss := q.loss + 1;
          end;
        elsif q.open_verdict = V_DUPLICATE | q.open_verdict = V_NO_SLOT then
          r.loss := 0;
        end;
      end;
    elsif FIX_KILL_COUNT & q.end_good & q.open_killed then
      counted := true;
    end;
    if q.end_good then
      assert committed | counted "a good fragment neither committed nor counted";
    end;
    undefine r.end_good;
    close_open();

  -- ROW DECISION
  case S_DUE_CMP:
    for s: slot_t do
      r.due_match[s] := live(q, s) & q.slot_pos[s] = q.ptr;
      r.due_complete[s] := q.slot_state[s] = COMPLETE & q.slot_pos[s] = q.ptr;
    end;
    r.state := S_DUE_SUM;

  case S_DUE_SUM:
    r.due_have := exists s: slot_t do q.due_complete[s] end;
    r.due_slot := q.due_complete[1] ? 1 : 0;
    r.due_seen := exists s: slot_t do q.due_match[s] end;
    r.due_open_hit := q.open_active & q.open_verdict = V_ACCEPT;
    if r.due_open_hit then
      r.due_open_hit := q.due_match[q.open_slot];
    end;
    undefine r.due_complete;
    r.state := S_DUE_DECIDE;

  case S_DUE_DECIDE:
    r.state := S_IDLE;
    if q.due_open_hit then
      kill_open();
    end;
    for s: slot_t do
      if q.due_match[s] then
        if q.due_have then
          for i: frag_t do
            assert q.slot_bits[s][i] "released chunk misses a fragment";
            assert !isundefined(buffer[s][i]) & buffer[s][i] = COMMITTED
                   "released chunk holds an uncommitted word";
          end;
          r.slot_state[s] := RELEASED;
        else
          free_slot(s);
        end;
      end;
    end;
    r.row_valid := true;
    r.row_kind := q.due_have ? ROW_RELEASE : ROW_FILL;
    if q.due_have then
      r.row_slot := q.due_slot;
    end;
    sched_row(q.ptr);
    r.ptr := (q.ptr + 1) % POSITIONS;
    r.mc_valid := true;
    r.missed := !q.due_seen;
    if !q.due_seen & q.missed then
      unsync(q);
      if q.open_active & q.open_verdict = V_ACCEPT then
        kill_open();
      end;
      r.state := S_CLOSE;
    end;
    undefine r.due_match;
    undefine r.due_have;
    undefine r.due_slot;
    undefine r.due_seen;
    undefine r.due_open_hit;

  case S_CLOSE:
    r.row_valid := true;
    r.row_kind := ROW_CLOSE;
    sched_close();
    r.state := S_IDLE;
  end;
end;

startstate
begin
  undefine buffer;
  core := RUN;
  clear_core();
end;

-- CORE CLOCK
-- The listener offers a word only when the controller takes it, and the
-- media clock raises a due only when the controller can start on it, because
-- an input that is not taken leaves both sides as they were. A synchronised
-- stream is sent rows from one behind its pointer to one past its window, and
-- an unsynchronised one row 0 of any frame or row 1 of frame 0. Every output
-- is taken in the cycle after it is raised.
ruleset free: 0..SLOTS; due: boolean do
  rule "idle cycle"
    core != STOPPED
    & (free = SLOTS | demux_owns[free])
    & (!due | due_start(r, true))
  ==>
  begin
    tick(0, free, due);
  end;

  rule "rx reset"
    core != STOPPED
    & (free = SLOTS | demux_owns[free])
    & (!due | due_start(r, true))
  ==>
  begin
    tick(W_ABORT, free, due);
  end;
end;

ruleset w: 1..W_BAD; free: 0..SLOTS do
  rule "word taken"
    rd_ready(r, false)
    & (free = SLOTS | demux_owns[free])
    & ((w <= HEADERS & rx_phase = RX_IDLE & header_sent((w - 1) / FRAGS))
       | (w = W_PAYLOAD & rx_phase = RX_WORD)
       | (w = W_GOOD & rx_phase = RX_END)
       | (w = W_BAD & rx_phase != RX_IDLE))
  ==>
  begin
    tick(w, free, false);
  end;
end;

-- CORE CONTROL
rule "disable"
  core = RUN
==>
begin
  core := DRAIN;
end;

rule "stopped"
  core = DRAIN & r.drained & r.state = S_IDLE & !pending_out(r)
  & forall s: slot_t do r.slot_state[s] = FREE end
==>
begin
  core := STOPPED;
end;

rule "enable"
  core = STOPPED
==>
begin
  core := RUN;
  clear_core();
end;

rule "core reset"
  CORE_RESET
==>
begin
  core := RUN;
  clear_core();
end;

-- PROPERTIES
invariant "one slot a chunk"
  forall a: slot_t do forall b: slot_t do
    (a != b & live(r, a) & live(r, b)) -> r.slot_pos[a] != r.slot_pos[b]
  end end;

invariant "a set bit holds a committed word"
  forall s: slot_t do forall i: frag_t do
    (live(r, s) & r.slot_bits[s][i]) -> (!isundefined(buffer[s][i]) & buffer[s][i] = COMMITTED)
  end end;

invariant "a freed slot is owned by nobody"
  forall s: slot_t do
    r.slot_state[s] = FREE -> (!demux_owns[s] & !open_owns(r, s))
  end;

invariant "a released slot belongs to the demultiplexer"
  forall s: slot_t do
    r.slot_state[s] = RELEASED
    -> (demux_owns[s] | (r.row_valid & r.row_kind = ROW_RELEASE & r.row_slot = s))
  end;

invariant "a filling slot lies in the row window"
  forall s: slot_t do
    live(r, s)
    -> ((r.synced & (r.slot_pos[s] = r.ptr | r.slot_pos[s] = (r.ptr + 1) % POSITIONS))
        | (r.open_active & r.open_new & r.open_verdict = V_ACCEPT & r.open_slot = s))
  end;

liveness "every slot comes free"
  forall s: slot_t do r.slot_state[s] = FREE end;

liveness "disable completes"
  core != DRAIN;

liveness "the controller returns to idle"
  r.state = S_IDLE & !pending_out(r);

cover "row released"
  exists s: slot_t do r.slot_state[s] = RELEASED end;

cover "free and take in one cycle"
  r.state = S_HDR_DECIDE & exists s: slot_t do demux_owns[s] end;

cover "killed fragment"
  r.open_active & !isundefined(r.open_killed) & r.open_killed;

cover "no slot"
  r.open_active & r.open_verdict = V_NO_SLOT;
