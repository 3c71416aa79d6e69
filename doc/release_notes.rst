.. ===========================================================================
.. release_notes.rst: releases of the cluster
.. ===========================================================================

==========================
Longspur-ILB release notes
==========================

1. Release 1.0.1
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

1.1 Changes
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

1.2 Verdicts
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

1.3 Figures before and after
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

2. Release 1.0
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

2.1 Verdicts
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

3. Open items and known limits
==============================

Nothing stands in ``signoff/pending``, and both levels pass their release
runs. The items below are not failures of any check, but limits of what was
measured or shown.

* Three mutants survive the testbench: cluster 31, partition 1 and 20. For
  each, ``runs/mutants_coverage.rst`` gives the argument that no port or
  register can tell it from the design. Both levels pass their mutant bars
  (cluster 29 of 30, partition 28 of 30).
* The register files have typical views only. Every figure through them
  (timing, power and IR) is an estimate, with a 10% derate on their delays.
* The cluster's hand-off Liberty leaves out path exceptions with ``-through``
  or ``-to``, so it may be tighter than the netlist on the crossings between
  ``clk_core`` and ``clk_cfg``.
* The partition's synthesis and layout time the lane ports at the earlier
  budget of 360 ps, against which its layout was closed, while sign-off times
  the committed 390 ps, which its lane inputs meet by 28.8 ps at SS (sign-off
  of the clean rebuild, layout of run 15).
* After the clock tree, the top's flow adds a ``BUFx4_ASAP7_75t_L`` at a
  partition's clock pin while the partition's flip-flops lead the top's mean
  by more than 25 ps at SS, and each buffer adds about 43 ps. In run top-11
  the leads after the tree were -4.7 to 20.8 ps and no buffer was added.
  Routing and repair then took them to 10.7 to 28.9 ps (flat timing, run
  top-11), 1.1 ps inside the limit of 30 ps.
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
* 3,295 of the top's flip-flops are on the ungated clock and draw most of its
  idle power (``runs/power.rst``). The idle ratio of 14.43% is 0.57% under
  its limit; release 1.1 is to recover it.
* The top's layout is built on partition views that hold ``scan_en`` at 0,
  so the top's flow does not repair the hold of ``scan_en`` at the
  partitions' pins. Sign-off times it with the views that carry the arcs,
  and the release layout meets it by 52.5 ps at FF. A new top layout must be
  signed off for it again.
* The ``scan_en`` paths into the ``clk_cfg`` flip-flops of chain 7 are held
  to one shift period from the ``clk_core`` reference, which assumes both
  shift clocks in phase; their hold is not timed. The settle time is
  measured flat alone. No capture cycle was simulated.
