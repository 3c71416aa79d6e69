.. ===========================================================================
.. floorplan_checks.rst: top floorplan check and SLVT share runs
.. ===========================================================================

===================================
Top floorplan check and SLVT share
===================================

1. Inputs
=========

Both scripts ran on copies of the layouts taken at commit ``2662d87``. The
checked files are listed below.

================================  =============  ==========================================
file                              md5 (start)    origin
================================  =============  ==========================================
``ilb_cluster_5_place.def``       b4f71f223b53   ``build/ilb_cluster``, placed top
``ilb_cluster_6_cts.def``         8a10a71c0260   ``build/ilb_cluster``, top after the tree
``ilb_port_group_8_final.def``    daa91dc69045   ``build/ilb_port_group``, final partition
``ilb_port_group.lef``            480e1c7b16ef   ``build/ilb_cluster/partition``
================================  =============  ==========================================

The settings were read from ``flow/ilb_cluster.cfg.tcl`` as committed, which
sets ``band_height`` to 110.16 um as the placed top was built. The working
copy of that file has since raised it to 151.20 um for a new floorplan. No top
``8_final.def`` existed, so no routed top was checked.

2. Top floorplan check
======================

``scripts/check_top_floorplan.py`` reads the DEF line by line and takes the
core's west, east and north edges from its rows. The flow removes the rows
under the partitions, so the south core edge is the die edge plus
``core_margin``, and the north margin must equal it. Power pins are left out
of the pin rules, since the bumps land on their M9 shapes.

.. code-block:: text

   git show 2662d87:flow/ilb_cluster.cfg.tcl > build/fc/ilb_cluster.cfg.head.tcl
   python3 scripts/check_top_floorplan.py --def build/fc/ilb_cluster_5_place.def \
       --config build/fc/ilb_cluster.cfg.head.tcl --lef-dir build/fc/partition

   PASS partition legality: FIXED, inside the core, origins on the 0.432 um grid
   PASS orientation: all 8 N (R0)
   PASS channels: 2.214 2.214 2.214 2.214 2.214 2.214 2.214 um (at least 2.0, under 12.0)
   PASS band: 110.160 um north of the row (at least 110.16)
   FAIL pipe pins: 20 faults in 2116 pins
          pipe_bus[502] of pipe 0 at x = 105.468 um is outside 1.296 to 105.287 um
   PASS lane pins: 4128 on the south edge, each below its lane's half of its partition
   PASS west pins: 100 (clk_core clk_cfg rst_core_n rst_cfg_n cfg_* scan_*) on the west edge, y = 198.252 to 308.268 um
   PASS pin layers: no signal pin on M8 or M9 (M3 4128, M4 58, M5 2116, M6 42)
   ---- routing layers: not judged: unrouted (no wires in NETS)
   check_top_floorplan: FAIL (1 fault)

The placed top and the top after the tree fail on one rule. The last ten pins
of pipe 0 (``pipe_bus[502]`` to ``[511]``) lie up to 1.9 um east of the first
quarter line, and the first ten of pipe 3 (``pipe_occupancy[36]`` to
``[45]``) up to 1.9 um west of the third. ``flow/top_floorplan.tcl`` divides
the core's width less both insets into four, so its first and last quarters
run half an inset past the true quarter lines. Taking the quarter lines at
the core's quarters, with the inset applied only at the two outer ends, would
clear it. With the working copy of the settings the band rule fails too
(110.16 um against 151.20 um), as expected until the top is floorplanned
again.

3. Bad top floorplan
====================

``tests/cases/make_bad_top_def.py`` derives a faulty DEF from the placed top
and writes it into the build folder. Each injected fault and the rules that
report it are listed below.

=============================================  =====================================
injected fault                                 rules that fail
=============================================  =====================================
``u_group2`` and ``u_group3`` swapped          order, lane pins
``u_group5`` 10.368 um east                    channels (12.582 um and -8.154 um)
``u_group6`` 1 um north                        south edge, band, west pins
``u_group7`` turned FN                         orientation
``pipe_bus[0]`` on the south edge              pipe pins
``cfg_req`` on M8                              pin layers
one net with an M8 segment                     routing layers
=============================================  =====================================

The check ended in ``check_top_floorplan: FAIL (10 faults)`` with exit status
1, every injected fault among them. The tenth is the pipe quarter fault of the
real floorplan. A missing DEF, a DEF cut short or without its NETS section, a
settings file without ``band_height`` and a LEF folder without the partition
each ended in one input fault and exit status 1.

4. SLVT share
=============

``scripts/slvt_share.py`` counts the COMPONENTS of a DEF by the suffix of
their masters. Tap, filler and decap cells are left out, and so are the macros
and partitions, whose cells ``--partition-def`` adds once for each instance.
The limit is 32% of the cells. The results are listed below.

==========================================  ========  =======  ======  ======  =======
DEF                                         cells     LVT      RVT     SLVT    result
==========================================  ========  =======  ======  ======  =======
partition, ``8_final.def``                  21,249    10.5%    85.0%   4.5%    pass
top alone, ``5_place.def``                  70,074    29.2%    45.2%   25.7%   pass
top alone, ``6_cts.def``                    70,571    26.7%    45.2%   28.1%   pass
cluster, ``5_place.def`` and 8 partitions   240,066   15.9%    73.4%   10.7%   pass
partition with ``--max 1``                  21,249    10.5%    85.0%   4.5%    fail
==========================================  ========  =======  ======  ======  =======

A DEF with a tap cell and a macro only failed with ``no standard cells``, and
one with ``INVx1_ASAP7_75t_XL`` and a sky130 inverter failed on their unknown
flavour. The partition's 4.5% differs from the 4.2% in the README, which
appears to count the tap cells as well.

The top's own share rose from 25.7% to 28.1% through the clock tree's repair,
so routing and its repair may take it past 32%.

5. Final top of run top-10
==========================

``make check-top-floorplan check-top-floorplan-bad slvt-share`` ran again on
the final top of run top-10 (``build/ilb_cluster/8_final.def``), with the
settings of the commit that built it. Every rule of the floorplan check
passed, among them the die of 418.554 x 350.460 um, the eight partitions flush
with the south core edge and 2.214 um channels, the 151.2 um band, and the
6,344 signal pins on their sides and layers. The bad copy with seven faults
failed on every rule that it breaks. The SLVT shares are listed below.

==========================================  ========  =======  ======  ======  =======
DEF                                         cells     LVT      RVT     SLVT    result
==========================================  ========  =======  ======  ======  =======
partition, ``8_final.def``                  21,249    10.5%    85.0%   4.5%    pass
top alone, ``8_final.def``                  74,540    26.8%    55.6%   17.6%   pass
cluster, ``8_final.def`` and 8 partitions   244,532                    8.5%    pass
==========================================  ========  =======  ======  ======  =======

The top's share fell from 29.8% (run top-08) to 17.5% (run top-09), and the
ECO of run top-10 took it to 17.6%.
