.. ===========================================================================
.. mutants_coverage.rst: mutant and coverage runs of the testbench
.. ===========================================================================

==========================================
Mutants and coverage of the top testbench
==========================================

1. First runs
=============

Coverage passed at both levels with every line and branch reached. The
partition passed its mutant bars, but the cluster caught only 22 of its 30
general mutants (26 are needed).

.. code-block:: text

   fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
   note: survivor 17 (all): rtl/ilb_crc32.v:48: '^(key & TERM[127:0])' stuck at 0
   note: survivor 107 (control): rtl/ilb_selector.v:328: u_selector.rotation[0] stuck at 0

The survivors came from four gaps in the testbench. The selector rule was
checked only where one pipe was eligible. BIST ran in one partition chosen by
the seed. The keys never isolated single bits of the flow hash, and no
lookup met the tag-0 ways that the table initialization leaves behind.

2. Tests added
==============

The table below lists each test that was added and the survivors that it
now catches.

==============================  ==========================================  ==================
test                            check                                       mutants caught
==============================  ==========================================  ==================
selector probes (``latency``,   16 idle lanes start a new flowlet in one    107, 99, 109
``partial_idle``,               cycle with held occupancies. The pipes
``pipe_stall``, ``same_set``,   must be a round of the eligible set from
``bist``)                       one start lane, and that start lane must
                                move on by one lane each cycle. Each pipe
                                is also placed at the edge of the eligible
                                set, so that a grant still pending after
                                the traffic shows.
hash bit pairs (``same_set``)   For every key bit, two keys of one flow     17, partition 9
                                that differ in that bit. For every bit of
                                ``crc[23:0]``, two flows that differ in
                                that bit alone.
tag-0 keys (``same_set``)       A key of tag 0 in a set fresh from          24, 26
                                initialization, then two more keys and the
                                first again within one tick.
BIST rounds (``bist``)          START in all eight partitions at once,      7, 27, 94, 108
                                first with a stopped pipe and then in
                                traffic. Between them the rounds inject a
                                fault into every memory number and into a
                                table memory of every partition.
sweep slot bound (``latency``,  A lane with room is held low at most once   110
``partial_idle``)               in 2,048 cycles at the reset tick length.
``NEW_HI``, ``EVICTIONS_HI``    Read as 0 after every test.                 none drawn
==============================  ==========================================  ==================

3. Results
==========

The results before and after are listed below. Runs used the default draw.

====================================  ==============  ==============
figure                                before          after
====================================  ==============  ==============
cluster mutants, all                  22 of 30        27 of 30
cluster mutants, control              14 of 20        20 of 20
partition mutants, all                27 of 30        28 of 30
partition mutants, control            18 of 20        18 of 20
cluster lines and branches            100%, 100%      not re-run
partition lines and branches          100%, 100%      not re-run
bench, all 12 runs                    9.7 s CPU       12.0 s CPU
====================================  ==============  ==============

4. Survivors left
=================

The survivors below were still open after the tests were added.

* Cluster 5 (``ilb_lane.v:221``, ``buffer_empty`` stuck at 1 in group 7,
  lane 1) is killed. The lane then reports idle with descriptors still
  buffered, and BIST leaves WAITING when the partition's other lane is empty;
  the ``bist`` run now holds one lane of every partition at a time on a
  stopped pipe and reads WAITING. The cluster's mutant run after that change
  (``signoff run signoff/ilb_cluster.toml --only
  lock,design,bench,coverage,mutants``) left survivors 11 and 31 only.
* Cluster 11 (``ilb_gather.v:153``, pin register enable without reset). It
  changes only ``pipe_bus`` while ``pipe_valid`` is low, and the datasheet
  gives no value for it there.
* Cluster 31 (``ilb_bist.v:106``, lost reset of the March element). Entering
  RUNNING always loads the first element, and outside RUNNING the element
  reaches no output, so it is taken as equivalent. That rests on this reading
  of the RTL alone, since sign-off's mutant check did not prove it equivalent.
* Partition 1 (``ilb_lane_buffer.v:310``, ``!pop_valid`` in ``empty``). A pop
  with all 64 entries free would pop an empty queue, and the top never does
  that.
* Partition 20 (``ilb_lane_lookup.v:183``, lost reset of ``stage2_sweep``).
  It is cleared in the second reset cycle, and every reset from the pins lasts
  longer than that.
* Partition 100 (first sweep set after reset). The datasheet does not say at
  which set the sweep starts.
* Partition 106 (``read_access`` also on writes) is killed since the
  datasheet gives ``cfg_read_data`` as 0 during the acknowledge of a write
  and the testbench checks it on every write; the mutant's write to ``GAP``
  returned 0x100. The partition's mutant run after that change (``signoff run
  signoff/ilb_port_group.toml --only lock,design,bench,coverage,mutants``)
  left survivors 1, 20 and 100 only.

Coverage passed again at both levels in the mutant runs after the last
change. The whole sign-off runs top-10 and 19, with the same testbench and
the same draw, left the same survivors: 11 and 31 at the cluster, 1, 20 and
100 at the partition. The bench holds ``scan_en`` at 0.

5. Tests for the last survivors
===============================

Two checks were added to the testbench for the five survivors of section 4.
The table below lists them with the mutants that they now catch. The other
three survivors change state that no port or register shows (section 6).

==========================  ==========================================  ==============
test                        check                                       mutants caught
==========================  ==========================================  ==============
bus after a core reset      From 16 cycles after ``rst_core_n`` falls   cluster 11
(core-side monitor, every   until ``lane_ready`` rises again, every
run)                        slot of ``pipe_bus`` must read 0. The core
                            reset clears every ``clk_core`` register,
                            the pin registers of the bus among them.
sweep order (``aging``)     ``TICK_SHIFT`` is written inside tick 1,    partition 100
                            so that from tick 2 on the tick count is
                            known by the cycle. In every lane two
                            flows of one set reach an age of 2^13
                            ticks 264 and 64 ticks before the sweep
                            visits that set, which clears both. The
                            second flow then returns and must take
                            way 0. A third flow takes way 1, a fourth
                            replaces way 0, and under a ``GAP`` of
                            6,000 the third flow must hit and the
                            second must start a new flowlet
                            (``NEW_LO``, ``EVICTIONS_LO`` and the
                            flowlet's pipe).
==========================  ==========================================  ==============

Mutant 11 leaves the pin registers of pipe 2, slot 2, out of the reset. Its
mutant run starts with every register at 1, and ``occupancy`` failed in cycle
17, as the bus still read all ones during the reset. A reset in traffic
(``reset_core``, ``reset_both``) leaves the last descriptor of that slot on
the bus in the same way.

Mutant 100 starts the sweep of lane 1 at set 16 instead of set 0, so every
set is visited 128 ticks sooner. The datasheet says that the sweep visits the
sets in set order, but not which set comes first after a reset. The test takes
the first visit to be set 0 when the tick count reaches 7, as the RTL does,
so it checks the RTL beyond the datasheet's wording. A margin of 64 ticks on
both sides of the visit covers the exact cycle, which the lane's traffic can
delay. The mutant's run of ``aging`` failed where the third flow of lanes 5,
11, 13 and 15 left the pipe of its flowlet.

Both levels were run with the commands below, with nothing else changed.

.. code-block:: text

   taskset -c 8-10 signoff run signoff/ilb_cluster.toml --only design,bench,coverage,mutants -j 3 --out build/h_mut_cluster
   taskset -c 8-10 signoff run signoff/ilb_port_group.toml --only design,bench,coverage,mutants -j 3 --out build/h_mut_partition

Their mutant items read as follows.

.. code-block:: text

   cluster    all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   cluster    control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   cluster    note: survivor 31 (all): rtl/ilb_bist.v:106: u_group2.lanes[0].u_lane.u_buffer.reset_n stuck at 1 ...
   partition  all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   partition  control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   partition  note: survivor 1 (all): rtl/ilb_lane_buffer.v:310: '!pop_valid' stuck at 1 ...
   partition  note: survivor 20 (all): rtl/ilb_lane_lookup.v:183: ... in the logic of lanes[1].u_lane.u_lookup.stage2_sweep

The results before (sign-off runs top-10 and 19) and after (the two runs
above) are listed in the following table. Both used the default draw.

====================================  ==============  ==============
figure                                before          after
====================================  ==============  ==============
cluster mutants, all                  28 of 30        29 of 30
cluster mutants, control              20 of 20        20 of 20
partition mutants, all                28 of 30        28 of 30
partition mutants, control            19 of 20        20 of 20
survivors, cluster                    11, 31          31
survivors, partition                  1, 20, 100      1, 20
coverage, both levels                 pass            pass
bench, all 12 runs                    7.6 s CPU       6.9 s CPU
``aging`` run                         23,772 cycles   24,046 cycles
====================================  ==============  ==============

The CPU times are the sum of the simulator's reports in the bench logs of
the cluster's mutant run before the change and of ``build/h_mut_cluster``.
The cluster run took 11 min 10 s (mutants 668 s) and the partition run
4 min 34 s (mutants 272 s), on three cores. Gate-level simulation was not
run with the new checks.

6. Survivors without an observable effect
=========================================

Each mutant below changes one register's next value, or its clock, in cycles
that the design's other logic ignores. The arguments rest on reading the RTL, since the
sign-off analysis did not prove them equivalent within its time limit.

6.1 Cluster 31, reset of the March element
------------------------------------------

The mutant keeps ``element`` of ``u_bist`` through a core reset. The reset
still returns ``state`` to IDLE, and ``element`` is loaded with the first
element (UP_W0) at the edge that enters RUNNING, which is reached only from
WAITING. Outside RUNNING the element sets ``read_address``, the pending write
address, pattern and inject bit, and ``read_value``, but every read and write
enable and both compare flags are then 0, because ``step_reads`` and
``step_writes`` include ``running``. Values taken from the old element at the
last WAITING edge reach ``read_address`` in the first RUNNING cycle and
``pattern``, ``inject_step`` and ``expected`` in the second, when the enables
and compare flags still carry the zeros of the WAITING cycles. From the third cycle on they follow the
loaded element. The memories, ``FAIL_MACRO``, ``FAIL``, ``DONE`` and every
other status bit therefore see the same values as in the design, and nothing
else reads the element.

6.2 Partition 1, pop term of the buffer's empty flag
----------------------------------------------------

The mutant drops ``!pop_valid`` from ``empty`` in ``ilb_lane_buffer``, so it
differs only in a cycle with a pop and all 64 entries free. ``free_count``
is 64 less the entries allocated and not yet popped, and an entry is
allocated in cycle *a*\ +1, pushed to the scheduler in *a*\ +5 and popped no
sooner than *a*\ +7. The partition's ports allow no pop of an empty queue
(section 7 of the datasheet), and the scheduler pops a queue only while its
count of pushes less pops is above 0, so every pop meets an allocated entry
and ``free_count`` of 63 or less. The scheduler's counts and the partition's
queues leave reset in the same cycle. The flag reaches only the BIST drain
condition, which is read in WAITING, after a register write and so after
every reset. No sequence at the cluster's pins can therefore make the
difference, and the partition is used only inside the cluster.

6.3 Partition 20, reset of the sweep flag of stage 2
----------------------------------------------------

The mutant loads ``stage2_sweep`` with ``sweep_take`` during reset as well.
``sweep_ready`` is cleared at the first reset edge, so ``sweep_take`` is 0
from then on, and the mutant can set ``stage2_sweep`` only for the one cycle
after that edge, while ``stage2_valid`` is 0. A reset of two cycles or more
clears ``stage3_sweep`` at the next edge. After a reset of one cycle the flag
moves on to ``stage3_sweep`` and ``stage4_sweep`` with the valid bits of
those stages at 0. Every use of ``stage4_sweep`` in the decision registers,
``write_pending`` and the eviction flag is gated by ``stage4_valid``, and the
decided word is loaded into ``write_word`` only through the gate opened by
``stage4_valid`` or ``reset_early_n`` low, which is high two cycles after a
one-cycle reset. No other register takes a different value, so the table,
the decisions and every port are as in the design.

6.4 Cluster 108, reset term of a queue gate
-------------------------------------------

Release 1.1 draws this mutant in the control logic. It holds the ``~reset_n``
term of ``queue_clock_enable`` in ``ilb_scheduler`` at 1, so the
``u_queue_gate`` of one queue group never closes. The argument rests on
``rtl/ilb_scheduler.v``, ``rtl/ilb_scheduler_queue.v`` and
``rtl/ilb_scheduler_pick.v``.

The gate of group *g* clocks ``count_before``, ``push_before`` and
``pop_before`` of the 16 queues of lanes 4·\ *g* to 4·\ *g* + 3, and nothing
else. The flag ``count_nonzero`` and the request, pop and slot registers are on
the ungated clock or behind ``u_pop_gate``. The design closes the gate in cycle
*t* only while ``reset_n`` is high and ``queue_active`` of the group is low in
*t* and in *t*\ −1. A low ``queue_active`` means that no ``push_match`` bit and
no ``request`` bit of the group is set. No queue of the group is popped then
either. ``own_match`` is registered as ``request_next & own_next`` beside
``request``, and the second round takes a lane for a pipe (``second_take``)
only where ``second_choice`` is set, which needs the same ``request`` bit.

The edge before the first closed cycle of a spell ends a cycle in which
``queue_active`` is low, so it loads both flags with 0 and ``count_before`` with
``count_now``. With both flags at 0, ``count_now`` equals ``count_before``, and
the pushes and pops of the group stay 0 through the spell. Every edge that the
mutant adds therefore loads each of the 144 flip-flops with the value that it
already holds. During a reset both enables are open and load the same reset
values, and ``queue_active_before`` resets to ones, so the first cycle after a
reset is open in both. The counts, the non-empty flags, the requests and every
port are as in the design in every cycle after the reset has acted. The only
difference is the clock power of those flip-flops while the group is idle.

The gating checker of the scheduler (``tests/gating/ilb_scheduler_gating.sv``)
makes the same comparison in simulation. In every closed cycle it compares the
three registers of each queue with the values that the mutant would load. In
the twelve runs of ``tests/gating/run_bench.sh`` on the RTL of release 1.1 the
four queue gates were closed in 482,040 cycles together, at least 2,027 in each
run and group, and no comparison failed.

7. Release 1.1 survivors
========================

Release 1.1's sign-off run (``runs/ilb_cluster_release_03.txt``) left
survivors 8 and 31 in the cluster's general draw and 108 in its control draw.
Survivor 31 is that of release 1.0 (section 6.1), and survivor 108 is argued in
section 6.4. Survivor 8 holds bit 29 of ``u_regs.bus_return[7].return_data1``
at 0. That register takes the register answer of ``u_group7`` beside the
partition, on its way to the reply.

7.1 Register map testbench
--------------------------

The testbench ``tests/extra/ilb_registers_tb.sv`` was added for survivor 8 as
the cluster's ``[[extra_bench]]``. It is written from the register map and the
register port of the interface datasheet (sections 6.2 to 6.6) and drives only
the cluster's ports. Both runs first check the reset values, and every access
checks the handshake (acknowledge within 16 ``clk_cfg`` cycles, read data
stable while ``cfg_ack`` is high and 0 for a write). The runs are listed below.

=======================  ===========================================================
run                      check
=======================  ===========================================================
``test=counters``        With ``GAP`` at 0 and a tick of one cycle no way stays live
``+seed=1``              for a later lookup, so every transfer is a new flowlet and
                         none evicts. Lanes 2·\ *g* and 2·\ *g* + 1 stop at
                         0x8AAA XOR (0x111·\ *g*) transfers and at its 16-bit
                         complement, so that each of bits 15:0 of each partition's
                         answer is set in one counter read and clear in the other.
                         Both halves of ``ACCEPTED`` and ``NEW`` of every lane and
                         of ``SENT`` of every pipe are compared with the transfers
                         and bus slots counted at the pins (524,280 in 42,192
                         cycles), and ``EVICTIONS`` with 0.
``test=registers``       ``SCRATCH``, ``GAP`` and ``TICK_SHIFT`` are written with all
``+seed=2``              ones, all zeros, alternating bits and one bit set and one
                         clear in each position of the field. Each write of
                         ``GAP`` or ``TICK_SHIFT`` is read back from the top and
                         from ``GAP_COPY`` or ``TICK_COPY`` of every partition.
                         ``LANE_ENABLE`` and the fields of ``BIST_CONTROL`` are
                         written and read in every partition, then a different
                         value in each partition is read back from all eight.
                         Writes to read-only and unlisted addresses are ignored.
                         Twelve BIST rounds inject memory (*r* + *g*) mod 12 in
                         group *g* in round *r*, and a last round injects nothing.
=======================  ===========================================================

``tests/extra/run_registers.sh`` builds the testbench and makes both runs, as
the unit benches do. It took 4.3 s of CPU for the two runs on this machine.
CI runs it and ``tests/extra/run_bad.sh`` among its unit benches, and ``make
test`` through the targets ``registers-bench`` and ``registers-bad``.

7.2 Reach of the register map
-----------------------------

The table below gives the registers that can set each bit of a partition's
answer, and the shortest run that sets it.

=========  ===============================================  =================================
bits       registers                                        shortest run that sets the bit
=========  ===============================================  =================================
12:0       ``GAP_COPY``, ``TICK_COPY``, ``LANE_ENABLE``,    one write
           ``BIST_CONTROL``, ``BIST_STATUS``, counters
15:13      low halves of the lane counters                  2^13 events on one lane
27:16      ``FAIL_MACRO`` in ``BIST_STATUS``, counters      one BIST with INJECT
31:28      low halves of the lane counters                  2^28 events on one lane
=========  ===============================================  =================================

Bit 29 is therefore set only by a low half of a counter of lane 14 or 15 that
has reached 2^29, or by a high half at 2^61. A lane makes at most one transfer
a cycle and each counter counts at most one event a cycle, so a read with that
bit set needs 2^29 cycles of traffic, 0.45 s at 1.2 GHz. The ``test=counters``
run of ``tests/extra/run_registers.sh`` simulated 51,915 cycles in 2.3 s, which
puts 2^29 cycles at about 6.6 hours. No run within the bench limit of 40 s can therefore tell survivor 8
from the design. It is a long-counter survivor, which the bars allow for, and
it stays listed. The same holds for bits 31:28 of every partition's answer.

7.3 Bad inputs
--------------

``tests/extra/run_bad.sh`` holds one bit of one partition's answer at 0 in a
copy of the RTL and runs the register map testbench on the copy. Its cases and
results are listed below.

=================  =========  ======================================================
case               expected   result
=================  =========  ======================================================
``group7_bit15``   fail       ``ACCEPTED_LO`` of lane 14 reads 0x0DDD, not 0x8DDD
``group0_bit22``   fail       ``BIST_STATUS`` of group 0 reads 0x0C after round 6,
                              not 0x40000C
``group7_bit29``   miss       passes, as section 7.2 predicts for survivor 8
=================  =========  ======================================================

7.4 Results
-----------

The cluster was run with the command below, with the register map testbench as
its only change.

.. code-block:: text

   taskset -c 8-10 signoff run signoff/ilb_cluster.toml --only design,bench,coverage,mutants -j 3 --out build/mut_cluster

Its mutant items read as follows.

.. code-block:: text

   all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   note: survivor 8 (all): rtl/ilb_regs.v:298: u_regs.bus_return[7].return_data1[29] stuck at 0 (Yosys's $dff, pin Q, bit 29 of 32)
   note: survivor 31 (all): rtl/ilb_bist.v:106: u_group2.lanes[0].u_lane.u_buffer.reset_n stuck at 1 as the condition of 'if (!reset_n) begin', in the logic of u_group2.u_bist.element
   note: survivor 108 (control): rtl/ilb_scheduler.v:273: '~reset_n' stuck at 1 in 'queue_active[group] | queue_active_before[group] | ~reset_n', in the logic of u_scheduler.queue_clock_enable

The results before (release 1.1's sign-off run) and after (``build/mut_cluster``)
are listed in the following table. Both used the default draw.

====================================  ==============  ==============
figure                                before          after
====================================  ==============  ==============
cluster mutants, all                  28 of 30        28 of 30
cluster mutants, control              19 of 20        19 of 20
survivors, cluster                    8, 31, 108      8, 31, 108
cluster lines and branches            100%, 100%      100%, 100%
runs in coverage and mutants          12              14
====================================  ==============  ==============

The run that ``mutants/mutants.csv`` gives for each caught mutant is a run of
``tb/ilb_tb.sv``, since the check records one run for each mutant. Each of the
53 drawn mutants was therefore run again on the register map testbench alone,
in the check's own build and with the plusargs of its ``.cmd`` files. The
table below counts the caught mutants of each draw, by sign-off, by the
testbench alone and by each of its runs. The testbench passes on every
survivor and on every mutant proved equivalent.

=========  ==========  ==========  ===================  ====================
draw       sign-off    testbench   ``test=counters``    ``test=registers``
=========  ==========  ==========  ===================  ====================
all        28          16          13                   9
control    19          10          8                    5
=========  ==========  ==========  ===================  ====================

With no mutant on, the two runs took 7.4 s of CPU in the mutant check's own
build, beside 12.3 s for the twelve runs of ``tb/ilb_tb.sv``, 19.7 s together.
The mutant check took 907 s on three cores, against 668 s for the run of
section 5 on the RTL of release 1.0. The partition's configuration was not changed, so its
mutant check was not run again. Gate-level simulation was not run with the new
testbench.
