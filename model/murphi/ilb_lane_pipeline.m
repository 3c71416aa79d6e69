-- ============================================================================
-- ilb_lane_pipeline.m: lane lookup pipeline against an atomic table
-- ============================================================================

-- run.sh sets the sizes of the forwarding and aging configurations
const
  SETS          : 2;
  WAYS          : 2;
  TAGS          : 1;
  PIPES         : 1;
  TIME          : 8;
  SWEEP_AGE     : 4;
  GAP           : 1;
  VISIT_TICKS   : 1;
  AGING         : false;

  -- design choices under test
  FORWARD_DEPTH    : 3;
  FORWARD_YOUNGEST : true;
  SWEEP_FORWARDS   : true;
  READ_OLD_WORD    : true;

type
  set_t    : 0..SETS-1;
  way_t    : 0..WAYS-1;
  tag_t    : 0..TAGS-1;
  pipe_t   : 0..PIPES-1;
  age_t    : 0..TIME-1;
  depth_t  : 1..3;
  visit_t  : 0..VISIT_TICKS-1;
  stale_t  : boolean;

  entry_t : record
    valid : boolean;
    pipe  : pipe_t;
    tag   : tag_t;
    age   : age_t;
  end;

  word_t : array [way_t] of entry_t;

  kind_t : enum { lookup, sweep };

  stage_t : record
    valid  : boolean;
    kind   : kind_t;
    set    : set_t;
    stale  : stale_t;
  end;

  flight_t : record
    valid  : boolean;
    set    : set_t;
    stale  : stale_t;
  end;

  outcome_t : record
    hit      : boolean;
    way      : way_t;
    eviction : boolean;
  end;

-- The pipeline's copies of a set word (memory, read data, in-flight words)
-- carry only whether they lack an update of their set. Forwarding selects by
-- set index alone, so a stale copy at a decision is exactly a missed update,
-- whatever the word holds. The words themselves live in the reference table,
-- which every decision updates at once.
--
-- Ages are kept as ticks since the entry was written, so the tick count drops
-- out of the state. An entry ages as its stored time falls behind the running
-- count, wrap included.
var
  reference   : array [set_t] of word_t;
  memory      : array [set_t] of stale_t;
  stage1      : stage_t;
  stage2      : stage_t;
  stage3      : stage_t;
  flight      : array [depth_t] of flight_t;
  sweep_due   : boolean;
  sweep_set   : set_t;
  sweep_ticks : visit_t;

-- ----------------------------------------------------------------------------
-- helpers
-- ----------------------------------------------------------------------------

procedure clear_entry(var entry : entry_t);
begin
  entry.valid := false;
  undefine entry.pipe;
  undefine entry.tag;
  undefine entry.age;
end;

procedure clear_word(var word : word_t);
begin
  for w : way_t do
    clear_entry(word[w]);
  endfor;
end;

procedure clear_stage(var stage : stage_t);
begin
  stage.valid := false;
  undefine stage.kind;
  undefine stage.set;
  undefine stage.stale;
end;

procedure clear_flight(var slot : flight_t);
begin
  slot.valid := false;
  undefine slot.set;
  undefine slot.stale;
end;

function live(entry : entry_t) : boolean;
begin
  return entry.valid & entry.age <= GAP;
end;

function kept(before : entry_t; after : entry_t) : boolean;
begin
  return after.valid & after.tag = before.tag & after.pipe = before.pipe;
end;

procedure age_word(var word : word_t);
begin
  for w : way_t do
    if word[w].valid then
      if word[w].age = TIME-1 then
        error "valid entry reached an aliased age";
      endif;
      word[w].age := word[w].age + 1;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- lookup rule of the interface datasheet, section 4.2
-- ----------------------------------------------------------------------------

function choose(word : word_t; tag : tag_t) : outcome_t;
var
  result : outcome_t;
  found  : boolean;
begin
  result.hit := false;
  result.eviction := false;
  found := false;

  -- hit, way 0 first
  for w : way_t do
    if !found & word[w].valid then
      if word[w].tag = tag & word[w].age <= GAP then
        result.hit := true;
        result.way := w;
        found := true;
      endif;
    endif;
  endfor;

  -- same tag
  for w : way_t do
    if !found & word[w].valid then
      if word[w].tag = tag then
        result.way := w;
        found := true;
      endif;
    endif;
  endfor;

  -- invalid way
  for w : way_t do
    if !found & !word[w].valid then
      result.way := w;
      found := true;
    endif;
  endfor;

  -- expired way
  for w : way_t do
    if !found & word[w].age > GAP then
      result.way := w;
      found := true;
    endif;
  endfor;

  -- larger age, ties to way 0
  if !found then
    result.eviction := true;
    if word[1].age > word[0].age then
      result.way := 1;
    else
      result.way := 0;
    endif;
  endif;

  return result;
end;

procedure apply_lookup(var word : word_t; tag : tag_t; grant : pipe_t; outcome : outcome_t);
begin
  if outcome.hit then
    word[outcome.way].age := 0;
  else
    word[outcome.way].valid := true;
    word[outcome.way].pipe := grant;
    word[outcome.way].tag := tag;
    word[outcome.way].age := 0;
  endif;
end;

procedure apply_sweep(var word : word_t);
begin
  for w : way_t do
    if word[w].valid then
      if word[w].age >= SWEEP_AGE then
        clear_entry(word[w]);
      endif;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- forwarding: youngest in-flight word of the same set replaces the read data
-- ----------------------------------------------------------------------------

function forwarded(stage : stage_t) : stale_t;
var
  depth : depth_t;
begin
  if stage.kind = sweep & !SWEEP_FORWARDS then
    return stage.stale;
  endif;

  for d : depth_t do
    if FORWARD_YOUNGEST then
      depth := d;
    else
      depth := 4 - d;
    endif;
    if depth <= FORWARD_DEPTH & flight[depth].valid then
      if flight[depth].set = stage.set then
        return flight[depth].stale;
      endif;
    endif;
  endfor;

  return stage.stale;
end;

-- ----------------------------------------------------------------------------
-- one clock edge
-- ----------------------------------------------------------------------------

-- The input is idle or a lookup of a set. The tag and the standing grant are
-- free inputs too, taken at the decision, where they are first used. A tick
-- may end the cycle, but not while a sweep visit waits or is in flight.
ruleset input : 0..SETS; tag : tag_t; grant : pipe_t; tick : boolean do
rule "cycle"
  !(tick & (sweep_due | (stage1.valid & stage1.kind = sweep)
                      | (stage2.valid & stage2.kind = sweep)
                      | (stage3.valid & stage3.kind = sweep)))
==>
var
  before      : word_t;
  after       : word_t;
  outcome     : outcome_t;
  decided     : boolean;
  index       : set_t;
  next_stage2 : stage_t;
  next_stage1 : stage_t;
begin

  -- decision (a+4)
  decided := stage3.valid;
  if decided then
    index := stage3.set;
    before := reference[index];
    after := before;

    if forwarded(stage3) then
      error "decision missed an earlier update of its set";
    endif;

    if stage3.kind = lookup then
      outcome := choose(before, tag);
      apply_lookup(after, tag, grant, outcome);

      -- a live flow hits its own way and keeps its pipe
      for w : way_t do
        if live(before[w]) & before[w].tag = tag then
          if !outcome.hit | !kept(before[w], after[outcome.way]) then
            error "flowlet changed pipe inside its gap";
          endif;
        endif;
      endfor;

      -- another live flow is lost only by a counted eviction
      for w : way_t do
        if live(before[w]) & before[w].tag != tag & !kept(before[w], after[w]) then
          if !(outcome.eviction & outcome.way = w) then
            error "live flowlet lost without a counted eviction";
          endif;
        endif;
      endfor;
    else
      apply_sweep(after);
      for w : way_t do
        if live(before[w]) & !kept(before[w], after[w]) then
          error "sweep removed a live flowlet";
        endif;
      endfor;
    endif;

    reference[index] := after;
  endif;

  -- table read (a+2); the macro returns the old word on a write to the same address
  clear_stage(next_stage2);
  if stage1.valid then
    next_stage2 := stage1;
    next_stage2.stale := memory[stage1.set];
    if !READ_OLD_WORD & flight[1].valid then
      if flight[1].set = stage1.set then
        next_stage2.stale := flight[1].stale;
      endif;
    endif;
  endif;

  -- table write (a+5)
  if flight[1].valid then
    memory[flight[1].set] := flight[1].stale;
  endif;

  -- every other copy of the decided set is now stale
  if decided then
    memory[index] := true;
    if next_stage2.valid then
      if next_stage2.set = index then
        next_stage2.stale := true;
      endif;
    endif;
    if stage2.valid then
      if stage2.set = index then
        stage2.stale := true;
      endif;
    endif;
    for d : depth_t do
      if flight[d].valid then
        if flight[d].set = index then
          flight[d].stale := true;
        endif;
      endif;
    endfor;
  endif;

  -- first stage: a lookup, or a sweep visit in an empty slot
  clear_stage(next_stage1);
  if input < SETS then
    next_stage1.valid := true;
    next_stage1.kind := lookup;
    next_stage1.set := input;
  elsif sweep_due then
    next_stage1.valid := true;
    next_stage1.kind := sweep;
    next_stage1.set := sweep_set;
    sweep_due := false;
    if sweep_set = SETS-1 then
      sweep_set := 0;
    else
      sweep_set := sweep_set + 1;
    endif;
  endif;

  -- shift
  flight[3] := flight[2];
  flight[2] := flight[1];
  clear_flight(flight[1]);
  if decided then
    flight[1].valid := true;
    flight[1].set := index;
    flight[1].stale := false;
  endif;
  for d : depth_t do
    if d > FORWARD_DEPTH then
      clear_flight(flight[d]);
    endif;
  endfor;
  stage3 := stage2;
  stage2 := next_stage2;
  stage1 := next_stage1;

  -- tick
  if tick then
    if AGING then
      for s : set_t do
        age_word(reference[s]);
      endfor;
    endif;
    if sweep_ticks = VISIT_TICKS-1 then
      sweep_ticks := 0;
      sweep_due := true;
    else
      sweep_ticks := sweep_ticks + 1;
    endif;
  endif;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- reset: table initialized to zeros, pipeline empty
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for s : set_t do
    clear_word(reference[s]);
    memory[s] := false;
  endfor;
  clear_stage(stage1);
  clear_stage(stage2);
  clear_stage(stage3);
  for d : depth_t do
    clear_flight(flight[d]);
  endfor;
  sweep_due := false;
  sweep_set := 0;
  sweep_ticks := 0;
end;

-- ----------------------------------------------------------------------------
-- properties
-- ----------------------------------------------------------------------------

invariant "table holds every update once drained"
  (stage1.valid | stage2.valid | stage3.valid | flight[1].valid)
  | forall s : set_t do !memory[s] endforall;

liveness "pipeline drains"
  !stage1.valid & !stage2.valid & !stage3.valid
  & !flight[1].valid & !flight[2].valid & !flight[3].valid;
