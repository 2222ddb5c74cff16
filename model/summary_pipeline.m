-- Summary pipeline of hiz_unit, cycle by cycle

const
  SCALE: 2;
  MAX_DEPTH: 2;

  -- Design choices. The design forwards the three quads ahead, matches on
  -- pair and block, registers the merge choice once, loads the fallback
  -- register from stage 3, and does not depend on the word that a same-edge
  -- read returns.
  FORWARD_REGISTERS: 3;
  YOUNGER_FIRST: true;
  CHOICE_AFTER_REJECT: true;
  CHOICE_REGISTERS: 1;
  FALLBACK_ENABLE_STAGE: 3;
  PAIR_MATCH: true;
  OLD_WORD_ON_COLLISION: true;
  NEW_WORD_ON_COLLISION: true;
  COMMAND_GAP: true;

  -- Run set-up. Every function and depth with quads back to back does not
  -- finish in five minutes. The forwarding run takes quads back to back,
  -- LESS and GREATER only, at depths on a code boundary and a clear depth
  -- of 1.0. The merge run takes every function and depth one quad at a
  -- time on one block, with depths 0 to 4 so that codes run from 0 to 2,
  -- and keeps the shadow depths.
  BLOCKS: 2;
  BACK_TO_BACK: true;
  ALL_QUADS: false;

type
  Pair: scalarset(2);
  Block: scalarset(BLOCKS);
  Sample: scalarset(2);
  Depth: 0..MAX_DEPTH;
  Code: 0..MAX_DEPTH / SCALE;

  Compare: enum { NEVER, LESS, EQUAL, LEQUAL, GREATER, NOTEQUAL, GEQUAL, ALWAYS };

  Summary: record
    zmin: Code;
    zmax: Code;
    pmax: Code;
    mask: array [Sample] of boolean;
  end;

  Coverage: array [Sample] of boolean;
  Depths: array [Sample] of Depth;

  SlotKind: enum { Quad, Open, Close };

  -- one pipeline stage, undefined for a bubble
  Slot: record
    kind: SlotKind;
    pair: Pair;
    block: Block;
    clear_depth: Depth;
    word: Summary;
    block_valid: boolean;
    compare: Compare;
    covered: Coverage;
    depth: Depths;
  end;

  Forward: record
    pair: Pair;
    block: Block;
    summary: Summary;
  end;

var
  -- front end
  tile_open: boolean;
  active_pair: Pair;
  last_pair: Pair;
  command_last: boolean;

  -- stage2 samples the read address and the block-valid bit, stage3 holds
  -- the macro output and loads the fallback register, and stage4 tests and
  -- merges from the fallback or the merge register
  stage1: Slot;
  stage2: Slot;
  stage3: Slot;
  stage4: Slot;
  fallback: Summary;
  use_merge: boolean;
  late_choice: boolean;  -- only with CHOICE_REGISTERS = 2
  merge: Forward;
  history1: Forward;

  -- tables
  memory: array [Pair] of array [Block] of Summary;
  valid: array [Pair] of array [Block] of boolean;
  clear_depth: array [Pair] of Depth;

  -- one-at-a-time reference and the depths the lanes leave
  reference: array [Block] of Summary;
  shadow: array [Block] of array [Sample] of Depth;

-- depth codes

function floor_code(d: Depth): Code;
begin
  return d / SCALE;
end;

function ceil_code(d: Depth): Code;
begin
  return (d + SCALE - 1) / SCALE;
end;

function min_code(a: Code; b: Code): Code;
begin
  if a < b then return a; end;
  return b;
end;

function max_code(a: Code; b: Code): Code;
begin
  if a > b then return a; end;
  return b;
end;

procedure clear_summary(var s: Summary; c: Depth);
begin
  s.zmin := floor_code(c);
  s.zmax := ceil_code(c);
  s.pmax := ceil_code(c);
  for i: Sample do
    s.mask[i] := false;
  end;
end;

-- compare, test and merge

function passes(f: Compare; q: Depth; d: Depth): boolean;
begin
  switch f
  case NEVER: return false;
  case LESS: return q < d;
  case EQUAL: return q = d;
  case LEQUAL: return q <= d;
  case GREATER: return q > d;
  case NOTEQUAL: return q != d;
  case GEQUAL: return q >= d;
  case ALWAYS: return true;
  endswitch;
end;

function quad_low(c: Coverage; d: Depths): Code;
var low: Code;
begin
  low := MAX_DEPTH / SCALE;
  for i: Sample do
    if c[i] then
      low := min_code(low, floor_code(d[i]));
    end;
  end;
  return low;
end;

function quad_high(c: Coverage; d: Depths): Code;
var high: Code;
begin
  high := 0;
  for i: Sample do
    if c[i] then
      high := max_code(high, ceil_code(d[i]));
    end;
  end;
  return high;
end;

function rejected(s: Summary; f: Compare; c: Coverage; d: Depths): boolean;
var all_set: boolean;
    none_set: boolean;
    zhi: Code;
    qlo: Code;
    qhi: Code;
begin
  all_set := true;
  none_set := true;
  for i: Sample do
    if c[i] then
      if s.mask[i] then none_set := false; else all_set := false; end;
    end;
  end;
  if all_set then
    zhi := s.pmax;
  elsif none_set then
    zhi := s.zmax;
  else
    zhi := max_code(s.zmax, s.pmax);
  end;
  qlo := quad_low(c, d);
  qhi := quad_high(c, d);
  switch f
  case NEVER: return true;
  case LESS: return qlo >= zhi;
  case LEQUAL: return qlo > zhi;
  case GREATER: return qhi <= s.zmin;
  case GEQUAL: return qhi < s.zmin;
  case EQUAL: return qhi < s.zmin | qlo > zhi;
  else return false;
  endswitch;
end;

function merged(s: Summary; f: Compare; c: Coverage; d: Depths): Summary;
var r: Summary;
    qlo: Code;
    qhi: Code;
    empty: boolean;
    full: boolean;
    p: Code;
begin
  qlo := quad_low(c, d);
  qhi := quad_high(c, d);
  r.zmin := min_code(s.zmin, qlo);
  if f = LESS | f = LEQUAL | f = ALWAYS then
    empty := true;
    full := true;
    for i: Sample do
      if s.mask[i] then empty := false; end;
      if !(s.mask[i] | c[i]) then full := false; end;
    end;
    if empty then p := qhi; else p := max_code(s.pmax, qhi); end;
    r.pmax := p;
    if full then
      r.zmax := p;
      for i: Sample do r.mask[i] := false; end;
    else
      r.zmax := s.zmax;
      for i: Sample do r.mask[i] := s.mask[i] | c[i]; end;
    end;
  else
    r.zmax := max_code(s.zmax, qhi);
    r.pmax := max_code(s.pmax, qhi);
    r.mask := s.mask;
  end;
  return r;
end;

function bounded(s: Summary; d: array [Sample] of Depth): boolean;
begin
  for i: Sample do
    if d[i] < s.zmin * SCALE then return false; end;
    if s.mask[i] & d[i] > s.pmax * SCALE then return false; end;
    if !s.mask[i] & d[i] > s.zmax * SCALE then return false; end;
  end;
  return true;
end;

-- forwarding

function same_block(pair_a: Pair; block_a: Block; pair_b: Pair; block_b: Block): boolean;
begin
  if PAIR_MATCH then
    return pair_a = pair_b & block_a = block_b;
  end;
  return block_a = block_b;
end;

-- Slots and entries are passed as var because rumur copies a value
-- parameter bit by bit, which in the guards nearly doubled the run time.
function matches(var e: Forward; var s: Slot): boolean;
begin
  if isundefined(e.block) then
    return false;
  end;
  return same_block(e.pair, e.block, s.pair, s.block);
end;

function is_quad(var s: Slot): boolean;
begin
  return !isundefined(s.kind) & s.kind = Quad;
end;

function forwarded(var s: Slot): boolean;
begin
  return matches(merge, s) | FORWARD_REGISTERS >= 3 & matches(history1, s);
end;

-- the fallback summary that stage 3 registers for its quad
function fallback_summary(var s: Slot): Summary;
var r: Summary;
begin
  if YOUNGER_FIRST & matches(merge, s) then
    return merge.summary;
  end;
  if FORWARD_REGISTERS >= 3 & matches(history1, s) then
    return history1.summary;
  end;
  if matches(merge, s) then
    return merge.summary;
  end;
  if s.block_valid then
    return s.word;
  end;
  clear_summary(r, clear_depth[s.pair]);
  return r;
end;

function tables_in_use(p: Pair): boolean;
begin
  if tile_open & active_pair = p then return true; end;
  if !isundefined(stage1.kind) & stage1.pair = p then return true; end;
  if !isundefined(stage2.kind) & stage2.pair = p then return true; end;
  if !isundefined(stage3.kind) & stage3.pair = p then return true; end;
  if !isundefined(stage4.kind) & stage4.pair = p then return true; end;
  if !isundefined(merge.pair) & merge.pair = p then return true; end;
  return false;
end;

function next_pair(): Pair;
begin
  for p: Pair do
    if isundefined(last_pair) | p != last_pair then
      return p;
    end;
  end;
  error "no pair";
end;

startstate
begin
  tile_open := false;
  undefine active_pair;
  undefine last_pair;
  command_last := false;
  undefine stage1;
  undefine stage2;
  undefine stage3;
  undefine stage4;
  undefine fallback;
  use_merge := false;
  undefine late_choice;
  if CHOICE_REGISTERS = 2 then
    late_choice := false;
  end;
  undefine merge;
  undefine history1;
  undefine memory;
  undefine valid;
  undefine clear_depth;
  undefine reference;
  undefine shadow;
end;

-- One core cycle in two steps. The quad in stage4 first draws its function,
-- coverage and depths, since nothing before the test uses them, and then
-- the clock edge is taken.

function drawable(f: Compare; d: Depth): boolean;
begin
  return ALL_QUADS | (f = LESS | f = GREATER) & (d = 0 | d = MAX_DEPTH);
end;

function pipeline_empty(): boolean;
begin
  return !is_quad(stage1) & !is_quad(stage2) & !is_quad(stage3) & !is_quad(stage4)
         & isundefined(merge.pair);
end;

function undrawn(): boolean;
begin
  return is_quad(stage4) & isundefined(stage4.compare);
end;

function collision(): boolean;
begin
  return !isundefined(merge.pair) & is_quad(stage2) & merge.pair = stage2.pair & merge.block = stage2.block;
end;

function edge_allowed(new_word: boolean): boolean;
begin
  if undrawn() then
    return false;
  end;
  if !collision() then
    return !new_word;
  end;
  if new_word then
    return NEW_WORD_ON_COLLISION;
  end;
  return OLD_WORD_ON_COLLISION;
end;

procedure cycle(offer: Slot; new_word: boolean);
var f: Compare;
    covered: Coverage;
    depth: Depths;
    seen: Summary;
    tested: boolean;
    next_merge: Forward;
    candidate: Summary;
    next_fallback: Summary;
    choice: boolean;
    word: Summary;
    word_valid: boolean;
    p: Pair;
begin
  undefine next_merge;
  undefine candidate;
  undefine word;
  undefine word_valid;
  tested := false;

  -- fallback for the quad in stage3, before a tile open in stage4 loads its
  -- clear depth
  if is_quad(stage3) then
    candidate := fallback_summary(stage3);
  end;
  next_fallback := fallback;
  if FALLBACK_ENABLE_STAGE = 3 & is_quad(stage3) | FALLBACK_ENABLE_STAGE = 4 & is_quad(stage4) then
    next_fallback := candidate;
  end;

  -- test and merge
  if !isundefined(stage4.kind) then
    p := stage4.pair;
    switch stage4.kind
    case Quad:
      f := stage4.compare;
      covered := stage4.covered;
      depth := stage4.depth;
      if use_merge then
        seen := merge.summary;
      else
        seen := fallback;
      end;
      assert seen = reference[stage4.block] "quad sees a summary the reference does not have";

      if rejected(seen, f, covered, depth) then
        for i: Sample do
          assert !ALL_QUADS | !(covered[i] & passes(f, depth[i], shadow[stage4.block][i]))
            "quad culled with a sample that passes";
        end;
      else
        tested := true;
        next_merge.pair := p;
        next_merge.block := stage4.block;
        next_merge.summary := merged(seen, f, covered, depth);
        reference[stage4.block] := next_merge.summary;
        for i: Sample do
          if ALL_QUADS & covered[i] & passes(f, depth[i], shadow[stage4.block][i]) then
            shadow[stage4.block][i] := depth[i];
          end;
        end;
      end;
    case Open:
      for b: Block do
        clear_summary(reference[b], stage4.clear_depth);
        if ALL_QUADS then
          for i: Sample do
            shadow[b][i] := stage4.clear_depth;
          end;
        end;
      end;
      clear_depth[p] := stage4.clear_depth;
    case Close:
      undefine reference;
      undefine shadow;
    endswitch;
  end;

  -- merge choice for the quad in stage3
  choice := is_quad(stage3) & is_quad(stage4)
            & same_block(stage4.pair, stage4.block, stage3.pair, stage3.block)
            & (tested | !CHOICE_AFTER_REJECT);

  -- memory edge, where stage2 samples its address and valid bit as the merge
  -- register writes
  if is_quad(stage2) then
    word_valid := valid[stage2.pair][stage2.block];
    if word_valid then
      if collision() & new_word then
        word := merge.summary;
      else
        word := memory[stage2.pair][stage2.block];
      end;
    end;
  end;
  if !isundefined(merge.pair) then
    memory[merge.pair][merge.block] := merge.summary;
    valid[merge.pair][merge.block] := true;
  end;

  -- An open clears its pair's valid vector as it leaves stage1, when the
  -- streamer grants the pair, and the clear wins over a write on that edge.
  if !isundefined(stage1.kind) & stage1.kind = Open then
    for b: Block do
      valid[stage1.pair][b] := false;
      undefine memory[stage1.pair][b];
    end;
  end;

  -- shift
  history1 := merge;
  merge := next_merge;
  fallback := next_fallback;
  if CHOICE_REGISTERS = 2 then
    use_merge := late_choice;
    late_choice := choice;
  else
    use_merge := choice;
  end;
  stage4 := stage3;
  if is_quad(stage4) then
    undefine stage4.word;
    undefine stage4.block_valid;
  end;
  stage3 := stage2;
  if is_quad(stage3) then
    stage3.word := word;
    stage3.block_valid := word_valid;
  end;
  stage2 := stage1;
  stage1 := offer;

  -- a word or fallback that the selects will not take is idle
  if is_quad(stage3) & forwarded(stage3) then
    undefine stage3.word;
    undefine stage3.block_valid;
  end;
  if !is_quad(stage4) | use_merge then
    undefine fallback;
  end;
  command_last := COMMAND_GAP & !isundefined(offer.kind) & offer.kind != Quad;

  -- a closed tile's tables leave with its store packet
  for q: Pair do
    if !tables_in_use(q) then
      undefine memory[q];
      undefine valid[q];
      undefine clear_depth[q];
    end;
  end;
end;

ruleset f: Compare; s: Sample; d: Depth; d_other: Depth do
  rule "draw quad"
    undrawn() & drawable(f, d) & drawable(f, d_other)
  ==>
  begin
    stage4.compare := f;
    for i: Sample do
      stage4.covered[i] := true;
      stage4.depth[i] := d_other;
    end;
    stage4.depth[s] := d;
  end;

  rule "draw quad on one sample"
    undrawn() & drawable(f, d) & d_other = 0
  ==>
  begin
    stage4.compare := f;
    for i: Sample do
      stage4.covered[i] := false;
    end;
    stage4.covered[s] := true;
    stage4.depth[s] := d;
  end;
end;

ruleset new_word: boolean do
  rule "bubble"
    edge_allowed(new_word)
  ==>
  var e: Slot;
  begin
    undefine e;
    cycle(e, new_word);
  end;

  ruleset b: Block do
    rule "quad"
      tile_open & !command_last & edge_allowed(new_word)
      & (BACK_TO_BACK | pipeline_empty())
    ==>
    var e: Slot;
    begin
      undefine e;
      e.kind := Quad;
      e.pair := active_pair;
      e.block := b;
      cycle(e, new_word);
    end;
  end;

  ruleset c: Depth do
    rule "tile open"
      !tile_open & !command_last & edge_allowed(new_word) & (ALL_QUADS | c = MAX_DEPTH)
    ==>
    var e: Slot;
    begin
      undefine e;
      e.kind := Open;
      e.pair := next_pair();
      e.clear_depth := c;
      tile_open := true;
      active_pair := e.pair;
      last_pair := e.pair;
      cycle(e, new_word);
    end;
  end;

  rule "tile close"
    tile_open & !command_last & edge_allowed(new_word)
  ==>
  var e: Slot;
  begin
    undefine e;
    e.kind := Close;
    e.pair := active_pair;
    tile_open := false;
    undefine active_pair;
    cycle(e, new_word);
  end;
end;

invariant "summary bounds the depths"
  forall b: Block do
    !ALL_QUADS | isundefined(reference[b].zmin) | bounded(reference[b], shadow[b])
  end;
