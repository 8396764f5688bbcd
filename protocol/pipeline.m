-- Load-store pipeline model

const
  SETS: 2;
  ADDRS: 2;
  BYTES: 2;
  WAVES: 2;
  EPOCHS: 2;
  CREDITS: 2;
  QUEUE: 2;
  INFLIGHT: 6;
  -- The shader offers a request only while fewer than four lines are in
  -- flight. With five the run takes three times as long.
  LINES_OFFERED: 4;
  REQUESTS: 8;
  DRAIN_CYCLES: 4;

  -- fix switches
  FIX_R1: true;       -- a re-issued line reads its tag row again
  FIX_R2: true;       -- a line carries its own store data
  FIX_R3: true;       -- a link-bound store without room stops the lines behind it
  FIX_R5: true;       -- a store is counted only as it leaves tag compare
  FIX_GAP: true;      -- a partial store squashes the line behind it
  FIX_SQUASH: true;   -- the squash also closes issue for its cycle
  FIX_DONE: true;     -- a replayed line carries the done flag
  FIX_DRAIN: true;    -- the miss unit drains before it starts
  FIX_RESERVE: true;  -- a write-back step takes its credit at its start

type
  set_t: 0..SETS-1;
  tag_t: 0..0;
  addr_t: 0..ADDRS-1;
  byte_t: 0..BYTES-1;
  wave_t: 0..WAVES-1;
  epoch_t: 0..EPOCHS-1;
  seq_t: 0..INFLIGHT-1;
  slot_t: 0..QUEUE-1;
  request_t: 0..REQUESTS-1;
  -- a byte copy is true when it holds the newest value of that byte
  bytes_t: array [byte_t] of boolean;

  op_t: enum { LOAD, STORE, FENCE, RELEASE, ACQUIRE };

  line_t: record
    op: op_t;
    wave: wave_t;
    addr: addr_t;
    be: bytes_t;
    data: bytes_t;
    partial: boolean;
    slot: slot_t;
    generation: boolean;
    seq: seq_t;
  end;

  row_t: record
    valid: boolean;
    tag: tag_t;
    epoch: epoch_t;
  end;

  -- store hit on its way into the banks and dirty masks
  local_t: record
    valid: boolean;
    partial: boolean;
    set: set_t;
    addr: addr_t;
    wave: wave_t;
    be: bytes_t;
    data: bytes_t;
  end;

  link_request_t: record
    write: boolean;
    addr: addr_t;
    data: bytes_t;
    be: bytes_t;
  end;

  miss_state_t: enum { MISS_IDLE, MISS_DRAIN, MISS_VICTIM_READ, MISS_VICTIM_PICK,
                       MISS_VICTIM_WB, MISS_STEP_TAG, MISS_STEP_SEND,
                       MISS_FILL_REQ, MISS_FILL_WAIT, MISS_FILL_TAG,
                       MISS_WALK, MISS_SWEEP };

var
  -- input queue and coalesced line register
  slot_valid: array [slot_t] of boolean;
  slot_line: array [slot_t] of line_t;
  slot_generation: array [slot_t] of boolean;
  queue_head: slot_t;
  queue_count: 0..QUEUE;
  line_valid: boolean;
  line_reg: line_t;

  -- issue: store hold, replay copy and held line
  store_hold: boolean;
  replay_pending: boolean;
  replay_line: line_t;
  held_valid: boolean;
  held_pending: boolean;
  held_line: line_t;

  -- tag compare and its registered outcome
  cmp_valid: boolean;
  cmp_done: boolean;
  cmp_line: line_t;
  squash: boolean;
  held_stop: boolean;

  -- tag macro, banks and dirty state, one way a set
  rows: array [set_t] of row_t;
  tag_out: row_t;
  tag_out_set: set_t;
  data: array [set_t] of bytes_t;
  dirty: array [set_t] of bytes_t;
  dirty_line: array [set_t] of boolean;
  epoch: epoch_t;

  -- store hits at n+4 (dirty masks) and n+5 (partial write, count)
  stage1: local_t;
  stage2: local_t;

  -- scoreboard, store-miss buffer
  outstanding: array [wave_t] of 0..INFLIGHT;
  pending_valid: boolean;
  pending_wave: wave_t;
  pending: link_request_t;
  buffer_valid: boolean;
  buffer_wave: wave_t;
  buffer: link_request_t;

  -- miss unit
  miss_state: miss_state_t;
  drain_count: 0..DRAIN_CYCLES-1;
  step_set: set_t;
  step_data: bytes_t;
  step_be: bytes_t;
  step_reserved: boolean;
  sweep_set: set_t;

  -- link and L2
  credits: 0..CREDITS;
  l2_queue: array [0..CREDITS-1] of link_request_t;
  l2_count: 0..CREDITS;
  mem: array [addr_t] of bytes_t;

  -- checks
  inflight: 0..INFLIGHT;
  filled_after_acquire: array [set_t] of boolean;

-- Line A is set 0 and line B set 1, both with tag 0, so that a row read
-- for the wrong set matches.
function set_of(a: addr_t): set_t;
begin
  return a;
end;

function tag_of(a: addr_t): tag_t;
begin
  return 0;
end;

function addr_of(s: set_t; t: tag_t): addr_t;
begin
  return s;
end;

function holds(s: set_t; a: addr_t): boolean;
begin
  return rows[s].valid & set_of(a) = s & rows[s].tag = tag_of(a);
end;

function memory_op(line: line_t): boolean;
begin
  return line.op = LOAD | line.op = STORE;
end;

function row_matches(r: row_t; s: set_t): boolean;
begin
  if r.valid != rows[s].valid then
    return false;
  end;
  return !r.valid | (r.tag = rows[s].tag & r.epoch = rows[s].epoch);
end;

function any_dirty(): boolean;
begin
  return exists s: set_t do dirty_line[s] end;
end;

function first_dirty(): set_t;
begin
  for s: set_t do
    if dirty_line[s] then
      return s;
    end;
  end;
  return 0;
end;

-- Writes not yet in the banks and dirty masks, or not yet sent on the link
function unfinished_writes(w: wave_t): 0..INFLIGHT;
var n: 0..INFLIGHT;
begin
  n := 0;
  if stage1.valid & stage1.wave = w then
    n := n + 1;
  end;
  if stage2.valid & stage2.partial & stage2.wave = w then
    n := n + 1;
  end;
  if pending_valid & pending_wave = w then
    n := n + 1;
  end;
  if buffer_valid & buffer_wave = w then
    n := n + 1;
  end;
  return n;
end;

-- The scoreboard also counts a full store hit until n+5.
function counted_writes(w: wave_t): 0..INFLIGHT;
var n: 0..INFLIGHT;
begin
  n := unfinished_writes(w);
  if stage2.valid & !stage2.partial & stage2.wave = w then
    n := n + 1;
  end;
  return n;
end;

-- Mark every copy of a byte out of date before a newer value lands.
procedure make_stale(a: addr_t; b: byte_t);
begin
  mem[a][b] := false;
  if holds(set_of(a), a) then
    data[set_of(a)][b] := false;
  end;
  if stage1.valid & stage1.partial & stage1.addr = a then
    stage1.data[b] := false;
  end;
  if stage2.valid & stage2.partial & stage2.addr = a then
    stage2.data[b] := false;
  end;
  if pending_valid & pending.addr = a & pending.be[b] then
    pending.data[b] := false;
  end;
  if buffer_valid & buffer.addr = a & buffer.be[b] then
    buffer.data[b] := false;
  end;
  for i: 0..CREDITS-1 do
    if i < l2_count & l2_queue[i].write & l2_queue[i].addr = a & l2_queue[i].be[b] then
      l2_queue[i].data[b] := false;
    end;
  end;
end;

-- Retire a line, which must be the oldest in flight.
procedure retire(line: line_t);
begin
  assert line.seq = 0 "line completes out of order";
  for i: slot_t do
    if slot_valid[i] then
      slot_line[i].seq := slot_line[i].seq - 1;
    end;
  end;
  if line_valid then
    line_reg.seq := line_reg.seq - 1;
  end;
  if replay_pending then
    replay_line.seq := replay_line.seq - 1;
  end;
  if held_valid then
    held_line.seq := held_line.seq - 1;
  end;
  inflight := inflight - 1;
end;

-- Read the store data at issue. Without its own copy the line reads its
-- queue entry, which a later request may have taken.
function store_data(line: line_t): bytes_t;
var d: bytes_t;
begin
  d := line.data;
  if !FIX_R2 & slot_generation[line.slot] != line.generation then
    for b: byte_t do
      if line.be[b] then
        d[b] := false;
      end;
    end;
  end;
  return d;
end;

procedure push_l2(write: boolean; a: addr_t; d: bytes_t; be: bytes_t);
begin
  assert l2_count < CREDITS "request reaches the L2 with no free buffer";
  l2_queue[l2_count].write := write;
  l2_queue[l2_count].addr := a;
  if write then
    for b: byte_t do
      l2_queue[l2_count].be[b] := be[b];
      if be[b] then
        l2_queue[l2_count].data[b] := d[b];
      else
        undefine l2_queue[l2_count].data[b];
      end;
    end;
  else
    undefine l2_queue[l2_count].data;
    undefine l2_queue[l2_count].be;
  end;
  l2_count := l2_count + 1;
end;

procedure take_credit();
begin
  assert credits > 0 "request sent without a credit";
  credits := credits - 1;
end;

-- Replace the tag macro output by a miss-unit access. A write leaves the
-- old row on the output. With the row rule in force no line compares
-- against it, so the model forgets it.
procedure tag_access(s: set_t);
begin
  if FIX_R1 then
    undefine tag_out;
    undefine tag_out_set;
  else
    tag_out := rows[s];
    tag_out_set := s;
  end;
end;

-- Start a write-back step: tag row and banks read, dirty-line bit cleared.
procedure start_step(s: set_t);
begin
  if FIX_RESERVE then
    take_credit();
  end;
  step_reserved := FIX_RESERVE;
  tag_access(s);
  step_set := s;
  step_data := data[s];
  undefine step_be;
  dirty_line[s] := false;
  miss_state := MISS_STEP_TAG;
end;

procedure clear_step();
begin
  undefine step_set;
  undefine step_data;
  undefine step_be;
  step_reserved := false;
end;

procedure clear_local(var entry: local_t);
begin
  undefine entry;
  entry.valid := false;
end;

-- Pop the queue head. Entries are kept in place only where their reuse is
-- being checked, otherwise they shift so that equal queues look equal.
function pop_queue(): line_t;
var line: line_t;
begin
  line := slot_line[queue_head];
  slot_valid[queue_head] := false;
  undefine slot_line[queue_head];
  queue_count := queue_count - 1;
  if FIX_R2 then
    for i: 0..QUEUE-2 do
      slot_valid[i] := slot_valid[i + 1];
      slot_line[i] := slot_line[i + 1];
    end;
    slot_valid[QUEUE - 1] := false;
    undefine slot_line[QUEUE - 1];
  else
    queue_head := (queue_head + 1) % QUEUE;
  end;
  return line;
end;

-- Requests: none, LOAD of A and B, full STORE of B by wave 0, partial STORE
-- of A by wave 1, FENCE, RELEASE and ACQUIRE of wave 0.
procedure accept(r: request_t);
var line: line_t;
    i: slot_t;
begin
  undefine line;
  line.partial := false;
  line.wave := 0;
  switch r
  case 1, 2:
    line.op := LOAD;
    line.addr := r - 1;
  case 3, 4:
    line.op := STORE;
    line.addr := (r = 3) ? 1 : 0;
    line.wave := (r = 4) ? 1 : 0;
    line.partial := r = 4;
    for b: byte_t do
      line.be[b] := !line.partial | b = 0;
      if line.be[b] then
        line.data[b] := true;
      end;
    end;
  case 5:
    line.op := FENCE;
  case 6:
    line.op := RELEASE;
  else
    line.op := ACQUIRE;
  end;

  assert inflight < INFLIGHT "too many lines in flight for the model";
  line.seq := inflight;
  inflight := inflight + 1;

  i := (queue_head + queue_count) % QUEUE;
  assert !slot_valid[i] "input queue overflow";
  if !FIX_R2 then
    slot_generation[i] := !slot_generation[i];
    line.slot := i;
    line.generation := slot_generation[i];
  end;
  slot_valid[i] := true;
  slot_line[i] := line;
  queue_count := queue_count + 1;
end;

startstate "after the clearing sweep"
begin
  for i: slot_t do
    slot_valid[i] := false;
    undefine slot_line[i];
    slot_generation[i] := false;
  end;
  queue_head := 0;
  queue_count := 0;
  line_valid := false;
  undefine line_reg;

  store_hold := false;
  replay_pending := false;
  undefine replay_line;
  held_valid := false;
  held_pending := false;
  undefine held_line;

  cmp_valid := false;
  cmp_done := false;
  undefine cmp_line;
  squash := false;
  held_stop := false;

  for s: set_t do
    rows[s].valid := false;
    undefine rows[s].tag;
    undefine rows[s].epoch;
    undefine data[s];
    dirty_line[s] := false;
    undefine filled_after_acquire[s];
    for b: byte_t do
      dirty[s][b] := false;
    end;
  end;
  undefine tag_out;
  undefine tag_out_set;
  epoch := 0;

  clear_local(stage1);
  clear_local(stage2);

  for w: wave_t do
    outstanding[w] := 0;
  end;
  pending_valid := false;
  undefine pending_wave;
  undefine pending;
  buffer_valid := false;
  undefine buffer_wave;
  undefine buffer;

  miss_state := MISS_IDLE;
  undefine drain_count;
  clear_step();
  undefine sweep_set;

  credits := CREDITS;
  undefine l2_queue;
  l2_count := 0;
  for a: addr_t do
    for b: byte_t do
      mem[a][b] := true;
    end;
  end;
  inflight := 0;
end;

-- One clock cycle
ruleset request: request_t; l2_step: boolean do
rule "clock"
  (request = 0 | (queue_count < QUEUE & inflight < LINES_OFFERED))
  & (!l2_step | l2_count > 0)
==>
var fill_valid: boolean;
    fill_data: bytes_t;
    credit_in: boolean;
    bank_busy: boolean;
    tag_busy: boolean;
    hit: boolean;
    stop: boolean;
    partial: boolean;
    store_link: boolean;
    wave_busy: boolean;
    no_room: boolean;
    move: boolean;
    can_issue: boolean;
    from_held: boolean;
    from_replay: boolean;
    from_line: boolean;
    issued: boolean;
    next_line: line_t;
    next_local: local_t;
    start_credits: 0..CREDITS;
    start_miss: miss_state_t;
    start_buffer: boolean;
    start_pending: boolean;
    s: set_t;
    line: line_t;
    d: bytes_t;
begin
  fill_valid := false;
  undefine fill_data;
  credit_in := false;
  bank_busy := false;
  tag_busy := false;
  stop := false;
  partial := false;
  store_link := false;
  wave_busy := false;
  clear_local(next_local);
  start_credits := credits;
  start_miss := miss_state;
  start_buffer := buffer_valid;
  start_pending := pending_valid;
  move := pending_valid & (!buffer_valid | credits > 0);
  no_room := credits < (buffer_valid ? 1 : 0) + (pending_valid ? 1 : 0);
  if cmp_valid then
    wave_busy := outstanding[cmp_line.wave] != 0;
  end;

  -- Serve the L2 queue head
  if l2_step then
    if l2_queue[0].write then
      for b: byte_t do
        if l2_queue[0].be[b] then
          mem[l2_queue[0].addr][b] := l2_queue[0].data[b];
        end;
      end;
    else
      fill_valid := true;
      fill_data := mem[l2_queue[0].addr];
    end;
    credit_in := true;
    for i: 0..CREDITS-2 do
      l2_queue[i] := l2_queue[i + 1];
    end;
    undefine l2_queue[CREDITS - 1];
    l2_count := l2_count - 1;
  end;

  -- Write a partial store at n+5 and release the count of a store hit
  if stage2.valid then
    if stage2.partial then
      bank_busy := true;
      data[stage2.set] := stage2.data;
    end;
    outstanding[stage2.wave] := outstanding[stage2.wave] - 1;
  end;

  -- Compare the line in tag compare unless it is squashed
  if cmp_valid & !squash then
    line := cmp_line;
    if memory_op(line) then
      s := set_of(line.addr);
      assert tag_out_set = s & row_matches(tag_out, s) "tag compare uses a stale tag row";
    end;
    switch line.op
    case LOAD:
      hit := tag_out.valid & tag_out.tag = tag_of(line.addr) & tag_out.epoch = epoch;
      if hit then
        assert holds(s, line.addr) "load hit on a line the cache does not hold";
        assert filled_after_acquire[s] "load hit on a line filled before the last acquire";
        assert !bank_busy "load and partial store share a bank cycle";
        bank_busy := true;
        for b: byte_t do
          assert data[s][b] "load misses the latest store";
        end;
        retire(line);
      else
        stop := true;
      end;

    case STORE:
      hit := tag_out.valid & tag_out.tag = tag_of(line.addr);
      make_stale(line.addr, 0);
      if line.be[1] then
        make_stale(line.addr, 1);
      end;
      partial := line.partial;
      assert !(stage1.valid & stage1.partial) & !(pending_valid & !move)
        "store registers overwritten";
      if hit then
        assert holds(s, line.addr) "store hit on a line the cache does not hold";
        assert !bank_busy "store and partial store share a bank cycle";
        bank_busy := true;
        next_local.valid := true;
        next_local.partial := line.partial;
        next_local.set := s;
        next_local.wave := line.wave;
        next_local.be := line.be;
        if line.partial then
          next_local.addr := line.addr;
          next_local.data := data[s];
          next_local.data[0] := line.data[0];
        else
          data[s] := line.data;
        end;
      else
        store_link := true;
      end;
      if FIX_R5 then
        outstanding[line.wave] := outstanding[line.wave] + 1;
      end;
      retire(line);

    case FENCE:
      if wave_busy & (!cmp_done | !FIX_DONE) then
        stop := true;
      else
        assert unfinished_writes(line.wave) = 0 "FENCE completes with a write of its wave outstanding";
        retire(line);
      end;

    case RELEASE:
      if !cmp_done | !FIX_DONE then
        stop := true;
      else
        assert forall w: wave_t do unfinished_writes(w) = 0 end
          "RELEASE completes with a write outstanding";
        assert !any_dirty() "RELEASE completes with a dirty line";
        retire(line);
      end;

    case ACQUIRE:
      if !cmp_done | !FIX_DONE then
        if epoch = EPOCHS - 1 then
          stop := true;
        else
          epoch := epoch + 1;
          for k: set_t do
            if rows[k].valid then
              filled_after_acquire[k] := false;
            end;
          end;
          retire(line);
        end;
      else
        retire(line);
      end;
    end;

    if stop then
      assert !cmp_done "a replayed line stops again";
      held_valid := true;
      held_line := line;
    end;
  end;

  if FIX_R1 then
    undefine tag_out;
    undefine tag_out_set;
  end;

  -- Set the dirty bits of a store hit at n+4 and move it on
  if stage1.valid then
    for b: byte_t do
      if stage1.be[b] then
        dirty[stage1.set][b] := true;
      end;
    end;
    dirty_line[stage1.set] := true;
    stage2 := stage1;
    undefine stage2.be;
    if !stage2.partial then
      undefine stage2.set;
    end;
  else
    clear_local(stage2);
  end;
  stage1 := next_local;

  -- Send the store-miss buffer, then move the pending store into it
  if buffer_valid & start_credits > 0 then
    take_credit();
    push_l2(true, buffer.addr, buffer.data, buffer.be);
    outstanding[buffer_wave] := outstanding[buffer_wave] - 1;
    buffer_valid := false;
    undefine buffer_wave;
    undefine buffer;
  end;
  if move then
    buffer_valid := true;
    buffer_wave := pending_wave;
    buffer := pending;
    pending_valid := false;
    undefine pending_wave;
    undefine pending;
  end;
  if store_link then
    pending_valid := true;
    pending_wave := cmp_line.wave;
    pending.write := true;
    pending.addr := cmp_line.addr;
    pending.be := cmp_line.be;
    for b: byte_t do
      if cmp_line.be[b] then
        pending.data[b] := cmp_line.data[b];
      end;
    end;
  end;

  -- Step the miss unit
  if fill_valid then
    assert miss_state = MISS_FILL_WAIT "fill with no read outstanding";
  end;
  switch miss_state
  case MISS_IDLE:
    if held_stop then
      miss_state := MISS_DRAIN;
      drain_count := 0;
    end;

  case MISS_DRAIN:
    if FIX_DRAIN & drain_count != DRAIN_CYCLES - 1 then
      drain_count := drain_count + 1;
    elsif !FIX_DRAIN | !(start_buffer | start_pending) then
      undefine drain_count;
      switch held_line.op
      case LOAD:
        miss_state := MISS_VICTIM_READ;
      case RELEASE, ACQUIRE:
        miss_state := MISS_WALK;
      else
        miss_state := MISS_IDLE;
      end;
    end;

  case MISS_VICTIM_READ:
    tag_access(set_of(held_line.addr));
    tag_busy := true;
    miss_state := MISS_VICTIM_PICK;

  case MISS_VICTIM_PICK:
    if dirty_line[set_of(held_line.addr)] then
      miss_state := MISS_VICTIM_WB;
    else
      miss_state := MISS_FILL_REQ;
    end;

  case MISS_VICTIM_WB:
    if start_credits > 0 then
      assert !bank_busy "miss unit and partial store share a bank cycle";
      tag_busy := true;
      start_step(set_of(held_line.addr));
    end;

  case MISS_STEP_TAG:
    step_be := dirty[step_set];
    miss_state := MISS_STEP_SEND;

  case MISS_STEP_SEND:
    if !FIX_RESERVE then
      take_credit();
    end;
    push_l2(true, addr_of(step_set, rows[step_set].tag), step_data, step_be);
    for b: byte_t do
      dirty[step_set][b] := false;
    end;
    clear_step();
    if held_line.op = LOAD then
      miss_state := MISS_FILL_REQ;
    elsif any_dirty() & start_credits > 0 then
      assert !bank_busy "walk and partial store share a bank cycle";
      tag_busy := true;
      start_step(first_dirty());
    else
      miss_state := MISS_WALK;
    end;

  case MISS_WALK:
    if any_dirty() & start_credits > 0 then
      assert !bank_busy "walk and partial store share a bank cycle";
      tag_busy := true;
      start_step(first_dirty());
    elsif !any_dirty() then
      if held_line.op = ACQUIRE then
        miss_state := MISS_SWEEP;
        sweep_set := 0;
      else
        miss_state := MISS_IDLE;
      end;
    end;

  case MISS_FILL_REQ:
    if start_credits > 0 then
      take_credit();
      undefine d;
      push_l2(false, held_line.addr, d, d);
      miss_state := MISS_FILL_WAIT;
    end;

  case MISS_FILL_WAIT:
    if fill_valid then
      assert !bank_busy "fill and partial store share a bank cycle";
      s := set_of(held_line.addr);
      assert !dirty_line[s] "fill over a dirty line";
      tag_access(s);
      tag_busy := true;
      data[s] := fill_data;
      miss_state := MISS_FILL_TAG;
    end;

  case MISS_FILL_TAG:
    s := set_of(held_line.addr);
    tag_access(s);
    tag_busy := true;
    rows[s].valid := true;
    rows[s].tag := tag_of(held_line.addr);
    rows[s].epoch := epoch;
    filled_after_acquire[s] := true;
    miss_state := MISS_IDLE;

  case MISS_SWEEP:
    tag_access(sweep_set);
    tag_busy := true;
    rows[sweep_set].valid := false;
    undefine rows[sweep_set].tag;
    undefine rows[sweep_set].epoch;
    undefine data[sweep_set];
    undefine filled_after_acquire[sweep_set];
    if sweep_set = SETS - 1 then
      epoch := 0;
      undefine sweep_set;
      miss_state := MISS_IDLE;
    else
      sweep_set := sweep_set + 1;
    end;
  end;

  -- Take a credit pulse
  if credit_in then
    assert credits < CREDITS "credit above the L2 buffer count";
    credits := credits + 1;
  end;

  -- Choose the line that enters tag read at this edge
  can_issue := (!squash | !FIX_SQUASH) & !store_hold & start_miss = MISS_IDLE;
  from_held := can_issue & held_pending;
  from_replay := can_issue & !held_pending & replay_pending;
  from_line := can_issue & !held_pending & !replay_pending & line_valid;
  issued := from_held | from_replay | from_line;
  undefine next_line;
  if from_held then
    next_line := held_line;
  elsif from_replay then
    next_line := replay_line;
  elsif from_line then
    next_line := line_reg;
  end;

  -- Keep the squashed line for replay
  if squash & cmp_valid then
    replay_pending := true;
    replay_line := cmp_line;
  elsif from_replay then
    replay_pending := false;
    undefine replay_line;
  end;

  -- Mark the held line for replay once its stop is registered
  if held_stop then
    held_pending := true;
  elsif from_held then
    held_pending := false;
    held_valid := false;
    undefine held_line;
  end;

  -- Load the compare register and read the tag row
  if issued then
    assert !tag_busy "pipeline and miss unit share a tag cycle";
    if memory_op(next_line) & (FIX_R1 | from_line) then
      tag_out := rows[set_of(next_line.addr)];
      tag_out_set := set_of(next_line.addr);
    end;
    if next_line.op = STORE then
      next_line.data := store_data(next_line);
      if !FIX_R5 then
        outstanding[next_line.wave] := outstanding[next_line.wave] + 1;
      end;
    end;
    cmp_valid := true;
    cmp_done := from_held;
    cmp_line := next_line;
  else
    cmp_valid := false;
    cmp_done := false;
    undefine cmp_line;
  end;
  squash := stop | (partial & FIX_GAP) | (store_link & no_room & FIX_R3);
  held_stop := stop;
  store_hold := (store_link & no_room & FIX_R3) | (store_hold & start_pending & !move);

  -- Load the coalesced line register from the queue head
  if from_line | !line_valid then
    if queue_count > 0 then
      line_valid := true;
      line_reg := pop_queue();
    else
      line_valid := false;
      undefine line_reg;
    end;
  end;

  -- Accept a request into the input queue
  if request != 0 then
    accept(request);
  end;
end;
end;

-- Properties
invariant "dirty-line bit matches the byte-dirty bits"
  forall s: set_t do
    dirty_line[s] = (exists b: byte_t do dirty[s][b] end)
    | ((miss_state = MISS_STEP_TAG | miss_state = MISS_STEP_SEND) & step_set = s)
  end;

invariant "credits conserved"
  credits + l2_count + (step_reserved ? 1 : 0) = CREDITS;

invariant "valid line of the current epoch was filled after the last acquire"
  forall s: set_t do
    (rows[s].valid & rows[s].epoch = epoch) -> filled_after_acquire[s]
  end;

-- A store is counted as it leaves tag compare, so the count is checked
-- while tag compare is empty.
invariant "scoreboard counts exactly the writes in flight"
  !cmp_valid -> forall w: wave_t do outstanding[w] = counted_writes(w) end;
