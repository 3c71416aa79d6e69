.. ===========================================================================
.. specification.rst: Longspur-ILB design specification
.. ===========================================================================

==================================
Longspur-ILB design specification
==================================

1. Function
===========

Longspur-ILB balances the ingress traffic of one 12.8 Tb/s switch cluster across
its four packet pipelines. Sixteen lanes, one for each 800GbE port of eight port
groups, each deliver one 128-bit descriptor and its 128-bit flow key a cycle.
Each lane hashes the key, looks the flow up in its own flowlet table and decides
a pipe. A flow that was seen within the programmed gap keeps the pipe of its
flowlet, so that its packets stay in order. Any other packet starts a new
flowlet, which takes the pipe that a selector shared by all lanes has offered
its lane. The selector offers in turn the pipes whose load is within 3 of the
least, and it counts the grant of a lane that did not use its previous offer
only when the lane's report settles, four cycles after the offer (section 3.1).
A packer places up to four descriptors a cycle on each pipe's 512-bit bus. The
process is ASAP7 and the core clock is 1.2 GHz.

The block has two levels. The partition ``ilb_port_group`` serves one port
group with two lanes. It is hardened once and placed eight times
(``u_group0`` to ``u_group7``, west to east). The top ``ilb_cluster`` holds the
partitions, the selector, the packer, the register block, the reset
synchronizers and the clock root. Everything seen at the ports is specified in
the interface datasheet (``doc/interface.rst``); this document gives the
implementation and derives its sizes and margins.

The sizing parameter ``LANES`` is the number of lanes in a partition. It is 2,
the planned and highest value, which gives 16 descriptors a cycle and 96
memories.

The requirements planned about 290,000 cells for the cluster, from estimates
of 32,000 cells a partition and 35,000 in the top. Synthesis at ``LANES`` = 2,
the highest value, gives 16,907 standard cells a partition (run 15) and 49,800
in the top (run top-11). The planned size is therefore about 17,000 cells a
partition and 50,000 in the top as synthesized, about 186,000 for the cluster
(185,056 from runs 15 and top-11). As placed it is 21,249 cells a partition
(run 15) and 76,867 in the top (run top-11, 4,128 lane buffers included),
246,859 for the cluster. The partition comes to about half its estimate. Its
flowlet tables and descriptor entries are held in its 12 register files, which
are macros and not cells, so a lane is about 6,600 cells. The top exceeds its
estimate by 14,800 cells, and the gather alone, an AND-OR of 16 lane bits for
each of the 2,048 pipe-bus bits, comes to 28,246.

The cells of each unit are listed below against the estimates, as synthesized
and as placed (the final netlist, with scan, clock tree, repair and hold
buffers). Figures for the partition are from run 15 and for the top from run
top-11. Registers, clock gates and register files take the unit of their
hierarchical name, and every other cell takes the unit of the nearest register
that it feeds. Cells that feed only ports or partition pins, and the clock
tree, are counted apart. Register files and partitions are not counted.

=============================  =============  ===========  =======  ====================================================
unit                                estimate  synthesized   placed  reason
=============================  =============  ===========  =======  ====================================================
``lanes[*].u_lane.u_lookup``                        5,667    7,243  599 flip-flops a lane (key and descriptor input
                                                                    registers, in-flight set words), CRC-32 and compare
``lanes[*].u_lane.u_buffer``                        7,346    8,495  1,057 flip-flops a lane (next-entry and
                                                                    recycled-entry arrays, queue pointers, egress
                                                                    register); the entries are in two register files
``lanes[*].u_lane``, other                            267    1,085  lane clock gate, transfer stage and memory
                                                                    wrappers; tie cells at the register files' mask pins
``u_registers``                                     1,969    2,098  six 64-bit lane counters, snapshot and read data
``u_bist``                                          1,099    1,150  March sequencer and status of the 12 register files
``u_tick``                                            171      189  tick prescaler and counter
partition top level                                    86      178  reset stages, register bus, pop input registers
partition clock tree                                    0      206  clock tree buffers
partition ports only                                  302      604  inverters after QN outputs, output port buffers
partition, no load                                      0        1  scan-out tie cell
**partition, run 15**                 32,000       16,907   21,249  tables and entries in 12 register files, not cells
``u_gather``                                       28,246   46,506  AND-OR of 16 lane bits for each of 2,048 bits, with
                                                                    a middle and a pin flip-flop for each bit
``u_scheduler``                                     9,566   10,157  64 queue counts (16 lanes by 4 pipes), pop choice
``u_selector``                                      5,638    6,946  load, fill and charge of the offers
``u_regs``                                          3,258    4,197  register file, stages to and from each partition
``u_cfg_port``                                        589      663  register port handshake, held address and data
``u_reset``                                            39       53  synchronizers and reset pipeline
top level                                              28       71  28 lockup latches
top clock tree                                          0      858  clock tree buffers
top ports and partitions only                       2,436    7,416  inverters after QN outputs; the 4,128 lane buffers
**top, run top-11**                   35,000       49,800   76,867  the gather alone is 81% of the estimate
**cluster**                    about 290,000      185,056  246,859  eight partitions of run 15 and the top of top-11
=============================  =============  ===========  =======  ====================================================

The table comes from ``make cells-by-unit`` on the netlists of both runs.

2. Lane
=======

2.1 Pipeline
------------

A lane performs one lookup a cycle and never stalls inside. Its stages are
given below for a descriptor transferred in cycle *a*.

=======  ================================================================
cycle    stage
=======  ================================================================
a        transfer at the pins, input register loads at the end
a+1      CRC-32 of the key; descriptor written into the free buffer entry
         at the head of the free list
a+2      read address at the one table bank that holds the set
a+3      memory read (218 ps, 240 ps with its derate), data registered
a+4      tag compare of both ways, age check, forwarding, decision; the
         decision, the new set word and the port reports are registered
a+5      set word written back; entry linked onto its pipe's queue
=======  ================================================================

The read data is registered before the decision, so the memory's read time
stays out of the decision loop (section 11.3).

2.2 Forwarding
--------------

The memory is read at the end of cycle *a*\ +2 and returns the old word when a
word is written at the same edge. The lookups decided in cycles *a*\ +1,
*a*\ +2 and *a*\ +3 write at the ends of *a*\ +2, *a*\ +3 and *a*\ +4, so none of
their updates is in the read data. Each of the three in-flight set words is
held in a register with its set index. The decision takes the youngest
in-flight word of the same set in place of the registered read data. The
set-index compares are made one cycle ahead, so the loop from one decision to
the next lookup's forwarded word holds only the tag compare, the age check, the
way choice and the word build.

2.3 Table and replacement
-------------------------

The table of each lane holds 512 sets of two 32-bit entries in four
``fakeregfile_128x64`` banks. The set index selects the bank (its two low bits)
and the word. Entry fields, the hit rule and the replacement order are given in
the interface datasheet, section 4. The replacement order prefers a way of the
same tag, then an invalid way, then an expired way, and only then evicts a live
flowlet, which is counted. Two live flows fit in a set, so with random keys an
eviction becomes likely only when a lane holds several hundred live flows.

2.4 Time and aging
------------------

The tick counter runs on the partition's ungated clock, so it counts through
idle spells in which the lanes are gated off. A tick is 2^k cycles with *k* in
``TICK_SHIFT``. At the reset value of 8 a tick is 213 ns, the 14-bit time wraps
after 3.5 ms, and the largest gap (2^13 − 1 ticks) is 1.7 ms.

The aging sweep visits one set every 8 ticks, in set order from set 0 after
each core reset, and clears ways whose age is 2^13
or more. The margins are derived as follows. A full sweep takes 512 · 8 = 4,096
ticks. A way whose age reaches 2^13 is visited within 4,096 ticks plus the wait
for a free slot, which is at most 8 ticks because the lane then forces one. Its
age when cleared is therefore below 2^13 + 4,104, well below the wrap at 2^14,
so a valid way is never read with an aliased age. A way that is read is either
younger than 2^13, or older and not yet cleared; in both cases its true age is
below 2^14 and the hit rule (age at most ``GAP`` < 2^13) is exact.

The sweep enters the pipeline in a cycle whose first stage is empty, so it
needs no second read port and shares the in-flight registers with the lookups.
The forced slot costs one transfer in 2,048 cycles at the reset tick length,
which the throughput figure allows (section 11.1).

2.5 Table initialization
------------------------

After every core reset each lane writes zeros to all 128 words of its four
banks in parallel, which takes 128 cycles, while ``lane_ready`` stays low. The
register block waits for the same time before it serves a register access, so
that a lookup or an access never sees an uninitialized table.

2.6 Descriptor buffer
---------------------

The descriptor buffer holds 64 entries of 128 bits in two ``fakeregfile_64x64``
(bits 63:0 and 127:64). Free entries are kept in a FIFO of entry numbers. Used
entries are linked into four queues, one for each pipe, by a next-entry array
in flip-flops, with a head and tail for each queue. A flowlet's descriptors all
join one queue, so they stay in order, and a pipe without room holds back no
descriptor for another pipe.

In steady state a descriptor holds its entry from cycle *a*\ +1 to its pop in
cycle *a*\ +8, so a lane at full rate uses about 8 entries, and the rest absorbs
the imbalance between pipes. ``lane_ready`` falls when fewer free entries remain
than the transfers that can still arrive before it takes effect.

After each decision the lane reports which pipe's queue grew. When the top
commands a pop of a pipe's queue, the lane reads the head of that queue and
sends it, with its new-flowlet flag, three cycles after the command.

3. Top
======

3.1 Selector
------------

The selector keeps, for each pipe, the count of grants that are charged but
not yet in the reported occupancy. The load of a pipe is its occupancy plus
that count. The rule is stated in the interface datasheet, section 5.5: the
pipes within 3 of the least load are eligible, and the lanes, charged ones
first, are offered the eligible pipes in turn.

The rule is built around its one-cycle loop. The loop state is the count of
charged offers that each pipe received in the previous cycle. Everything else
in the load (occupancy, older charges, refunds, late charges and retirements)
is summed one cycle ahead and registered as pairwise differences between the
pipes, saturated to a few bits. In the loop each difference only has the two
counts added, its sign against 3 gives the eligible set, and the new counts
follow from the number of charged lanes and the size of the eligible set
(each eligible pipe gets the quotient, and the lowest ones the remainder). One
cycle later, outside the loop, each lane's place in the rotating order selects
its pipe, and the offers are registered and sent to the partitions.

An exact sequential fill, in which each lane takes the least-loaded pipe with
the offers before it counted, needs sixteen dependent minimum searches, or a
rank sum over sixteen elements of each pipe in the loop. Both were synthesized
and missed the 833 ps loop by 200 ps or more in LVT. The tolerance of 3 costs
little, because a pipe's occupancy is counted in descriptors and its bus takes
four a cycle.

The rule covers some failing cases of a plain fill. When sixteen idle lanes
start together with every load within 3 of the least, every pipe is eligible
and their offers go four to each pipe. When one lane is busy among idle lanes,
it is offered only pipes within 3 of the least load. A pipe that stops is not
eligible, so it receives no offers until the others reach its load.

Every offer to a charged lane is charged at once. The lane's report for that
offer arrives four cycles after the offer reaches it and settles the charge:
an unused charged offer is refunded, and a used uncharged offer is charged.
Each pending grant is retired when the packer sends its new-flowlet descriptor
and the pipe's reporting delay has passed.

The rule is not a least-loaded choice that counts every grant, and it does not
limit the offers to one pipe in a cycle. The lanes that start new flowlets after
an idle spell are uncharged, so their grants enter the loads only when their
reports settle. Until then the offers follow the loads without those grants.
When one pipe's load is 4 or more below the others', that pipe alone is eligible
and takes every new flowlet of those cycles, more than its bus can take. The
selector's unit bench shows this with occupancies of 0, 4, 4 and 4 and sixteen
lanes that start new flowlets in three cycles together: pipe 0 takes all 48, and
the last reaches its bus 21 cycles after its transfer. The latency run of the
testbench gives 24 cycles. Both stand in ``signoff/pending`` as misses of the
least-loaded rule and of the 18-cycle limit.

3.2 Scheduler
-------------

The scheduler keeps, for each lane and pipe, the number of descriptors waiting
in that lane's queue for that pipe. Push reports raise the counts and its own
pops lower them. A lane is popped at most once a cycle, because its buffer has
one read port, a pipe takes at most four lanes, its bus width, and an empty
queue is never popped. A pipe takes no lanes while its registered ready forbids
a word.

The pops of a cycle are chosen in two rounds. In the first, each pipe owns four
lanes by a mapping that rotates every cycle, and takes each owned lane that has
a descriptor waiting for it. In the second, each lane not yet taken asks for one
pipe that still has room and holds a descriptor of that lane, searching onwards
from the pipe that owned it, and each pipe takes up to its remaining room from
those lanes in a lane order that also rotates. Every lane owns every pipe 16
times in 64 cycles and never waits more than 7 cycles for it, so no queue
starves. A descriptor transferred in cycle *a* can first be popped in cycle
*a*\ +6, and a pop reaches the bus six cycles later. Its lane's first turn with
its pipe comes within 6 cycles of that earliest pop, and turn *n*\ +1 within 6 +
4\ *n*. With *n* descriptors ahead of it in its queue, it therefore reaches the
bus within 18 + 4\ *n* cycles of its transfer while the pipe is ready, the bound
of interface datasheet section 5.3. Of the 64 buffer entries at most 63 hold
descriptors ahead of it, which gives 270 cycles at most. Each pop reserves the
next slot of that pipe's bus word, the first round's lanes first.

A search in which the four pipes choose one after another needs about 1.6 ns
at the slow corner, twice the cycle. The two rounds fit in one cycle and give a
matching that is nearly as full: at full load with the pipes evenly used every
descriptor leaves without waiting, and at 90% random load the mean wait rises
from 3.1 to 4.1 cycles in a cycle model. The counts, the selection and the
update form a one-cycle loop that is kept beside the scheduler's input
registers, with the non-empty flags held in flip-flops.

3.3 Gather
----------

Each lane returns its popped descriptor at a fixed time, and the gather places
it in the reserved slot. For each output bit the gather is an AND-OR of sixteen
lane bits, built as a western and an eastern half that meet in a register at
the middle of the die. A second register, one flip-flop per output bit, stands
next to each pin, because only 268 ps of the cycle remain inside the block at
the pipe pins.

3.4 Register block
------------------

The register port is a four-phase handshake on ``clk_cfg``. The request is
registered, synchronized into ``clk_core`` and qualifies the held address and
data. The acknowledge returns through a synchronizer, and the read data is
loaded into ``clk_cfg`` flip-flops when it arrives. The handshake flip-flops on
both sides of the crossing are reset by ``rst_cfg_n`` (synchronized into
``clk_core`` for the core side). A core reset alone therefore never cuts an
acknowledge short, and an access that a core reset interrupts is issued again
after the initialization (interface datasheet, section 6.3).

The register file sits in the ``clk_core`` domain and reaches the partitions
over a pipelined register bus with a select line for each partition. Each
partition keeps its own copy of ``GAP`` and ``TICK_SHIFT``, its lane enables,
its counters and its BIST control.

3.5 Memory BIST
---------------

A register write requests BIST in one partition. The partition holds its lanes
not ready and waits until its pipelines and queues are empty, so that no
descriptor or pending grant is lost, then runs March C− on its twelve memories
through the wrappers' multiplexers. The test leaves zeros in every table word.

4. Resets
=========

Each reset is asynchronous at the top's pins and enters its domain through a
three-stage synchronizer of plain flip-flops, because no ASAP7 scan flip-flop
has an asynchronous reset. All other flip-flops that need a reset use a
synchronous one.

The synchronized core reset reaches the eight partitions through a register
pipeline of equal depth, and the top's own logic through the same depth, so
that every part leaves reset in the same cycle. Inside a partition it is
registered twice more: the first stage feeds the clock-gate enables and the
second resets the flip-flops.

The minimum lengths are derived as follows. A pulse must be sampled by the
first synchronizer stage at least once, which needs one period plus the setup
and hold window; two periods cover it, and the datasheet asks for 8
``clk_core`` cycles to leave margin for the clock-gate stage. Once sampled, the
reset stays asserted in every register for at least one cycle, which clears
every pipeline because all resets are synchronous. ``rst_cfg_n`` must be seen
in both domains. Its minimum of 4 ``clk_cfg`` cycles (16 ns) spans 19
``clk_core`` cycles. No handshake needs a longer reset, because the core side
of the register port is reset with the ``clk_cfg`` side and an interrupted core
access is re-issued.

A reset of one domain alone has the effects below.

================  =====================================================================
reset             effect
================  =====================================================================
``rst_core_n``    lanes not ready, queues and tables cleared, selector and scheduler
                  cleared, registers back to their reset values; tables initialized
                  again; the register port keeps its handshake and re-issues an
                  interrupted access
``rst_cfg_n``     register port handshake cleared on both sides; traffic and
                  registers are not affected
================  =====================================================================

5. Clock gating
===============

Port groups are often idle, so clock gating follows the hierarchy: one gate at
each partition's root, one for each lane, and gates for the pipeline stages by
their valid bits. In the top the gather's middle and pin registers are gated by
the valid bits of their word. Release 1.1 adds a gate for the input registers
of each lane, and gates for the scheduler, selector and register state by unit.
Every gate is an ``ICGx1_ASAP7_75t_R`` behind the wrapper ``ilb_clock_gate``,
with its test enable on ``scan_en``. The memories are enabled only on access.

The root, lane, stage and gather gates hold data registers whose value is used
only under a valid bit. The gates added in release 1.1 may be closed only in a
cycle in which no register behind them would load a new value. Their registers
then hold the values of the ungated clock, and nothing at the ports moves by a
cycle.

5.1 Partition
-------------

The gates of a partition are listed below with the enable seen in cycle *t*,
whose closing edge the gate passes. All but the root gate stand in each lane
(``lanes[*].u_lane``, the stage and input gates in ``u_lookup`` and the egress
gate in ``u_buffer``). The root and input gates hang from ``clk_core``, the lane
gates from the root gate, and the stage and egress gates from the lane gate.

==========================  ============================================  ==============================================
gate                        registers                                     enable in cycle *t*
==========================  ============================================  ==============================================
``u_root_gate``             ``u_registers``, ``u_bist`` and the lanes'    ``root_clock_enable``, ``access_valid`` or a
                            gates (one a partition)                       ``pop_valid`` bit
``u_lane_gate``             the lane's table banks, buffer state and      ``lane_clock_enable`` or the lane's
                            stage gates                                   ``pop_valid``
``u_stage2_gate``           ``stage2_set``, ``stage2_tag``,               ``input_valid`` or ``sweep_ready``
                            ``stage2_entry``
``u_stage3_gate``           ``stage3_set``, ``stage3_tag``,               ``stage2_valid``
                            ``stage3_entry``
``u_stage4_gate``           ``stage4_set``, ``stage4_tag``,               ``stage3_valid``
                            ``stage4_entry``, ``stage4_word``,
                            ``stage4_forward``
``u_decide_gate``           ``decision_pipe_reg``,                        ``stage4_valid`` or ``reset_early_n`` low
                            ``decision_entry_reg``, ``write_set``,
                            ``write_word``
``u_written_gate``          ``written_set``, ``written_word``             ``write_valid``
``u_egress_gate``           ``egress_descriptor``,                        ``egress_enable``
                            ``egress_new_flowlet``
``u_input_gate`` (1.1)      ``input_key``, ``input_descriptor``           ``lane_valid`` and ``lane_ready_reg``
==========================  ============================================  ==============================================

``root_clock_enable``, ``lane_clock_enable`` and ``egress_enable`` are
flip-flops on the ungated clock that hold the work of the next cycle.
``root_clock_enable`` loads ``group_work`` or the ``lane_work`` of either lane,
``lane_clock_enable`` loads its lane's ``lane_work``, and ``egress_enable``
loads ``pop_valid`` or ``reset_early_n`` low. ``group_work`` is
``access_valid``, ``bist_busy`` or the first reset stage (``reset_stage1``,
named ``reset_early_n`` in the lanes) low. ``lane_work`` is any of the
following:

* ``group_work`` or ``reset_early_n`` low
* a transfer at the pins, or one still in ``transfer_stage`` (four cycles)
* the lookup busy (``input_valid``, ``sweep_ready``, ``sweep_due``, a stage
  valid bit, ``write_valid`` or ``written_valid``)
* ``init_done`` low
* ``pop_valid``

A pop command held in the pop input register in cycle *t* therefore opens the
root and lane gates in *t* for the buffer read, the queue head and the free
list, and through ``lane_work`` in *t*\ +1 for the egress register, whatever the
lane did before. For a descriptor transferred in cycle *a* these are *a*\ +8 and
*a*\ +9 (section 8). The initialization counter (``init_address``,
``init_finished``) runs on the ungated clock, and ``init_done`` low holds the
gates open through the 128 writes after each core reset (section 2.5). A sweep
visit opens the lane gate a cycle ahead through ``sweep_due`` and
``sweep_ready``.

Of the 693 flip-flops of a partition (counted in the RTL) 181 stay on the
ungated clock. They are the reset stages, ``standing_grant`` (section 12,
rule 3), the pop and register bus input registers, ``root_clock_enable``, the
tick counter (section 2.4), and 42 control flip-flops in each lane for ready,
valid bits, initialization, sweep, transfer stages and enables.

The input registers load at the end of the transfer cycle, so their gate takes
its enable from the pins in that cycle. A registered enable would lose the first
transfer of an idle lane, and ``lane_valid`` alone would load the registers
while ``lane_ready`` is low, which changes the registers though not the ports.
Each input gate hangs from the trunk beside ``u_root_gate``, because the root
and lane gates open only in the cycle after a transfer, and stands by its lane's
input registers. The gate is the registers' only load enable. With a load
condition of their own, ``lane_valid`` would select a mux at each of the 256
data inputs of a lane, behind the hold buffers of those inputs, and in the
first gated layout that path missed the 390 ps lane budget by 11.9 ps at SS.

5.2 Top
-------

The gates of the top are listed below with the enable seen in cycle *t*. Each
enable is formed in that cycle from flip-flops of the top and includes the
reset of its registers in the same cycle.

================================  ========  ======================================  ========================================  ======================  =======
gate (instances)                  flops     registers                               enable in cycle *t*                       reset, low opens        idle mW
================================  ========  ======================================  ========================================  ======================  =======
``u_scheduler.u_queue_gate`` (4)  144 each  ``u_queue`` of lanes 4\ *k* to          ``push_match`` or ``request`` of those    ``scheduler_reset_n``   1.15
                                            4\ *k*\ +3, all but ``count_nonzero``   lanes in *t* or *t*\ −1
``u_scheduler.u_pop_gate``        344       ``pop_*_reg``, ``first_count_reg``,     a ``request`` bit in *t* to *t*\ −4       ``scheduler_reset_n``   0.69
                                            ``slot_*_delay``
``u_selector.u_settle_gate``      332       ``pending``, ``charged_count_delay``,   ``report_used``, ``charged_reg``,         ``selector_reset_n``    0.66
                                            ``residue_*``, ``charged_reg``,         ``offer_charged``, ``delayed_charged``,
                                            ``offer_charged``,                      ``settle_charged_pipe`` or
                                            ``delayed_charged``, ``settle_*``,      ``sent_new_delay`` nonzero, or
                                            ``sent_new_delay[2]``                   ``settle_uncharged`` not all ones
``u_regs.u_count_gate``           256       ``sent_total``                          ``sent_count_in`` nonzero                 ``regs_reset_n``        0.51
``u_regs.u_access_gate``          333       ``gap``, ``tick_shift``, ``scratch``,   ``access_valid``, ``bus_waiting`` or      ``regs_reset_n``        0.67
                                            ``snapshot``, bus stages 0 and 1,       ``reply_out``
                                            return stages 2 and 3, ``expected``,
                                            ``answered``, ``reply_data_out``
``u_regs.u_stage_gate`` (8)       72 each   bus stage 2 and return stage 1 of one   ``access_valid`` or ``bus_waiting``       ``regs_reset_n``        1.15
                                            partition (``*_stage2``,
                                            ``return_*1``)
``u_cfg_port.u_command_gate``     131       ``command_*``, ``issue_*``,             ``request_synced``, ``pending``,          ``regs_reset_n`` or     0.26
                                            ``core_read_data``, ``wait_count``,     ``core_ack``, ``in_flight``,              ``handshake_reset_n``
                                            ``issued``                              ``issue_valid`` or not ``core_ready``
``u_cfg_port.u_held_gate``        77        ``held_*``, ``read_data_out``, on       ``request_in`` or ``request_held``        ``cfg_reset_n``         0.03
                                            ``clk_cfg``
================================  ========  ======================================  ========================================  ======================  =======

Every load is covered. A pop is made only from a queue whose ``request`` bit is
set, a request in *t* last moves ``slot_*_delay[3]`` at the end of *t*\ +4, and
a partition answers two cycles after its select, inside ``bus_waiting``. The
earlier cycles of the queue and pop enables come from 8 history flip-flops
(``queue_active_before``, ``pop_history``).

A lane is charged for the offer loaded at the end of cycle *t* when its report
in *t*\ −1 was a use (``charged_reg`` loads ``report_used``), and nothing else
makes it charged. The record of that offer runs through ``offer_charged``,
``delayed_charged`` and ``settle_*``, and its charge through
``charged_count_delay``. A used report in *t* is charged at the end of
*t*\ +1, refunded at the end of *t*\ +4 and settled in *t*\ +5 against the
offer's own report, when the record returns to its idle value. The report of an
unused charged offer needs no edge of its own. The settle gate's registers
change only with ``report_used``, the record and the sent counts, so the enable
taken from them stays high while a charged offer is in flight, whatever the
settle delay.

A lane that stops is worked through below. Lane 0 streams new flowlets as a
charged lane and makes its last transfer in cycle *a*, while the pipes are not
ready, so no descriptor reaches a bus. Its last use reaches ``report_used`` in
*u* = *a*\ +6. The offers charged by its earlier reports are refunded and
settled in the cycles before, inside the same span.

========  ================================================================  ==================================
cycle     lane 0 in the selector                                            enable term high
========  ================================================================  ==================================
*u*       last use in ``report_used``                                       ``report_used``
*u*\ +1   ``charged_reg``, so the offer loaded at the end of *u*\ +1 is     ``charged_reg``
          charged and ``pending`` takes its charge
*u*\ +2   ``offer_charged``, and the lane uses no more offers               ``offer_charged``
*u*\ +3   ``delayed_charged[1]``                                            ``delayed_charged``
*u*\ +4   ``delayed_charged[2]``, ``pending`` refunds the charge            ``delayed_charged``
          (``charged_count_delay[3]``), ``settle_*`` loaded
*u*\ +5   report of that offer with ``report_used`` low, so nothing is      ``settle_uncharged``,
          charged again, and ``settle_uncharged`` returns to one            ``settle_charged_pipe``
*u*\ +6   record idle, descriptors waiting for the pipes, ``pending``       none, gate closed
          holding the used charges
========  ================================================================  ==================================

When the pipes take the descriptors, ``sent_new_delay`` opens the gate again
for their retirement. With the pipes ready the lane's descriptors reach the
buses one a cycle until *u*\ +6, so ``sent_new_delay`` keeps the gate open through
*u*\ +8, when ``pending`` retires the last one.

Of the 3,283 flip-flops of the four top units (counted in the RTL) 658 stay
ungated. They are the synchronizers, the flip-flops that form the enables, and
the registers that load a pin or a report in the cycle of the load, whose enable
would arrive with the data after up to 600 ps of wire (``push_match``,
``request``, ``own_match``, ``ready_edge``, ``occupancy_pin_reg``,
``report_*``, ``sent_count_in``, ``sent_new_delay[1]``). The rotations and
offers stay as well (``lane_after_start``, ``pipe_start``, ``rotation``,
``offer_start``, ``offer_pipe``, ``delayed_pipe``), since gated they would
resume after an idle spell at another phase and the next pipes chosen would
differ. So do the registers of the top's two one-cycle loops (section 8):
``eligible_reg``, ``load_difference``, ``recent_difference`` and
``share_entry`` in the selector, and ``request``, ``own_match`` and the
non-empty flags (``count_nonzero``) in the scheduler. Each loop then runs on one
branch of the tree.

Each of the top's gates heads its unit's branch of the tree, so that the whole
branch stops. The queue, pop and settle gates stand in the middle of the band,
the count, access and command gates at the west end, and each stage gate beside
its partition.

5.3 Timing
----------

A gate sees the clock before its flip-flops by the tree below it, 129 to 136 ps
at SS and 78 ps at FF on the gates of run top-11 (flat timing). With 136 ps of
lead, 25 ps of uncertainty and 65 ps of gate setup (the kit's SS Liberty), an
enable must reach its gate 607 ps after the registers' mean arrival at SS. The
lane inputs reach the partition's pins by 390 ps (section 8), which leaves
217 ps for a path of about 70 ps (input buffer and AND). At FF the lane inputs
may change at the mean arrival, 78 ps after the gate's edge, and the gate's hold
is below zero, so hold has 70 ps of slack after the 8 ps uncertainty, before
the path's own delay. A gate placed deeper has less lead, which adds setup
margin and keeps hold positive. The top's enables are launched after the gate's
edge, so the lead covers their hold. The longest runs from ``bus_waiting`` at
the west end to the eastern stage gates, about 400 ps against the 607 ps.

The input gates change the partition's RTL, so the partition is synthesized and
laid out again, and the top is built on the new layout. The stage registers
already sit under three gates, and a branch under one gate does not set the
tree's depth. The partition's insertion delay must not exceed that of run 15
(200 ps at SS), because the one earlier layout with a deeper tree (236 ps) cost
the top 110 ps of setup (section 8). The top's tree step then sets each
partition's lead again (25 ps, in BUFx4 steps of about 43 ps). The layout of
release 1.1 (partition run 22) exceeds this, at 222 ps at SS and 142 ps at FF.
The top's own gates made its tree deeper as well (mean arrival 498 ps against
433 ps in run top-11), so the leads ended at 9.2 to 26.8 ps, and the top met
setup with the repair of ``runs/gating_closure.rst``.

The input registers capture the lane pins. In run top-11 the lane pins meet
hold at FF by 8.1 ps in sign-off by level, the top's worst hold at FF, and by
5.7 ps in flat timing, whose mean clock arrival is about 5 ps earlier
(``runs/flat_timing.rst``). Both figures are at the same pin, ``lane_key[2007]``
into ``u_group7``. The lane inputs meet setup at SS by 16.8 ps at the top and by
28.8 ps in the partition (run 15). A later clock at the input registers takes
hold at FF one for one, and an earlier clock takes setup at SS. The input
registers of each lane must therefore see the clock at most 3 ps after the
partition's mean arrival at FF and at most 8 ps before it at SS.

In the top, one-cycle paths cross between a unit's gated branch and its ungated
flip-flops, for example ``pending`` to ``load_difference``, ``request`` to
``pop_rank_reg``, ``count_before`` to ``request``, and scan hops such as
``slot_pipe_delay`` to ``push_match``. The worst setup path of flat timing in
run top-11, ``share_entry`` to ``eligible_reg`` at +7.2 ps at SS, is a loop
path and stays on one branch. In sign-off of the same run each endpoint of the
top other than the three worst of each check, which are lane and pipe inputs,
has at least 10.3 ps of setup at SS and 8.8 ps of hold at FF
(``runs/ilb_cluster_timing_11.txt``). The mean arrival of each gated branch must
therefore lie within 3 ps of that of its unit's ungated flip-flops, at SS and at
FF. That leaves these paths above the repair's margins of 3 ps of setup and 5 ps
of hold (section 8).

5.4 Reset, BIST and scan
------------------------

The registered enables of a partition take the first reset stage, so the root,
lane and egress gates open in the cycles in which the second stage resets the
flip-flops below them. The decision gate takes the first stage in its own cycle
and passes all but the last of those cycles, six or more with the minimum reset
of 8 cycles (section 4). The input gates have no reset term, because their
registers have no reset and ``lane_ready_reg`` is low through the reset, so no
transfer loads them.

The enables of the top are formed in the cycle that they gate, so each includes
the reset of its registers in that same cycle (table of section 5.2). For the
core units this is the final stage of the top's core reset pipeline. The command
gate also includes the synchronized register port reset
(``handshake_reset_n``) of ``issued`` and ``core_read_data``, and the held gate
includes ``cfg_reset_n`` for ``read_data_out``. The history flip-flops are set
to ones by the reset, so the pop gate stays open four cycles after it and the
registers without a reset flush as on the ungated clock. ``settle_uncharged``
resets to zero, which keeps the settle gate open until it loads its idle value
of ones.

The root and lane enables include BIST, a register access to the partition and
the sweep (section 5.1). BIST holds ``lane_ready`` low, which keeps the input
gates closed. ``scan_en`` high opens every gate for shift. In capture each gate
follows its enable, which comes from scan flip-flops and ``lane_valid``. The
history flip-flops join chains 4 to 6.

5.5 Verification
----------------

A checker bound into every RTL bench asserts, for each register behind a gate of
release 1.1, that its D input equals its output in each cycle in which the
gate's enable is low. The D input is the value that the register would load on
the ungated clock (``pending_next`` for ``pending``), not its next value, which a
closed gate holds in any case. The lane input registers, which have no load
condition of their own, are also compared in every cycle with a copy that loads
on the ungated clock when ``transfer`` is high. The checker's bad case drops one
enable term at a time (a history, a record term of the settle gate, a reset
term), or ties the input gate's enable high, and each copy must fail a bench
run. The selector's unit bench adds the stopped lane of section 5.2, with its
pipe ready and not ready.

The equivalence check compares the 1.0 RTL of each level, as the reference, with
the synthesized 1.1 netlist of that level, from a reset of 8 cycles, with
``scan_en`` at 0 and each library clock gate read as the load enable of its
flip-flops. The check of the 1.1 netlist against the 1.1 RTL (``make
equivalence``, ``make top-equivalence``) then closes the chain. A pass shows
that the gates of release 1.1 move nothing at the ports of either level.

5.6 Power
---------

The power limits count standard cells alone, from simulation activity, over the
cluster (the eight partitions and the top, as ``make power`` sums them). Power
with every lane idle is at most 15% of full load, and with four of the sixteen
lanes busy (lanes 0, 4, 8 and 12, the partial-load run) at most 40%. No memory
is enabled in a cycle in which it neither reads nor writes. At most 32% of the
cells are SLVT cells. The gating of release 1.1 aims at an idle figure of at
most 10% of full load for the cluster, within the limit of 15%.

The savings are estimates. A partition saves the 0.61 mW of its input registers
and about 0.2 mW of its 0.48 mW of clock tree buffers, 0.40 mW a lane (run 15).
In run top-10 the top's 3,295 ungated flip-flops drew 8.14 mW in the sequential
and clock groups, 2.5 µW each, and run top-11 reports no split by group. Each
flip-flop moved behind a gate is counted at 2.0 µW, as the trunk to the
partitions stays, and one on ``clk_cfg`` at a fifth of that. The 34 gates and
8 history flip-flops cost about 0.1 mW, counted at the top. Full-load power is
taken as unchanged. At partial load each queue group holds a busy lane and each
transfer is a new flowlet, so only the register gates (2.11 mW, with no register
access in the window) and the input gates of idle lanes save.

The estimates by level are given below in mW, with the share of the level's own
full-load power in parentheses. The figures of release 1.0 are those of run
top-11 and, for one partition, of run 15.

======================  =========  ==========  ==============  ==============  ==============
level                   full       idle, 1.0   idle, 1.1       partial, 1.0    partial, 1.1
======================  =========  ==========  ==============  ==============  ==============
partition, busy         15.0                                   8.63            8.23
partition, idle                    1.91        1.11            1.78            0.98
8 partitions            120.11     15.26       8.86 (7.4%)     41.60           36.80 (30.6%)
top                     63.40      11.23       6.20 (9.8%)     21.72           19.71 (31.1%)
cluster                 183.50     26.48       15.06 (8.2%)    63.33           56.51 (30.8%)
======================  =========  ==========  ==============  ==============  ==============

The idle target needs 8.1 mW of the 11.4 mW saved and rests on the input gates.
Without them the cluster would draw about 21.5 mW idle (11.7%). If a moved
flip-flop of the top saved only the 1.19 µW that an input register of a
partition draws, the cluster would draw 17.1 mW idle (9.3%). The lane port
buffers of the partitions and the top's lane buffers switch with the bench's
idle pins, and gating leaves them.

5.7 Changes planned after the freeze
------------------------------------

The gates of release 1.1 change the RTL of both levels after the freeze, so
both levels are synthesized and laid out again. The changes enter the table
of section 9 with the RTL, with the reasons below.

=====================  ==========================================================
change                 reason
=====================  ==========================================================
lane input gates       partition RTL, laid out again. In run 15 the 512 lane
                       input registers draw 0.61 of the 1.86 mW of an idle
                       partition (``runs/power.rst``), and the idle target of
                       release 1.1 (section 5.6) needs them
top unit gates         top RTL. In run top-10 3,295 of the top's flip-flops were
                       on the ungated clock, and its sequential and clock groups
                       drew 8.14 of its 8.82 mW idle (``runs/power.rst``)
=====================  ==========================================================

6. Test
=======

Every flip-flop is on a scan chain except the first stage of each synchronizer.
Each partition has four chains on ``clk_core``. At the top, chains 0 to 3 pass
through the eight partitions in turn. Where a chain leaves one partition for
the next it passes a lockup latch (``DLLx1_ASAP7_75t_R`` behind the wrapper
``ilb_lockup``, open while ``clk_core`` is low), 28 in all, so the next
partition captures half a cycle later whatever the two partitions' insertion
delays. The latches stand in the RTL (``gen_lockup_chain[c].gen_lockup_hop[h]``)
and the layout only places them. The top's own ``clk_core`` flip-flops form
chains 4 to 6 and its ``clk_cfg`` flip-flops chain 7. No chain crosses clocks.

``scan_en`` selects shift in every scan flip-flop and opens every clock gate.
The functional mode holds it at 0. In the shift mode it is a synchronous
input of ``clk_core``. The tester may change it from the rising edge of the
shift clock until half the 100 MHz shift period (5 ns) later, as it drives
``scan_in``, and every SE pin and test enable must have settled before the
next rising edge, on ``clk_cfg`` too, whose shift clock runs in phase. Both
levels and the flat cluster time this path at SS and FF. The layout builds the enable's tree by fanout and slew repair and
repairs its hold, and leaves its setup to the shift mode's timing.

7. Memories
===========

Every lane has four ``fakeregfile_128x64`` for its table and two
``fakeregfile_64x64`` for its buffer, so a partition has 12 macros and the
cluster 96. Each macro stands behind a wrapper module (``ilb_sram_128x64``,
``ilb_sram_64x64``) that owns its BIST multiplexer. A read enable is asserted
only in a cycle whose data is used, and a write enable only for a write. The
kit's models of these macros have wrong ports, so the project has its own
(``macros/``). The macros have a typical-corner Liberty only, so they are timed
with a 10% derate, and every figure that rests on them is an estimate.

8. Timing budgets
=================

The period is 833 ps, and 808 ps remain after 25 ps of setup uncertainty. The
budgets at the top's pins follow in the table below.

================  ============  ============  ===========================================
interface         outside       inside        consequence
================  ============  ============  ===========================================
lane              330 ps        478 ps        partition input register near its pins
pipe              540 ps        268 ps        flip-flop beside every pipe pin
register port     2,000 ps      1,975 ps      ``clk_cfg`` flip-flops at the west pins
================  ============  ============  ===========================================

Each lane port meets one buffer of the top in the lane strip (section 9),
which drives about 5 um of wire up to the partition's pin. The budget split
between the top and the partition is derived below for the slow corner.

==============================================  ========
part of a lane input's path                     SS
==============================================  ========
outside the cluster, to the top's lane pin      330 ps
lane buffer and wire to the partition pin       28 ps
partition clock ahead of the top's mean         up to 30 ps
outside the partition, rounded up               390 ps
inside the partition (808 ps less 390 ps)       418 ps
==============================================  ========

The SLVT buffer and its wire took 22 ps at SS in run top-11, where the lane
inputs met setup by 16.8 ps at SS and hold by 8.1 ps at FF. With RVT buffers
they took 32 ps, and the inputs of the two partitions whose flip-flops saw the
clock 17 to 18 ps before the top's mean missed by 7 ps (trial for run
top-11). The ``lane_ready`` outputs have BUFx3 buffers, which drive the 4 fF
port load.

The partition's synthesis and layout settings set the lane budget to 390 ps,
the value that sign-off times. At sign-off the released layout (run 22) meets
setup at SS by 9.2 ps, on a register bus input, and its lane inputs by
86.2 ps. Their hold at FF is met by 18.5 ps.

Every other partition port is flip-flop to flip-flop across the top. The
longest such path runs from the east partition to the middle of the die, about
450 um, which needs about 400 ps of buffered wire at the slow corner. The top
gets 600 ps of each such cycle and the partition keeps 208 ps between its pin
and its flip-flop. A first split of 650 and 158 ps left the partition's input
registers no window between setup and hold once the clock tree's variation was
counted (runs/02_port_register_hold.rst).

The tree builder takes each partition's insertion delay from its timing view,
yet the partitions' flip-flops saw the clock up to 80 ps before the top's mean
arrival on one partition layout and within 20 ps on another (trials for run
top-11). After the tree is built, the flow therefore measures each
partition's lead, the top's mean arrival at SS less the clock pin's arrival
and the view's insertion delay at the pin's slew, and puts BUFx4 buffers at
the clock pin, one at a time, while the lead exceeds 25 ps. Each buffer adds
about 43 ps. In a trial for run top-11 two partitions took one buffer each.
In run top-11 none needed one, and the leads lay between -4.7 and 20.8 ps at
SS after the tree. Routing and repair took them to 10.7 to 28.9 ps on the
final layout (flat timing), inside the 30 ps that flat timing allows.

Port budgets count from the register whose clock arrival is nearest the mean,
which the constraints choose in each timing session. Sign-off times one
corner a session, so it chooses that register at each corner alone, after
the parasitics are read. The flow's repair on the routed top loads SS and FF
together, where one register would serve both. A session of its own
therefore first chooses the FF register, and the repair sets every hold
constraint against it. The last setup rounds then time SS alone on the
committed constraints. The table below compares the flow's final slack, timed
one mode and corner a session (``make top-slack``), with sign-off's, both for
run top-11.

========  ======  ===============  ===============
mode      corner  setup (ps)       hold (ps)
========  ======  ===============  ===============
func      SS      6.4 / 8.4        21.8 / 21.9
func      TT      87.8 / 87.7      15.8 / 15.0
func      FF      134.0 / 133.3    9.4 / 8.1
shift     SS      277.0 / 282.1    21.8 / 21.9
shift     TT      424.8 / 426.6    15.8 / 15.0
shift     FF      506.9 / 506.4    9.4 / 8.1
========  ======  ===============  ===============

Each pair gives the flow's figure, then sign-off's. Where slack is tight
(setup at SS, hold at TT and FF), the flow reads within 2.0 ps of sign-off.
The repair's margins follow from that: 3 ps of setup covers the difference
and the fill that the final stage adds after the repair, and 5 ps of hold at
FF covers it and TT, where the flow does not repair.

By level the port budgets count from the top's own flip-flops, while flat
timing of the whole cluster also counts the partitions'. With the pipe inputs
padded for a launch 6 ps earlier than the committed constraints give, flat
timing read their hold at FF 9.5 ps below sign-off by level (run top-11a), so
the repair pads them for a launch 18 ps earlier, with 2.5 ps in hand, and then
repairs setup alone on the committed constraints.

Three one-cycle loops set the clock: the lane's decision and forwarding loop,
the selector's count and charge, and the scheduler's counts and pops. Each is
kept local, with its inputs registered beside it.

The latency from a lane's transfer to its pipe's bus is given in the table
below for a descriptor whose pipe has room.

=============  =============================================
cycle          stage
=============  =============================================
a to a+4       lane pipeline to the decision (section 2.1)
a+5            push report crosses to the scheduler
a+6            scheduler pops
a+7            pop command crosses to the partition
a+8, a+9       buffer read, partition output register
a+10           transport and western or eastern gather half
a+11           gather to the pin flip-flops
a+12           word on the pipe bus
=============  =============================================

The 12 cycles leave 6 cycles for waiting behind other lanes on a busy pipe
within the limit of 18. The selector does not keep that wait below 6 cycles
(section 3.1), and the latency run gives 24 cycles. A change of occupancy
reaches a decision 5 cycles later (pin register, selector register, count,
assignment and offer register, and the partition's grant register), against the
limit of 6.

9. Floorplan
============

The die is a rectangle. The eight partitions stand in a row near the south
edge, ``u_group0`` at the west, with plain channels under 12 um between them.
The lane pins stand on the south edge under their partitions' lane pins, in
port-group order and on the same layer (M3 or M5). Between the south core
edge and the partition row lies the lane strip, 16 rows (4.32 um) of the
top's standard cells. Its 14 lower rows hold one buffer for every lane port
(4,096 descriptor and key inputs, 16 ``lane_valid`` inputs and 16
``lane_ready`` outputs) under its pin, and its top two rows are the
partitions' halo. A partition's buffers take the 14 rows in turn in the order
of their pins, so that buffers of one row stand 14 pins apart, and each is
centred on its pin's column or moved east past a tap cell. The buffers are
placed and fixed by the floorplan script, before timing-driven placement,
which would take them out, and no repair touches them or their nets. The
strip was sized by pin access: about 20 pin ends lie in a micron of a
partition's edge, and 14 rows leave each row about 1.5 of them. Routed alone
before the die changed, the strip's 8,256 lane nets took 22,741 um of wire
and left no violation (trial for run top-11). The top's logic fills the band
north of the row: the scheduler and the selector at the middle, the gather
along the band, and the pin flip-flops along the north edge beside the pipe
pins, pipe 0 in the west quarter. The band carries the gather's east-west
wires on M2, M4 and M6. The gather joins its two halves' slot buses at the
middle register, and the output buses leave it again for the four quarters,
so up to 5,378 nets cross one vertical line of the band (counted on the
placed top of run top-02), not the 2,100 that a gather with one bus would
need. At 110 um the band overflowed in global routing (run top-02); the band
is 151.2 um tall (run top-04 routes globally without overflow). The selector
and scheduler stand 8 um clear of the partitions' north edge, where the
partitions' pins enter the band. The clock, reset, register port and test
pins are at the west end of the band. The register block is not held there:
its stages to and from each partition lie along the band by their partition
(run top-09), since fenced at the west end they drove 300 um of wire each and
crowded the fence's edge (run top-08).

The partition is taller than wide. Its outline is sized from its expected
placed area, 1.4 times the synthesized cell area plus the macros, so that the
placed partition (scan, clock tree, hold buffers and repair included) is at 63%
utilization, counted as cells, taps and macros over the core. Lane 0's macros
stand in columns along the west edge, mirrored so that their pins face east
into the logic, and lane 1's along the east edge with their pins facing west.
Every macro keeps a halo for the hold buffers at its pins. Each lane's data
flows from its south pins through the hash and the table to the buffer and on
to the north pins. The one partition layout is placed eight times in the same
orientation.

Partitions route signals up to M6 and the top up to M7. M8 and M9 carry power
only.

The RTL is frozen. The outlines that 63% placed utilization of the partition
and this floorplan give are listed below; from here on an RTL change needs a
reason from a report, a review finding or a failing test. The changes since
the freeze are listed below with their reasons.

=====================  ==========================================================
change                 reason
=====================  ==========================================================
lockup latches in the  sign-off of run top-08 found 28 partition scan inputs
top RTL (section 6)    that differed from the RTL and from the synthesized
                       netlist, because layout added the latches
lane strip (layout     sign-off's port buffer check wants a buffer at every
only, die 4.32 um      port of the level, and the lane ports met the
taller)                partitions' pins with no row of the top between
lane input gates       release 1.1 (section 5.7): the 512 lane input registers
(partition)            of an idle partition drew 0.61 of its 1.86 mW
                       (``runs/power.rst``)
top unit gates         release 1.1 (section 5.7): 3,295 of the top's flip-flops
                       on the ungated clock drew 8.14 of its 8.82 mW idle
                       (``runs/power.rst``)
no load mux behind     release 1.1: with a mux behind the gate, ``lane_valid``
the input gates        reached 256 data inputs through their hold buffers and
                       missed the lane budget by 11.9 ps at SS (first gated
                       layout, ``runs/gating_first_layout.rst``)
=====================  ==========================================================

===========  ======================  ============  ==============================
level        width x height          area          run
===========  ======================  ============  ==============================
partition    50.058 x 197.100 um     9,866 um2     17 (61.6% placed, 62.9% routed)
top (die)    418.554 x 354.780 um    148,495 um2   top-11 (band 151.2 um, strip 4.32 um)
===========  ======================  ============  ==============================

10. Power grid and IR drop
==========================

A partition's grid runs from the M1 rails to M6 straps, which are its supply
pins. The top adds M7 straps over the whole die, joined to the partitions' M6
straps by a macro grid, and an M8 and M9 mesh.

The lane strip has a grid of its own. The die grid's M5 straps would take a
sixth of the M3 and M5 columns that the lane nets use under the partitions,
and their phase steps 0.432 um from one partition to the next, so their parts
in the strip under the partitions are taken out with the vias that they
carry. The strip's M1 and M2 rails are fed instead by a column every 2.16 um
under each partition, VDD and VSS in turn, each placed by a query of the
lane pins on an M3 track and beside it an M5 track that no lane pin uses. A
column is one M3 track over the strip's height, with V2 to every rail of its
net and a via stack to the strip's M6 straps of its net, which meet the M7
straps. Rails fed only in the channels would drop about 2.5% across a
partition's width at full load. Bumps stand on a 50 um array
with VDD and VSS alternating. Each bump is modelled as its landing pad, with
source points on every M9 strap under the pad.

The static IR drop must stay under 3% per rail at 1.25 times full-load power,
which is 2.4% at full-load power. The drops of the two levels add, so the
partition is held to 0.4% from its pins and the top to 2.0% from the bumps.

For IR, a ``fakeregfile_128x64`` counts 1.2 mW and a ``fakeregfile_64x64``
0.8 mW at one access a cycle, scaled by the enable rate of the full-load
workload. At full load every lane reads one table bank and writes one each
cycle, so each table macro has an enable rate of one half and each buffer
macro of two (one write and one read), giving 2.4 mW of table macros and
3.2 mW of buffer macros for each lane, about 90 mW for the cluster.

11. Margins
===========

11.1 Throughput
---------------

At full load every lane offers a new flowlet every cycle. The sweep's forced
slot costs each lane one cycle in 2,048 at the reset tick length, so the rate
is at most 16 · (1 − 1/2048) = 15.99 descriptors a cycle, against a goal of
15.9. The selector keeps the pipes even, and the scheduler's per-pipe limit of
four matches the bus.

11.2 Buffer depth
-----------------

A descriptor waits in the buffer for at least 7 cycles. A pipe held not ready
fills the lanes' queues for it at up to one entry a cycle per lane, so a lane
with 64 entries holds about 55 cycles of traffic for a stopped pipe before
``lane_ready`` falls.

11.3 Decision loop
------------------

With the read data registered first, the decision loop starts at the
in-flight registers. It holds a 15-bit tag compare, a 14-bit age subtraction
and compare, the way choice and the 64-bit word multiplexer, about 20 gate
levels.

12. Protocol models
===================

The message protocol between the lanes, the selector and the scheduler, and
one lane's lookup pipeline, are checked with Murphi models at the smallest size
at which requests collide (``doc/models.rst``, ``make model``). Their findings
fixed the rules below, which the RTL follows.

1. The decision forwards the three in-flight words of the lookups decided in
   the three cycles before it, youngest first, matched by set index. A sweep
   forwards and registers its word exactly like a lookup. A memory that
   returned the new word on a same-edge read and write would need only two.
2. The selector keeps its own record of each offer's pipe and charged flag and
   settles from that record. ``grant_used_pipe`` has a meaning only while
   ``grant_used`` is high.
3. The partition's standing-grant register loads in every cycle, whatever the
   clock gating, so that a new flowlet always takes the offer of its decision
   cycle and the selector's charges match the uses.
4. ``grant_used`` and ``queue_push_valid`` load in every cycle and are low when
   no lookup was decided. A closed gate never holds them high.
5. When a pop empties a queue in the cycle in which a new entry is linked to
   it, the pop applies first and the new entry becomes the head.
6. A late charge reaches the pending count two cycles after the decision,
   before its descriptor can retire (twelve cycles at the earliest).
7. The selector's second phase assigns pipes to the same charged lanes that its
   first phase counted, from registers loaded with the counts.
8. Every sweep visit is decided within its interval of 8 ticks.
9. An entry is linked onto its queue no later than the cycle in which its push
   report reaches the scheduler's input register.

Each counterexample of a model variant is a bench scenario (``doc/models.rst``,
section 5).
