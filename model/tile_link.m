-- Tile store and reload messages of hiz_unit with both summary pairs

const
  WORDS: 2;
  QUEUE_SIZE: 2;
  STREAM_SIZE: 2;
  STORE_BEATS: WORDS + 2;
  RELOAD_BEATS: WORDS + 1;
  CLEAR_RESET: 1;

  -- Design rules, all true in the design. Setting one false shows its
  -- counterexample.
  OPEN_WAITS_FOR_PAIR: true;
  REQUEST_AFTER_STORE: true;
  TAKEOVER_IN_ORDER: true;
  TAKEOVER_AFTER_DRAIN: true;
  TAKEOVER_AFTER_RELOAD: true;
  BANKS_LATCH_AT_OPEN: true;
  MEMORY_RESET_WITH_CORE: true;

type
  Tile: scalarset(2);
  Pair: scalarset(2);
  Value: 0..1;
  Word: 0..WORDS-1;
  StoreBeat: 0..STORE_BEATS-1;
  ReloadBeat: 0..RELOAD_BEATS-1;
  QueueIndex: 0..QUEUE_SIZE-1;
  QueueCount: 0..QUEUE_SIZE;
  StreamIndex: 0..STREAM_SIZE-1;
  StreamCount: 0..STREAM_SIZE;

  Content: record
    summary: Value;
    depth: array [Word] of Value;
  end;

  Role: enum { Free, Reloading, Active, Storing };

  PairState: record
    role: Role;
    tile: Tile;
    clear_value: Value;
    valid: boolean;
    summary: Value;
    beat: StoreBeat;
  end;

  -- back-end queue of tested quads and the tile commands between them
  EntryKind: enum { TestedQuad, OpenClear, OpenResume, CloseStore };

  Entry: record
    kind: EntryKind;
    pair: Pair;
    word: Word;
    value: Value;
    clear_value: Value;
  end;

  PacketKind: enum { StorePacket, ReloadRequest };

  Packet: record
    kind: PacketKind;
    pair: Pair;
  end;

  Banks: record
    owner: Pair;
    clear_value: Value;
    valid: array [Word] of boolean;
    word: array [Word] of Value;
    hold: boolean;
    reload: boolean;
  end;

  Takeover: record
    kind: EntryKind;
    pair: Pair;
    clear_value: Value;
  end;

  Reload: record
    pair: Pair;
    beat: ReloadBeat;
  end;

  -- tile_out beats as the memory sees them
  BeatKind: enum { Header, Request, SummaryBeat, DepthBeat };

  Beat: record
    kind: BeatKind;
    tile: Tile;
    index: StoreBeat;
    value: Value;
    last: boolean;
  end;

  Receive: record
    tile: Tile;
    beat: StoreBeat;
    content: Content;
  end;

  Serve: record
    tile: Tile;
    beat: ReloadBeat;
    content: Content;
  end;

  Expected: record
    kind: PacketKind;
    tile: Tile;
    content: Content;
  end;

var
  clear_depth: Value;

  tile_open: boolean;
  open_pair: Pair;
  last_pair: Pair;

  pairs: array [Pair] of PairState;
  queue: array [QueueIndex] of Entry;
  queue_count: QueueCount;
  -- holds an open's bank takeover when it does not pass the queue
  takeover: Takeover;
  banks: Banks;
  stream: array [StreamIndex] of Packet;
  stream_count: StreamCount;
  reload: Reload;

  -- memory system
  receiving: Receive;
  serving: Serve;
  memory: array [Tile] of Content;

  -- one-at-a-time reference
  golden: Content;
  stored: array [Tile] of Content;
  expected: array [StreamIndex] of Expected;
  expected_count: StreamCount;
  resets_left: 0..1;

-- common functions

function other(p: Pair): Pair;
begin
  for q: Pair do
    if q != p then
      return q;
    end;
  end;
  error "one pair only";
end;

procedure fill(var c: Content; v: Value);
begin
  c.summary := v;
  for w: Word do
    c.depth[w] := v;
  end;
end;

function same(a: Content; b: Content): boolean;
begin
  if a.summary != b.summary then
    return false;
  end;
  for w: Word do
    if a.depth[w] != b.depth[w] then
      return false;
    end;
  end;
  return true;
end;

function pair_summary(p: Pair): Value;
begin
  if pairs[p].valid then
    return pairs[p].summary;
  end;
  return pairs[p].clear_value;
end;

function bank_word(w: Word): Value;
begin
  if banks.valid[w] then
    return banks.word[w];
  end;
  return banks.clear_value;
end;

procedure free_pair(p: Pair);
begin
  undefine pairs[p];
  pairs[p].role := Free;
end;

procedure push_queue(e: Entry);
begin
  assert queue_count < QUEUE_SIZE "queue overflow";
  queue[queue_count] := e;
  queue_count := queue_count + 1;
end;

procedure pop_queue();
begin
  for i: QueueIndex do
    if i < queue_count - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

procedure push_stream(k: PacketKind; p: Pair);
begin
  assert stream_count < STREAM_SIZE "stream queue overflow";
  stream[stream_count].kind := k;
  stream[stream_count].pair := p;
  stream_count := stream_count + 1;
end;

procedure pop_stream(n: StreamIndex);
begin
  for i: StreamIndex do
    if i >= n & i < stream_count - 1 then
      stream[i] := stream[i + 1];
    end;
  end;
  undefine stream[stream_count - 1];
  stream_count := stream_count - 1;
end;

procedure push_expected(k: PacketKind; t: Tile);
begin
  assert expected_count < STREAM_SIZE "reference packet overflow";
  expected[expected_count].kind := k;
  expected[expected_count].tile := t;
  if k = StorePacket then
    expected[expected_count].content := golden;
  end;
  expected_count := expected_count + 1;
end;

procedure pop_expected();
begin
  for i: StreamIndex do
    if i < expected_count - 1 then
      expected[i] := expected[i + 1];
    end;
  end;
  undefine expected[expected_count - 1];
  expected_count := expected_count - 1;
end;

function next_pair(): Pair;
begin
  if isundefined(last_pair) then
    for p: Pair do
      if pairs[p].role = Free then
        return p;
      end;
    end;
    error "no pair after reset";
  end;
  return other(last_pair);
end;

function command_ready(): boolean;
begin
  for p: Pair do
    if pairs[p].role = Reloading then
      return false;
    end;
  end;
  return queue_count < QUEUE_SIZE;
end;

function pair_ready(p: Pair): boolean;
begin
  if OPEN_WAITS_FOR_PAIR then
    return pairs[p].role = Free;
  end;
  return pairs[p].role != Active & pairs[p].role != Reloading;
end;

function owns_banks(p: Pair): boolean;
begin
  return !isundefined(banks.owner) & banks.owner = p;
end;

function reloading(): boolean;
begin
  return !isundefined(banks.owner) & banks.reload;
end;

function takeover_waits(p: Pair): boolean;
begin
  return !isundefined(takeover.pair) & takeover.pair = p;
end;

function takeover_pending(): boolean;
begin
  if !isundefined(takeover.pair) then
    return true;
  end;
  for i: QueueIndex do
    if i < queue_count & (queue[i].kind = OpenClear | queue[i].kind = OpenResume) then
      return true;
    end;
  end;
  return false;
end;

function drained(): boolean;
begin
  if isundefined(banks.owner) then
    return true;
  end;
  return (!TAKEOVER_AFTER_DRAIN | !banks.hold) & (!TAKEOVER_AFTER_RELOAD | !banks.reload);
end;

-- memory side

procedure memory_receive(b: Beat);
begin
  if isundefined(receiving.tile) then
    switch b.kind
    case Header:
      assert expected_count > 0 & expected[0].kind = StorePacket
        "store packet the reference did not send";
      assert expected[0].tile = b.tile "store packet out of order";
      receiving.tile := b.tile;
      receiving.beat := 1;
    case Request:
      assert expected_count > 0 & expected[0].kind = ReloadRequest
        "reload request the reference did not send";
      assert expected[0].tile = b.tile "reload request out of order";
      assert isundefined(serving.tile) "second reload request in flight";
      assert !isundefined(memory[b.tile].summary) "reload of a tile the memory does not hold";
      assert b.last "reload request without last";
      serving.tile := b.tile;
      serving.beat := 0;
      serving.content := memory[b.tile];
      pop_expected();
    else
      error "store data beat outside a packet";
    endswitch;
  else
    assert b.index = receiving.beat "store beat out of place";
    assert b.last = (receiving.beat = STORE_BEATS - 1) "last flag misplaced";
    switch b.kind
    case SummaryBeat:
      receiving.content.summary := b.value;
    case DepthBeat:
      receiving.content.depth[receiving.beat - 2] := b.value;
    else
      error "packet start inside a store packet";
    endswitch;
    if b.last then
      assert same(receiving.content, expected[0].content) "stored tile differs from the reference";
      memory[receiving.tile] := receiving.content;
      pop_expected();
      undefine receiving;
    else
      receiving.beat := receiving.beat + 1;
    end;
  end;
end;

procedure bank_takeover(t: Takeover);
begin
  if !isundefined(banks.owner) then
    assert !banks.hold "banks taken before the previous tile's depth was read";
    assert !banks.reload "banks taken while a reload still writes them";
  end;
  banks.owner := t.pair;
  banks.hold := false;
  for w: Word do
    banks.valid[w] := false;
    undefine banks.word[w];
  end;
  if t.kind = OpenResume then
    banks.reload := true;
    undefine banks.clear_value;
  else
    banks.reload := false;
    if BANKS_LATCH_AT_OPEN then
      banks.clear_value := t.clear_value;
    else
      banks.clear_value := clear_depth;
    end;
  end;
end;

procedure core_reset();
begin
  clear_depth := CLEAR_RESET;
  tile_open := false;
  undefine open_pair;
  undefine last_pair;
  for p: Pair do
    free_pair(p);
  end;
  undefine queue;
  queue_count := 0;
  undefine takeover;
  undefine banks;
  undefine stream;
  stream_count := 0;
  undefine reload;
  if MEMORY_RESET_WITH_CORE then
    undefine receiving;
    undefine serving;
  end;
  undefine golden;
  for t: Tile do
    stored[t] := memory[t];
  end;
  undefine expected;
  expected_count := 0;
end;

startstate
begin
  undefine receiving;
  undefine serving;
  undefine memory;
  undefine stored;
  core_reset();
  resets_left := 1;
end;

-- software and reset

ruleset v: Value do
  rule "write CLEAR_DEPTH"
    clear_depth != v
  ==>
  begin
    clear_depth := v;
  end;
end;

-- One reset per run is enough, since a reset returns every unit state to
-- its reset value. A reset in the first step copies the whole state space
-- with no reset left, and the liveness property is checked there.
rule "core reset"
  resets_left > 0
==>
begin
  core_reset();
  resets_left := 0;
end;

-- front end

ruleset t: Tile do
  rule "open with clear"
    !tile_open & command_ready() & pair_ready(next_pair())
    & (TAKEOVER_IN_ORDER | isundefined(takeover.pair))
  ==>
  var p: Pair;
      e: Entry;
  begin
    p := next_pair();
    assert pairs[p].role = Free "pair reused before its store packet was sent";
    pairs[p].role := Active;
    pairs[p].tile := t;
    pairs[p].clear_value := clear_depth;
    pairs[p].valid := false;
    undefine e;
    e.kind := OpenClear;
    e.pair := p;
    e.clear_value := clear_depth;
    if TAKEOVER_IN_ORDER then
      push_queue(e);
    else
      takeover.kind := e.kind;
      takeover.pair := p;
      takeover.clear_value := e.clear_value;
    end;
    tile_open := true;
    open_pair := p;
    last_pair := p;
    fill(golden, clear_depth);
  end;

  rule "open with resume"
    !tile_open & command_ready() & pair_ready(next_pair()) & !isundefined(stored[t].summary)
    & (TAKEOVER_IN_ORDER | isundefined(takeover.pair))
  ==>
  var p: Pair;
      e: Entry;
  begin
    p := next_pair();
    assert pairs[p].role = Free "pair reused before its store packet was sent";
    pairs[p].role := Reloading;
    pairs[p].tile := t;
    pairs[p].valid := false;
    undefine e;
    e.kind := OpenResume;
    e.pair := p;
    if TAKEOVER_IN_ORDER then
      push_queue(e);
    else
      takeover.kind := e.kind;
      takeover.pair := p;
    end;
    push_stream(ReloadRequest, p);
    push_expected(ReloadRequest, t);
    tile_open := true;
    open_pair := p;
    last_pair := p;
    golden := stored[t];
  end;
end;

ruleset w: Word; v: Value do
  rule "tested quad"
    tile_open & pairs[open_pair].role = Active & queue_count < QUEUE_SIZE
  ==>
  var e: Entry;
  begin
    pairs[open_pair].summary := v;
    pairs[open_pair].valid := true;
    undefine e;
    e.kind := TestedQuad;
    e.pair := open_pair;
    e.word := w;
    e.value := v;
    push_queue(e);
    golden.summary := v;
    golden.depth[w] := v;
  end;
end;

rule "close with store"
  tile_open & pairs[open_pair].role = Active & command_ready()
==>
var e: Entry;
begin
  pairs[open_pair].role := Storing;
  pairs[open_pair].beat := 0;
  undefine e;
  e.kind := CloseStore;
  e.pair := open_pair;
  push_queue(e);
  push_stream(StorePacket, open_pair);
  push_expected(StorePacket, pairs[open_pair].tile);
  stored[pairs[open_pair].tile] := golden;
  tile_open := false;
  undefine open_pair;
  undefine golden;
end;

rule "close with discard"
  tile_open & pairs[open_pair].role = Active & command_ready()
==>
begin
  free_pair(open_pair);
  tile_open := false;
  undefine open_pair;
  undefine golden;
end;

-- back end

rule "queue head"
  queue_count > 0
  & (queue[0].kind != TestedQuad | !reloading())
  & (queue[0].kind != TestedQuad & queue[0].kind != CloseStore | !takeover_waits(queue[0].pair))
  & (queue[0].kind != OpenClear & queue[0].kind != OpenResume | drained())
==>
var e: Entry;
    t: Takeover;
begin
  e := queue[0];
  switch e.kind
  case TestedQuad:
    assert owns_banks(e.pair) "bank written by a tile that does not own it";
    banks.word[e.word] := e.value;
    banks.valid[e.word] := true;
  case CloseStore:
    assert owns_banks(e.pair) "store of a tile that does not own the banks";
    banks.hold := true;
  else
    undefine t;
    t.kind := e.kind;
    t.pair := e.pair;
    if e.kind = OpenClear then
      t.clear_value := e.clear_value;
    end;
    bank_takeover(t);
  endswitch;
  pop_queue();
end;

rule "takeover"
  !isundefined(takeover.pair) & drained()
==>
begin
  bank_takeover(takeover);
  undefine takeover;
end;

-- streamer

ruleset n: StreamIndex do
  rule "send reload request"
    n < stream_count & stream[n].kind = ReloadRequest
    & (n = 0 | !REQUEST_AFTER_STORE)
    & isundefined(serving.tile)
  ==>
  var b: Beat;
      p: Pair;
  begin
    p := stream[n].pair;
    undefine b;
    b.kind := Request;
    b.tile := pairs[p].tile;
    b.last := true;
    reload.pair := p;
    reload.beat := 0;
    pop_stream(n);
    memory_receive(b);
  end;
end;

rule "send store beat"
  stream_count > 0 & stream[0].kind = StorePacket
  & (pairs[stream[0].pair].beat < 2
     | owns_banks(stream[0].pair) & banks.hold & !banks.reload)
==>
var b: Beat;
    p: Pair;
begin
  p := stream[0].pair;
  undefine b;
  b.index := pairs[p].beat;
  b.last := pairs[p].beat = STORE_BEATS - 1;
  if pairs[p].beat = 0 then
    b.kind := Header;
    b.tile := pairs[p].tile;
  elsif pairs[p].beat = 1 then
    b.kind := SummaryBeat;
    b.value := pair_summary(p);
  else
    b.kind := DepthBeat;
    b.value := bank_word(pairs[p].beat - 2);
  end;
  if b.last then
    banks.hold := false;
    free_pair(p);
    pop_stream(0);
  else
    pairs[p].beat := pairs[p].beat + 1;
  end;
  memory_receive(b);
end;

-- reload data on tile_in

rule "reload beat"
  !isundefined(serving.tile)
  & (isundefined(reload.pair) | serving.beat = 0
     | owns_banks(reload.pair) & banks.reload)
==>
var p: Pair;
    v: Value;
begin
  assert !isundefined(reload.pair) "reload data while no reload is expected";
  assert reload.beat = serving.beat "reload beat out of place";
  p := reload.pair;
  if serving.beat = 0 then
    v := serving.content.summary;
    pairs[p].summary := v;
    pairs[p].valid := true;
    if pairs[p].role = Reloading then
      pairs[p].role := Active;
    end;
  else
    v := serving.content.depth[serving.beat - 1];
    banks.word[serving.beat - 1] := v;
    banks.valid[serving.beat - 1] := true;
  end;
  if serving.beat = RELOAD_BEATS - 1 then
    banks.reload := false;
    undefine reload;
    undefine serving;
  else
    reload.beat := reload.beat + 1;
    serving.beat := serving.beat + 1;
  end;
end;

-- checks

invariant "pair roles"
  (tile_open -> (pairs[open_pair].role = Active | pairs[open_pair].role = Reloading))
  & forall p: Pair do
      (pairs[p].role = Active | pairs[p].role = Reloading) -> (tile_open & open_pair = p)
    end;

invariant "open tile summary"
  tile_open & pairs[open_pair].role = Active
  -> pair_summary(open_pair) = golden.summary;

invariant "open tile depth"
  tile_open & owns_banks(open_pair) & !banks.reload & !takeover_pending()
  -> forall w: Word do
       (exists i: QueueIndex do
          i < queue_count & queue[i].kind = TestedQuad & queue[i].word = w
        end)
       | bank_word(w) = golden.depth[w]
     end;

liveness "every command sequence completes"
  !tile_open & queue_count = 0 & stream_count = 0 & isundefined(reload.pair)
  & isundefined(receiving.tile) & isundefined(serving.tile)
  & forall p: Pair do pairs[p].role = Free end;
