-- sizes are scaled from the design (window 16, totals modulo 32, sequence
-- numbers modulo 64, 15 requested). Every rule keeps its ratio to the window.
const
  WINDOW: 3;
  TOTAL_MOD: 2 * WINDOW;
  SEQ_MOD: 4 * WINDOW;
  REQUEST_CAP: WINDOW - 1;
  UNREAD_CAP: WINDOW - 1;
  MANY: 2;
  SOURCES: 1;
  PLANES: 2;
  LANE_DEPTH: 1;

  -- faults the fabric and the ports may show
  RESTARTS: false;
  BLOCK_LOSS: true;

  -- design decisions, each true in the design
  TIMEOUT_AFTER_LOSS_ONLY: true;
  DISCARD_AFTER_RESET: true;
  OVERTAKE_WITHIN_ROUND_TRIP: true;
  FLAGS_OUTLAST_FABRIC: true;
  QUIET_COVERS_ROUND_TRIP: true;

type
  source_t: 0 .. SOURCES - 1;
  plane_t: 0 .. PLANES - 1;
  total_t: 0 .. TOTAL_MOD - 1;
  seq_t: 0 .. SEQ_MOD - 1;
  slot_t: 0 .. WINDOW - 1;
  unread_t: 0 .. WINDOW;
  cells_t: 0 .. WINDOW;
  queued_t: 0 .. MANY;
  depth_t: 0 .. LANE_DEPTH;
  position_t: 0 .. LANE_DEPTH - 1;
  epoch_t: 0 .. 1;
  age_t: 0 .. PLANES * LANE_DEPTH;
  phase_t: enum { RUN, FLAG, QUIET };
  kind_t: enum { IDLE, CELL, RESTART };

  cell_t: record
    seq: seq_t;
    start: boolean;
    last: boolean;
    epoch: epoch_t;
  end;

  -- blocks from a source to the destination
  up_block_t: record
    kind: kind_t;
    request: total_t;
    cell: cell_t;
    old: boolean;
    age: age_t;
  end;

  up_lane_t: record
    count: depth_t;
    block: array [position_t] of up_block_t;
  end;

  -- blocks from the destination to a source
  down_block_t: record
    kind: kind_t;
    grant: total_t;
    old: boolean;
    age: age_t;
  end;

  down_lane_t: record
    count: depth_t;
    block: array [position_t] of down_block_t;
  end;

  -- ingress state of a source towards the destination
  source_state_t: record
    phase: phase_t;
    queued: queued_t;
    req_total: total_t;
    grant_rx: total_t;
    credit: cells_t;
    seq: seq_t;
    open: boolean;
  end;

  -- egress state of the destination for one source
  context_t: record
    req_rx: total_t;
    grant_total: total_t;
    unread: unread_t;
    rp: seq_t;
    exp: seq_t;
    arrived: array [slot_t] of boolean;
    lost: array [slot_t] of boolean;
    slot: array [slot_t] of cell_t;
    open: boolean;
    discard: boolean;
    last_out: cell_t;
  end;

var
  source: array [source_t] of source_state_t;
  dest_phase: phase_t;
  context: array [source_t] of context_t;
  up: array [source_t] of array [plane_t] of up_lane_t;
  down: array [source_t] of array [plane_t] of down_lane_t;

  -- ghost state for the checks and the timing assumptions
  epoch: array [source_t] of epoch_t;
  base: array [source_t] of seq_t;
  dest_saw_flag: array [source_t] of boolean;
  source_saw_flag: array [source_t] of boolean;
  closed: boolean;

-- modulo arithmetic
function total_diff(a: total_t; b: total_t): total_t;
begin
  return (a + TOTAL_MOD - b) % TOTAL_MOD;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function requested(s: source_t): total_t;
begin
  return total_diff(source[s].req_total, source[s].grant_rx);
end;

function pending(s: source_t): total_t;
begin
  return total_diff(context[s].req_rx, context[s].grant_total);
end;

function queue_empty(s: source_t): boolean;
begin
  return source[s].queued = 0 & requested(s) = 0 & source[s].credit = 0;
end;

-- lanes
procedure push_up(s: source_t; p: plane_t; b: up_block_t);
begin
  up[s][p].block[up[s][p].count] := b;
  up[s][p].count := up[s][p].count + 1;
end;

procedure pop_up(s: source_t; p: plane_t);
begin
  for i: position_t do
    if i + 1 < up[s][p].count then
      up[s][p].block[i] := up[s][p].block[i + 1];
    end;
  end;
  up[s][p].count := up[s][p].count - 1;
  undefine up[s][p].block[up[s][p].count];
end;

procedure push_down(s: source_t; p: plane_t; b: down_block_t);
begin
  down[s][p].block[down[s][p].count] := b;
  down[s][p].count := down[s][p].count + 1;
end;

procedure pop_down(s: source_t; p: plane_t);
begin
  for i: position_t do
    if i + 1 < down[s][p].count then
      down[s][p].block[i] := down[s][p].block[i + 1];
    end;
  end;
  down[s][p].count := down[s][p].count - 1;
  undefine down[s][p].block[down[s][p].count];
end;

procedure mark_old_up(s: source_t);
begin
  for p: plane_t do
    for i: position_t do
      if i < up[s][p].count then
        up[s][p].block[i].old := true;
      end;
    end;
  end;
end;

procedure mark_old_down(s: source_t);
begin
  for p: plane_t do
    for i: position_t do
      if i < down[s][p].count then
        down[s][p].block[i].old := true;
      end;
    end;
  end;
end;

-- planes reorder blocks, but never by a whole round trip. The age of a
-- block counts the totals that its sender accepted since it was sent, kept
-- only as an order, and no block overtakes an older one.
procedure settle_up(s: source_t);
var
  lowest: age_t;
  rank: age_t;
begin
  lowest := PLANES * LANE_DEPTH;
  for p: plane_t do
    for i: position_t do
      if i < up[s][p].count & up[s][p].block[i].age < lowest then
        lowest := up[s][p].block[i].age;
      end;
    end;
  end;
  if lowest > 1 then
    for p: plane_t do
      for i: position_t do
        if i < up[s][p].count then
          up[s][p].block[i].age := up[s][p].block[i].age - (lowest - 1);
        end;
      end;
    end;
  end;

  rank := 1;
  while rank < PLANES * LANE_DEPTH do
    if !exists p: plane_t do exists i: position_t do
         i < up[s][p].count & up[s][p].block[i].age = rank end end &
       exists p: plane_t do exists i: position_t do
         i < up[s][p].count & up[s][p].block[i].age > rank end end then
      for p: plane_t do
        for i: position_t do
          if i < up[s][p].count & up[s][p].block[i].age > rank then
            up[s][p].block[i].age := up[s][p].block[i].age - 1;
          end;
        end;
      end;
    else
      rank := rank + 1;
    end;
  end;
end;

procedure grow_up(s: source_t);
begin
  for p: plane_t do
    for i: position_t do
      if i < up[s][p].count & up[s][p].block[i].age < PLANES * LANE_DEPTH then
        up[s][p].block[i].age := up[s][p].block[i].age + 1;
      end;
    end;
  end;
  settle_up(s);
end;

function oldest_up(s: source_t; p: plane_t): boolean;
begin
  return !OVERTAKE_WITHIN_ROUND_TRIP | !exists q: plane_t do exists i: position_t do
    i < up[s][q].count & up[s][q].block[i].age > up[s][p].block[0].age
  end end;
end;

procedure settle_down(s: source_t);
var
  lowest: age_t;
  rank: age_t;
begin
  lowest := PLANES * LANE_DEPTH;
  for p: plane_t do
    for i: position_t do
      if i < down[s][p].count & down[s][p].block[i].age < lowest then
        lowest := down[s][p].block[i].age;
      end;
    end;
  end;
  if lowest > 1 then
    for p: plane_t do
      for i: position_t do
        if i < down[s][p].count then
          down[s][p].block[i].age := down[s][p].block[i].age - (lowest - 1);
        end;
      end;
    end;
  end;

  rank := 1;
  while rank < PLANES * LANE_DEPTH do
    if !exists p: plane_t do exists i: position_t do
         i < down[s][p].count & down[s][p].block[i].age = rank end end &
       exists p: plane_t do exists i: position_t do
         i < down[s][p].count & down[s][p].block[i].age > rank end end then
      for p: plane_t do
        for i: position_t do
          if i < down[s][p].count & down[s][p].block[i].age > rank then
            down[s][p].block[i].age := down[s][p].block[i].age - 1;
          end;
        end;
      end;
    else
      rank := rank + 1;
    end;
  end;
end;

procedure grow_down(s: source_t);
begin
  for p: plane_t do
    for i: position_t do
      if i < down[s][p].count & down[s][p].block[i].age < PLANES * LANE_DEPTH then
        down[s][p].block[i].age := down[s][p].block[i].age + 1;
      end;
    end;
  end;
  settle_down(s);
end;

function oldest_down(s: source_t; p: plane_t): boolean;
begin
  return !OVERTAKE_WITHIN_ROUND_TRIP | !exists q: plane_t do exists i: position_t do
    i < down[s][q].count & down[s][q].block[i].age > down[s][p].block[0].age
  end end;
end;

function old_up(s: source_t): boolean;
begin
  return exists p: plane_t do exists i: position_t do
    i < up[s][p].count & up[s][p].block[i].old
  end end;
end;

function old_down(s: source_t): boolean;
begin
  return exists p: plane_t do exists i: position_t do
    i < down[s][p].count & down[s][p].block[i].old
  end end;
end;

function flag_up(s: source_t): boolean;
begin
  return exists p: plane_t do exists i: position_t do
    i < up[s][p].count & up[s][p].block[i].kind = RESTART
  end end;
end;

function flag_down(s: source_t): boolean;
begin
  return exists p: plane_t do exists i: position_t do
    i < down[s][p].count & down[s][p].block[i].kind = RESTART
  end end;
end;

-- every rule compares sequence numbers and totals only with each other, so
-- each state is shifted to read point zero. The shift is exact because a
-- reset takes a free base rather than zero.
function shifted(v: seq_t; k: seq_t): seq_t;
begin
  return (v + SEQ_MOD - k) % SEQ_MOD;
end;

function shifted_total(v: total_t; k: seq_t): total_t;
begin
  return (v + TOTAL_MOD - k % TOTAL_MOD) % TOTAL_MOD;
end;

procedure canonicalize(s: source_t);
var
  k: seq_t;
  r: slot_t;
  arrived: array [slot_t] of boolean;
  lost: array [slot_t] of boolean;
  slot: array [slot_t] of cell_t;
begin
  k := context[s].rp;
  if k != 0 then
    r := k % WINDOW;
    alias x: context[s] do
      arrived := x.arrived;
      lost := x.lost;
      slot := x.slot;
      for i: slot_t do
        x.arrived[i] := arrived[(i + r) % WINDOW];
        x.lost[i] := lost[(i + r) % WINDOW];
        x.slot[i] := slot[(i + r) % WINDOW];
        if !isundefined(x.slot[i].seq) then
          x.slot[i].seq := shifted(x.slot[i].seq, k);
        end;
      end;
      x.rp := 0;
      x.exp := shifted(x.exp, k);
      x.req_rx := shifted_total(x.req_rx, k);
      x.grant_total := shifted_total(x.grant_total, k);
      if !isundefined(x.last_out.seq) then
        x.last_out.seq := shifted(x.last_out.seq, k);
      end;
    end;
    source[s].seq := shifted(source[s].seq, k);
    source[s].req_total := shifted_total(source[s].req_total, k);
    source[s].grant_rx := shifted_total(source[s].grant_rx, k);
    if !isundefined(base[s]) then
      base[s] := shifted(base[s], k);
    end;
    for p: plane_t do
      for i: position_t do
        if i < up[s][p].count & up[s][p].block[i].kind != RESTART then
          up[s][p].block[i].request := shifted_total(up[s][p].block[i].request, k);
          if up[s][p].block[i].kind = CELL then
            up[s][p].block[i].cell.seq := shifted(up[s][p].block[i].cell.seq, k);
          end;
        end;
        if i < down[s][p].count & down[s][p].block[i].kind != RESTART then
          down[s][p].block[i].grant := shifted_total(down[s][p].block[i].grant, k);
        end;
      end;
    end;
  end;
end;

-- the base is kept while anything of the restart can still arrive
procedure settle();
begin
  for s: source_t do
    if dest_phase = RUN & source[s].phase = RUN &
       !old_up(s) & !old_down(s) & !flag_up(s) & !flag_down(s) then
      undefine base[s];
    end;
    canonicalize(s);
  end;
end;

function cell_in_flight(s: source_t; q: seq_t): boolean;
begin
  return exists p: plane_t do exists i: position_t do
    i < up[s][p].count & up[s][p].block[i].kind = CELL &
    up[s][p].block[i].cell.seq = q & !up[s][p].block[i].old
  end end;
end;

-- reassembler
procedure deliver(s: source_t; c: cell_t);
begin
  alias x: context[s] do
    if x.discard & !c.start then
      return;
    end;
    x.discard := false;

    if c.start then
      assert !x.open "start cell inside an open packet";
    else
      assert x.open "continuation cell with no open packet";
      assert c.epoch = x.last_out.epoch & c.seq = (x.last_out.seq + 1) % SEQ_MOD
        "packet cells not contiguous";
    end;

    x.open := !c.last;
    if x.open then
      x.last_out := c;
    else
      undefine x.last_out;
    end;
  end;
end;

-- the error beat, then drop up to the next start
procedure end_in_error(s: source_t);
begin
  context[s].open := false;
  undefine context[s].last_out;
  context[s].discard := true;
end;

-- reorder context
procedure advance_head(s: source_t);
var
  moving: boolean;
begin
  alias x: context[s] do
    moving := true;
    while moving do
      moving := seq_diff(x.exp, x.rp) < WINDOW &
                (x.arrived[x.exp % WINDOW] | x.lost[x.exp % WINDOW]);
      if moving then
        x.exp := (x.exp + 1) % SEQ_MOD;
      end;
    end;
  end;
end;

procedure clear_context(s: source_t);
begin
  alias x: context[s] do
    x.req_rx := base[s] % TOTAL_MOD;
    x.grant_total := base[s] % TOTAL_MOD;
    x.unread := 0;
    x.rp := base[s];
    x.exp := base[s];
    for i: slot_t do
      x.arrived[i] := false;
      x.lost[i] := false;
      undefine x.slot[i];
    end;
  end;
end;

-- restart flag received by the destination
procedure dest_takes_flag(s: source_t);
begin
  clear_context(s);
  end_in_error(s);
  mark_old_down(s);
  if source[s].phase = FLAG then
    dest_saw_flag[s] := true;
  end;
end;

-- restart flag received by a source
procedure source_takes_flag(s: source_t);
begin
  alias x: source[s] do
    if x.queued + requested(s) + x.credit >= MANY then
      x.queued := MANY;
    else
      x.queued := x.queued + requested(s) + x.credit;
    end;
    x.req_total := base[s] % TOTAL_MOD;
    x.grant_rx := base[s] % TOTAL_MOD;
    x.credit := 0;
    x.seq := base[s];
  end;
  mark_old_up(s);
  if dest_phase = FLAG then
    source_saw_flag[s] := true;
  end;
end;

procedure take_request(s: source_t; r: total_t; old: boolean);
var
  diff: total_t;
begin
  diff := total_diff(r, context[s].req_rx);
  if diff >= 1 & diff <= REQUEST_CAP then
    context[s].req_rx := r;
    grow_down(s);
    assert old | pending(s) <= REQUEST_CAP "pending requests past the cap";
  end;
end;

procedure take_cell(s: source_t; c: cell_t);
var
  offset: seq_t;
  stale: boolean;
begin
  alias x: context[s] do
    offset := seq_diff(c.seq, x.rp);
    stale := c.epoch != epoch[s];
    assert !stale | source[s].phase = FLAG "cell from an earlier epoch after the restart";

    if offset < WINDOW & !x.arrived[c.seq % WINDOW] & !x.lost[c.seq % WINDOW] then
      assert stale | offset < x.unread "cell beyond the granted window";
      x.arrived[c.seq % WINDOW] := true;
      x.slot[c.seq % WINDOW] := c;
      advance_head(s);
    else
      assert stale | x.lost[c.seq % WINDOW] | seq_diff(x.rp, c.seq) <= WINDOW
        "cell ahead of the window";
      assert stale | !(offset < WINDOW & x.arrived[c.seq % WINDOW])
        "duplicate cell";
    end;
  end;
end;

procedure take_grant(s: source_t; g: total_t; old: boolean);
var
  diff: total_t;
begin
  alias x: source[s] do
    diff := total_diff(g, x.grant_rx);
    if diff >= 1 & diff <= requested(s) then
      x.grant_rx := g;
      x.credit := x.credit + diff;
      grow_up(s);
      assert old | x.credit <= UNREAD_CAP "credit past the window";
    else
      assert old | diff = 0 | diff >= WINDOW "grant total ahead of the requests";
    end;
  end;
end;

startstate
begin
  for s: source_t do
    source[s].phase := RUN;
    source[s].queued := 0;
    source[s].req_total := 0;
    source[s].grant_rx := 0;
    source[s].credit := 0;
    source[s].seq := 0;
    source[s].open := false;
    base[s] := 0;
    clear_context(s);
    context[s].open := false;
    context[s].discard := true;
    undefine context[s].last_out;
    for p: plane_t do
      up[s][p].count := 0;
      undefine up[s][p].block;
      down[s][p].count := 0;
      undefine down[s][p].block;
    end;
    epoch[s] := 0;
    undefine base[s];
    dest_saw_flag[s] := false;
    source_saw_flag[s] := false;
  end;
  dest_phase := RUN;
  closed := false;
end;

-- traffic, where a queue of MANY holds any number of cells beyond one
ruleset s: source_t do
  rule "cell enters the queue"
    !closed & source[s].phase != FLAG & source[s].queued < MANY
  ==>
  begin
    source[s].queued := source[s].queued + 1;
    settle();
  end;
end;

ruleset s: source_t; more: boolean do
  rule "cell is requested"
    source[s].queued > 0 & requested(s) < REQUEST_CAP & (!more | source[s].queued = MANY)
  ==>
  begin
    if !more then
      source[s].queued := source[s].queued - 1;
    end;
    source[s].req_total := (source[s].req_total + 1) % TOTAL_MOD;
    settle();
  end;
end;

rule "traffic stops"
  !closed
==>
begin
  closed := true;
  settle();
end;

-- source transmit
ruleset s: source_t; p: plane_t; last: boolean do
  rule "source sends a cell"
    source[s].phase = RUN & source[s].credit > 0 & up[s][p].count < LANE_DEPTH
  ==>
  var
    b: up_block_t;
  begin
    b.kind := CELL;
    b.request := source[s].req_total;
    b.cell.seq := source[s].seq;
    b.cell.start := !source[s].open;
    b.cell.last := last;
    b.cell.epoch := epoch[s];
    b.old := false;
    b.age := 0;
    push_up(s, p, b);
    source[s].seq := (source[s].seq + 1) % SEQ_MOD;
    source[s].credit := source[s].credit - 1;
    source[s].open := !last;
    settle();
  end;
end;

-- idle blocks repeat a total only when the lane holds no copy of it
ruleset s: source_t; p: plane_t do
  rule "source sends an idle block"
    source[s].phase != FLAG & requested(s) > 0 & up[s][p].count < LANE_DEPTH &
    (up[s][p].count = 0 |
     up[s][p].block[up[s][p].count - 1].kind = RESTART |
     up[s][p].block[up[s][p].count - 1].request != source[s].req_total)
  ==>
  var
    b: up_block_t;
  begin
    undefine b;
    b.kind := IDLE;
    b.request := source[s].req_total;
    b.old := false;
    b.age := 0;
    push_up(s, p, b);
    settle();
  end;

  rule "source sends a restart flag"
    source[s].phase = FLAG & up[s][p].count < LANE_DEPTH &
    (up[s][p].count = 0 | up[s][p].block[up[s][p].count - 1].kind != RESTART)
  ==>
  var
    b: up_block_t;
  begin
    undefine b;
    b.kind := RESTART;
    b.old := false;
    b.age := 0;
    push_up(s, p, b);
    settle();
  end;
end;

-- destination receive
ruleset s: source_t; p: plane_t do
  rule "block to the destination arrives"
    up[s][p].count > 0 & oldest_up(s, p)
  ==>
  var
    b: up_block_t;
  begin
    b := up[s][p].block[0];
    pop_up(s, p);
    settle_up(s);

    if b.kind = RESTART then
      dest_takes_flag(s);
    else
      if b.old & source[s].phase = FLAG then
        dest_saw_flag[s] := false;
      end;
      if dest_phase = RUN then
        take_request(s, b.request, b.old);
        if b.kind = CELL then
          take_cell(s, b.cell);
        end;
      end;
    end;
    settle();
  end;

  rule "block to the destination is lost"
    BLOCK_LOSS & up[s][p].count > 0
  ==>
  begin
    pop_up(s, p);
    settle_up(s);
    settle();
  end;
end;

-- destination grants and read-out
ruleset s: source_t do
  rule "destination grants"
    dest_phase = RUN & pending(s) > 0 & context[s].unread < UNREAD_CAP
  ==>
  begin
    context[s].grant_total := (context[s].grant_total + 1) % TOTAL_MOD;
    context[s].unread := context[s].unread + 1;
    settle();
  end;

  rule "read point passes a slot"
    context[s].arrived[context[s].rp % WINDOW] | context[s].lost[context[s].rp % WINDOW]
  ==>
  var
    c: cell_t;
    i: slot_t;
    stale: boolean;
  begin
    alias x: context[s] do
      i := x.rp % WINDOW;
      stale := false;
      if x.arrived[i] then
        c := x.slot[i];
        assert c.seq = x.rp "slot holds the wrong cell";
        stale := c.epoch != epoch[s];
        x.arrived[i] := false;
        undefine x.slot[i];
        deliver(s, c);
      else
        x.lost[i] := false;
        end_in_error(s);
      end;
      x.rp := (x.rp + 1) % SEQ_MOD;
      if x.unread > 0 then
        x.unread := x.unread - 1;
      else
        assert stale "slot read that was never granted";
      end;
    end;
    settle();
  end;

  -- the timer only expires on a cell that was sent and lost in the fabric
  rule "loss timer expires"
    dest_phase = RUN &
    total_diff(context[s].grant_total, context[s].exp % TOTAL_MOD) > 0 &
    seq_diff(context[s].exp, context[s].rp) < WINDOW &
    (!TIMEOUT_AFTER_LOSS_ONLY |
     (source[s].phase = RUN &
      seq_diff(source[s].seq, context[s].exp) >= 1 &
      seq_diff(source[s].seq, context[s].exp) <= WINDOW &
      !cell_in_flight(s, context[s].exp)))
  ==>
  begin
    alias x: context[s] do
      assert total_diff(x.grant_total, x.exp % TOTAL_MOD) <= UNREAD_CAP
        "outstanding grants past the window";
      x.lost[x.exp % WINDOW] := true;
      advance_head(s);
    end;
    settle();
  end;
end;

ruleset s: source_t; p: plane_t do
  rule "destination sends a grant"
    dest_phase != FLAG & (context[s].unread > 0 | pending(s) > 0) &
    down[s][p].count < LANE_DEPTH &
    (down[s][p].count = 0 |
     down[s][p].block[down[s][p].count - 1].kind = RESTART |
     down[s][p].block[down[s][p].count - 1].grant != context[s].grant_total)
  ==>
  var
    b: down_block_t;
  begin
    b.kind := IDLE;
    b.grant := context[s].grant_total;
    b.old := false;
    b.age := 0;
    push_down(s, p, b);
    settle();
  end;
end;

ruleset s: source_t; p: plane_t do
  rule "destination sends a restart flag"
    dest_phase = FLAG & down[s][p].count < LANE_DEPTH &
    (down[s][p].count = 0 | down[s][p].block[down[s][p].count - 1].kind != RESTART)
  ==>
  var
    b: down_block_t;
  begin
    undefine b;
    b.kind := RESTART;
    b.old := false;
    b.age := 0;
    push_down(s, p, b);
    settle();
  end;

  rule "block to a source arrives"
    down[s][p].count > 0 & oldest_down(s, p)
  ==>
  var
    b: down_block_t;
  begin
    b := down[s][p].block[0];
    pop_down(s, p);
    settle_down(s);

    if b.kind = RESTART then
      source_takes_flag(s);
    else
      if b.old & dest_phase = FLAG then
        source_saw_flag[s] := false;
      end;
      if source[s].phase = RUN then
        take_grant(s, b.grant, b.old);
      end;
    end;
    settle();
  end;

  rule "block to a source is lost"
    BLOCK_LOSS & down[s][p].count > 0
  ==>
  begin
    pop_down(s, p);
    settle_down(s);
    settle();
  end;
end;

-- a reset starts the counters of its port at zero. The model keeps read
-- point zero instead, so the new zero is a free base relative to the
-- counters that the peer still holds, and the peer clears to the same base.
ruleset s: source_t; zero: seq_t do
  rule "source core reset"
    RESTARTS & source[s].phase = RUN & (isundefined(base[s]) | zero = 0)
  ==>
  begin
    if isundefined(base[s]) then
      base[s] := zero;
    end;
    alias x: source[s] do
      x.phase := FLAG;
      x.queued := 0;
      x.req_total := base[s] % TOTAL_MOD;
      x.grant_rx := base[s] % TOTAL_MOD;
      x.credit := 0;
      x.seq := base[s];
      x.open := false;
    end;
    epoch[s] := 1 - epoch[s];
    mark_old_up(s);
    dest_saw_flag[s] := false;
    settle();
  end;

  -- the flag phase outlasts the fabric, so every block sent before the
  -- reset is gone and the destination has seen a later flag
end;

ruleset s: source_t do
  rule "source ends its restart flags"
    source[s].phase = FLAG &
    (!FLAGS_OUTLAST_FABRIC | (!old_up(s) & dest_saw_flag[s]))
  ==>
  begin
    source[s].phase := QUIET;
    dest_saw_flag[s] := false;
    settle();
  end;

  -- the quiet period outlasts a round trip
  rule "source ends its quiet period"
    source[s].phase = QUIET &
    (!QUIET_COVERS_ROUND_TRIP | (!old_down(s) & !flag_up(s)))
  ==>
  begin
    source[s].phase := RUN;
    settle();
  end;
end;

ruleset zero: seq_t do
rule "destination core reset"
  RESTARTS & dest_phase = RUN &
  (zero = 0 | forall s: source_t do isundefined(base[s]) end)
==>
begin
  dest_phase := FLAG;
  for s: source_t do
    if isundefined(base[s]) then
      base[s] := zero;
    end;
    clear_context(s);
    context[s].open := false;
    undefine context[s].last_out;
    context[s].discard := DISCARD_AFTER_RESET;
    epoch[s] := 1 - epoch[s];
    mark_old_down(s);
    source_saw_flag[s] := false;
  end;
  settle();
end;
end;

rule "destination ends its restart flags"
  dest_phase = FLAG &
  (!FLAGS_OUTLAST_FABRIC |
   forall s: source_t do !old_down(s) & source_saw_flag[s] end)
==>
begin
  dest_phase := QUIET;
  for s: source_t do
    source_saw_flag[s] := false;
  end;
  settle();
end;

rule "destination ends its quiet period"
  dest_phase = QUIET &
  (!QUIET_COVERS_ROUND_TRIP |
   forall s: source_t do !old_up(s) & !flag_down(s) end)
==>
begin
  dest_phase := RUN;
  settle();
end;

-- checks
invariant "read point behind the arrival head"
  forall s: source_t do
    seq_diff(context[s].exp, context[s].rp) <= WINDOW
  end;

invariant "unread within the window"
  forall s: source_t do
    context[s].unread <= UNREAD_CAP
  end;

liveness "every queued cell is delivered"
  dest_phase = RUN &
  forall s: source_t do
    source[s].phase = RUN &
    queue_empty(s) &
    context[s].unread = 0 &
    pending(s) = 0
  end;
