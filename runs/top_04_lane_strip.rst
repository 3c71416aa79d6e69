.. ===========================================================================
.. top_04_lane_strip.rst: lane strip, budget split and repair sessions
.. ===========================================================================

============================================
Run top-11: lane strip and flow correlation
============================================

1. Cause
========

Sign-off's ``electrical:port_buffers`` check wants a buffer or pad at every
port of the level. In run top-10 the 4,128 lane ports met the partitions' pins
one micron inside the die, where the top had no rows, so the check failed.
Flat timing of the same run missed hold by 1.7 ps at FF at 12 lane pins,
because nothing delayed the lane inputs between the top's pins and the
partitions'.

Run top-11 puts a strip of 16 rows (4.32 um) between the south core edge and
the partition row, with one fixed buffer for each lane port under its pin
(``flow/top_floorplan.tcl``), its own supply grid (``flow/top_pdn.tcl``), and
the partition row 4.32 um further north. The specification derives the
changes (sections 8 to 10), and ``doc/design_review.rst`` lists the findings
19 to 23 that they answer.

2. Trials
=========

The strip was first routed alone on the new floorplan
(``flow/top_strip_trial.tcl``, trial top-11s): all other nets taken out, the
8,256 lane nets took 22,741 um of wire and 22,046 vias and left no violation.

The trials that led to run top-11 are listed below, each with the flow's slack
after the repair on the routed top.

=======  =====================================  ============  ===========================================
run      change                                 setup (SS)    result
=======  =====================================  ============  ===========================================
top-11p  partition laid out again at 390 ps     -113.4 ps     its clock tree grew from 200 to 236 ps, the
                                                              top's tree deepened by 45 ps and the
                                                              partitions' flip-flops saw the clock up to
                                                              80 ps before the top's mean; not kept
top-11r  run 15's partition, RVT lane buffers,  -7.4 ps       lane inputs of ``u_group2`` and ``u_group7``
         the tree step at the clock pins                      short, their flip-flops 17 to 18 ps early
top-11a  SLVT lane input buffers, flat lead     +4.1 ps       sign-off slack +6.2 / +7.0 ps; flat hold
         6 ps                                                 -2.5 ps at FF at ``pipe_occupancy[25]``
top-11   flat lead 18 ps                        +6.4 ps       sign-off slack +8.4 / +8.1 ps; flat met
=======  =====================================  ============  ===========================================

The first flow session timed at one corner alone read the pipe inputs' setup
20 ps below sign-off, because it read the constraints before the parasitics,
and the constraints chose their reference register from unextracted clock
arrivals. ``flow/top_slack.tcl`` reads the parasitics first.

3. Results
==========

The figures below compare run top-10 with run top-11. Slack by level comes
from sign-off's timing of each final database, IR drop and port buffers from
``signoff run --only electrical,ir,grid``, and flat hold from ``make
flat-timing``.

=====================================  ==================  ==================
figure                                 top-10              top-11
=====================================  ==================  ==================
ports without a buffer (sign-off)      4,128               0
lane input setup at SS (by level)      +27.8 ps (flow)     +16.8 ps
lane input hold at FF (by level)       +2.3 ps             +8.1 ps
lane hold at FF, flat                  -1.7 ps             +5.7 ps
flat hold at FF, worst                 -1.7 ps             +5.2 ps
die area                               146,687 um2         148,495 um2
global routing overflow                0                   0
router violations                      0                   0
IR drop VDD / VSS, whole top           1.11% / 1.22%       1.16% / 1.22%
IR drop VDD / VSS, strip only          none                1.15% / 1.08%
top cells                              74,540              76,867
SLVT share of the top                  17.6%               29.0%
=====================================  ==================  ==================

Most of the strip's drop is the drop from the bumps to M7 that the band above
it takes as well: the strip's worst points lie within 0.02% of the top's.

The SLVT share of the top rose with the 4,128 SLVT lane buffers and the
repair's swaps; it stays under the 32% limit.

Flow and sign-off slack agree as the table below shows, each pair giving the
flow's figure and then sign-off's (ps). The flow times one mode and corner a
session (``make top-slack``).

========  ======  ===============  ===============
mode      corner  setup            hold
========  ======  ===============  ===============
func      SS      6.4 / 8.4        21.8 / 21.9
func      TT      87.8 / 87.7      15.8 / 15.0
func      FF      134.0 / 133.3    9.4 / 8.1
shift     SS      277.0 / 282.1    21.8 / 21.9
shift     TT      424.8 / 426.6    15.8 / 15.0
shift     FF      506.9 / 506.4    9.4 / 8.1
========  ======  ===============  ===============

4. Not checked here
===================

Lane setup of run top-10 was read in a session of the router at SS, since
its sign-off run is gone; every other figure of run top-10 is sign-off's. The
router read the lane inputs of run top-11 at +13.1 ps setup (SS) and +11.6 ps
hold (FF), 3.7 ps above and 3.5 ps below sign-off. The whole sign-off runs of
run top-11 are recorded with the clean rebuilds (``runs/signoff_clean_01.rst``).
