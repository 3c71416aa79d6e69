.. ===========================================================================
.. floorplan_checks.rst: top floorplan check and SLVT share runs
.. ===========================================================================

===================================
Top floorplan check and SLVT share
===================================

1. Rules
========

``scripts/check_top_floorplan.py`` holds the top's DEF and the flow's settings
(``flow/ilb_cluster.cfg.tcl``) to the floorplan of the specification (section
9). It reads the DEF line by line and takes the core from the rows. The flow
removes the rows beside the partitions, so the strip's lowest row gives the
south core edge and the band's top row the north edge. Power pins are left
out of the pin rules, since the bumps land on their M9 shapes. The rules are
listed below with the settings that they read.

====================  ===================================================================
rule                  the DEF passes when
====================  ===================================================================
design                its design is ``top_module``
die                   the die is a rectangle and both the south and the north margin
                      to the core equal ``core_margin`` (1.08 um)
partitions            it holds ``partition_count`` (8) instances of the partition,
                      ``u_group0`` to ``u_group7``
partition legality    every partition is FIXED or PLACED inside the core, its origin on
                      ``partition_grid`` (0.432 um)
orientation           every partition is N (R0)
order                 the partitions stand west to east in index order
south edge            every partition stands at the south core edge plus
                      ``strip_rows`` (16) rows
strip                 the strip has ``strip_buffer_rows`` (14) rows from the south core
                      edge, none inside ``partition_halo`` (0.54 um) below the
                      partitions, and holds nothing but lane buffers, taps, fill and
                      decaps
channels              every channel is at least ``least_channel`` (2.0 um) and under
                      12 um
band                  the band is at least ``band_height`` (151.2 um) tall and its rows
                      start ``band_clearance`` (2.16 um) above the partitions
pins placed           every signal pin is placed
pipe pins             every pipe pin is on the north edge, pipe p in quarter p of the
                      core's width
lane pins             every lane pin is on the south edge, under its partition pin and
                      on that pin's layer
west pins             the ``west_pins`` (clocks, resets, register port, test) are on
                      the west edge beside the band
pin sides             every signal pin falls under one of the three edge rules
pin layers            no signal pin is on M8 or M9
lane buffers          every lane port meets one FIXED lane buffer of its own
                      (``lane_input_buffer`` for inputs, ``lane_output_buffer`` for
                      ``lane_ready``) whose other pin reaches its partition pin alone,
                      on the sites of a strip row, centred within 0.432 um of the
                      pin's column, a partition's buffers taking the 14 rows in turn
                      in pin order
flow layers           ``signal_layers`` ends at M7 and ``clock_layers`` lies within M7
routing layers        no wire or via of a signal net lies above M7 (not judged in an
                      unrouted DEF)
====================  ===================================================================

A DEF or settings file that cannot be read, or that lacks a section or a
setting, is one ``input`` fault. The script exits with status 1 on any fault.

2. Final top of run top-11
==========================

The check ran on the final top of run top-11 at commit ``fcff298``, with the
arguments of the ``check-top-floorplan`` target, pinned to two cores. The
inputs are listed below.

======================================  =============  ==================================
file                                    md5 (start)    origin
======================================  =============  ==================================
``build/ilb_cluster/8_final.def``       781402436f6b   final top of run top-11
``flow/ilb_cluster.cfg.tcl``            65f77ebf0392   as committed, unchanged since
                                                       ``95ffc41``
``ilb_port_group.lef``                  480e1c7b16ef   ``build/ilb_cluster/partition``
======================================  =============  ==================================

Every rule passed. The command and its output follow.

.. code-block:: text

   taskset -c 13-14 python3 scripts/check_top_floorplan.py --def build/ilb_cluster/8_final.def \
       --config flow/ilb_cluster.cfg.tcl --lef-dir build/ilb_cluster/partition \
       --lef-dir /opt/orfs/flow/platforms/asap7/lef

   PASS design: DEF of ilb_cluster, flow top ilb_cluster
   PASS die: rectangle 418.554 x 354.780 um, core (1.296, 1.080) to (417.258, 353.700) um, south and north margins 1.080 and 1.080 um against core_margin 1.080 um
   PASS partitions: 8 instances of ilb_port_group (50.058 x 197.100 um), 8 expected
   PASS partition legality: FIXED, inside the core, origins on the 0.432 um grid
   PASS orientation: all 8 N (R0)
   PASS order: west to east 0 1 2 3 4 5 6 7
   PASS south edge: 8 of 8 at y = 5.400 um, the south core edge 1.080 um plus the strip's 16 rows of 0.270 um
   PASS strip: 14 rows from y = 1.080 um, 0.540 um clear below the partitions (halo 0.540), only lane buffers, taps and fill on them
   PASS channels: 2.214 2.214 2.214 2.214 2.214 2.214 2.214 um (at least 2.0, under 12.0)
   PASS band: 151.200 um north of the row (at least 151.2), rows from 2.160 um above it (band_clearance 2.16)
   PASS pins placed: 6344 of 6344 signal pins placed
   PASS pipe pins: 2116 on the north edge, pipe p in quarter p of 103.990 um
   PASS lane pins: 4128 on the south edge, each under its partition pin and on its layer
   PASS west pins: 100 (clk_core clk_cfg rst_core_n rst_cfg_n cfg_* scan_*) on the west edge, y = 202.512 to 353.680 um
   PASS pin sides: 6344 of 6344 signal pins under a side rule
   PASS pin layers: no signal pin on M8 or M9 (M3 3088, M4 56, M5 3156, M6 44)
   PASS lane buffers: 4128 of 4128 lane ports each through its own FIXED lane buffer to its partition pin (BUFx2_ASAP7_75t_SL 4112, BUFx3_ASAP7_75t_R 16), on 14 strip rows in turn in pin order, worst 0.342 um from the pin (limit 0.432)
   PASS flow layers: signals M2-M7, clocks M4-M7, M7 the top
   PASS routing layers: 84132 routed nets on M1 M2 M3 M4 M5 M6 M7, none above M7
   check_top_floorplan: PASS

The run took 11 s and exited with status 0. The pipe quarter fault of the
placed top at commit ``2662d87`` (section 5.1) no longer appears.

3. Bad top floorplan, run top-11
================================

``tests/cases/make_bad_top_def.py`` derives a faulty DEF from the final top
and the check must fail on it. The bad DEF was written outside the build
folder (``/tmp/fc_top11/bad_floorplan.def``), and otherwise both steps ran as
the ``check-top-floorplan-bad`` target runs them, pinned to the same cores.
Each injected fault and the rules that report it are listed below.

================================================  ======================================
injected fault                                    rules that fail
================================================  ======================================
``u_group2`` and ``u_group3`` swapped             order, lane pins
``u_group5`` 10.368 um east                       channels (12.582 um and -8.154 um)
``u_group6`` 1 um north                           south edge, band, west pins
``u_group7`` turned FN                            orientation
``pipe_bus[0]`` on the south edge                 pipe pins
``cfg_req`` on M8                                 pin layers
one net with an M8 segment                        routing layers
a strip row repeated in the partitions' halo      strip
the buffer of ``lane_descriptor[40]`` 3.024 um    lane buffers (two lines)
east
the buffer of ``lane_key[300]`` removed, the      lane buffers
port wired to its partition pin
================================================  ======================================

The check ended in ``check_top_floorplan: FAIL (12 faults)`` with exit status
1, and every one of the ten rules that the target greps for reported
``FAIL``. The twelve faults are the twelve rules named in the table, one each.
Band and west pins fail with the lift, which moves the band's floor 1 um north
and leaves the lowest ten west pins beside the row. The lines of the lane
buffer rule read as follows.

.. code-block:: text

   FAIL lane buffers: 3 faults in 4128 lane ports
          lane_key[300] meets u_group1/lane_key[44], not one BUFx2_ASAP7_75t_SL lane_buffer*/A
          lane_buffer41 of lane_descriptor[40] at (15.444, 4.320) um stands 3.042 um from its pin at x = 12.537 um (limit 0.432)
          lane_buffer55 of lane_descriptor[54] at x = 13.392 um is not east of lane_buffer41 of lane_descriptor[40] at 15.444 um on strip row 12

The input faults below were run on their own, from the final top of run
top-11 and its settings. Each ended in one ``input`` fault and exit status 1.

===============================================  ==============================================
input                                            reported
===============================================  ==============================================
a DEF that does not exist                        No such file or directory
the final DEF cut at 80 MB                       ends inside its NETS section
the final DEF without its NETS section           has no NETS section
settings without ``strip_rows``                  sets no strip_rows
LEF folders without the partition's              no LEF size for ilb_port_group
===============================================  ==============================================

4. SLVT share, run top-11
=========================

``scripts/slvt_share.py`` counts the COMPONENTS of a DEF by the suffix of
their masters. Tap, filler and decap cells are left out, and so are the macros
and partitions, whose cells ``--partition-def`` adds once for each instance.
The limit is 32% of the cells. The three calls of the ``slvt-share`` target
ran on the final layouts, pinned to the same cores, with the results below.

==========================================  ========  =======  ======  ======  =======
DEF                                         cells     LVT      RVT     SLVT    result
==========================================  ========  =======  ======  ======  =======
partition, ``8_final.def`` (run 15)         21,249    10.5%    85.0%   4.5%    pass
top alone, ``8_final.def`` (run top-11)     76,867    20.0%    51.0%   29.0%   pass
cluster, ``8_final.def`` and 8 partitions   246,859   13.4%    74.4%   12.1%   pass
==========================================  ========  =======  ======  ======  =======

The top's share rose from 17.6% in run top-10 to 29.0%, which keeps 3.0% of
the limit. The 4,112 lane input buffers are SLVT. Without them the top's share
would be 25.0% (18,165 of 72,755 cells).

5. Earlier runs
===============

The records below predate the lane strip and are kept as history. Their rules
and figures are superseded by sections 1 to 4.

5.1 Placed top at commit 2662d87
--------------------------------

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
set ``band_height`` to 110.16 um as the placed top was built. The settings of
the next floorplan raised it to 151.20 um. No top ``8_final.def`` existed, so
no routed top was checked. The partitions then stood flush with the south core
edge, and the check took that edge as the die edge plus ``core_margin``.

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

The placed top and the top after the tree failed on one rule. The last ten
pins of pipe 0 (``pipe_bus[502]`` to ``[511]``) lay up to 1.9 um east of the
first quarter line, and the first ten of pipe 3 (``pipe_occupancy[36]`` to
``[45]``) up to 1.9 um west of the third. ``flow/top_floorplan.tcl`` divided
the core's width less both insets into four, so its first and last quarters
ran half an inset past the true quarter lines. Taking the quarter lines at the
core's quarters, with the inset applied only at the two outer ends, would
clear it. With the working copy of the settings of that time the band rule
failed too (110.16 um against 151.20 um), as expected until the top was
floorplanned again.

5.2 Bad top floorplan before the strip
--------------------------------------

The bad DEF was then derived from the placed top, with the seven faults below.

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
1, every injected fault among them. The tenth was the pipe quarter fault of the
real floorplan. A missing DEF, a DEF cut short or without its NETS section, a
settings file without ``band_height`` and a LEF folder without the partition
each ended in one input fault and exit status 1.

5.3 SLVT share of the placed top
--------------------------------

The SLVT shares at commit ``2662d87`` are listed below.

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
flavour. The partition's 4.5% differed from the 4.2% then in the README,
whose source was not recorded. The README now gives 4.5%.

The top's own share rose from 25.7% to 28.1% through the clock tree's repair,
so routing and its repair could have taken it past 32%. The final top of run
top-10 held 17.6% (section 5.4).

5.4 Final top of run top-10
---------------------------

``make check-top-floorplan check-top-floorplan-bad slvt-share`` ran on the
final top of run top-10, with the settings of the commit that built it. Every
rule of the floorplan check of that time passed, among them the die of
418.554 x 350.460 um, the eight partitions flush with the south core edge and
2.214 um channels, the 151.2 um band, and the 6,344 signal pins on their sides
and layers. The bad copy with seven faults failed on every rule that it
breaks. The SLVT shares are listed below.

==========================================  ========  =======  ======  ======  =======
DEF                                         cells     LVT      RVT     SLVT    result
==========================================  ========  =======  ======  ======  =======
partition, ``8_final.def``                  21,249    10.5%    85.0%   4.5%    pass
top alone, ``8_final.def``                  74,540    26.8%    55.6%   17.6%   pass
cluster, ``8_final.def`` and 8 partitions   244,532                    8.5%    pass
==========================================  ========  =======  ======  ======  =======

The top's share fell from 29.8% (run top-08) to 17.5% (run top-09), and the
ECO of run top-10 took it to 17.6%.
