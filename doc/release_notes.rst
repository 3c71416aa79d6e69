.. ===========================================================================
.. release_notes.rst: releases of the cluster
.. ===========================================================================

==========================
Longspur-ILB release notes
==========================

1. Release 1.1
==============

Release 1.1 gates the clock of the lane input registers in each partition and
of most registers of the top's scheduler, selector, register block and
register port, so that an idle cluster draws less power. Ports, registers and
cycle counts are those of release 1.0. It is built from commit ``ba118a9``,
which adds the sign-off record to ``621938b``, and both levels were signed
off with the testbench of the release (section 1.2). The later testbench's
latency run misses its limit, so the cluster's sign-off is now open (section
1.4). Its layouts are partition run 22 and top run top-22. Release
1.0 still builds from commit ``9b6412a`` and release 1.0.1 from ``3276bc0``.
The earlier sign-off record of release 1.1 (commit ``08695f5``, top run
top-19) passed sign-off at both levels but missed flat hold at FF and
full-load power, and is replaced by this one. The top's equivalence with
release 1.0 stays undecided (section 1.4).

1.1 Changes
-----------

The changes and their reasons are listed below. The plan is specification
section 5 with design review findings 24 to 31, and the run records are
``runs/gating_rtl_checks.rst``, ``runs/gating_first_layout.rst``,
``runs/gating_closure.rst`` and ``runs/release_equivalence.rst``.

===========================================  =============================================
change                                       reason
===========================================  =============================================
a gate on each lane's input registers,       the 512 input registers drew 0.61 of an idle
enabled by the transfer at the pins, and     partition's 1.86 mW; with a load mux behind
the only load enable of those registers      the gate, ``lane_valid`` missed the lane
                                             budget by 11.9 ps at SS
18 gates in the top's four units, with 8     3,295 flip-flops on the ungated clock drew
history flip-flops                           8.14 of the top's 8.82 mW idle
the partition's outline is kept frozen,      the gated netlist grew the derived outline by
and its flow closes the lane ports at        one site, and the flow's 360 ps budget let a
sign-off's 390 ps                            layout through that sign-off failed
one routed hold round in the partition's     routing used 9.3 ps of the 10 ps hold margin
route stage                                  and sign-off read 5.2 ps short at FF
gather and arbiter fences 10 um wider on     registers piled up along the fences' edges,
each side                                    and routing did not close there
the top's stitcher follows ``clk_cfg``       77 ``clk_cfg`` flip-flops behind the register
through clock gates                          port's held gate went into ``clk_core``
                                             chains
the pipe inputs padded for a flat launch     flat hold at FF missed by 3.8 ps at 18 ps
24 ps early
hold cells that the setup rounds sped up     flat hold at FF missed by 2.8 ps at
go one or two thresholds slower, where       ``pipe_occupancy[29]`` in run top-19
setup at SS allows
cells with 40 ps of setup at SS go one       setup repair left 35.1% of the top's cells
threshold slower (SLVT to LVT, then LVT to   SLVT against the 32% limit, and full-load
RVT) while the worst setup stays at 5 ps     power was 2.19% over release 1.0 in run
                                             top-19
gating checker, its bad copies, power by     verification and measurement of the gates
unit, the register map testbench and the
release comparison
===========================================  =============================================

1.2 Verdicts
------------

The verdicts of release 1.1 are listed below. The runs with ``--record`` are
those of one ``make signoff`` from a fresh clone of commit ``621938b`` with
an empty build folder and an empty ``HOME``, and both release runs read that
rebuild's build folder from commit ``ba118a9``, one after the other.

==================  =========================================  =========================================
level               sign-off with ``--record``                 ``signoff run --release``
==================  =========================================  =========================================
``ilb_port_group``  ``SIGNOFF PASS``, 28 passed                ``SIGNOFF PASS``, 29 passed, record 24
                                                               of 24, 427 s on cores 0 to 14
``ilb_cluster``     ``SIGNOFF PASS``, 29 passed                ``SIGNOFF PASS``, 30 passed, record 25
                                                               of 25, 3,462 s on cores 0 to 14
==================  =========================================  =========================================

Every own step of ``make signoff`` passed: the flow's slack, scan shift
through every chain, the four-state reset run, flat timing, the floorplan
checks, the SLVT share (partition 5.6%, top 11.2%, cluster 7.4%), power
(idle 8.97%, partial 32.33% of 186.37 mW), the hand-off views and their
checks, and the IR maps. The run took 1 h 30 min on 15 cores
(``runs/ilb_port_group_signoff_23.txt``, ``runs/ilb_cluster_signoff_07.txt``,
``runs/ilb_port_group_release_04.txt``, ``runs/ilb_cluster_release_04.txt``).
The top's design rule check ran the deck on 303 of the die's 1,512 windows
and left 807,665 markers in 14 rules that stock blocks break too unjudged, as
in release 1.0. The rebuild's final DEF files equal those of partition run 22
and run top-22 (SHA-256, first 16 digits ``7fd21099def62e0f`` and
``6ea681ed5d105037``).

1.3 Figures before and after
----------------------------

Power is that of ``make power`` (standard cells, with the nets that the
partitions drive, typical corner), whose method is that of release 1.0
(``runs/power.rst``). The figures of release 1.0 were measured again with the
scripts of release 1.1, which add the split by unit and leave the totals as
they were. Power by level is given below in mW.

===========================  ===========  ===========  ===========  ===========  ===========  ===========
level                        full 1.0     full 1.1     partial 1.0  partial 1.1  idle 1.0     idle 1.1
===========================  ===========  ===========  ===========  ===========  ===========  ===========
8 partitions                 120.11       119.79       41.60        38.66        15.26        10.37
top                          63.40        66.58        21.72        21.59        11.23        6.35
cluster                      183.50       186.37       63.33        60.25        26.48        16.72
share of full load           100%         100%         34.51%       32.33%       14.43%       8.97%
===========================  ===========  ===========  ===========  ===========  ===========  ===========

Full-load power is 1.56% over release 1.0, within the 2% allowed. The split
by unit comes from ``make power-units`` on the same layouts, which counts
each cell in the unit that ``scripts/cells_by_unit.py`` gives it. The top's
units are given below in mW, without the nets that the partitions drive
(1.00 and 1.56 mW at full load, 0.19 and 0.36 mW partial, none idle).

==============================  ===========  ===========  ===========  ===========  ===========  ===========
top unit                        full 1.0     full 1.1     partial 1.0  partial 1.1  idle 1.0     idle 1.1
==============================  ===========  ===========  ===========  ===========  ===========  ===========
``u_gather``                    42.30        47.09        9.23         10.70        0.32         0.22
``u_scheduler``                 4.12         4.91         2.37         2.57         2.08         0.75
``u_selector``                  2.28         2.56         1.34         1.40         1.50         1.12
``u_regs``                      1.66         0.47         1.63         0.43         1.62         0.04
``u_cfg_port``                  0.20         0.02         0.20         0.02         0.20         0.02
clock tree buffers              8.32         6.12         4.65         3.97         3.49         2.17
cells between ports and         3.43         3.77         2.05         2.08         1.95         1.97
partitions
the rest                        0.08         0.10         0.07         0.08         0.07         0.07
==============================  ===========  ===========  ===========  ===========  ===========  ===========

The gather, whose RTL did not change, draws 4.8 mW more at full load. Its
routed wire, summed over the nets that its cells drive in the final DEF
files, grew from 1,057 to 1,179 mm with its wider fence and new placement
(``runs/gating_closure.rst``, section 7).

A partition's units are given below in mW, for ``u_group0``, which is busy
in the partial window. Its lookup holds the input registers and their gates.

==============================  ===========  ===========  ===========  ===========  ===========  ===========
partition unit                  full 1.0     full 1.1     partial 1.0  partial 1.1  idle 1.0     idle 1.1
==============================  ===========  ===========  ===========  ===========  ===========  ===========
lanes, ``u_lookup``             4.59         4.57         2.77         2.63         1.27         0.87
lanes, ``u_buffer``             4.77         4.73         2.26         2.25         0.03         0.03
lanes, rest of ``u_lane``       0.87         0.87         0.42         0.41         0.02         0.02
``u_registers``                 0.72         0.72         0.70         0.70         0.01         0.01
``u_bist``, ``u_tick``          0.21         0.21         0.19         0.19         0.07         0.07
clock tree buffers              3.28         3.30         1.99         1.98         0.49         0.24
the rest                        0.18         0.20         0.10         0.11         0.06         0.06
==============================  ===========  ===========  ===========  ===========  ===========  ===========

The clock network as the power report groups it (clock buffers and clock
gates) draws, for the top, 8.57, 4.74 and 3.52 mW in release 1.0 and 6.79,
4.27 and 2.22 mW in release 1.1 at full, partial and idle load, and for a
partition 3.50, 2.13 (busy) and 0.49 mW against 3.54, 2.13 and 0.24 mW.

Cell counts and areas by level are given below. Cells are standard cells of
the final netlists, without taps and fillers, and cell area is sign-off's
figure. The threshold swaps of run top-22 keep each cell's footprint, so the
top's count and area are those of run top-19.

=====================  ==============  ==============  ================  ================
level                  cells 1.0       cells 1.1       cell area 1.0     cell area 1.1
=====================  ==============  ==============  ================  ================
partition              21,249          20,858          2,807.4 um2       2,774.3 um2
top                    76,867          78,941          8,535.0 um2       8,806.7 um2
cluster                246,859         245,805
=====================  ==============  ==============  ================  ================

The outlines did not change: 50.058 x 197.100 um for the partition and
418.554 x 354.780 um for the die. The synthesized netlists hold 16,100
partition cells (16,907 in release 1.0) and 50,758 top cells (49,800).

Slack by level is sign-off's, flat slack comes from ``make flat-timing``, in
ps, setup / hold, and is given below.

=======================  ===========================  ===========================
timing                   1.0                          1.1
=======================  ===========================  ===========================
partition func SS        +14.8 / +29.3                +9.2 / +14.9
partition func TT        +74.0 / +17.4                +67.7 / +10.6
partition func FF        +105.0 / +7.5                +97.0 / +7.2
partition shift SS       +3,617.1 / +29.3             +3,588.0 / +14.9
top func SS              +8.4 / +21.9                 +5.3 / +15.7
top func TT              +87.7 / +15.0                +85.4 / +10.9
top func FF              +133.3 / +8.1                +125.4 / +5.9
top shift SS / TT / FF   +282.1 / +426.6 / +506.4     +294.6 / +431.4 / +509.5
                         setup                        setup
flat func SS             +7.2 / +21.9                 +5.0 / +16.6
flat func FF             +138.6 / +5.2                +131.3 / +1.9
flat shift SS            +290.3 / +21.9               +302.9 / +16.6
flat shift FF            +511.6 / +5.2                +515.2 / +1.9
=======================  ===========================  ===========================

The mutants and coverage of sign-off are given below. The cluster's figures
of release 1.1 are those of the design's own testbench alone, which binds at
a release. The register map testbench, the cluster's extra bench, catches no
further mutant of the draw (``runs/mutants_coverage.rst``, section 7).

=============================  ===========================  ===========================
figure                         1.0                          1.1
=============================  ===========================  ===========================
partition mutants, all         28 of 30                     28 of 30 (survivors 1, 20)
partition mutants, control     20 of 20                     20 of 20
partition lines, branches      100%, 100%                   100% (396), 100% (193)
cluster mutants, all           29 of 30                     28 of 30 (survivors 8, 31)
cluster mutants, control       20 of 20                     19 of 20 (survivor 108)
cluster lines, branches        100%, 100%                   100% (1,036), 100% (386)
=============================  ===========================  ===========================

The testbench of the release gives release 1.0's figures at both levels:
15.969 descriptors a cycle at full load, 12 cycles from lane to pipe and 5
from an occupancy change to the choice of a new flowlet.

1.4 Open items
--------------

The testbench's latency run now ends with a phase in which every lane offers
new flowlets at 70% of its rate with every pipe ready and nothing held back.
It gives 24 cycles from lane to pipe against the limit of 18 (25 and 24 with
seeds 3 and 4). The selector offers the pipes within 3 of the least load in
turn, with no limit on the offers to one pipe in a cycle, and counts the
grant of an uncharged lane only when its report settles. Its choice is
therefore not the least-loaded pipe counting every pending grant. With
occupancies of 0, 4, 4 and 4 and sixteen idle lanes that start new flowlets
in three cycles, pipe 0 takes all 48, and the last reaches its bus after 21
cycles (selector unit bench). With every pipe ready a descriptor still
reaches its bus within 18 + 4\ *n* cycles, *n* being the earlier descriptors
of its lane for its pipe (interface datasheet section 5.3). Both misses stand
in ``signoff/pending``, and the cluster's sign-off with this testbench is
``SIGNOFF OPEN`` (``runs/selector_latency_misses.rst``).

The top's comparison with release 1.0 is undecided and stands in
``signoff/pending``. The partition is proved equal to release 1.0 with the
clock gates read as load enables. At the top, on the netlist of run top-19,
the check ends without an answer, and by unit the register port is proved
while the scheduler and selector end without an answer, also with hints for
their gate conditions. The register block differs only when a partition
answers outside its window, and three properties proved on the 1.1 RTL show
that the partitions, the register port and the reset tree never do so.
Inside that window its comparison ends without an answer. In place of a
proof for the top, the gating checker compares every register behind the
top's gates with its ungated next value in all twelve runs of the
testbench, and a copy of the RTL with any one enable term missing fails it
(``runs/gating_rtl_checks.rst``, ``runs/release_equivalence.rst``).

Three mutants of the cluster and two of the partition survive. Survivor 8
holds bit 29 of ``u_group7``'s read answer at 0. No register of the map
sets that bit before a lane counter has counted 2^29 events, which no short
bench reaches. Survivor 108 holds a scheduler queue gate open, and each edge
that it adds loads the registers with the values that they hold, so only
power shows it. Survivors 31, 1 and 20 are those of release 1.0. The
arguments are in ``runs/mutants_coverage.rst`` (section 6). The items of
release 1.0 (section 4) stand, but for the idle ratio, which is now 8.97%.


2. Release 1.0.1
================

Release 1.0.1 times the scan enable in the shift mode and corrects the
documents against the release runs. Its RTL and both layouts are those of
release 1.0 (partition run 15, top run top-11). It is built from commit
``3276bc0``, which adds the sign-off record to ``ff63ded``. The rebuild of
``ff63ded`` from an empty build folder gave the same final DEF,
netlist and SPEF files as release 1.0 (SHA-256, first 16 digits: top
``ba218d4fe73f28c1``, ``df34fba0ca981c9d``, ``9726a207ee71121b``; partition
``1f144b94e4d2d327``, ``07f39a728a562fbc``, ``921339033bbe766b``). Release
1.0 still builds from commit ``9b6412a``.

2.1 Changes
-----------

The changes and their reasons are listed below. The run record is
``runs/top_05_scan_enable.rst``.

===========================================  =============================================
change                                       reason
===========================================  =============================================
both shift SDCs give ``scan_en`` the scan    no run timed the enable's tree to the SE pins
inputs' 5 ns budget instead of holding it    and test enables, so the tester had to stop
at 1                                         the clocks to switch it
the top bounds ``scan_en``'s paths into the  they cross from ``clk_core``, and sign-off's
``clk_cfg`` flip-flops at one shift period   crossing audit wants a bound on every crossing
the top's sign-off reads partition views     the top's shift mode times ``scan_en`` into
with ``scan_en``'s arcs, and both levels'    the partitions, and the chip times it through
hand-off Liberty models carry them           the hand-off views
the layout keeps the functional views        a top built on the new views placed otherwise
                                             and missed flat hold at FF by 3.2 ps (trial
                                             top-12a)
flat timing reports the ``scan_en`` paths    the settle time is measured flat, and a shift
and their settle time, and fails where the   SDC that holds ``scan_en`` again must fail
shift mode does not time them
integration notes, section 7.1               the tester's rule and the settle time
documents against the release runs           figures that named older runs or stages
===========================================  =============================================

2.2 Verdicts
------------

The verdicts of release 1.0.1 are listed below. The runs with ``--record`` are
those of one ``make signoff`` from a fresh clone of commit ``ff63ded`` with an
empty build folder and an empty ``HOME``, and both release runs read that
rebuild's build folder.

==================  =========================================  =========================================
level               sign-off with ``--record``                 ``signoff run --release``
==================  =========================================  =========================================
``ilb_port_group``  ``SIGNOFF PASS``, 28 passed                ``SIGNOFF PASS``, 29 passed, record 24
                                                               of 24, 619 s on cores 0 to 7
``ilb_cluster``     ``SIGNOFF PASS``, 29 passed                ``SIGNOFF PASS``, 30 passed, record 25
                                                               of 25, 3,888 s on cores 0 to 7
==================  =========================================  =========================================

The own steps of ``make signoff`` all passed: the flow's slack, scan shift
through every chain, the four-state reset run, flat timing with its bad
inputs, the floorplan checks, the SLVT share, power (idle 14.43%, partial
34.51% of 183.50 mW, as in release 1.0), the hand-off views and their checks,
and the IR maps. The run took 1 h 16 min on 15 cores
(``runs/ilb_port_group_signoff_21.txt``, ``runs/ilb_cluster_signoff_05.txt``,
``runs/ilb_port_group_release_02.txt``, ``runs/ilb_cluster_release_02.txt``).
The top's design rule check ran the deck on 303 of the die's 1,512 windows
and left 790,206 markers in 14 rules that stock blocks break too unjudged, as
in release 1.0. A local run of the test command on a fresh clone of
``ff63ded`` with an empty ``HOME`` passed all 18 steps in 1,838 s on 7 cores.

2.3 Figures before and after
----------------------------

The figures that changed are listed below, in ps, at SS unless named. Every
other figure of the layouts is that of release 1.0. Slack by level is
sign-off's, flat slack comes from ``make flat-timing``.

====================================  ===================  ===================
figure                                1.0                  1.0.1
====================================  ===================  ===================
``scan_en`` paths, setup / hold       not timed            partition +3,617.1
                                                           / +89.6, top
                                                           +2,155.8 / +105.5,
                                                           flat +2,115.9 /
                                                           +88.7
``scan_en`` paths at FF               not timed            partition +4,310.9
                                                           / +44.3, top
                                                           +3,607.6 / +52.5,
                                                           flat +3,592.7 /
                                                           +46.8
``scan_en`` settle, pin to last SE    not measured         2,720.6 (flat), FF
pin                                                        1,302.0
partition shift setup, worst          +4,785.0             +3,617.1
                                      (``scan_in[1]``)     (``scan_en``)
top shift setup, SS / TT / FF         +282.1 / +426.6 /    unchanged, at the
                                      +506.4               ``rst_core_n``
                                                           bound
flat shift setup / hold, SS and FF    +290.3 / +21.9,      unchanged
                                      +511.6 / +5.2
timed endpoints, partition sign-off   18,304               22,256
====================================  ===================  ===================

3. Release 1.0
==============

Release 1.0 hands over the cluster ``ilb_cluster`` with its partition
``ilb_port_group``, both built from commit ``9b6412a``. The layouts are
those of partition run 15 and top run top-11, rebuilt from an empty build
folder on a fresh clone (``runs/signoff_clean_01.rst``).

The release contains the items below.

=======================  =====================================================
item                     where
=======================  =====================================================
RTL and testbench        ``rtl/``, ``tb/``, ``tests/``, ``model/``
constraints by mode      ``constraints/``, functional and shift, both levels
flow                     ``flow/``, ``tools/``, ``Makefile``, one script a stage
sign-off configuration   ``signoff/``, with the specification's limits
hand-off views           ``make handoff``: GDS, LEF, Liberty (SS, TT, FF),
                         netlist, SPEF a corner and SDC a mode and corner, for
                         both levels, in ``build/handoff``
documents                ``doc/``: specification, interface, integration notes
run records              ``runs/``
=======================  =====================================================

3.1 Verdicts
------------

The sign-off command's verdicts on the release are listed below. The runs
with ``--record`` are those of the clean rebuild (``runs/signoff_clean_01.rst``),
and both release runs read that rebuild's build folder. The partition's
release run passed, its record check 24 of 24 items
(``runs/ilb_port_group_release_01.txt``). The top's release run, on cores 0
to 7 at ``-j 6``, took 4,538 s and passed, its record check 25 of 25 items
(``runs/ilb_cluster_release_01.txt``). Its design rule check ran the deck on
303 of the die's 1,512 windows, as sign-off draws them, and did not judge
790,206 markers in 14 rules that stock blocks break too; the command's notes
say so.

A local run of the test command (``bash .ci/run``) on a fresh clone of commit
``5479853``, with an empty build folder, rebuilt the final DEF, netlist and
SPEF of both levels byte for byte equal to those of the clean rebuild of
``9b6412a`` (SHA-256, first 16 digits: top ``ba218d4fe73f28c1``,
``df34fba0ca981c9d``, ``9726a207ee71121b``; partition ``1f144b94e4d2d327``,
``07f39a728a562fbc``, ``921339033bbe766b``), so the released layouts rebuild
from the later commits too.

==================  =========================================  =========================================
level               sign-off with ``--record``                 ``signoff run --release``
==================  =========================================  =========================================
``ilb_port_group``  ``SIGNOFF PASS``, 28 passed                ``SIGNOFF PASS``, 29 passed
``ilb_cluster``     ``SIGNOFF PASS``, 29 passed                ``SIGNOFF PASS``, 30 passed
==================  =========================================  =========================================

4. Open items and known limits
==============================

The open items of release 1.1 are listed in section 1.4. The items below
are not failures of any check, but limits of what was measured or shown, in
release 1.0.1 and, where not said otherwise, in release 1.1 too.

* Three mutants survive the testbench: cluster 31, partition 1 and 20. For
  each, ``runs/mutants_coverage.rst`` gives the argument that no port or
  register can tell it from the design. Both levels pass their mutant bars
  (cluster 29 of 30, partition 28 of 30). Release 1.1 draws other mutants at
  the cluster (section 1.4).
* The register files have typical views only. Every figure through them
  (timing, power and IR) is an estimate, with a 10% derate on their delays.
* The cluster's hand-off Liberty leaves out path exceptions with ``-through``
  or ``-to``, so it may be tighter than the netlist on the crossings between
  ``clk_core`` and ``clk_cfg``.
* In release 1.0.1 the partition's synthesis and layout time the lane ports
  at the earlier budget of 360 ps, against which its layout was closed, while
  sign-off times the committed 390 ps, which its lane inputs meet by 28.8 ps
  at SS (sign-off of the clean rebuild, layout of run 15). Release 1.1's
  layout closes at 390 ps.
* After the clock tree, the top's flow adds a ``BUFx4_ASAP7_75t_L`` at a
  partition's clock pin while the partition's flip-flops lead the top's mean
  by more than 25 ps at SS, and each buffer adds about 43 ps. In run top-11
  the leads after the tree were -4.7 to 20.8 ps and no buffer was added.
  Routing and repair then took them to 10.7 to 28.9 ps (flat timing, run
  top-11), 1.1 ps inside the limit of 30 ps. In runs top-19 and top-22 they
  end at 9.2 to 26.8 ps.
* CI leaves out the top's timing audit (the checks clocks, sdc, constrained
  and exceptions), which the whole sign-off run judges. Run alone on the
  release layout (the same final DEF), on 7 cores at ``-j 4``, it passed in
  3,165 s, more than CI's 30 minutes by itself. CI with its steps side by
  side took 1,424 s on 15 cores for commit ``141cfa5`` and failed at the
  top's routed checks, which then read the routing stage's database, where
  the rows under the partitions are still missing (placement check without a
  verdict). They now read the final stage's database; on this machine, the
  test command on a fresh clone with an empty build folder passed all 18
  steps in 2,277 s on 7 cores (commit ``5479853``) and in 1,332 s on 15
  cores (commit ``3962eaf``).
* In release 1.0.1, 3,295 of the top's flip-flops are on the ungated clock
  and draw most of its idle power (``runs/power.rst``), and the idle ratio of
  14.43% is 0.57% under its limit. Release 1.1 draws 9.02%.
* The top's layout is built on partition views that hold ``scan_en`` at 0,
  so the top's flow does not repair the hold of ``scan_en`` at the
  partitions' pins. Sign-off times it with the views that carry the arcs,
  and the layout of release 1.0.1 meets it by 52.5 ps at FF, that of release
  1.1 by 35.0 ps.
* The ``scan_en`` paths into the ``clk_cfg`` flip-flops of chain 7 are held
  to one shift period from the ``clk_core`` reference, which assumes both
  shift clocks in phase; their hold is not timed. The settle time is
  measured flat alone. No capture cycle was simulated.
