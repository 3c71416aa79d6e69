.. ===========================================================================
.. top_01_first_floorplan.rst: cluster top, first floorplan, grid and IR
.. ===========================================================================

===================================================
Run top-01: first floorplan, power grid and IR drop
===================================================

The top was synthesized with the partition as a black box, by the timing views
that the abstract step wrote from the partition's routed database (run 11,
50.11 x 197.10 um). Synthesis gave 50,131 cells of the top's own (7,477
registers) and 8 partition instances. Placement, scan and repair of slew and
capacitance brought the top to 69,555 cells, taps and lockup latches included.

The floorplan follows from the partition's outline, as the table below shows.

==============================  ==========================================
figure                          value
==============================  ==========================================
die                             418.608 x 309.420 um
partition pitch, channel        52.272 um, 2.160 um
partition origins (x, y)        1.296 + 52.272 k, 1.080 um (k = 0 to 7)
band north of the partitions    110.16 um, from y = 198.18 um
bumps                           9 x 6 at 50 um, 16 um pads, VDD and VSS
                                alternating, source points on every M9
                                strap under a pad
==============================  ==========================================

The first grid had M5 and M6 straps at 4.32 um in the band and M7 at 8.64 um.
With estimated full-load power it dropped 6.9% at one hot spot of adders just
west of the scheduler, while the partitions' pins saw about 1.5%. Trials on the
same placement gave the figures below.

===========================================  ==========  ==========
band grid (pitches in um)                    VDD drop    VSS drop
===========================================  ==========  ==========
M5 4.32, M6 4.32, M7 8.64, density 0.6       6.92%       6.62%
M5 2.16                                      4.76%       4.35%
M5 2.16, M6 2.16                             3.85%       3.75%
M5 2.16, M6 2.16, M7 4.32                    3.49%       3.40%
as above, M8 and M9 2.0 um at 6.0            3.38%       3.23%
M5 2.16, M6 2.16, M7 4.32, density 0.5       1.33%       1.41%
===========================================  ==========  ==========

The flow now uses the last row, which meets the top's 2.0% share. The power
behind it is an estimate, 494 mW in all:

.. code-block:: text

   partition cells         43.40 mW   (report_power at TT, inputs at activity 0.5)
   partition macros        11.20 mW   (tables at 0.5, buffers at 2 accesses a cycle)
   partition total         54.60 mW   x 8
   top cells               56.80 mW   (report_power at TT, inputs at activity 0.5)

Placed timing at SS with ideal clocks, before any timing repair, missed by
412 ps (TNS -527 ns). The worst paths run from the scheduler's slot registers
through the decoded lane selects, which fan out to 2,048 AND-OR inputs through
six buffers, into the gather's middle register (-412 ps), and from the
partitions' egress pins into the same register (-391 ps). A trial repair of the
same placement closed every path (WNS +22.1 ps, on a pipe output).

The early sign-off run on the placed DEF passed all that it judges:

.. code-block:: text

   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL ilb_cluster (not signed off): 5 passed

Not checked: clock tree, routing, extraction, hold, and IR drop with simulated
activity. The partition's views come from one routed run and are estimates for
every path through the register files.
