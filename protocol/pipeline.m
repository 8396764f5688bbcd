-- Load-store pipeline model

const
  SETS: 2;
  ADDRS: 2;
  BYTES: 2;
  WAVES: 2;
  EPOCHS: 2;
  CREDITS: 2;
  QUEUE: 2;
  REPLAY: 3;
  INFLIGHT: 6;
  REQUESTS: 10;

  -- fix switches
  FIX_R1: true;
  FIX_R2: true;
  FIX_R3: true;
  FIX_R5: true;
  FIX_GAP: true;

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
    keep_row: boolean;
  end;

  row_t: record
    valid: boolean;
    tag: tag_t;
    epoch: epoch_t;
  end;

  link_request_t: record
    write: boolean;
    addr: addr_t;
    data: bytes_t;
    be: bytes_t;
  end;

  miss_state_t: enum { MISS_IDLE, MISS_WRITE_BACK, MISS_READ, MISS_WAIT,
                       MISS_WALK, MISS_SWEEP_WALK, MISS_SWEEP_CLEAR };

var
  -- input queue
  slot_valid: array [slot_t] of boolean;
  slot_line: array [slot_t] of line_t;
  slot_generation: array [slot_t] of boolean;
  queue_head: slot_t;
  queue_count: 0..QUEUE;

  -- tag read, tag compare and re-issue
  read_valid: boolean;
  read_line: line_t;
  compare_valid: boolean;
  compare_held: boolean;
  compare_line: line_t;
  stop: boolean;
  replay: array [0..REPLAY-1] of line_t;
  replay_count: 0..REPLAY;
  gap: 0..2;

  -- tag macro, banks and dirty state, one way a set
  rows: array [set_t] of row_t;
  tag_out: row_t;
  tag_out_set: set_t;
  data: array [set_t] of bytes_t;
  dirty: array [set_t] of bytes_t;
  dirty_line: array [set_t] of boolean;
  epoch: epoch_t;

  -- partial store write two cycles after compare
  partial_valid: boolean;
  partial_count: 1..2;
  partial_set: set_t;
  partial_addr: addr_t;
  partial_wave: wave_t;
  partial_data: bytes_t;
  partial_be: bytes_t;

  -- scoreboard, store-miss buffer and miss unit
  outstanding: array [wave_t] of 0..INFLIGHT;
  buffer_valid: boolean;
  buffer_wave: wave_t;
  buffer: link_request_t;
  miss_state: miss_state_t;
  miss_line: line_t;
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

-- Mark every copy of a byte out of date before a newer value lands.
procedure make_stale(a: addr_t; b: byte_t);
begin
  mem[a][b] := false;
  if holds(set_of(a), a) then
    data[set_of(a)][b] := false;
  end;
  if partial_valid & partial_addr = a then
    partial_data[b] := false;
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
  if read_valid then
    read_line.seq := read_line.seq - 1;
  end;
  if compare_valid & compare_held then
    compare_line.seq := compare_line.seq - 1;
  end;
  for i: 0..REPLAY-1 do
    if i < replay_count then
      replay[i].seq := replay[i].seq - 1;
    end;
  end;
  if miss_state = MISS_WRITE_BACK | miss_state = MISS_READ | miss_state = MISS_WAIT then
    miss_line.seq := miss_line.seq - 1;
  end;
  inflight := inflight - 1;
end;

-- Read the store data as the line leaves tag read. Without its own copy the
-- line reads its queue entry, which a later request may have taken.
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
  assert credits > 0 "request sent without a credit";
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
  credits := credits - 1;
end;

-- Send the dirty bytes of a set and clean it.
procedure write_back(s: set_t);
var d: bytes_t;
begin
  undefine d;
  for b: byte_t do
    if dirty[s][b] then
      d[b] := data[s][b];
    end;
  end;
  push_l2(true, addr_of(s, rows[s].tag), d, dirty[s]);
  for b: byte_t do
    dirty[s][b] := false;
  end;
  dirty_line[s] := false;
end;

-- Replace the tag macro output by a miss-unit access. With the row rule in
-- force no line may compare against it, so the model forgets it.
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

procedure push_replay_front(line: line_t);
begin
  assert replay_count < REPLAY "re-issue buffer overflow";
  for i := REPLAY-1 to 1 by -1 do
    if i <= replay_count then
      replay[i] := replay[i - 1];
    end;
  end;
  replay[0] := line;
  replay_count := replay_count + 1;
end;

function pop_replay(): line_t;
var line: line_t;
begin
  line := replay[0];
  for i: 0..REPLAY-2 do
    replay[i] := replay[i + 1];
  end;
  undefine replay[REPLAY - 1];
  replay_count := replay_count - 1;
  return line;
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

-- Requests: none, LOAD of A and B, full STORE of A and B by wave 0 and of A
-- by wave 1, partial STORE of A, FENCE, RELEASE and ACQUIRE of wave 0.
procedure accept(r: request_t);
var line: line_t;
    i: slot_t;
begin
  undefine line;
  line.partial := false;
  line.keep_row := false;
  line.wave := 0;
  switch r
  case 1, 2:
    line.op := LOAD;
    line.addr := r - 1;
  case 3, 4, 5, 6:
    line.op := STORE;
    line.addr := (r = 4) ? 1 : 0;
    line.wave := (r = 5) ? 1 : 0;
    line.partial := r = 6;
    for b: byte_t do
      line.be[b] := !line.partial | b = 0;
      if line.be[b] then
        line.data[b] := true;
      end;
    end;
  case 7:
    line.op := FENCE;
  case 8:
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

  read_valid := false;
  undefine read_line;
  compare_valid := false;
  compare_held := false;
  undefine compare_line;
  stop := false;
  undefine replay;
  replay_count := 0;
  gap := 0;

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

  partial_valid := false;
  undefine partial_count;
  undefine partial_set;
  undefine partial_addr;
  undefine partial_wave;
  undefine partial_data;
  undefine partial_be;

  for w: wave_t do
    outstanding[w] := 0;
  end;
  buffer_valid := false;
  undefine buffer_wave;
  undefine buffer;
  miss_state := MISS_IDLE;
  undefine miss_line;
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
  (request = 0 | queue_count < QUEUE) & (!l2_step | l2_count > 0)
==>
var fill_valid: boolean;
    fill_data: bytes_t;
    credit_in: boolean;
    bank_busy: boolean;
    sent: boolean;
    tag_busy: boolean;
    raise_stop: boolean;
    keep: boolean;
    hit: boolean;
    done: boolean;
    s: set_t;
    line: line_t;
    next_line: line_t;
    next_valid: boolean;
    from_queue: boolean;
    start_credits: 0..CREDITS;
    start_buffer: boolean;
    start_stop: boolean;
    d: bytes_t;
begin
  fill_valid := false;
  undefine fill_data;
  credit_in := false;
  bank_busy := false;
  sent := false;
  tag_busy := false;
  raise_stop := false;
  keep := false;
  start_credits := credits;
  start_buffer := buffer_valid;
  start_stop := stop;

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

  -- Write the partial store
  if partial_valid then
    if partial_count = 1 then
      bank_busy := true;
      s := partial_set;
      for b: byte_t do
        data[s][b] := partial_data[b];
        if partial_be[b] then
          dirty[s][b] := true;
        end;
      end;
      dirty_line[s] := true;
      outstanding[partial_wave] := outstanding[partial_wave] - 1;
      partial_valid := false;
      undefine partial_count;
      undefine partial_set;
      undefine partial_addr;
      undefine partial_wave;
      undefine partial_data;
      undefine partial_be;
    else
      partial_count := 1;
    end;
  end;

  -- Send the store-miss buffer
  if start_buffer & start_credits > 0 then
    push_l2(true, buffer.addr, buffer.data, buffer.be);
    outstanding[buffer_wave] := outstanding[buffer_wave] - 1;
    buffer_valid := false;
    undefine buffer_wave;
    undefine buffer;
    sent := true;
  end;

  -- Step the miss unit
  if fill_valid then
    assert miss_state = MISS_WAIT "fill with no read outstanding";
  end;
  switch miss_state
  case MISS_WRITE_BACK:
    if !start_buffer & !sent & start_credits > 0 then
      assert !bank_busy "miss unit and partial store share a bank cycle";
      write_back(set_of(miss_line.addr));
      sent := true;
      miss_state := MISS_READ;
    end;
  case MISS_READ:
    if !start_buffer & !sent & start_credits > 0 then
      undefine d;
      push_l2(false, miss_line.addr, d, d);
      sent := true;
      miss_state := MISS_WAIT;
    end;
  case MISS_WAIT:
    if fill_valid then
      assert !bank_busy "fill and partial store share a bank cycle";
      s := set_of(miss_line.addr);
      tag_access(s);
      tag_busy := true;
      rows[s].valid := true;
      rows[s].tag := tag_of(miss_line.addr);
      rows[s].epoch := epoch;
      data[s] := fill_data;
      filled_after_acquire[s] := true;
      for b: byte_t do
        dirty[s][b] := false;
      end;
      dirty_line[s] := false;
      push_replay_front(miss_line);
      undefine miss_line;
      miss_state := MISS_IDLE;
      stop := false;
    end;
  case MISS_WALK, MISS_SWEEP_WALK:
    done := true;
    for k: set_t do
      if done & dirty_line[k] then
        done := false;
        if !start_buffer & !sent & start_credits > 0 then
          assert !bank_busy "walk and partial store share a bank cycle";
          tag_access(k);
          tag_busy := true;
          write_back(k);
          sent := true;
        end;
      end;
    end;
    if done then
      if miss_state = MISS_WALK then
        compare_valid := false;
        retire(compare_line);
        compare_held := false;
        undefine compare_line;
        miss_state := MISS_IDLE;
        stop := false;
      else
        miss_state := MISS_SWEEP_CLEAR;
        sweep_set := 0;
      end;
    end;
  case MISS_SWEEP_CLEAR:
    tag_access(sweep_set);
    tag_busy := true;
    rows[sweep_set].valid := false;
    undefine rows[sweep_set].tag;
    undefine rows[sweep_set].epoch;
    undefine data[sweep_set];
    undefine filled_after_acquire[sweep_set];
    if sweep_set = SETS - 1 then
      epoch := 0;
      compare_valid := false;
      retire(compare_line);
      compare_held := false;
      undefine compare_line;
      undefine sweep_set;
      miss_state := MISS_IDLE;
      stop := false;
    else
      sweep_set := sweep_set + 1;
    end;
  else
  end;

  -- Take a credit pulse
  if credit_in then
    assert credits < CREDITS "credit above the L2 buffer count";
    credits := credits + 1;
  end;

  -- Evaluate the line held at tag compare
  if compare_valid & compare_held & miss_state = MISS_IDLE & start_stop then
    line := compare_line;
    switch line.op
    case FENCE:
      if outstanding[line.wave] = 0 then
        compare_valid := false;
        retire(line);
        compare_held := false;
        undefine compare_line;
        stop := false;
      end;
    case RELEASE:
      if outstanding[line.wave] = 0 then
        if exists k: set_t do dirty_line[k] end then
          miss_state := MISS_WALK;
        else
          compare_valid := false;
          retire(line);
          compare_held := false;
          undefine compare_line;
          stop := false;
        end;
      end;
    case STORE:
      if !start_buffer then
        make_stale(line.addr, 0);
        if line.be[1] then
          make_stale(line.addr, 1);
        end;
        buffer_valid := true;
        buffer_wave := line.wave;
        buffer.write := true;
        buffer.addr := line.addr;
        buffer.be := line.be;
        buffer.data := line.data;
        if FIX_R5 then
          outstanding[line.wave] := outstanding[line.wave] + 1;
        end;
        compare_valid := false;
        retire(line);
        compare_held := false;
        undefine compare_line;
        stop := false;
      end;
    else
    end;
  end;

  -- Compare a line that arrived at tag compare
  if compare_valid & !compare_held then
    line := compare_line;
    if memory_op(line) then
      s := set_of(line.addr);
    end;
    switch line.op
    case LOAD:
      hit := tag_out.valid & tag_out.tag = tag_of(line.addr) & tag_out.epoch = epoch;
      if hit then
        assert holds(s, line.addr) "load hit on a line the cache does not hold";
        assert filled_after_acquire[s] "load hit on a line filled before the last acquire";
      end;
      assert tag_out_set = s & row_matches(tag_out, s) "tag compare uses a stale tag row";
      if hit then
        assert !bank_busy "load and partial store share a bank cycle";
        for b: byte_t do
          assert data[s][b] "load misses the latest store";
        end;
        retire(line);
      else
        miss_line := line;
        if rows[s].valid & dirty_line[s] then
          miss_state := MISS_WRITE_BACK;
        else
          miss_state := MISS_READ;
        end;
        raise_stop := true;
      end;
      compare_valid := false;
      undefine compare_line;

    case STORE:
      hit := tag_out.valid & tag_out.tag = tag_of(line.addr);
      if hit then
        assert holds(s, line.addr) "store hit on a line the cache does not hold";
      end;
      assert tag_out_set = s & row_matches(tag_out, s) "tag compare uses a stale tag row";
      if hit then
        assert !bank_busy "store and partial store share a bank cycle";
        make_stale(line.addr, 0);
        if line.be[1] then
          make_stale(line.addr, 1);
        end;
        d := line.data;
        if line.partial then
          partial_valid := true;
          partial_count := 2;
          partial_set := s;
          partial_addr := line.addr;
          partial_wave := line.wave;
          partial_be := line.be;
          partial_data := data[s];
          partial_data[0] := d[0];
          if FIX_R5 then
            outstanding[line.wave] := outstanding[line.wave] + 1;
          end;
        else
          data[s] := d;
          for b: byte_t do
            dirty[s][b] := true;
          end;
          dirty_line[s] := true;
          if !FIX_R5 then
            outstanding[line.wave] := outstanding[line.wave] - 1;
          end;
        end;
        compare_valid := false;
        retire(line);
        undefine compare_line;
      elsif !start_buffer | !FIX_R3 then
        if buffer_valid then
          outstanding[buffer_wave] := outstanding[buffer_wave] - 1;
        end;
        make_stale(line.addr, 0);
        if line.be[1] then
          make_stale(line.addr, 1);
        end;
        buffer_valid := true;
        buffer_wave := line.wave;
        buffer.write := true;
        buffer.addr := line.addr;
        buffer.be := line.be;
        buffer.data := line.data;
        if FIX_R5 then
          outstanding[line.wave] := outstanding[line.wave] + 1;
        end;
        compare_valid := false;
        retire(line);
        undefine compare_line;
      else
        compare_held := true;
        raise_stop := true;
        keep := true;
      end;

    case FENCE:
      if outstanding[line.wave] = 0 then
        compare_valid := false;
        retire(line);
        undefine compare_line;
      else
        compare_held := true;
        raise_stop := true;
        keep := true;
      end;

    case RELEASE:
      if outstanding[line.wave] = 0 & !(exists k: set_t do dirty_line[k] end) then
        compare_valid := false;
        retire(line);
        undefine compare_line;
      else
        compare_held := true;
        raise_stop := true;
        keep := true;
      end;

    case ACQUIRE:
      if epoch = EPOCHS - 1 then
        compare_held := true;
        miss_state := MISS_SWEEP_WALK;
        raise_stop := true;
        keep := true;
      else
        epoch := epoch + 1;
        for k: set_t do
          if rows[k].valid then
            filled_after_acquire[k] := false;
          end;
        end;
        compare_valid := false;
        retire(line);
        undefine compare_line;
      end;
    end;
  end;

  if FIX_R1 & compare_valid = false then
    undefine tag_out;
    undefine tag_out_set;
  end;

  -- Choose the line that enters tag read at this edge
  next_valid := false;
  from_queue := false;
  undefine next_line;
  if !start_stop & gap = 0 then
    if replay_count > 0 then
      next_line := replay[0];
      next_valid := true;
    elsif queue_count > 0 then
      next_line := slot_line[queue_head];
      next_valid := true;
      from_queue := true;
    end;
  end;
  if gap > 0 then
    gap := gap - 1;
  end;

  if raise_stop then
    -- Squash the lines behind a new stop and keep them for re-issue
    stop := true;
    if next_valid & from_queue then
      if !FIX_R5 & next_line.op = STORE then
        outstanding[next_line.wave] := outstanding[next_line.wave] + 1;
      end;
      if !FIX_GAP & next_line.partial then
        gap := 2;
      end;
      line := pop_queue();
      push_replay_front(line);
    end;
    if read_valid then
      line := read_line;
      if !FIX_R1 & keep & memory_op(line) then
        tag_out := rows[set_of(line.addr)];
        tag_out_set := set_of(line.addr);
        line.keep_row := true;
      end;
      push_replay_front(line);
      read_valid := false;
      undefine read_line;
    end;
  elsif !start_stop then
    -- Advance tag read to tag compare
    if read_valid then
      assert !tag_busy "pipeline and miss unit share a tag cycle";
      if !read_line.keep_row & memory_op(read_line) then
        tag_out := rows[set_of(read_line.addr)];
        tag_out_set := set_of(read_line.addr);
      end;
      read_line.keep_row := false;
      if read_line.op = STORE then
        read_line.data := store_data(read_line);
      end;
      compare_valid := true;
      compare_held := false;
      compare_line := read_line;
    end;
    read_valid := false;
    undefine read_line;

    if next_valid then
      if from_queue then
        line := pop_queue();
        if !FIX_R5 & line.op = STORE then
          outstanding[line.wave] := outstanding[line.wave] + 1;
        end;
      else
        line := pop_replay();
      end;
      if line.partial & (from_queue | FIX_GAP) then
        gap := 2;
      end;
      read_valid := true;
      read_line := line;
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
  end;

invariant "credits conserved"
  credits + l2_count = CREDITS;

invariant "valid line of the current epoch was filled after the last acquire"
  forall s: set_t do
    (rows[s].valid & rows[s].epoch = epoch) -> filled_after_acquire[s]
  end;
