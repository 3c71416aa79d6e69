.. ===========================================================================
.. top_02_layout_closure.rst: cluster top, fences, routing and closure
.. ===========================================================================

===================================================
Runs top-09a to top-09: fences, routing and closure
===================================================

Run top-08 left 72 routing violations, 32 shorts and 84 slew misses, nearly
all at the east edge of the register block's fence (x = 70 um) and at the
corners of the gather and arbiter fences. The fences held only registers, so
the register block's stages to and from each partition (``data_stage2``,
``return_data1`` and the like) sat at the west end and drove up to 300 um of
wire out of the fence's edge, which the router could not fit and repair could
not buffer. The global router's own note pointed at the same place: 6% of the
die asked for more than detailed routing can fill, up to 132% near (252, 339)
um.

Each idea was judged at global routing, with placement, clock tree and global
routing redone in about ten minutes on four threads, before any detailed
routing. The trials are listed below, setup and hold in ps from the flow's
two-corner session after the fresh global route.

=======  ==================================================  ========  ========  =============
run      change against top-08                               setup     hold      kept
=======  ==================================================  ========  ========  =============
top-09a  stages to and from each partition let out of the    -234.8    +3.5      no: the stages
         register block's fence                                                  left inside
                                                                                 lost 235 ps
top-09b  as top-09a, placement density 0.35                  -225.8    -9.1      no
top-09c  no register block fence (RTL of top-08)             -39.9     -0.02     yes, to
                                                                                 detailed
                                                                                 routing
top-09d  top-09c with a buffer at each of 2,472 partition    -611.9    -39.2     no: 3,339
         outputs                                                                 congested
                                                                                 edges
top-09   top-09c, lockup latches in the RTL, port buffers,   -44.9     +1.1      yes
         delay cells for hold repair only
=======  ==================================================  ========  ========  =============

Without the register block's fence, detailed routing of top-09c ended with no
violation after 58 s (top-08: 304 after 26 minutes, 72 after three calls). Its
repair on extracted parasitics then lost both rounds, because the repeaters on
the partitions' egress paths were the kit's delay cells (``HB1xp67``), at 340
ps slew on 21 fF. In top-09 the delay cells are kept out of every repair but
hold repair, and detailed routing again ended clean, in 81 s. The repair on
extracted parasitics kept all three rounds, as the table below gives in ps
(the router's log lines are in ``tools/log_excerpts.rst``).

=========  =========  ==========  ======  =================
point      setup      setup TNS   hold    pins over limits
=========  =========  ==========  ======  =================
routed     -73.4      -16,481     +3.4    6
round 1    -7.4       -414        +4.5    0
round 2    +0.1       0           +4.5    0
round 3    +0.3       0           +4.5    0
=========  =========  ==========  ======  =================

A sign-off run of slack and electrical on that layout (before the clock pin
step below) passed setup and every slew and capacitance limit, and missed hold
by 0.23 ps at one lane pin of ``u_group4`` at FF:

.. code-block:: text

   fail hold/func/FF: -0.000229 ns (at least 0), lane_key[1239] to u_group4/lane_key[215]

The lane ports reach the partitions' pins with no cell between, so only the
partition's clock pin can move that hold. The ECO stage now gives the buffer
that drives a partition's clock pin alone the next faster threshold voltage
while the partition's inputs keep under 10 ps of hold slack and 5 ps of setup
(the flow's extraction read this hold 4.7 ps better than sign-off's). It
changed four of the eight buffers to ``BUFx8_ASAP7_75t_SL``:

.. code-block:: text

   eco: u_group4 inputs hold 8.0 ps, setup 11.0 ps
   eco: u_group6 inputs hold 12.1 ps, setup 1.1 ps

Ports other than the lanes now get a buffer of their own after global
placement (96 were added, the pipe inputs among them, which synthesis had left
on the reset gates of their pin registers). A first version put an output's
buffer ahead of the whole net, so the pin register that also drives a scan
output sent its pipe bit to the west edge and back (-568 ps at placement), and
it marked the pipe outputs' own inverters too, which then kept their smallest
size (-170 ps). Both were corrected before run top-09.

The results of run top-09 against top-08 are given below.

==============================  ===================  ===================
figure                          top-08               top-09
==============================  ===================  ===================
router violations               72 after 3 calls     0 after 1 call
detailed routing time           about 40 minutes     81 s (8 threads)
flow setup / hold (final)       -48.4 / -13.5 ps     -0.3 / +4.5 ps
sign-off setup / hold           -39.9 / -5.6 ps      +7.4 / +1.5 ps
slew / capacitance misses       84 / 8 pins          0 / 0
top standard cells              76,510               74,512
SLVT share, top                 29.8%                17.5%
==============================  ===================  ===================

The whole sign-off run of top-09 ends ``SIGNOFF OPEN`` with 28 checks passing
(``runs/ilb_cluster_signoff_02.txt``); only ``electrical:port_buffers`` stays
open, on its ``tool:`` row. IR drop with the final die's bump map is 1.11% on
VDD and 1.22% on VSS. ``runs/ilb_cluster_ir_VDD.png`` and
``runs/ilb_cluster_ir_VSS.png`` were drawn by ``make ir-maps``
(``scripts/ir_map.py``) from that run's static analysis, and
``runs/ilb_cluster_final.png`` by ``make top-picture``. The committed pictures
were drawn again from run top-10.

Not kept from these trials: the flow's two-corner session reads port paths at
each corner against one reference pin, which matched the sign-off's per-corner
mean within 1 ps here, so it is not the cause of the pipe inputs' conflict
between setup and hold seen in top-08. The step that makes the pipe inputs'
delay chains faster where setup fails found nothing to change in top-09.
