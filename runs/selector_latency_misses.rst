.. ===========================================================================
.. selector_latency_misses.rst: lane-to-pipe latency and the selector rule
.. ===========================================================================

==============================================
Lane-to-pipe latency with every pipe ready
==============================================

1. Runs
=======

The testbench's latency run ends with a phase in which every lane offers new
flowlets at 70% of its rate, every ``pipe_ready`` is high and no traffic is
held back. Before that phase the run let at most two new flowlets a cycle
into the cluster, so no pipe was offered more than its bus takes, and it gave
12 cycles. The RTL, the layouts and the other runs are those of release 1.1.

The figure of each latency run is listed below. Seed 2 is the run of
``design.json``, made by ``signoff run --only design,bench`` on commit
``6a0f8cc`` and again by ``make signoff`` on a fresh clone of ``9c2d59e``.
Seeds 3 and 4 were run with ``tests/gating/run_bench.sh``.

=====  ==========================  =========
seed   ``lane_to_pipe_cycles``     limit
=====  ==========================  =========
2      24                          18
3      25                          18
4      24                          18
=====  ==========================  =========

2. Cause
========

Every pipe within 3 of the least load is eligible, and the lanes are offered
the eligible pipes in turn with no limit on the offers to one pipe in a
cycle. A lane that did not use its last offer is uncharged, and its used
offer is counted only when its report settles, four cycles after the offer
reaches it. Lanes that start new flowlets together after an idle spell are
all uncharged, so for several cycles the offers follow loads that leave
their grants out.

The selector's unit bench shows the case with the occupancies 0, 4, 4 and 4,
every pipe draining four a cycle and sixteen idle lanes that start a new
flowlet in each of three cycles (``+case=burst``). The least-loaded fill
gives pipe 0 seven of the first sixteen and spreads the rest.

.. code-block:: text

   burst offer 197: loads 0 4 4 4, new flowlets 16 0 0 0, not a least-loaded fill
   burst offer 198: loads 16 4 4 4, new flowlets 16 0 0 0, not a least-loaded fill
   burst offer 199: loads 32 4 4 4, new flowlets 16 0 0 0, not a least-loaded fill
   burst: new flowlets by pipe 48 0 0 0, least-loaded misses 3 of 3 cycles, largest latency 21 cycles (at most 18)

The bench's checks were seen to pass on a copy whose model makes the
least-loaded fill itself (7, 3, 3, 3 and then four to each pipe, largest
latency 13 cycles) and to fail on a fill that is one flowlet off.

3. Bound that holds
===================

A checker bound into the unchanged testbench (``tests/latency``) holds each
descriptor to 18 + 4\ *n* cycles with every pipe ready, *n* being the earlier
descriptors of its lane for its pipe that are not yet on the bus when it is
transferred (specification section 3.2). It matches each bus descriptor to
its transfer by its contents. Every run passes it, and the bound is reached
with a margin of 0. The largest latencies with every pipe ready are listed
below.

==============  ================  ===========  ==============
run             largest latency   its *n*      largest *n*
==============  ================  ===========  ==============
full_load       53                13           14
latency         24                6            10
occupancy       258               64           64
partial_idle    15                0            11
==============  ================  ===========  ==============

A bound one cycle under the tightest descriptor fails the latency run
(``LATENCY FAIL: lane 11 pipe 2 descriptor of cycle 5334 took 18 cycles,
bound 17``), and so does a run in which the checker sees no descriptor
(``make latency-bad``).

4. Outcome
==========

Neither the 18-cycle limit nor the least-loaded rule is met, and both stand
in ``signoff/pending`` (``ilb_cluster:goals:bench_lane_to_pipe_cycles`` and
``selector_least_load``). The RTL was not changed. The offers are made before
the lanes' lookups decide, so no rule of standing offers gives the
least-loaded pipe for every set of lanes that use them. The lanes would have
to ask for a pipe after the lookup and wait for it, which changes the
partition's ports, its lookup pipeline and its forwarding, and both layouts.
The exact sequential fill inside the selector's loop missed the 833 ps cycle
by 200 ps or more (specification section 3.1).

Not run: adversarial traffic for the bound beyond the twelve bench runs, and
the burst case through the whole cluster, since the testbench is fixed. The
burst case's latency comes from the unit bench's model of the bus.
