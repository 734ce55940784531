-- sizes are scaled from the design (window 16, unread at most 15). Sequence
-- numbers, the arrival head and the grant totals all run modulo twice the
-- window, since no cell from before a restart or behind the read point
-- reaches the update in this model.
const
  WINDOW: 3;
  SEQ_MOD: 2 * WINDOW;
  UNREAD_CAP: WINDOW - 1;
  SOURCES: 2;

  -- the last source sends one-cell packets and never restarts or loses a cell
  PLAIN: SOURCES - 1;

  -- design decisions, each true in the design
  FORWARD_WAITS_FOR_READ: true;
  EXCLUDE_STALE_READINESS: true;
  CLEAR_BEATS_PULSES: true;

type
  source_t: 0 .. SOURCES - 1;
  seq_t: 0 .. SEQ_MOD - 1;
  slot_t: 0 .. WINDOW - 1;
  unread_t: 0 .. WINDOW;
  choice_t: 0 .. SOURCES;
  event_t: 0 .. SOURCES * WINDOW + SOURCES;
  kind_t: enum { CELL, LOST, RESTART };

  -- one delivery to the reassembler
  item_t: record
    source: source_t;
    kind: kind_t;
    seq: seq_t;
    start: boolean;
    last: boolean;
    stale: boolean;
  end;

  candidate_t: record
    source: source_t;
    kind: kind_t;
    slot: slot_t;
  end;

  -- fip_reorder context
  context_t: record
    read_point: seq_t;
    head: seq_t;
    grant_total: seq_t;
    arrived: array [slot_t] of boolean;
    lost: array [slot_t] of boolean;
    head_moved: boolean;
    restart_pending: boolean;
  end;

  -- fip_grant state, with requests always waiting
  grant_state_t: record
    grant_total: seq_t;
    unread: unread_t;
  end;

  -- granted cells not yet arrived, as the peer and the fabric hold them
  flags_t: record
    start: boolean;
    last: boolean;
  end;

  fabric_t: record
    open: boolean;
    owed: array [slot_t] of boolean;
    gone: array [slot_t] of boolean;
    flags: array [slot_t] of flags_t;
  end;

var
  context: array [source_t] of context_t;
  grant: array [source_t] of grant_state_t;
  buffer: array [source_t] of array [slot_t] of item_t;
  ready: array [source_t] of boolean;
  candidate: candidate_t;
  read_issued: boolean;
  read_data: item_t;
  delivery: item_t;
  spare: item_t;
  grant_pulse: choice_t;
  advance_pulse: choice_t;
  open: array [source_t] of boolean;

  -- ghost state
  fabric: array [source_t] of fabric_t;
  behind_restart: array [source_t] of boolean;
  expect: array [source_t] of seq_t;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function inc(a: seq_t): seq_t;
begin
  return (a + 1) % SEQ_MOD;
end;

-- the granted cell that owns slot i
function owed_seq(s: source_t; i: slot_t): seq_t;
begin
  return (context[s].read_point + (i + WINDOW - context[s].read_point % WINDOW) % WINDOW) % SEQ_MOD;
end;

function slot_full(x: context_t; i: slot_t): boolean;
begin
  return x.arrived[i] | x.lost[i];
end;

function is_ready(x: context_t): boolean;
begin
  return x.restart_pending | slot_full(x, x.read_point % WINDOW);
end;

-- the queue takes one item a cycle, from the forward, the SRAM output or
-- the issue of a lost or restart delivery
procedure load(x: item_t; var loaded: boolean);
begin
  assert !loaded "two deliveries in one cycle";
  loaded := true;
  if isundefined(delivery.source) then
    delivery := x;
  else
    assert isundefined(spare.source) "delivery queue overflow";
    spare := x;
  end;
end;

-- reassembler takes the head of the delivery queue
procedure reassemble(x: item_t);
begin
  -- a restart delivery queued before a later flag answers the earlier one
  if x.stale then
    assert behind_restart[x.source] "delivery from before a restart behind its restart delivery";
  elsif x.kind = RESTART then
    behind_restart[x.source] := false;
  else
    assert !behind_restart[x.source] "cell from after a restart ahead of its restart delivery";
    assert x.seq = expect[x.source] "delivery out of order";
    expect[x.source] := inc(expect[x.source]);
  end;

  if x.kind != CELL then
    open[x.source] := false;
  elsif x.start then
    assert !open[x.source] "start cell inside an open packet";
    open[x.source] := !x.last;
  elsif open[x.source] then
    open[x.source] := !x.last;
  end;
end;

-- every rule compares sequence numbers of one source only with each other,
-- and a restart sets them all to zero together, so each source is shifted to
-- read point zero. The state space shrinks and no behaviour is lost.
procedure shift_source(s: source_t);
var
  k: seq_t;
  r: slot_t;
  arrived: array [slot_t] of boolean;
  lost: array [slot_t] of boolean;
  slot: array [slot_t] of item_t;
  owed: array [slot_t] of boolean;
  gone: array [slot_t] of boolean;
  flags: array [slot_t] of flags_t;
begin
  k := context[s].read_point;
  if k != 0 then
    r := k % WINDOW;
    arrived := context[s].arrived;
    lost := context[s].lost;
    slot := buffer[s];
    owed := fabric[s].owed;
    gone := fabric[s].gone;
    flags := fabric[s].flags;
    for i: slot_t do
      context[s].arrived[i] := arrived[(i + r) % WINDOW];
      context[s].lost[i] := lost[(i + r) % WINDOW];
      buffer[s][i] := slot[(i + r) % WINDOW];
      if !isundefined(buffer[s][i].seq) then
        buffer[s][i].seq := seq_diff(buffer[s][i].seq, k);
      end;
      fabric[s].owed[i] := owed[(i + r) % WINDOW];
      fabric[s].gone[i] := gone[(i + r) % WINDOW];
      fabric[s].flags[i] := flags[(i + r) % WINDOW];
    end;
    context[s].read_point := 0;
    context[s].head := seq_diff(context[s].head, k);
    if s != PLAIN then
      context[s].grant_total := seq_diff(context[s].grant_total, k);
    end;
    grant[s].grant_total := seq_diff(grant[s].grant_total, k);
    expect[s] := seq_diff(expect[s], k);
    if !isundefined(read_data.source) & read_data.source = s & !isundefined(read_data.seq) then
      read_data.seq := seq_diff(read_data.seq, k);
    end;
    if !isundefined(delivery.source) & delivery.source = s & !isundefined(delivery.seq) then
      delivery.seq := seq_diff(delivery.seq, k);
    end;
    if !isundefined(spare.source) & spare.source = s & !isundefined(spare.seq) then
      spare.seq := seq_diff(spare.seq, k);
    end;
    if !isundefined(candidate.source) & candidate.source = s then
      candidate.slot := (candidate.slot + WINDOW - r) % WINDOW;
    end;
  end;
end;

-- grant_issue_valid and read_advance_valid from the cycle before
procedure take_pulses();
begin
  if grant_pulse < SOURCES & grant_pulse != PLAIN then
    context[grant_pulse].grant_total := inc(context[grant_pulse].grant_total);
  end;
  if advance_pulse < SOURCES then
    assert grant[advance_pulse].unread > 0 "unread count below zero";
    grant[advance_pulse].unread := grant[advance_pulse].unread - 1;
  end;
end;

procedure clear_source(c: source_t);
begin
  alias x: context[c] do
    x.read_point := 0;
    x.head := 0;
    x.grant_total := 0;
    x.head_moved := false;
    x.restart_pending := true;
    for i: slot_t do
      x.arrived[i] := false;
      x.lost[i] := false;
      undefine buffer[c][i];
    end;
  end;
  grant[c].grant_total := 0;
  grant[c].unread := 0;

  -- the peer restarts with an empty queue
  fabric[c].open := false;
  for i: slot_t do
    fabric[c].owed[i] := false;
    fabric[c].gone[i] := false;
    undefine fabric[c].flags[i];
  end;
  if !isundefined(read_data.source) & read_data.source = c then
    read_data.stale := true;
    undefine read_data.seq;
  end;
  if !isundefined(delivery.source) & delivery.source = c then
    delivery.stale := true;
    undefine delivery.seq;
  end;
  if !isundefined(spare.source) & spare.source = c then
    spare.stale := true;
    undefine spare.seq;
  end;
  behind_restart[c] := true;
  expect[c] := 0;
end;

startstate
begin
  for s: source_t do
    context[s].read_point := 0;
    context[s].head := 0;
    context[s].grant_total := 0;
    context[s].head_moved := false;
    context[s].restart_pending := false;
    for i: slot_t do
      context[s].arrived[i] := false;
      context[s].lost[i] := false;
      fabric[s].owed[i] := false;
      fabric[s].gone[i] := false;
    end;
    grant[s].grant_total := 0;
    grant[s].unread := 0;
    undefine buffer[s];
    undefine fabric[s].flags;
    fabric[s].open := false;
    ready[s] := false;
    open[s] := false;
    behind_restart[s] := false;
    expect[s] := 0;
  end;

  -- the timer of the plain source never expires, so the two fields that
  -- only the timer reads stay undefined
  undefine context[PLAIN].grant_total;
  undefine context[PLAIN].head_moved;

  undefine candidate;
  read_issued := false;
  undefine read_data;
  undefine delivery;
  undefine spare;
  grant_pulse := SOURCES;
  advance_pulse := SOURCES;
end;

ruleset s: source_t; k: slot_t do
  rule "cell lost in the fabric"
    s != PLAIN & fabric[s].owed[k]
  ==>
  begin
    fabric[s].owed[k] := false;
    fabric[s].gone[k] := true;
  end;
end;

-- the event is a cell of source event / WINDOW in slot event % WINDOW, a
-- restart flag of source event - SOURCES * WINDOW, or nothing. The grant
-- goes to source give, with the end flag last, and the loss timer of source
-- timer expires, where SOURCES means none. A restart flag takes the place of
-- a cell. The round-robin choices are free.
ruleset event: event_t; take: boolean; give: choice_t; last: boolean;
        timer: choice_t; turn: source_t do
  rule "core cycle"
    (event >= SOURCES * WINDOW | fabric[event / WINDOW].owed[event % WINDOW]) &
    (give = SOURCES | grant[give].unread < UNREAD_CAP) &
    (give < SOURCES | !last) &
    (give != PLAIN | last) &
    event != SOURCES * WINDOW + PLAIN &
    (timer = SOURCES | fabric[timer].gone[context[timer].head % WINDOW]) &
    (turn = 0 | forall s: source_t do ready[s] end)
  ==>
  var
    before: array [source_t] of context_t;
    was_read: boolean;
    spare_full: boolean;
    loaded: boolean;
    in_update: boolean;
    forwarded: boolean;
    cleared: choice_t;
    issued: choice_t;
    issued_kind: kind_t;
    advanced: choice_t;
    a: source_t;
    i: slot_t;
    x: item_t;
  begin
    -- every decision below reads the registers as they were at the start
    before := context;
    was_read := read_issued;
    read_issued := false;
    spare_full := !isundefined(spare.source);
    loaded := false;
    cleared := SOURCES;
    if event >= SOURCES * WINDOW & event < SOURCES * WINDOW + SOURCES then
      cleared := event - SOURCES * WINDOW;
    end;
    in_update := event < SOURCES * WINDOW;
    if in_update then
      a := event / WINDOW;
      i := event % WINDOW;
    end;
    issued := SOURCES;
    advanced := SOURCES;
    forwarded := false;

    -- reassembler, and the spare moves up
    if take & !isundefined(delivery.source) then
      reassemble(delivery);
      delivery := spare;
      undefine spare;
    end;

    -- issue of the registered candidate, which needs room in the queue
    if !isundefined(candidate.source) & !in_update & !was_read &
       isundefined(spare.source) then
      issued := candidate.source;
      issued_kind := candidate.kind;
      alias t: context[issued] do
        undefine x;
        x.source := issued;
        x.stale := false;
        if candidate.kind = RESTART then
          assert t.restart_pending "restart delivery with none pending";
          t.restart_pending := false;
          x.kind := RESTART;
          load(x, loaded);
        elsif candidate.kind = LOST then
          assert t.lost[t.read_point % WINDOW] "lost delivery with no loss at the read point";
          t.lost[t.read_point % WINDOW] := false;
          x.kind := LOST;
          x.seq := t.read_point;
          load(x, loaded);
          t.read_point := inc(t.read_point);
          advanced := issued;
        else
          -- read at the candidate slot
          assert t.arrived[t.read_point % WINDOW] "read of a slot with no arrival";
          read_data := buffer[issued][candidate.slot];
          assert !isundefined(read_data.source) & read_data.seq = t.read_point
            "slot holds the wrong cell";
          undefine buffer[issued][t.read_point % WINDOW];
          t.arrived[t.read_point % WINDOW] := false;
          t.read_point := inc(t.read_point);
          advanced := issued;
          read_issued := true;
        end;
      end;
    end;

    -- reorder update
    if in_update then
      x.source := a;
      x.kind := CELL;
      x.seq := owed_seq(a, i);
      x.start := fabric[a].flags[i].start;
      x.last := fabric[a].flags[i].last;
      x.stale := false;
      fabric[a].owed[i] := false;
      undefine fabric[a].flags[i];

      assert seq_diff(x.seq, before[a].read_point) < WINDOW &
             !before[a].arrived[i] & !before[a].lost[i]
        "granted cell outside the window";
      if x.seq = before[a].read_point & !before[a].restart_pending &
         (!was_read | !FORWARD_WAITS_FOR_READ) &
         isundefined(spare.source) then
        assert before[a].head = x.seq "forwarded cell away from the head";
        load(x, loaded);
        context[a].read_point := inc(x.seq);
        context[a].head := inc(x.seq);
        advanced := a;
        forwarded := true;
      else
        assert isundefined(buffer[a][i].source) "cell written over an unread slot";
        buffer[a][i] := x;
        context[a].arrived[i] := true;
      end;
    end;

    -- SRAM output from the read in the cycle before
    if was_read then
      assert !spare_full "read data meets a full spare entry";
      load(read_data, loaded);
      undefine read_data;
    end;

    -- loss timer and arrival head
    if timer < SOURCES & timer != cleared &
       !(in_update & a = timer & i = before[timer].head % WINDOW) then
      alias t: before[timer] do
        if !t.head_moved & t.grant_total != t.head &
           !t.arrived[t.head % WINDOW] & !t.lost[t.head % WINDOW] then
          context[timer].lost[t.head % WINDOW] := true;
          fabric[timer].gone[t.head % WINDOW] := false;
          undefine fabric[timer].flags[t.head % WINDOW];
          context[timer].head := inc(t.head);
        end;
      end;
    end;
    for s: source_t do
      alias t: before[s] do
        if !(forwarded & a = s) &
           seq_diff(t.head, t.read_point) < WINDOW &
           (t.arrived[t.head % WINDOW] | t.lost[t.head % WINDOW]) then
          context[s].head := inc(t.head);
        end;
      end;
      if s != PLAIN then
        context[s].head_moved := context[s].head != before[s].head;
      end;
    end;

    -- grant unit
    if CLEAR_BEATS_PULSES then
      take_pulses();
    end;
    if give < SOURCES & give != cleared then
      i := grant[give].grant_total % WINDOW;
      assert !fabric[give].owed[i] & !fabric[give].gone[i] &
             !context[give].arrived[i] & !context[give].lost[i]
        "grant for a slot still in use";
      fabric[give].owed[i] := true;
      fabric[give].flags[i].start := !fabric[give].open | give = PLAIN;
      fabric[give].flags[i].last := last;
      fabric[give].open := !last;
      grant[give].grant_total := inc(grant[give].grant_total);
      grant[give].unread := grant[give].unread + 1;
    end;

    -- a restart flag clears everything of its source in this cycle
    if cleared < SOURCES then
      clear_source(cleared);
    end;
    if !CLEAR_BEATS_PULSES then
      take_pulses();
    end;

    -- pulses for the next cycle, none for a cleared source
    if give < SOURCES & give != cleared then
      grant_pulse := give;
    else
      grant_pulse := SOURCES;
    end;
    if advanced != cleared then
      advance_pulse := advanced;
    else
      advance_pulse := SOURCES;
    end;

    -- read scheduling from registered readiness
    undefine candidate;
    for s: source_t do
      if (isundefined(candidate.source) | s = turn) & ready[s] &
         !(EXCLUDE_STALE_READINESS & (s = issued | s = cleared)) then
        candidate.source := s;
      end;
    end;
    if !isundefined(candidate.source) then
      alias t: before[candidate.source] do
        if t.restart_pending then
          candidate.kind := RESTART;
        elsif t.lost[t.read_point % WINDOW] then
          candidate.kind := LOST;
        else
          candidate.kind := CELL;
        end;
        candidate.slot := t.read_point % WINDOW;
      end;
    end;

    -- a source issued with a cell or a loss registers the readiness of its
    -- next slot, which only a loss declaration can fill in this cycle. A
    -- restart issue or flag leaves the source out for one more cycle.
    for s: source_t do
      alias t: before[s] do
        if !EXCLUDE_STALE_READINESS then
          ready[s] := is_ready(t);
        elsif s = cleared | (s = issued & issued_kind = RESTART) then
          ready[s] := false;
        elsif s = issued then
          ready[s] := slot_full(t, (t.read_point + 1) % WINDOW);
        else
          ready[s] := is_ready(t);
        end;
      end;
      shift_source(s);
    end;
  end;
end;

-- checks
invariant "arrival head between the read point and the window end"
  forall s: source_t do
    seq_diff(context[s].head, context[s].read_point) <= WINDOW
  end;

invariant "unread covers every granted cell not yet read"
  forall s: source_t do
    seq_diff(grant[s].grant_total, context[s].read_point) <= grant[s].unread
  end;

liveness "every granted cell leaves"
  isundefined(delivery.source) & !read_issued &
  forall s: source_t do
    grant[s].unread = 0 & !context[s].restart_pending
  end;
