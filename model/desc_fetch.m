-- Descriptor fetch protocol of the descriptor engine, as messages

const
  STREAMS : 2;
  TAGS : 3;
  RING : 4;
  SLOTS : 2;
  MAX_READ : 2;
  INDEX_WRAP : 8;
  CREDITS : 1;

  -- Nonzero selects one of the rejected choices recorded in the specification
  FAULT : 0;

type
  stream_t : scalarset(STREAMS);
  tag_t : scalarset(TAGS);
  index_t : 0..INDEX_WRAP-1;
  position_t : 0..RING-1;
  slot_t : 0..SLOTS-1;
  count_t : 1..MAX_READ;
  received_t : 0..MAX_READ;

  -- A descriptor holds its own index, or STALE when it was left by an earlier ring
  descriptor_t : 0..INDEX_WRAP;

  mode_t : enum { IDLE, RUN, DRAIN, HALT };

  stream_state_t : record
    mode : mode_t;
    fetch : index_t;
    take : index_t;
    valid : array [slot_t] of boolean;
    slot : array [slot_t] of descriptor_t;
  end;

  tag_entry_t : record
    busy : boolean;
    stream : stream_t;
    first : slot_t;
    count : count_t;
    received : received_t;
  end;

  request_t : record
    valid : boolean;
    tag : tag_t;
    stream : stream_t;
    first : slot_t;
    position : position_t;
    count : count_t;
  end;

  read_t : record
    active : boolean;
    stream : stream_t;
    position : position_t;
    left : count_t;
  end;

  completion_t : record
    full : boolean;
    tag : tag_t;
    ok : boolean;
    count : count_t;
    data : array [count_t] of descriptor_t;
  end;

  phase_t : enum { DISABLED, PREPARED, ENABLED };

  driver_t : record
    phase : phase_t;
    enable : boolean;
    prod : index_t;
    prod_late : boolean;
    filled : 0..RING;
  end;

var
  block : array [stream_t] of stream_state_t;
  tags : array [tag_t] of tag_entry_t;
  request : request_t;
  credits : 0..CREDITS;

  reads : array [tag_t] of read_t;
  link : completion_t;
  credits_owed : 0..CREDITS;

  driver : array [stream_t] of driver_t;

-- Functions

const
  STALE : INDEX_WRAP;

function wrap(value : 0..2*INDEX_WRAP) : index_t;
begin
  return value % INDEX_WRAP;
end;

function distance(low : index_t; high : index_t) : index_t;
begin
  return (high + INDEX_WRAP - low) % INDEX_WRAP;
end;

function smaller(a : 0..INDEX_WRAP; b : 0..INDEX_WRAP) : 0..INDEX_WRAP;
begin
  if a < b then
    return a;
  end;
  return b;
end;

-- Reads of a stream still to come back, counting one that waits for egress
function outstanding(s : stream_t) : 0..TAGS;
var
  n : 0..TAGS;
begin
  n := 0;
  if request.valid & request.stream = s then
    n := 1;
  end;
  for t : tag_t do
    if tags[t].busy & tags[t].stream = s then
      n := n + 1;
    end;
  end;
  return n;
end;

function available(s : stream_t) : boolean;
begin
  return block[s].mode = RUN & block[s].valid[block[s].take % SLOTS];
end;

function read_length(s : stream_t) : 0..INDEX_WRAP;
var
  posted : 0..INDEX_WRAP;
  space : 0..INDEX_WRAP;
  to_end : 0..INDEX_WRAP;
begin
  posted := distance(block[s].fetch, driver[s].prod);
  space := SLOTS - distance(block[s].take, block[s].fetch);
  to_end := RING - block[s].fetch % RING;
  return smaller(smaller(posted, space), smaller(to_end, MAX_READ));
end;

-- Host memory: a ring position holds the newest descriptor posted there, if the present ring has reached it
function memory(s : stream_t; p : position_t) : descriptor_t;
var
  age : position_t;
begin
  age := (driver[s].prod + INDEX_WRAP - 1 - p) % RING;
  if age < driver[s].filled then
    return (driver[s].prod + INDEX_WRAP - 1 - age) % INDEX_WRAP;
  end;
  return STALE;
end;

-- Descriptors the driver may still post without overwriting one not yet taken
function room(s : stream_t) : boolean;
begin
  if block[s].mode = RUN then
    return distance(block[s].take, driver[s].prod) < RING;
  end;
  return block[s].mode = IDLE & driver[s].phase != DISABLED & driver[s].prod < RING;
end;

-- Guards of the engine's and the fabric's own rules

function can_start(s : stream_t) : boolean;
begin
  return block[s].mode = IDLE & driver[s].enable;
end;

function can_stop(s : stream_t) : boolean;
begin
  return block[s].mode = RUN & !driver[s].enable;
end;

function can_idle(s : stream_t) : boolean;
begin
  return (block[s].mode = DRAIN | (block[s].mode = HALT & !driver[s].enable))
    & (outstanding(s) = 0 | FAULT = 3);
end;

function can_decide(s : stream_t; t : tag_t) : boolean;
begin
  return !request.valid & block[s].mode = RUN & !tags[t].busy & read_length(s) > 0;
end;

function can_send() : boolean;
begin
  return request.valid & credits > 0;
end;

function can_complete(t : tag_t; n : count_t) : boolean;
begin
  return reads[t].active & n <= reads[t].left & !link.full;
end;

procedure forget(s : stream_t);
begin
  for i : slot_t do
    block[s].valid[i] := false;
    undefine block[s].slot[i];
  end;
end;

procedure free_tag(t : tag_t);
begin
  tags[t].busy := false;
  undefine tags[t].stream;
  undefine tags[t].first;
  undefine tags[t].count;
  undefine tags[t].received;
end;

procedure clear_request();
begin
  request.valid := false;
  undefine request.tag;
  undefine request.stream;
  undefine request.first;
  undefine request.position;
  undefine request.count;
end;

procedure clear_read(t : tag_t);
begin
  reads[t].active := false;
  undefine reads[t].stream;
  undefine reads[t].position;
  undefine reads[t].left;
end;

procedure clear_link();
begin
  undefine link;
  link.full := false;
end;

procedure reset_block();
begin
  for s : stream_t do
    block[s].mode := IDLE;
    undefine block[s].fetch;
    undefine block[s].take;
    forget(s);
  end;
  for t : tag_t do
    free_tag(t);
  end;
  clear_request();
  credits := 0;
end;

procedure reset_driver(s : stream_t);
begin
  driver[s].phase := PREPARED;
  driver[s].enable := false;
  driver[s].prod := 0;
  driver[s].prod_late := false;
  driver[s].filled := 0;
end;

startstate
begin
  reset_block();
  for t : tag_t do
    clear_read(t);
  end;
  clear_link();
  credits_owed := CREDITS;
  for s : stream_t do
    reset_driver(s);
  end;
end;

-- Descriptor engine

ruleset s : stream_t do

  rule "start stream"
    can_start(s)
  ==>
  begin
    block[s].mode := RUN;
    block[s].fetch := 0;
    block[s].take := 0;
    forget(s);
  end;

  rule "stop stream"
    can_stop(s)
  ==>
  begin
    block[s].mode := DRAIN;
    undefine block[s].fetch;
    undefine block[s].take;
    forget(s);
  end;

  rule "stream drained"
    can_idle(s)
  ==>
  begin
    block[s].mode := IDLE;
  end;

  ruleset t : tag_t do
    rule "decide read"
      can_decide(s, t)
    ==>
    var
      n : count_t;
    begin
      n := read_length(s);
      request.valid := true;
      request.tag := t;
      request.stream := s;
      request.first := block[s].fetch % SLOTS;
      request.position := block[s].fetch % RING;
      request.count := n;
      block[s].fetch := wrap(block[s].fetch + n);
    end;
  end;

end;

-- Egress sends the request once a non-posted credit is present, and the tag enters the table

rule "send read"
  can_send()
==>
begin
  assert !reads[request.tag].active "read request for a tag that is still outstanding";
  assert !tags[request.tag].busy "read request for a tag that is still in use";
  assert request.position + request.count <= RING "read crosses the end of the ring";
  tags[request.tag].busy := true;
  tags[request.tag].stream := request.stream;
  tags[request.tag].first := request.first;
  tags[request.tag].count := request.count;
  tags[request.tag].received := 0;
  reads[request.tag].active := true;
  reads[request.tag].stream := request.stream;
  reads[request.tag].position := request.position;
  reads[request.tag].left := request.count;
  credits := credits - 1;
  credits_owed := credits_owed + 1;
  clear_request();
end;

rule "receive completion"
  link.full
==>
var
  t : tag_t;
  s : stream_t;
  slot : slot_t;
begin
  t := link.tag;
  assert tags[t].busy "completion for a tag that is not outstanding";
  assert link.count <= tags[t].count - tags[t].received "completion longer than its read";
  s := tags[t].stream;

  if !link.ok & block[s].mode = RUN then
    block[s].mode := HALT;
    undefine block[s].fetch;
    undefine block[s].take;
    forget(s);
  end;

  for i : count_t do
    if i <= link.count then
      slot := (tags[t].first + tags[t].received) % SLOTS;
      if link.ok & block[s].mode = RUN then
        assert !block[s].valid[slot] "descriptor written into a full slot";
        block[s].valid[slot] := true;
        block[s].slot[slot] := link.data[i];
      end;
      tags[t].received := tags[t].received + 1;
    end;
  end;

  if tags[t].received = tags[t].count then
    free_tag(t);
  end;
  clear_link();
end;

-- Address generator

ruleset s : stream_t do
  rule "take descriptor"
    available(s)
  ==>
  var
    slot : slot_t;
  begin
    slot := block[s].take % SLOTS;
    assert block[s].slot[slot] = block[s].take "descriptor taken is not the one at its ring index";
    block[s].valid[slot] := false;
    undefine block[s].slot[slot];
    block[s].take := wrap(block[s].take + 1);
  end;
end;

-- Fabric

ruleset t : tag_t; n : count_t; ok : boolean; reversed : boolean do
  rule "send completion"
    can_complete(t, n) & (!reversed | (FAULT = 4 & n < reads[t].left))
  ==>
  var
    s : stream_t;
    first : position_t;
  begin
    s := reads[t].stream;
    first := reads[t].position;
    if reversed then
      first := reads[t].position + reads[t].left - n;
    end;
    link.full := true;
    link.tag := t;
    link.ok := ok;
    link.count := n;
    for i : count_t do
      if i <= n then
        link.data[i] := memory(s, first + i - 1);
      end;
    end;
    if n = reads[t].left then
      clear_read(t);
    else
      if !reversed then
        reads[t].position := reads[t].position + n;
      end;
      reads[t].left := reads[t].left - n;
    end;
  end;
end;

rule "return credit"
  credits_owed > 0
==>
begin
  assert credits < CREDITS "credit returned beyond the allotment";
  credits := credits + 1;
  credits_owed := credits_owed - 1;
end;

-- Link down: the core is reset, and the fabric drops the link's reads and credits

rule "link down"
  true
==>
begin
  reset_block();
  for t : tag_t do
    clear_read(t);
  end;
  if FAULT != 1 then
    clear_link();
  end;
  credits_owed := CREDITS;
  for s : stream_t do
    reset_driver(s);
  end;
end;

-- Driver

ruleset s : stream_t do

  rule "post descriptor"
    !driver[s].prod_late & room(s)
  ==>
  begin
    driver[s].prod := wrap(driver[s].prod + 1);
    if driver[s].filled < RING then
      driver[s].filled := driver[s].filled + 1;
    end;
  end;

  rule "clear enable"
    driver[s].phase = ENABLED
  ==>
  begin
    driver[s].enable := false;
    driver[s].phase := DISABLED;
  end;

  -- The driver sees idle, then starts a new ring from index zero
  rule "prepare ring"
    driver[s].phase = DISABLED & block[s].mode = IDLE
  ==>
  begin
    driver[s].phase := PREPARED;
    driver[s].filled := 0;
    if FAULT = 2 then
      driver[s].prod_late := true;
    else
      driver[s].prod := 0;
    end;
  end;

  rule "set enable"
    driver[s].phase = PREPARED
  ==>
  begin
    driver[s].enable := true;
    driver[s].phase := ENABLED;
  end;

  rule "late producer index"
    driver[s].prod_late & driver[s].phase = ENABLED
  ==>
  begin
    driver[s].prod := 0;
    driver[s].prod_late := false;
  end;

end;

-- Deadlock: the engine and the fabric alone can always go on until nothing is outstanding.
-- None of their rules undoes another, so a path of them alone ends, and this invariant makes it end drained.

function drained() : boolean;
begin
  if request.valid | link.full then
    return false;
  end;
  for t : tag_t do
    if tags[t].busy | reads[t].active then
      return false;
    end;
  end;
  for s : stream_t do
    if block[s].mode = DRAIN then
      return false;
    end;
    if block[s].mode = RUN & block[s].take != driver[s].prod then
      return false;
    end;
  end;
  return true;
end;

function progress() : boolean;
begin
  if can_send() | link.full | credits_owed > 0 then
    return true;
  end;
  for s : stream_t do
    if can_start(s) | can_stop(s) | can_idle(s) | available(s) then
      return true;
    end;
    for t : tag_t do
      if can_decide(s, t) then
        return true;
      end;
    end;
  end;
  for t : tag_t do
    for n : count_t do
      if can_complete(t, n) then
        return true;
      end;
    end;
  end;
  return false;
end;

invariant "the engine and the fabric never wait on each other"
  drained() | progress();

-- Ownership and order

function claims(s : stream_t; i : slot_t) : 0..TAGS+1;
var
  n : 0..TAGS+1;
  offset : 0..SLOTS-1;
begin
  n := 0;
  if block[s].valid[i] then
    n := 1;
  end;
  for t : tag_t do
    if request.valid & request.stream = s & request.tag = t & block[s].mode = RUN then
      offset := (i + SLOTS - request.first) % SLOTS;
      if offset < request.count then
        n := n + 1;
      end;
    end;
    if tags[t].busy & tags[t].stream = s & block[s].mode = RUN then
      offset := (i + SLOTS - tags[t].first) % SLOTS;
      if offset >= tags[t].received & offset < tags[t].count then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "a slot is filled by one read at a time"
  forall s : stream_t do
    forall i : slot_t do
      claims(s, i) <= 1
    end
  end;

invariant "credits are never overdrawn"
  credits + credits_owed <= CREDITS;

invariant "a stream that does not run holds no descriptor"
  forall s : stream_t do
    block[s].mode != RUN -> forall i : slot_t do !block[s].valid[i] end
  end;
