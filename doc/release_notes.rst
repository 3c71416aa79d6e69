.. ===========================================================================
.. release_notes.rst: release 1.0 of the cluster
.. ===========================================================================

==========================
Longspur-ILB release notes
==========================

1. Release 1.0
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

2. Verdicts
===========

The sign-off command's verdicts on the release are listed below. The runs
with ``--record`` are those of the clean rebuild (``runs/signoff_clean_01.rst``).
The partition's release run compared its 24 figures with that record and
passed (``runs/ilb_port_group_release_01.txt``). The top's release run, which
takes about 80 minutes, was not run, so the top's release bars are not yet
judged.

==================  =========================================  =========================================
level               sign-off with ``--record``                 ``signoff run --release``
==================  =========================================  =========================================
``ilb_port_group``  ``SIGNOFF PASS``, 28 passed                ``SIGNOFF PASS``, 29 passed
``ilb_cluster``     ``SIGNOFF PASS``, 29 passed                not run
==================  =========================================  =========================================

3. Open items and known limits
==============================

Nothing stands in ``signoff/pending``. The top's ``signoff run --release``
is still to be run. The items below are not failures of any check, but
limits of what was measured or shown.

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
  the committed 390 ps, which that layout meets by 14.8 ps at SS.
* The tree step at the partitions' clock pins adds about 43 ps a buffer, so a
  partition's flip-flops can lie up to 25 ps before the top's mean (limit 30);
  in run top-11 they lay between -4.7 and 20.8 ps.
* CI leaves out the top's timing audit, which takes about an hour; the whole
  sign-off run judges it. CI's length with its steps side by side is
  estimated at about 26 minutes and was not measured in full.
* 3,295 of the top's flip-flops are on the ungated clock and draw most of its
  idle power (``runs/power.rst``).
