-- ============================================================================
-- ilb_messages.m: grants, charges, queues and pops between lanes and top
-- ============================================================================

const
  LANES         : 2;
  PIPES         : 2;
  ENTRIES       : 2;
  SLOTS         : 1;
  PENDING_LIMIT : 12;
  DRAIN_CYCLES  : 12;

  -- lane inputs: idle, a hit on each pipe, a new flowlet on each pipe
  INPUT_CHOICES : 1 + 2*PIPES;

  -- design choices under test
  LINK_AFTER_POP      : true;
  REPORTS_EVERY_CYCLE : true;
  GRANT_EVERY_CYCLE   : true;

type
  lane_t    : 0..LANES-1;
  pipe_t    : 0..PIPES-1;
  entry_t   : 0..ENTRIES-1;
  count_t   : 0..ENTRIES;
  pending_t : 0..PENDING_LIMIT;
  sum_t     : -PENDING_LIMIT..2*PENDING_LIMIT;
  input_t   : 0..INPUT_CHOICES-1;

  offer_t : record
    charged : boolean;
    pipe    : pipe_t;
  end;

  report_t : record
    used : boolean;
    pipe : pipe_t;
  end;

  -- decision, push, pop and bus registers
  transfer_t : record
    valid : boolean;
    pipe  : pipe_t;
    entry : entry_t;
    new   : boolean;
  end;

  buffer_entry_t : record
    live   : boolean;
    linked : boolean;
    pipe   : pipe_t;
    new    : boolean;
    next   : entry_t;
    older  : array [entry_t] of boolean;
  end;

  queue_t : record
    empty : boolean;
    head  : entry_t;
    tail  : entry_t;
  end;

  lane_state_t : record
    offer    : offer_t;
    grant    : offer_t;
    settle   : offer_t;
    report   : report_t;
    decision : transfer_t;
    push     : transfer_t;
    count    : array [pipe_t] of count_t;
    pop      : transfer_t;
    entries  : array [entry_t] of buffer_entry_t;
    queues   : array [pipe_t] of queue_t;
  end;

-- Fixed delays are shortened to one register each, in the hardware's order.
-- offer: the selector's offer register, the standing grant of the next cycle
-- grant: the lane's own copy, used only where it may miss a load
-- settle: the selector's record of the offer that the last decision used
-- report: grant_used and grant_used_pipe of the last decision
-- decision: buffer entry to link, and the push report to the top
-- push, count: the scheduler's input register and per-queue counts
-- pop: pop command; bus: one slot a pipe, loaded by the lane's pop
var
  lanes   : array [lane_t] of lane_state_t;
  bus     : array [pipe_t] of transfer_t;
  pending : array [pipe_t] of pending_t;

-- ----------------------------------------------------------------------------
-- helpers
-- ----------------------------------------------------------------------------

procedure clear_transfer(var slot : transfer_t);
begin
  slot.valid := false;
  undefine slot.pipe;
  undefine slot.entry;
  undefine slot.new;
end;

procedure clear_offer(var offer : offer_t);
begin
  offer.charged := false;
  undefine offer.pipe;
end;

procedure clear_report(var report : report_t);
begin
  report.used := false;
  undefine report.pipe;
end;

procedure clear_queue(var queue : queue_t);
begin
  queue.empty := true;
  undefine queue.head;
  undefine queue.tail;
end;

procedure free_entry(var entry : buffer_entry_t);
begin
  entry.live := false;
  entry.linked := false;
  undefine entry.pipe;
  undefine entry.new;
  undefine entry.next;
  for e : entry_t do
    entry.older[e] := false;
  endfor;
end;

function queued(lane : lane_state_t; pipe : pipe_t) : count_t;
var
  total : count_t;
begin
  total := 0;
  for e : entry_t do
    if lane.entries[e].live & lane.entries[e].linked then
      if lane.entries[e].pipe = pipe then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

-- grants charged and not yet refunded or retired, counted where they are
function outstanding(pipe : pipe_t) : sum_t;
var
  total : sum_t;
begin
  total := 0;
  for l : lane_t do
    if lanes[l].offer.charged & lanes[l].offer.pipe = pipe then
      total := total + 1;
    endif;
    if lanes[l].settle.charged & lanes[l].settle.pipe = pipe then
      total := total + 1;
    endif;
    for e : entry_t do
      if lanes[l].entries[e].live & lanes[l].entries[e].new & lanes[l].entries[e].pipe = pipe then
        if !(lanes[l].decision.valid & lanes[l].decision.entry = e) then
          total := total + 1;
        endif;
      endif;
    endfor;
  endfor;
  if bus[pipe].valid & bus[pipe].new then
    total := total + 1;
  endif;
  return total;
end;

-- ----------------------------------------------------------------------------
-- one clock edge
-- ----------------------------------------------------------------------------

-- Inputs of a lane: 0 idle, 1..PIPES a hit on pipe input-1, above that a new
-- flowlet. An uncharged offer may name any pipe, because the occupancy may
-- take any value, so its pipe is chosen where the lane uses it. The offers to
-- charged lanes, the ready bits and the rotating start points are free too.
-- Choices that cannot differ from another (an offer pipe for an uncharged
-- lane, a new-flowlet pipe under a charged grant, a lookup with no free
-- entry) are left out by the guard.
function has_free(lane : lane_t) : boolean;
begin
  return exists e : entry_t do !lanes[lane].entries[e].live endexists;
end;

function grant_charged(lane : lane_t) : boolean;
begin
  if GRANT_EVERY_CYCLE then
    return lanes[lane].offer.charged;
  endif;
  return lanes[lane].grant.charged;
end;

function distinct(lane : lane_t; input : input_t; offer : pipe_t) : boolean;
begin
  return (lanes[lane].report.used | offer = 0)
       & (input <= PIPES + 1 | !grant_charged(lane))
       & (input = 0 | has_free(lane));
end;

-- Each step reads a register before the step that loads it, so the body
-- needs no copy of the state.
-- Written for two lanes and two pipes. The scheduler's lane and pipe
-- rotations start from the same point.
procedure cycle(input0 : input_t; input1 : input_t; offer0 : pipe_t; offer1 : pipe_t;
                ready0 : boolean; ready1 : boolean; first : 0..1);
var
  charge    : array [pipe_t] of sum_t;
  release   : array [pipe_t] of sum_t;
  available : array [lane_t] of array [pipe_t] of count_t;
  popped    : array [lane_t] of boolean;
  taken     : 0..LANES;
  total     : sum_t;
  choice    : 0..INPUT_CHOICES-1;
  lane      : lane_t;
  pipe      : pipe_t;
  queue     : pipe_t;
  head      : entry_t;
  tail      : entry_t;
  fresh     : entry_t;
  found     : boolean;
  empty     : boolean;
  decided   : boolean;
  standing  : offer_t;
  used      : report_t;
  was_empty : array [pipe_t] of boolean;
  was_tail  : array [pipe_t] of entry_t;
  was_live  : array [entry_t] of boolean;
  linking   : transfer_t;
begin
  for p : pipe_t do
    charge[p] := 0;
    release[p] := 0;
  endfor;

  -- pipe: a word on the bus is counted in the occupancy, its new flowlets retire
  for p : pipe_t do
    if bus[p].valid then
      if bus[p].new then
        release[p] := release[p] + 1;
      endif;
    endif;
    clear_transfer(bus[p]);
  endfor;

  -- scheduler: at most one pop a lane, at most SLOTS a pipe, never an empty queue
  for l : lane_t do
    popped[l] := false;
    for p : pipe_t do
      total := lanes[l].count[p];
      if lanes[l].push.valid then
        if lanes[l].push.pipe = p then
          total := total + 1;
        endif;
      endif;
      if total > ENTRIES then
        error "scheduler count above the buffer size";
      endif;
      available[l][p] := total;
    endfor;
  endfor;
  for i : pipe_t do
    pipe := (first + i) % PIPES;
    if (pipe = 0 & ready0) | (pipe = 1 & ready1) then
      taken := 0;
      for j : lane_t do
        lane := (first + j) % LANES;
        if taken < SLOTS & !popped[lane] & available[lane][pipe] > 0 then
          popped[lane] := true;
          available[lane][pipe] := available[lane][pipe] - 1;
          taken := taken + 1;
        endif;
      endfor;
    endif;
  endfor;

  for l : lane_t do

    -- lane: pop commanded last cycle
    for p : pipe_t do
      was_empty[p] := lanes[l].queues[p].empty;
      if was_empty[p] then
        undefine was_tail[p];
      else
        was_tail[p] := lanes[l].queues[p].tail;
      endif;
    endfor;
    for e : entry_t do
      was_live[e] := lanes[l].entries[e].live;
    endfor;
    if lanes[l].pop.valid then
      queue := lanes[l].pop.pipe;
      if lanes[l].queues[queue].empty then
        error "pop of an empty queue";
      endif;
      head := lanes[l].queues[queue].head;
      if !(lanes[l].entries[head].live & lanes[l].entries[head].linked) then
        error "queue head is not a queued descriptor";
      endif;
      if lanes[l].entries[head].pipe != queue then
        error "queue head belongs to another pipe";
      endif;
      for e : entry_t do
        if e != head & lanes[l].entries[e].live & lanes[l].entries[head].older[e] then
          if lanes[l].entries[e].pipe = queue then
            error "descriptor left ahead of an older one of its lane and pipe";
          endif;
        endif;
      endfor;

      -- gather: into the slot reserved by the pop
      if bus[queue].valid then
        error "two descriptors in one bus slot";
      endif;
      bus[queue].valid := true;
      bus[queue].pipe := queue;
      bus[queue].new := lanes[l].entries[head].new;

      if lanes[l].queues[queue].tail = head then
        clear_queue(lanes[l].queues[queue]);
      else
        lanes[l].queues[queue].head := lanes[l].entries[head].next;
      endif;
      free_entry(lanes[l].entries[head]);
      for e : entry_t do
        lanes[l].entries[e].older[head] := false;
      endfor;
    endif;

    -- scheduler: new pop command and counts
    clear_transfer(lanes[l].pop);
    for p : pipe_t do
      if popped[l] & available[l][p] < lanes[l].count[p] + (lanes[l].push.valid & lanes[l].push.pipe = p ? 1 : 0) then
        lanes[l].pop.valid := true;
        lanes[l].pop.pipe := p;
      endif;
      lanes[l].count[p] := available[l][p];
    endfor;

    -- lane: link the entry decided last cycle onto its queue
    linking := lanes[l].decision;
    if linking.valid then
      fresh := linking.entry;
      queue := linking.pipe;
      if LINK_AFTER_POP then
        empty := lanes[l].queues[queue].empty;
        if !empty then
          tail := lanes[l].queues[queue].tail;
        endif;
      else
        empty := was_empty[queue];
        if !empty then
          tail := was_tail[queue];
        endif;
      endif;
      if empty then
        lanes[l].queues[queue].empty := false;
        lanes[l].queues[queue].head := fresh;
      elsif lanes[l].entries[tail].live then
        lanes[l].entries[tail].next := fresh;
      endif;
      lanes[l].queues[queue].tail := fresh;
      lanes[l].entries[fresh].linked := true;
    endif;

    -- scheduler input register
    if linking.valid then
      clear_transfer(lanes[l].push);
      lanes[l].push.valid := true;
      lanes[l].push.pipe := linking.pipe;
    elsif REPORTS_EVERY_CYCLE then
      clear_transfer(lanes[l].push);
    endif;

    -- selector: settle the offer that the last decision used
    used := lanes[l].report;
    if GRANT_EVERY_CYCLE then
      standing := lanes[l].offer;
    else
      standing := lanes[l].grant;
    endif;
    if lanes[l].settle.charged & !used.used then
      release[lanes[l].settle.pipe] := release[lanes[l].settle.pipe] + 1;
    endif;
    if !lanes[l].settle.charged & used.used then
      charge[used.pipe] := charge[used.pipe] + 1;
    endif;
    lanes[l].settle := lanes[l].offer;

    -- selector: new offer, charged at once when the last report took a grant
    clear_offer(lanes[l].offer);
    if used.used then
      pipe := (l = 0 ? offer0 : offer1);
      lanes[l].offer.charged := true;
      lanes[l].offer.pipe := pipe;
      charge[pipe] := charge[pipe] + 1;
    endif;

    -- lane: lookup decision, taking an entry that was free at the start of the cycle
    choice := (l = 0 ? input0 : input1);
    found := false;
    for e : entry_t do
      if !found & !was_live[e] then
        found := true;
        fresh := e;
      endif;
    endfor;
    decided := choice > 0 & found;

    clear_transfer(lanes[l].decision);
    if decided | REPORTS_EVERY_CYCLE then
      clear_report(lanes[l].report);
    endif;
    if decided then
      lanes[l].entries[fresh].live := true;
      lanes[l].entries[fresh].linked := false;
      if choice <= PIPES then
        lanes[l].entries[fresh].pipe := choice - 1;
        lanes[l].entries[fresh].new := false;
      else
        if standing.charged then
          lanes[l].entries[fresh].pipe := standing.pipe;
        else
          lanes[l].entries[fresh].pipe := choice - PIPES - 1;
        endif;
        lanes[l].entries[fresh].new := true;
        lanes[l].report.used := true;
        lanes[l].report.pipe := lanes[l].entries[fresh].pipe;
      endif;
      for e : entry_t do
        lanes[l].entries[fresh].older[e] := e != fresh & lanes[l].entries[e].live;
      endfor;

      lanes[l].decision.valid := true;
      lanes[l].decision.entry := fresh;
      lanes[l].decision.pipe := lanes[l].entries[fresh].pipe;
    endif;

    -- lane copy of the offer loads only while the lane's clock runs
    if GRANT_EVERY_CYCLE then
      clear_offer(lanes[l].grant);
    elsif decided then
      lanes[l].grant := lanes[l].offer;
    endif;
  endfor;

  -- selector: pending grants
  for p : pipe_t do
    total := pending[p] + charge[p] - release[p];
    if total < 0 then
      error "pending count below zero";
    endif;
    if total > PENDING_LIMIT then
      error "pending count above its model limit";
    endif;
    pending[p] := total;
  endfor;
end;

function idle() : boolean;
begin
  return forall p : pipe_t do pending[p] = 0 & !bus[p].valid endforall
       & forall l : lane_t do
           !lanes[l].decision.valid & !lanes[l].push.valid & !lanes[l].pop.valid
           & !lanes[l].offer.charged & !lanes[l].settle.charged & !lanes[l].report.used
           & forall e : entry_t do !lanes[l].entries[e].live endforall
         endforall;
end;

ruleset input0 : input_t; input1 : input_t; offer0 : pipe_t; offer1 : pipe_t;
        ready0 : boolean; ready1 : boolean; first : 0..1 do
rule "cycle"
  distinct(0, input0, offer0) & distinct(1, input1, offer1)
==>
begin
  cycle(input0, input1, offer0, offer1, ready0, ready1, first);
end;
endruleset;

-- Deadlock freedom: from every state, with the lanes idle and every pipe
-- ready, the queues drain and every pending grant retires within a bound.
rule "lanes stop and pipes take words"
  !idle()
==>
begin
  for i : 1..DRAIN_CYCLES do
    cycle(0, 0, 0, 0, true, true, i % 2);
  endfor;
  if !idle() then
    error "queues or pending grants did not drain";
  endif;
end;

-- ----------------------------------------------------------------------------
-- reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for l : lane_t do
    clear_offer(lanes[l].offer);
    clear_offer(lanes[l].grant);
    clear_offer(lanes[l].settle);
    clear_report(lanes[l].report);
    clear_transfer(lanes[l].decision);
    clear_transfer(lanes[l].push);
    clear_transfer(lanes[l].pop);
    for p : pipe_t do
      lanes[l].count[p] := 0;
      clear_queue(lanes[l].queues[p]);
    endfor;
    for e : entry_t do
      free_entry(lanes[l].entries[e]);
    endfor;
  endfor;
  for p : pipe_t do
    clear_transfer(bus[p]);
    pending[p] := 0;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- properties
-- ----------------------------------------------------------------------------

invariant "pending count equals the grants charged and not yet retired"
  forall p : pipe_t do pending[p] = outstanding(p) endforall;

invariant "scheduler count matches the lane's queue"
  forall l : lane_t do
    forall p : pipe_t do
      lanes[l].count[p]
        + (lanes[l].push.valid & lanes[l].push.pipe = p ? 1 : 0)
        + (lanes[l].pop.valid & lanes[l].pop.pipe = p ? 1 : 0)
      = queued(lanes[l], p)
    endforall
  endforall;
