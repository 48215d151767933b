-- Descriptor engine pipeline, one rule firing per clock cycle

const
  STREAMS : 2;
  TAGS : 2;
  RING : 2;
  SLOTS : 2;
  MAX_READ : 2;
  INDEX_WRAP : 4;
  DRAIN_CYCLES : 40;

  -- Nonzero selects one of the rejected choices recorded in the specification
  FAULT : 0;

type
  stream_t : 0..STREAMS-1;
  tag_t : 0..TAGS-1;
  index_t : 0..INDEX_WRAP-1;
  slot_t : 0..SLOTS-1;
  count_t : 1..MAX_READ;

  -- A descriptor is stale once its stream has been enabled again since the read that fetched it
  descriptor_t : record
    stale : boolean;
    index : index_t;
  end;

  mode_t : enum { IDLE, RUN, DRAIN, HALT };
  beat_kind_t : enum { NONE, HEADER, DATA };
  sequencer_t : enum { PICK, COUNT, ISSUE, WAIT };

  stream_state_t : record
    mode : mode_t;
    fetch : index_t;
    take : index_t;
    valid : array [slot_t] of boolean;
    ram : array [slot_t] of descriptor_t;
    outstanding : 0..TAGS;
  end;

  tag_entry_t : record
    busy : boolean;
    stream : stream_t;
    slot : slot_t;
    left : count_t;
  end;

  beat_t : record
    kind : beat_kind_t;
    last : boolean;
    tag : tag_t;
    ok : boolean;
    stream : stream_t;
    data : descriptor_t;
  end;

  context_t : record
    active : boolean;
    tag : tag_t;
    stream : stream_t;
    slot : slot_t;
    left : count_t;
    failed : boolean;
  end;

  write_t : record
    valid : boolean;
    stream : stream_t;
    slot : slot_t;
    data : descriptor_t;
  end;

  halt_t : record
    valid : boolean;
    stream : stream_t;
  end;

  request_t : record
    valid : boolean;
    tag : tag_t;
    stream : stream_t;
    slot : slot_t;
    count : count_t;
    index : index_t;
    stale : boolean;
  end;

  read_t : record
    active : boolean;
    stream : stream_t;
    index : index_t;
    left : count_t;
    stale : boolean;
  end;

  burst_t : record
    active : boolean;
    stray : boolean;
    tag : tag_t;
    beats : count_t;
  end;

  driver_t : record
    enable : boolean;
    prod : index_t;
  end;

  system_t : record
    -- engine
    streams : array [stream_t] of stream_state_t;
    tags : array [tag_t] of tag_entry_t;
    rx : beat_t;
    context : context_t;
    write : write_t;
    halt : halt_t;
    sequencer : sequencer_t;
    last_pick : stream_t;
    pick : stream_t;
    seen_fetch : index_t;
    count : 0..MAX_READ;
    request : request_t;
    -- fabric
    reads : array [tag_t] of read_t;
    burst : burst_t;
    -- driver
    driver : array [stream_t] of driver_t;
  end;

  -- Inputs of one cycle
  fabric_move_t : enum { QUIET, NEXT_BEAT, HEADER_BEAT, STRAY_BEAT };

  input_t : record
    move : fabric_move_t;
    tag : tag_t;
    count : count_t;
    ok : boolean;
    take_valid : boolean;
    take_stream : stream_t;
    ready : boolean;
  end;

var
  dut : system_t;

-- Functions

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

function available(d : system_t; s : stream_t) : boolean;
begin
  return d.streams[s].mode = RUN & d.streams[s].valid[d.streams[s].take % SLOTS];
end;

function wants(d : system_t; s : stream_t) : boolean;
begin
  return d.streams[s].mode = RUN
    & d.streams[s].fetch != d.driver[s].prod
    & distance(d.streams[s].take, d.streams[s].fetch) < SLOTS;
end;

-- The stream runs in this cycle and in the next, as registered state shows it
function stays_running(d : system_t; s : stream_t) : boolean;
begin
  return d.streams[s].mode = RUN & d.driver[s].enable & !(d.halt.valid & d.halt.stream = s);
end;

function held(d : system_t; s : stream_t) : boolean;
begin
  if FAULT = 3 then
    return false;
  end;
  return ((d.sequencer = COUNT | d.sequencer = ISSUE) & d.pick = s)
    | (d.request.valid & d.request.stream = s);
end;

procedure clear_beat(var b : beat_t);
begin
  undefine b;
  b.kind := NONE;
end;

procedure clear_context(var c : context_t);
begin
  undefine c;
  c.active := false;
end;

-- One clock edge of the engine, with the fabric and the address generator driving its inputs

procedure clock(var d : system_t; inputs : input_t);
var
  old : system_t;
  s : stream_t;
  t : tag_t;
  fire : boolean;
  forms : boolean;
  next_mode : mode_t;
  found : boolean;
begin
  old := d;

  -- Completion input register
  clear_beat(d.rx);
  if inputs.move = HEADER_BEAT then
    d.rx.kind := HEADER;
    d.rx.last := false;
    d.rx.tag := inputs.tag;
    d.rx.ok := inputs.ok;
    d.burst.active := true;
    d.burst.stray := false;
    d.burst.tag := inputs.tag;
    d.burst.beats := inputs.count;
  elsif inputs.move = STRAY_BEAT then
    d.rx.kind := HEADER;
    d.rx.last := false;
    d.rx.tag := inputs.tag;
    d.rx.ok := true;
    d.burst.active := true;
    d.burst.stray := true;
    d.burst.tag := inputs.tag;
    d.burst.beats := 1;
  elsif inputs.move = NEXT_BEAT then
    t := old.burst.tag;
    d.rx.kind := DATA;
    d.rx.last := old.burst.beats = 1;
    if !old.burst.stray then
      d.rx.stream := old.reads[t].stream;
      d.rx.data.stale := old.reads[t].stale;
      d.rx.data.index := old.reads[t].index;
      if old.reads[t].left = 1 then
        undefine d.reads[t];
        d.reads[t].active := false;
      else
        d.reads[t].index := (old.reads[t].index + 1) % INDEX_WRAP;
        d.reads[t].left := old.reads[t].left - 1;
      end;
    else
      d.rx.data.stale := true;
      d.rx.data.index := 0;
    end;
    if old.burst.beats = 1 then
      undefine d.burst;
      d.burst.active := false;
    else
      d.burst.beats := old.burst.beats - 1;
    end;
  end;

  -- Tag lookup and write address
  d.halt.valid := false;
  undefine d.halt.stream;
  undefine d.write;
  d.write.valid := false;
  if old.rx.kind = HEADER then
    t := old.rx.tag;
    if old.tags[t].busy then
      d.context.active := true;
      d.context.tag := t;
      d.context.stream := old.tags[t].stream;
      d.context.slot := old.tags[t].slot;
      d.context.left := old.tags[t].left;
      d.context.failed := !old.rx.ok;
      if !old.rx.ok then
        d.halt.valid := true;
        d.halt.stream := old.tags[t].stream;
      end;
    else
      clear_context(d.context);
    end;
  elsif old.rx.kind = DATA & old.context.active then
    t := old.context.tag;
    d.write.valid := !old.context.failed;
    d.write.stream := old.context.stream;
    d.write.slot := old.context.slot;
    d.write.data := old.rx.data;
    if !d.write.valid then
      undefine d.write;
      d.write.valid := false;
    end;
    if old.context.left = 1 then
      undefine d.tags[t];
      d.tags[t].busy := false;
      d.streams[old.context.stream].outstanding := d.streams[old.context.stream].outstanding - 1;
      clear_context(d.context);
    else
      d.tags[t].slot := (old.context.slot + 1) % SLOTS;
      d.tags[t].left := old.context.left - 1;
      d.context.slot := (old.context.slot + 1) % SLOTS;
      d.context.left := old.context.left - 1;
    end;
    if old.rx.last & d.context.active then
      clear_context(d.context);
    end;
  elsif old.rx.kind = DATA & old.rx.last then
    clear_context(d.context);
  end;

  -- Descriptor memory: the completion's write wins, a take read waits
  fire := inputs.take_valid & available(old, inputs.take_stream)
          & (!old.write.valid | FAULT = 2);
  if old.write.valid & !fire then
    d.streams[old.write.stream].ram[old.write.slot] := old.write.data;
  end;
  if fire then
    s := inputs.take_stream;
    assert !old.streams[s].ram[old.streams[s].take % SLOTS].stale
         & old.streams[s].ram[old.streams[s].take % SLOTS].index = old.streams[s].take
      "descriptor taken is not the one at its ring index";
    d.streams[s].take := (old.streams[s].take + 1) % INDEX_WRAP;
  end;

  -- Fetch sequencer
  -- A waiting read is dropped at the edge at which its stream stops, unless egress takes it at that edge
  d.request.valid := false;
  if old.request.valid & !inputs.ready then
    d.request.valid := stays_running(old, old.request.stream) | FAULT = 3 | FAULT = 5;
  end;
  if !d.request.valid then
    undefine d.request;
    d.request.valid := false;
  end;
  -- The tag enters the table only when egress takes the read, so a completion for it before then is stray
  if old.request.valid & inputs.ready then
    t := old.request.tag;
    -- An idle that ignores the sequencer does harm only with the read kept. FAULT 3 keeps it
    -- and skips this check, so that the stale read reaching the new ring shows.
    assert FAULT = 3 | old.streams[old.request.stream].mode = RUN "egress took a read of a stream that had stopped";
    assert !old.reads[t].active "read request for a tag that is still outstanding";
    if FAULT != 4 then
      assert !old.tags[t].busy "read request for a tag that is still in use";
      d.tags[t].busy := true;
      d.tags[t].stream := old.request.stream;
      d.tags[t].slot := old.request.slot;
      d.tags[t].left := old.request.count;
      s := old.request.stream;
      d.streams[s].outstanding := d.streams[s].outstanding + 1;
    end;
    d.reads[t].active := true;
    d.reads[t].index := old.request.index;
    d.reads[t].left := old.request.count;
    d.reads[t].stream := old.request.stream;
    d.reads[t].stale := old.request.stale;
  end;

  switch old.sequencer
  case PICK:
    found := false;
    for offset : 1..STREAMS do
      s := (old.last_pick + offset) % STREAMS;
      if !found & wants(old, s) then
        found := true;
        d.pick := s;
        d.last_pick := s;
        d.sequencer := COUNT;
      end;
    end;
  case COUNT:
    s := old.pick;
    if old.streams[s].mode = RUN then
      d.seen_fetch := old.streams[s].fetch;
      d.count := smaller(smaller(distance(old.streams[s].fetch, old.driver[s].prod),
                                 SLOTS - distance(old.streams[s].take, old.streams[s].fetch)),
                         smaller(RING - old.streams[s].fetch % RING, MAX_READ));
      d.sequencer := ISSUE;
    else
      d.sequencer := PICK;
    end;
  case ISSUE:
    s := old.pick;
    found := false;
    for i : tag_t do
      if !found & !old.tags[i].busy then
        found := true;
        t := i;
      end;
    end;
    forms := stays_running(old, s);
    -- The rejected choice forms a read for a stream that stops at this edge
    if FAULT = 6 then
      forms := old.streams[s].mode = RUN;
    end;
    if forms & old.count > 0 & found then
      if FAULT = 4 then
        d.tags[t].busy := true;
        d.tags[t].stream := s;
        d.tags[t].slot := old.seen_fetch % SLOTS;
        d.tags[t].left := old.count;
        d.streams[s].outstanding := d.streams[s].outstanding + 1;
      end;
      d.streams[s].fetch := (old.seen_fetch + old.count) % INDEX_WRAP;
      d.request.valid := true;
      d.request.tag := t;
      d.request.stream := s;
      d.request.slot := old.seen_fetch % SLOTS;
      d.request.count := old.count;
      d.request.index := old.seen_fetch;
      d.request.stale := false;
      d.sequencer := WAIT;
    else
      d.sequencer := PICK;
    end;
  case WAIT:
    if !d.request.valid then
      d.sequencer := PICK;
    end;
  endswitch;
  if d.sequencer = PICK | d.sequencer = WAIT then
    undefine d.pick;
    undefine d.seen_fetch;
    undefine d.count;
  end;

  -- Stream modes and slot table
  for i : stream_t do
    next_mode := old.streams[i].mode;
    switch old.streams[i].mode
    case IDLE:
      if old.driver[i].enable then
        next_mode := RUN;
        d.streams[i].fetch := 0;
        d.streams[i].take := 0;
      end;
    case RUN:
      if !old.driver[i].enable then
        next_mode := DRAIN;
      elsif old.halt.valid & old.halt.stream = i then
        next_mode := HALT;
      end;
    case DRAIN:
      if old.streams[i].outstanding = 0 & !held(old, i) then
        next_mode := IDLE;
      end;
    case HALT:
      if !old.driver[i].enable & old.streams[i].outstanding = 0 & !held(old, i) then
        next_mode := IDLE;
      end;
    endswitch;
    d.streams[i].mode := next_mode;

    for j : slot_t do
      -- The rejected choice clears the slots once, as the stream leaves run
      if FAULT = 1 & old.streams[i].mode = RUN & next_mode != RUN then
        d.streams[i].valid[j] := false;
      else
        d.streams[i].valid[j] := old.streams[i].valid[j];
      end;
      if old.write.valid & old.write.stream = i & old.write.slot = j then
        assert !old.streams[i].valid[j] "descriptor written into a full slot";
        d.streams[i].valid[j] := true;
      end;
      if fire & inputs.take_stream = i & old.streams[i].take % SLOTS = j then
        d.streams[i].valid[j] := false;
      end;
      if FAULT != 1 & next_mode != RUN then
        d.streams[i].valid[j] := false;
      end;
      if !d.streams[i].valid[j] then
        undefine d.streams[i].ram[j];
      end;
    end;

    if next_mode != RUN then
      undefine d.streams[i].fetch;
      undefine d.streams[i].take;
    end;
  end;
end;

-- Inputs

-- A stray completion has a tag that the fabric holds no read for, and is not being sent this cycle
function allowed(d : system_t; move : fabric_move_t; t : tag_t; n : count_t; ready : boolean) : boolean;
begin
  switch move
  case QUIET:
    return !d.burst.active;
  case NEXT_BEAT:
    return d.burst.active;
  case HEADER_BEAT:
    return !d.burst.active & d.reads[t].active & n <= d.reads[t].left;
  case STRAY_BEAT:
    return !d.burst.active & !d.tags[t].busy & !d.reads[t].active
      & !(ready & d.request.tag = t);
  endswitch;
  return false;
end;

procedure no_input(var inputs : input_t);
begin
  undefine inputs;
  inputs.move := QUIET;
  inputs.take_valid := false;
  inputs.ready := false;
end;

startstate
begin
  undefine dut;
  for s : stream_t do
    dut.streams[s].mode := IDLE;
    dut.streams[s].outstanding := 0;
    for j : slot_t do
      dut.streams[s].valid[j] := false;
    end;
    dut.driver[s].enable := false;
    dut.driver[s].prod := 0;
  end;
  for t : tag_t do
    dut.tags[t].busy := false;
    dut.reads[t].active := false;
  end;
  clear_beat(dut.rx);
  clear_context(dut.context);
  dut.write.valid := false;
  dut.halt.valid := false;
  dut.sequencer := PICK;
  dut.last_pick := STREAMS - 1;
  dut.request.valid := false;
  dut.burst.active := false;
end;

ruleset move : fabric_move_t; t : tag_t; n : count_t; ok : boolean;
        take : 0..STREAMS; ready : boolean do
  rule "clock"
    (move = HEADER_BEAT | move = STRAY_BEAT | t = 0) & (move = HEADER_BEAT | (n = 1 & ok))
    & (!ready | dut.request.valid) & allowed(dut, move, t, n, ready)
  ==>
  var
    inputs : input_t;
  begin
    no_input(inputs);
    inputs.move := move;
    inputs.ready := ready;
    if move = HEADER_BEAT | move = STRAY_BEAT then
      inputs.tag := t;
      inputs.count := n;
      inputs.ok := ok;
    end;
    if take < STREAMS then
      inputs.take_valid := true;
      inputs.take_stream := take;
    end;
    clock(dut, inputs);
  end;
end;

-- Driver

ruleset s : stream_t do

  rule "post descriptor"
    dut.driver[s].enable
    & ((dut.streams[s].mode = RUN & distance(dut.streams[s].take, dut.driver[s].prod) < RING)
       | (dut.streams[s].mode = IDLE & dut.driver[s].prod < RING))
  ==>
  begin
    dut.driver[s].prod := (dut.driver[s].prod + 1) % INDEX_WRAP;
  end;

  rule "clear enable"
    dut.driver[s].enable
  ==>
  begin
    dut.driver[s].enable := false;
  end;

  -- The driver sees idle, writes the producer index from zero and sets enable
  rule "set enable"
    !dut.driver[s].enable & dut.streams[s].mode = IDLE
  ==>
  begin
    dut.driver[s].enable := true;
    dut.driver[s].prod := 0;
    if dut.request.valid & dut.request.stream = s then
      dut.request.stale := true;
    end;
    for t : tag_t do
      if dut.reads[t].active & dut.reads[t].stream = s then
        dut.reads[t].stale := true;
      end;
    end;
    if dut.rx.kind = DATA & !dut.rx.data.stale & dut.rx.stream = s then
      dut.rx.data.stale := true;
    end;
    if dut.write.valid & dut.write.stream = s then
      dut.write.data.stale := true;
    end;
    for j : slot_t do
      if dut.streams[s].valid[j] then
        dut.streams[s].ram[j].stale := true;
      end;
    end;
  end;

end;

-- Deadlock: with the driver quiet and the fabric, egress and address generator willing,
-- everything outstanding drains within DRAIN_CYCLES

function drained(d : system_t) : boolean;
begin
  if d.request.valid | d.burst.active | d.rx.kind != NONE | d.context.active | d.write.valid
     | d.sequencer != PICK then
    return false;
  end;
  for t : tag_t do
    if d.tags[t].busy | d.reads[t].active then
      return false;
    end;
  end;
  for s : stream_t do
    if d.streams[s].mode = DRAIN then
      return false;
    end;
    if d.streams[s].mode = RUN & d.streams[s].take != d.driver[s].prod then
      return false;
    end;
  end;
  return true;
end;

function drains(start : system_t) : boolean;
var
  d : system_t;
  inputs : input_t;
  found : boolean;
begin
  d := start;
  for cycle : 1..DRAIN_CYCLES do
    if drained(d) then
      return true;
    end;
    no_input(inputs);
    inputs.ready := d.request.valid;
    if d.burst.active then
      inputs.move := NEXT_BEAT;
    else
      found := false;
      for t : tag_t do
        if !found & d.reads[t].active then
          found := true;
          inputs.move := HEADER_BEAT;
          inputs.tag := t;
          inputs.count := d.reads[t].left;
          inputs.ok := true;
        end;
      end;
    end;
    found := false;
    for s : stream_t do
      if !found & available(d, s) then
        found := true;
        inputs.take_valid := true;
        inputs.take_stream := s;
      end;
    end;
    clock(d, inputs);
  end;
  return drained(d);
end;

invariant "everything outstanding drains"
  drains(dut);

-- Ownership and order

function claims(s : stream_t; i : slot_t) : 0..TAGS+2;
var
  n : 0..TAGS+2;
  offset : 0..SLOTS-1;
begin
  n := 0;
  if dut.streams[s].valid[i] then
    n := 1;
  end;
  if dut.streams[s].mode = RUN then
    if dut.write.valid & dut.write.stream = s & dut.write.slot = i then
      n := n + 1;
    end;
    if dut.request.valid & dut.request.stream = s & !dut.tags[dut.request.tag].busy then
      offset := (i + SLOTS - dut.request.slot) % SLOTS;
      if offset < dut.request.count then
        n := n + 1;
      end;
    end;
    for t : tag_t do
      if dut.tags[t].busy & dut.tags[t].stream = s then
        offset := (i + SLOTS - dut.tags[t].slot) % SLOTS;
        if offset < dut.tags[t].left then
          n := n + 1;
        end;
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

invariant "a stream that does not run holds no descriptor"
  forall s : stream_t do
    dut.streams[s].mode != RUN -> forall i : slot_t do !dut.streams[s].valid[i] end
  end;

function own_tags(s : stream_t) : 0..TAGS;
var
  n : 0..TAGS;
begin
  n := 0;
  for t : tag_t do
    if dut.tags[t].busy & dut.tags[t].stream = s then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "each stream counts its own tags"
  forall s : stream_t do
    dut.streams[s].outstanding = own_tags(s)
  end;
