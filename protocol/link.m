-- L1 to L2 link model

const
  LINES: 2;
  BYTES: 2;
  BUFFERS: 2;
  OUTQ: 2;
  RESETS: 1;

  -- fix switches
  FIX_R6: true;
  FIX_R7: true;

type
  line_t: 0..LINES-1;
  byte_t: 0..BYTES-1;
  credit_t: 0..BUFFERS;
  count_t: 0..BUFFERS;
  wire_t: 0..2*BUFFERS;
  outq_count_t: 0..OUTQ;
  -- a byte copy is true when it holds the newest value of that byte
  bytes_t: array [byte_t] of boolean;
  mask_t: array [byte_t] of boolean;

  request_t: record
    write: boolean;
    line: line_t;
    data: bytes_t;
    be: mask_t;
    old: boolean;
  end;

  fill_t: record
    line: line_t;
    data: bytes_t;
  end;

  cache_line_t: record
    valid: boolean;
    current: boolean;
    data: bytes_t;
    dirty: mask_t;
  end;

  l1_state_t: enum { L1_IDLE, L1_MISS, L1_RELEASE };
  agent_state_t: enum { AGENT_IDLE, AGENT_RELEASED };

var
  -- block side
  link_up: boolean;
  credits: credit_t;
  write_through: boolean;
  cache: array [line_t] of cache_line_t;
  outq: array [0..OUTQ-1] of request_t;
  outq_count: outq_count_t;
  l1_state: l1_state_t;
  miss_line: line_t;
  read_sent: boolean;
  resets: 0..RESETS;

  -- L2 side
  reqq: array [0..BUFFERS-1] of request_t;
  reqq_count: count_t;
  fills: array [0..BUFFERS-1] of fill_t;
  fill_count: count_t;
  credit_wire: wire_t;
  ungranted: count_t;
  mem: array [line_t] of bytes_t;

  -- other agent and checks
  agent_state: agent_state_t;
  acquired: boolean;
  known: array [line_t] of mask_t;

-- Byte 0 of line 0 belongs to the other agent, every other byte to this block.
function block_owned(l: line_t; b: byte_t): boolean;
begin
  return !(l = 0 & b = 0);
end;

function any_dirty(l: line_t): boolean;
begin
  if !cache[l].valid then
    return false;
  end;
  return exists b: byte_t do cache[l].dirty[b] end;
end;

function dirty_byte(l: line_t; b: byte_t): boolean;
begin
  if !cache[l].valid then
    return false;
  end;
  return cache[l].dirty[b];
end;

function old_in_l2(): boolean;
begin
  return exists i: 0..BUFFERS-1 do i < reqq_count & reqq[i].old end;
end;

-- Tell whether the L2 holds or will hold the newest value of a byte.
function l2_view(l: line_t; b: byte_t): boolean;
var v: boolean;
begin
  v := mem[l][b];
  for i: 0..BUFFERS-1 do
    if i < reqq_count & reqq[i].write & reqq[i].line = l & reqq[i].be[b] then
      v := reqq[i].data[b];
    end;
  end;
  for i: 0..OUTQ-1 do
    if i < outq_count & outq[i].write & outq[i].line = l & outq[i].be[b] then
      v := outq[i].data[b];
    end;
  end;
  return v;
end;

-- Mark every copy of a byte out of date before a new value is written.
procedure make_stale(l: line_t; b: byte_t);
begin
  mem[l][b] := false;
  if cache[l].valid then
    cache[l].data[b] := false;
  end;
  for i: 0..OUTQ-1 do
    if i < outq_count & outq[i].write & outq[i].line = l & outq[i].be[b] then
      outq[i].data[b] := false;
    end;
  end;
  for i: 0..BUFFERS-1 do
    if i < reqq_count & reqq[i].write & reqq[i].line = l & reqq[i].be[b] then
      reqq[i].data[b] := false;
    end;
    if i < fill_count & fills[i].line = l then
      fills[i].data[b] := false;
    end;
  end;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
end;

procedure push_write(l: line_t; data: bytes_t; be: mask_t);
begin
  assert outq_count < OUTQ "block request queue overflow";
  outq[outq_count].write := true;
  outq[outq_count].line := l;
  outq[outq_count].old := false;
  for b: byte_t do
    outq[outq_count].be[b] := be[b];
    if be[b] then
      outq[outq_count].data[b] := data[b];
    else
      undefine outq[outq_count].data[b];
    end;
  end;
  outq_count := outq_count + 1;
end;

procedure push_read(l: line_t);
begin
  assert outq_count < OUTQ "block request queue overflow";
  outq[outq_count].write := false;
  outq[outq_count].line := l;
  outq[outq_count].old := false;
  undefine outq[outq_count].data;
  undefine outq[outq_count].be;
  outq_count := outq_count + 1;
end;

-- Queue the dirty bytes of a line for write-back and clean it.
procedure write_back(l: line_t);
var data: bytes_t;
begin
  undefine data;
  for b: byte_t do
    if cache[l].dirty[b] then
      data[b] := cache[l].data[b];
    end;
  end;
  push_write(l, data, cache[l].dirty);
  for b: byte_t do
    cache[l].dirty[b] := false;
  end;
end;

-- Check a load against program order and the released value.
procedure check_load(l: line_t);
begin
  for b: byte_t do
    if block_owned(l, b) then
      if known[l][b] then
        assert cache[l].data[b] "load misses the latest store of the block";
      end;
    elsif acquired then
      assert cache[l].data[b] "load after acquire misses the released data";
    end;
  end;
  if l = 0 & acquired then
    acquired := false;
    agent_state := AGENT_IDLE;
  end;
end;

startstate "reset done"
begin
  link_up := true;
  credits := 0;
  write_through := false;
  for l: line_t do
    cache[l].valid := false;
    undefine cache[l].current;
    undefine cache[l].data;
    undefine cache[l].dirty;
  end;
  for i: 0..OUTQ-1 do
    clear_request(outq[i]);
  end;
  outq_count := 0;
  l1_state := L1_IDLE;
  undefine miss_line;
  read_sent := false;
  resets := 0;

  for i: 0..BUFFERS-1 do
    clear_request(reqq[i]);
    undefine fills[i];
  end;
  reqq_count := 0;
  fill_count := 0;
  credit_wire := 0;
  ungranted := BUFFERS;
  for l: line_t do
    for b: byte_t do
      mem[l][b] := true;
      known[l][b] := block_owned(l, b);
    end;
  end;

  agent_state := AGENT_IDLE;
  acquired := false;
end;

-- Block: loads
ruleset l: line_t do
  rule "load hit"
    link_up & l1_state = L1_IDLE & cache[l].valid & cache[l].current
  ==>
  begin
    check_load(l);
  end;

  rule "load miss"
    link_up & l1_state = L1_IDLE & !(cache[l].valid & cache[l].current)
    & outq_count + (any_dirty(l) ? 2 : 1) <= OUTQ
  ==>
  begin
    if any_dirty(l) then
      write_back(l);
    end;
    push_read(l);
    l1_state := L1_MISS;
    miss_line := l;
  end;
end;

-- Block: stores
ruleset l: line_t; b: byte_t do
  rule "store"
    link_up & l1_state = L1_IDLE & block_owned(l, b)
    & (outq_count < OUTQ | (cache[l].valid & !write_through))
  ==>
  var data: bytes_t;
      be: mask_t;
  begin
    make_stale(l, b);
    known[l][b] := true;
    undefine data;
    data[b] := true;
    for k: byte_t do
      be[k] := (k = b);
    end;

    if cache[l].valid then
      cache[l].data[b] := true;
      if write_through then
        push_write(l, data, be);
        if !FIX_R7 then
          for k: byte_t do
            cache[l].dirty[k] := false;
          end;
        end;
      else
        cache[l].dirty[b] := true;
      end;
    else
      push_write(l, data, be);
    end;
  end;
end;

-- Block: acquire, release and CTRL
rule "acquire"
  link_up & l1_state = L1_IDLE
==>
begin
  for l: line_t do
    if cache[l].valid then
      cache[l].current := false;
    end;
  end;
  if agent_state = AGENT_RELEASED then
    acquired := true;
  end;
end;

rule "release starts"
  link_up & l1_state = L1_IDLE
==>
begin
  l1_state := L1_RELEASE;
end;

ruleset l: line_t do
  rule "release writes back a line"
    link_up & l1_state = L1_RELEASE & outq_count < OUTQ
    & any_dirty(l)
    & forall k: line_t do k < l -> !any_dirty(k) end
  ==>
  begin
    write_back(l);
  end;
end;

rule "release completes"
  link_up & l1_state = L1_RELEASE & outq_count = 0
  & forall l: line_t do !any_dirty(l) end
==>
begin
  for l: line_t do
    for b: byte_t do
      if block_owned(l, b) & known[l][b] then
        assert l2_view(l, b) "released byte not on its way to the L2";
      end;
    end;
  end;
  l1_state := L1_IDLE;
end;

rule "CTRL write-through toggles"
  link_up & l1_state = L1_IDLE
==>
begin
  write_through := !write_through;
end;

-- Block: link requests
rule "block sends a request"
  link_up & credits > 0 & outq_count > 0
==>
begin
  assert reqq_count < BUFFERS "request reaches the L2 with no free buffer";
  reqq[reqq_count] := outq[0];
  reqq_count := reqq_count + 1;
  credits := credits - 1;
  if !outq[0].write then
    read_sent := true;
  end;
  for i: 0..OUTQ-2 do
    outq[i] := outq[i + 1];
  end;
  clear_request(outq[OUTQ - 1]);
  outq_count := outq_count - 1;
end;

rule "block takes a fill"
  fill_count > 0
==>
begin
  if link_up then
    assert read_sent "fill with no read outstanding while the link is up";
    assert fills[0].line = miss_line "stale fill taken for a new read";
    cache[miss_line].valid := true;
    cache[miss_line].current := true;
    cache[miss_line].data := fills[0].data;
    for b: byte_t do
      cache[miss_line].dirty[b] := false;
    end;
    read_sent := false;
    l1_state := L1_IDLE;
    check_load(miss_line);
    undefine miss_line;
  end;

  for i: 0..BUFFERS-2 do
    fills[i] := fills[i + 1];
  end;
  undefine fills[BUFFERS - 1];
  fill_count := fill_count - 1;
end;

rule "block takes a credit"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  if link_up then
    assert credits < BUFFERS "credit above the L2 buffer count";
    credits := credits + 1;
  end;
end;

-- Block reset alone
rule "l2_link_up falls"
  link_up & resets < RESETS
==>
begin
  resets := resets + 1;
  link_up := false;
  credits := 0;
  write_through := false;
  for l: line_t do
    cache[l].valid := false;
    undefine cache[l].current;
    undefine cache[l].data;
    undefine cache[l].dirty;
    for b: byte_t do
      known[l][b] := false;
    end;
  end;
  for i: 0..OUTQ-1 do
    clear_request(outq[i]);
  end;
  outq_count := 0;
  l1_state := L1_IDLE;
  undefine miss_line;
  read_sent := false;
  acquired := false;

  -- L2 drops what it owes for earlier requests
  if FIX_R6 then
    for i: 0..BUFFERS-1 do
      if i < reqq_count then
        reqq[i].old := true;
      end;
      undefine fills[i];
    end;
    fill_count := 0;
    credit_wire := 0;
    ungranted := BUFFERS - reqq_count;
  end;
end;

rule "l2_link_up rises"
  !link_up
==>
begin
  link_up := true;
  if !FIX_R6 then
    ungranted := BUFFERS;
  end;
end;

-- L2
rule "L2 serves a request"
  reqq_count > 0
==>
var r: request_t;
begin
  r := reqq[0];
  if r.write then
    for b: byte_t do
      if r.be[b] then
        mem[r.line][b] := r.data[b];
      end;
    end;
  elsif !r.old then
    assert fill_count < BUFFERS "fill queue overflow";
    fills[fill_count].line := r.line;
    fills[fill_count].data := mem[r.line];
    fill_count := fill_count + 1;
  end;

  if r.old then
    ungranted := ungranted + 1;
  else
    credit_wire := credit_wire + 1;
  end;

  for i: 0..BUFFERS-2 do
    reqq[i] := reqq[i + 1];
  end;
  clear_request(reqq[BUFFERS - 1]);
  reqq_count := reqq_count - 1;
end;

rule "L2 grants a credit"
  link_up & ungranted > 0 & (!FIX_R6 | !old_in_l2())
==>
begin
  ungranted := ungranted - 1;
  credit_wire := credit_wire + 1;
end;

-- Other agent
rule "agent writes and releases"
  agent_state = AGENT_IDLE
==>
begin
  make_stale(0, 0);
  mem[0][0] := true;
  agent_state := AGENT_RELEASED;
end;

-- Properties
invariant "block copy of its own bytes is current"
  forall l: line_t do forall b: byte_t do
    (cache[l].valid & block_owned(l, b) & known[l][b])
      -> cache[l].data[b]
  end end;

invariant "no lost write-back"
  forall l: line_t do forall b: byte_t do
    (block_owned(l, b) & known[l][b] & !dirty_byte(l, b))
      -> l2_view(l, b)
  end end;

invariant "credits conserved"
  (link_up & !old_in_l2())
    -> credits + credit_wire + reqq_count + ungranted = BUFFERS;

liveness "link drains with every credit home"
  link_up & l1_state = L1_IDLE & outq_count = 0 & reqq_count = 0
  & fill_count = 0 & credits = BUFFERS;
