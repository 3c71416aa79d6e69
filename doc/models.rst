.. ===========================================================================
.. models.rst: protocol models of Longspur-ILB and their results
.. ===========================================================================

=================================
Longspur-ILB protocol models
=================================

1. Models
=========

Two Murphi models check the protocols that keep flowlets on their pipes. The
message model holds the grants, charges and queues between the lanes, the
selector and the scheduler. The pipeline model holds one lane's lookup
pipeline, cycle by cycle, against an atomic copy of its table. Both are
checked exhaustively with Rumur at the smallest size at which requests
collide. ``make model`` runs ``model/murphi/run.sh``, which generates each
verifier, compiles it with ``cc -O2 -mcx16`` and runs it with four threads
under a limit of five minutes. It runs outside CI.

Each model also runs in variants that change one design choice. A variant is
expected to stop on a named error. It shows that the model still detects that
fault, and its trace is the scenario of a bench test (section 5). The script
fails when a model finds an error, a variant does not, or any run passes five
minutes.

2. Message model
================

2.1 Contents
------------

``ilb_messages.m`` has two lanes, two pipes, two buffer entries in each lane
and one bus slot in each pipe. One slot stands for the four slots of the bus,
so two lanes compete for a pipe as sixteen lanes compete for four slots. Every
fixed delay of the hardware is one register in the model, in the hardware's
order. The registers and counts are listed below.

==================  =========================================================
state               holds
==================  =========================================================
offer               offer register of each lane: charged flag, pipe
settle              the selector's record of the offer that the last
                    decision used (pipe, charged flag)
report              ``grant_used`` and ``grant_used_pipe`` of the last decision
decision            buffer entry and pipe of the last decision, to be linked
push                the scheduler's input register of ``queue_push``
count               the scheduler's count for each lane and pipe
pop                 the pop command of each lane
entries, queues     buffer entries (pipe, new-flowlet flag, next entry) and
                    a head and tail for each pipe
bus                 one slot a pipe, loaded by the lane's pop
pending             the selector's pending grants of each pipe
==================  =========================================================

In each cycle every lane is idle, has a hit on either pipe, or starts a new
flowlet. The offers to charged lanes may name either pipe, because the
occupancy may take any value (interface datasheet, section 5.4), so the
least-loaded choice need not be modelled. An uncharged offer is left open
until a lane uses it. Each pipe is ready or not, and the scheduler's rotating
start point is free.

2.2 Properties
--------------

The properties below are checked in every reachable state or transition.

=====================================  ==============================================
property                               check
=====================================  ==============================================
pending equals outstanding grants      for each pipe, pending equals the charged
                                       offers not yet settled plus the used grants
                                       whose descriptor has not been retired
pending never negative                 an error when a cycle would take it below 0
scheduler count matches the queue      count plus push plus pop in flight equals the
                                       descriptors linked on that queue
no pop of an empty queue               an error at the lane
head belongs to its pipe               the popped entry was decided for that pipe,
                                       so each descriptor leaves on its own pipe
order within lane and pipe             no descriptor leaves ahead of an older one of
                                       the same lane and pipe
one descriptor a slot                  an error when two pops fill one slot
pop limits                             at most one pop a lane and one a pipe (four in
                                       hardware) in a cycle
deadlock freedom                       from every state, with the lanes idle and both
                                       pipes ready, all queues drain and every
                                       pending count returns to 0 within 12 cycles
=====================================  ==============================================

A descriptor that is lost leaves a queue or a pending count that never
drains, which the last check reports. A descriptor popped a second time is
no longer a queued entry, which the pop checks report (the model's error
"queue head is not a queued descriptor"). Between them the checks hold each
descriptor to one delivery within the model's size.

2.3 Left out
------------

The model leaves out the selector's choice of pipes, the split of the
selector into two phases, the real delays, reset, BIST and
``LANE_ENABLE``, the eight cycles that a pipe absorbs after ``pipe_ready``
falls, and the free-list order (the lowest free entry is taken). Descriptors
are identified by their buffer entry and an age order. Between an offer and
its settlement a lane has up to five offers open in the hardware and two in
the model, which is enough for an offer to be made while the previous one is
still unsettled.

3. Pipeline model
=================

3.1 Contents
------------

``ilb_lane_pipeline.m`` holds one lane's stages with the offsets of the
specification (section 2.1) for a transfer in cycle *a*. The input register
and the CRC stage are merged, because neither touches the table.

=======  ===============================================================
cycle    model
=======  ===============================================================
a+1      first stage: set index, or a sweep visit in an empty slot
a+2      memory read at the end of the cycle, which returns the old word
         on a write at the same edge
a+3      read data registered
a+4      decision with forwarding from the in-flight words
a+5      write
=======  ===============================================================

The table is an atomic reference that each decision updates at once, with
valid, pipe, tag and age of every way. The pipeline's copies of a set word
(memory, read data, in-flight words) carry only whether they lack an update
of their set. Forwarding selects by set index alone, so a stale copy at a
decision is exactly a missed update. Ages are held as ticks since the entry
was written, which is what a stored time does against the running count, wrap
included.

The model runs in two configurations, because one with every dimension runs
far past five minutes. The sizes are listed below.

=================  ==============  ==============  =========================
constant           forwarding      aging           full size
=================  ==============  ==============  =========================
sets               2               1               512
ways               2               2               2
tags               1               3               2^15
pipes              1               2               4
time (wrap)        8, no aging     8               2^14
sweep age          4               4               2^13
gap                1               1               below 2^13
visit interval     1 tick, 2 sets  2 ticks, 1 set  8 ticks, 512 sets
=================  ==============  ==============  =========================

The forwarding configuration checks forwarding between two sets with sweeps
in the slots. The aging configuration checks the hit and replacement rule,
evictions, the sweep and the wrap on one set with three flows.

3.2 Properties
--------------

The properties below are checked at every decision or tick.

=====================================  ==============================================
property                               check
=====================================  ==============================================
data                                   the decision's word (read data or forwarded
                                       word) holds every earlier update of its set
ownership                              a lookup of a live flow (valid, age at most
                                       ``GAP``) hits it and keeps its pipe
counted evictions                      another live flow leaves a set only by the
                                       counted capacity eviction
sweep                                  the sweep never clears a live flow
no aliased age                         no valid entry reaches the wrap age
drained table                          with the pipeline empty, memory holds every
                                       update
deadlock freedom                       the pipeline drains from every state
=====================================  ==============================================

3.3 Forwarding
--------------

The memory is read at the end of *a*\ +2 and returns the old word on a write
at the same edge. The model confirms that three in-flight words must be
forwarded, taken youngest first, as listed below.

==================  ============  ===============================================
in-flight word      written at    needed because
==================  ============  ===============================================
decided in a+3      end of a+4    written after the decision
decided in a+2      end of a+3    written after the read
decided in a+1      end of a+2    written at the read's own edge, old word read
==================  ============  ===============================================

With a memory that returned the new word at the same edge, two words would
be enough (variant ``pipeline_write_through`` passes). A sweep takes the
forwarded word and enters its own word into the in-flight registers like a
lookup.

3.4 Left out
------------

The model leaves out the CRC and the banks (a set is read as one word), table
initialization (the table starts at zero), BIST, changes of ``GAP`` and
``TICK_SHIFT`` at run time, and back-pressure on the lane. A tick never ends
while a sweep visit waits for its slot or is in flight. At full size the
margin between a cleared age (below 2^13 + 4,104) and the wrap (2^14) is
4,088 ticks, far more than the visit's wait and pipeline at any tick length.
At the scaled size that margin is a single tick, so the model takes the visit
as finished within its interval and checks the rest of the argument.

4. Decisions for the specification
==================================

The models fixed the rules below, which the specification must state.

1. Forwarding uses the three in-flight words of section 3.3, youngest first,
   by set index. A sweep visit takes the forwarded word and registers its own
   word like a lookup.
2. The selector keeps its own record of each offer (pipe and charged flag)
   until the report for it arrives, and refunds from that record.
   ``grant_used_pipe`` has a meaning only while ``grant_used`` is high.
3. The partition's standing-grant register loads in every cycle, whatever
   the lane's clock gates do, so that the decision of cycle *x*\ +1 uses
   exactly the offer of cycle *x*.
4. ``grant_used`` and ``queue_push_valid`` load in every cycle and are low
   in a cycle with no decision. They are never held by a closed gate.
5. When a pop empties a queue in the cycle in which a new entry is linked to
   that queue, the pop is applied first, so the new entry becomes the head.
6. A late charge reaches the pending count before its descriptor retires. At
   the specification's offsets it lands in *d*\ +2 for a decision in *d*,
   and the descriptor retires in *d*\ +12 at the earliest.
7. The selector's second phase assigns pipes to the same charged lanes that
   its first phase counted, so the charged set is registered with the
   counts. The model merges the two phases, so it assumes this rule.
8. Every aging-sweep visit is decided within its interval of 8 ticks, which
   the forced slot provides.
9. An entry is linked onto its queue no later than the cycle in which its
   push report reaches the scheduler's input register, because the scheduler
   counts that push as waiting and may pop it in the next cycle.

5. Counterexamples and bench scenarios
======================================

The rules as specified passed every check. Each variant below breaks one rule
of section 4, or a limit of the design, and fails within seconds. The traces
are listed below by the variant that produced them, and six of them give a
scenario for a bench test. The ``same_set`` run looks up one set from each
lane at spacings of one to four cycles, which includes the scenario of
``pipeline_depth_two``. No bench run is named here for the other five
scenarios, and the testbench sets none of them up by name, so whether each
one is reproduced exactly on the RTL is not known.

``pipeline_depth_two`` (decided-in-*a*\ +1 word not forwarded)
   A lane transfers key K in cycle *a*, idles or carries other sets in *a*\ +1
   and *a*\ +2, and transfers K again in *a*\ +3. The second lookup must hit
   with K's pipe, and ``NEW`` must count one flowlet.

``pipeline_oldest_first`` (oldest in-flight word taken)
   A lane transfers key X in cycle *a* and key Y of the same set in *a*\ +2,
   then Y again in *a*\ +3. The second Y must hit with its pipe.

``pipeline_sweep_unforwarded`` (sweep reads the memory only)
   With ``TICK_SHIFT`` = 0, a lane transfers a new key K of the set that the
   sweep visits next, one to three cycles before the sweep's slot (an idle
   cycle), and transfers K again within the gap. K must keep its pipe.

``pipeline_slow_sweep`` (full sweep longer than the margin)
   Not a bench case. It shows that the aliasing check works when a way can
   reach the wrap age before its visit.

``pipeline_gap_too_large`` (``GAP`` equal to the sweep age)
   Not a bench case, since the 13-bit field keeps ``GAP`` below 2^13. It
   shows why the limit exists: the sweep then clears a flow inside its gap.

``messages_link_before_pop`` (link decided on the queue state before the pop)
   One lane, one ready pipe and no other traffic. Descriptors A and B of one
   flowlet are transferred one to five cycles apart (three at the
   specification's offsets), so that in one run A's pop and B's link fall in
   one cycle. B must reach the bus in order after A.

``messages_report_held`` (push report held by a closed gate)
   A lane transfers one descriptor and then idles for 20 cycles. The pipe
   must receive exactly one descriptor from that lane.

``messages_grant_held`` (standing-grant register held by a closed gate)
   A lane starts new flowlets in cycles *d* and *d*\ +2 and idles in between,
   while the occupancies make the selector change its offer. The second
   flowlet must take the offer of its decision cycle, as the bench's
   selector reference computes it. Otherwise one pipe keeps a charge that
   never retires, and another retires a grant that was never charged.

6. Run record
=============

The figures below come from ``model/murphi/run.sh`` with Rumur 2025.02.02,
four threads, on the project machine. The state count of a failing variant
is the number explored when it stopped and varies between runs.

================================  ==========  ============  ========  ==============================
check                             states      rules         time      result
================================  ==========  ============  ========  ==============================
``pipeline_forwarding``           8,568       35,262        1 s       pass
``pipeline_aging``                113,844     1,987,728     7 s       pass
``pipeline_write_through``        3,402       14,094        0 s       pass
``pipeline_depth_two``            319                       0 s       missed an earlier update
``pipeline_oldest_first``         187                       0 s       missed an earlier update
``pipeline_sweep_unforwarded``    122                       0 s       missed an earlier update
``pipeline_slow_sweep``           202,117                   3 s       aliased age
``pipeline_gap_too_large``        85,092                    1 s       sweep removed a live flowlet
``messages``                      501,449     19,856,016    147 s     pass
``messages_link_before_pop``      3,030                     1 s       pop of an empty queue
``messages_report_held``          125                       0 s       scheduler count mismatch
``messages_grant_held``           4,922                     0 s       pending count mismatch
================================  ==========  ============  ========  ==============================

The whole script took 3 min 14 s of wall time and at most 126 MB. The message
model sets the total, and its liveness could not be left to Rumur's own
``liveness`` property, whose proof pass made no useful progress on 500,000
states. Deadlock freedom is checked instead by the drain rule of section 2.2,
which runs twelve idle cycles from every state and fails if anything is left.
The time of each variant is that of its first error, so it says nothing about
its full state space.
