.. ===========================================================================
.. integration.rst: chip integration notes of the cluster
.. ===========================================================================

==============================
Longspur-ILB integration notes
==============================

1. Block
========

The cluster ``ilb_cluster`` is one hard block of the chip, in ASAP7, with a
core clock of 1.2 GHz. It holds eight copies of the hardened partition
``ilb_port_group`` (``u_group0`` to ``u_group7``, west to east) in a row near
its south edge, a strip of lane buffers between that row and the edge, and its
own logic in a band to the north. It contains 96 register files, 246,859
standard cells placed (76,867 in the top, 4,128 of them lane buffers, and
21,249 in each partition) and one supply domain. Its ports and registers are
specified in the interface datasheet (``doc/interface.rst``).

Every figure below names the run that made it. The top's figures come from
run top-11 and the partition's from the layout of run 15, which release 1.0.1
keeps. Both levels are signed off: a clean rebuild of commit ``ff63ded``
(release 1.0.1) gave ``SIGNOFF PASS`` at each level, with setup met by
8.4 ps and hold by 8.1 ps at the top and by 14.8 and 7.5 ps in the partition,
at the committed lane budget of 390 ps, as the clean rebuild of ``9b6412a``
did for release 1.0 (``runs/signoff_clean_01.rst``,
``runs/top_05_scan_enable.rst``).

Release 1.1 (partition run 22, top run top-22) keeps the outline, the pins,
the supplies and the clocks, and the figures below are not yet measured
again on it, except where a figure names run 22, top-19 or top-22. Run
top-22 differs from top-19 only in cell thresholds. Its hand-off views come
from ``make handoff`` on its own layouts. Where it differs for the chip: the
partition's insertion delay is 222 ps at SS and 142 ps at FF (200 and 130 ps
in run 15), the top's mean clock arrival is 498 ps at SS after its tree
(433 ps), the ``scan_en`` settle time is 3,340.4 ps at SS (flat), and
full-load power is 186.37 mW (``doc/release_notes.rst``, section 1).
Release 1.1 is signed off at both levels.

2. Outline and pins
===================

2.1 Outline
-----------

The outline is a rectangle. Its figures are listed below (run top-11).

==============================  ====================================================
item                            value
==============================  ====================================================
die                             418.554 x 354.780 um, 148,495 um2
core                            (1.296, 1.080) to (417.258, 353.700) um
lane strip                      y = 1.080 to 5.400 um, 16 rows (4.32 um)
partition                       50.058 x 197.100 um, orientation N
partition origins (x, y)        1.296 + 52.272 k, 5.400 um (``u_group`` k)
channels between partitions     2.214 um
band north of the partitions    151.2 um (y = 202.5 to 353.7 um), the top's logic
signal routing                  M2 to M7 in the top, M2 to M6 in a partition
M8 and M9                       supply mesh over the whole die
==============================  ====================================================

The lane strip lies between the south core edge and the partition row. Its 14
lower rows hold one buffer for every lane port, placed and fixed by the
floorplan under the port's pin, and its top two rows (0.540 um) are the
partitions' halo. Apart from taps, fill and decaps, no other cell stands in the
strip. The buffers are listed below.

==========================  ======================  ======  ===================================
ports                       buffer                  count   connection
==========================  ======================  ======  ===================================
``lane_descriptor``,        ``BUFx2_ASAP7_75t_SL``  4,112   port pin to A, Y to the partition
``lane_key``,                                               pin
``lane_valid``
``lane_ready``              ``BUFx3_ASAP7_75t_R``   16      partition pin to A, Y to the port
                                                            pin
==========================  ======================  ======  ===================================

Each lane input therefore loads the chip's driver with the A pin of one
``BUFx2_ASAP7_75t_SL``, and each ``lane_ready`` is driven by one
``BUFx3_ASAP7_75t_R``. Every buffer stands within 0.342 um of its pin's column
(floorplan check of run top-11, ``runs/floorplan_checks.rst``).

Every layer from M1 to M9 is used inside the outline, so the chip must route
no wire across it.

2.2 Pin map
-----------

The 6,344 signal ports lie on three edges and the two supply ports on the M9
mesh, as listed below (final DEF of run top-11). The east edge has no pin.

=======  ==================================  ======  ===============  =======================
edge     ports                               pins    layers           span along the edge
=======  ==================================  ======  ===============  =======================
south    ``lane_descriptor``, ``lane_key``,  4,128   M3 3,088,        x = 9.657 to 410.625 um
         ``lane_valid``, ``lane_ready``              M5 1,040
north    ``pipe_bus``, ``pipe_valid``,       2,116   M5               x = 5.388 to 413.148 um
         ``pipe_ready``, ``pipe_occupancy``
west     ``clk_core``, ``clk_cfg``,          100     M4 56, M6 44     y = 202.512 to 353.680 um
         ``rst_core_n``, ``rst_cfg_n``,
         ``cfg_*``, ``scan_*``
supply   ``VDD``, ``VSS``                    2       M9               the M9 mesh
=======  ==================================  ======  ===============  =======================

Each lane pin stands under the partition pin of its lane, on the same layer,
with its lane buffer in the strip between them. Lane 2g lies at
x = 9.657 + 52.272 g to 26.268 + 52.272 g um and lane 2g + 1 at
x = 26.361 + 52.272 g to 44.721 + 52.272 g um, under ``u_group`` g. The pipes
take the north edge in quarters, pipe 0 at the west. The ranges are given
below.

======  ==========================
pipe    x (um)
======  ==========================
0       5.388 to 105.180
1       105.372 to 209.196
2       209.388 to 313.164
3       313.356 to 413.148
======  ==========================

The west pins stand beside the band, most of them near its south end. Their
positions are listed below.

=============================================  =====================  =======
pins                                           y (um)                 layers
=============================================  =====================  =======
``scan_in[3:0]``, ``scan_in[7:6]``,            202.512 to 203.024     M4, M6
``scan_out[3:0]``
``rst_core_n``                                 207.372                M4
``cfg_address``, ``cfg_write``,                208.236 to 212.940     M4, M6
``cfg_write_data``
``clk_cfg``                                    212.624                M6
``cfg_ack``, ``cfg_req``, ``cfg_read_data``,   213.708 to 217.068     M4, M6
``rst_cfg_n`` (214.092, M4)
``clk_core``                                   220.304                M6
``scan_out[7:4]``                              242.124 to 242.316     M4, M6
``scan_en``                                    247.596                M4
``scan_in[5:4]``                               353.676 to 353.680     M4, M6
=============================================  =====================  =======

Signal pin shapes are 0.018 x 0.072 um on M3, 0.024 x 0.096 um (south) or
0.024 x 0.192 um (north) on M5, 0.084 x 0.024 um on M4 and 0.069 x 0.032 um
on M6.

3. Supplies
===========

3.1 Power grid
--------------

The block has one domain, ``VDD`` and ``VSS``, at 0.70 V nominal (TT). Its
grid is listed below by layer (run top-11). Every pitch holds one ``VDD`` and
one ``VSS`` strap.

=====  ==========  ========  ========  ===================================================
layer  direction   width     pitch     extent
=====  ==========  ========  ========  ===================================================
M1,    rails       0.018 um  row       every row of the band, the strip and a partition
M2
M3     vertical    0.018 um  4.32 um   the strip under each partition, a column every
                                       2.16 um with ``VDD`` and ``VSS`` in turn
M5     vertical    0.12 um   2.16 um   the band and each partition, and the strip in the
                                       channels only
M6     horizontal  0.288 um  2.16 um   the band and the strip, and 4.32 um in a
                                       partition, whose M6 straps are its supply pins
M7     vertical    0.544 um  4.32 um   whole die, joined to the partitions' M6
M8     horizontal  1.6 um    5.2 um    whole die
M9     vertical    1.6 um    5.2 um    whole die, the bumps' landing layer
=====  ==========  ========  ========  ===================================================

The strip's rails are fed by its M3 columns rather than by M5 straps, whose
tracks the lane nets need under the partitions. Each column has a V2 to every
rail of its net and a via stack through M4 and M5 to the strip's M6 straps of
its net, which meet the M7 straps (271 stacks in run top-11).

3.2 Bumps
---------

The IR analysis of run top-11 assumed the bump pattern below, which the
floorplan writes into the sign-off configuration (``[power]`` of
``signoff/ilb_cluster.toml``).

==============================  ==============================================
item                            value
==============================  ==============================================
array                           9 x 7 on a 50 um pitch, 32 ``VDD`` and
                                31 ``VSS``, alternating in both directions
first bump (centre)             (9.277, 27.390) um, ``VDD``
pad                             16 um square on M9
source points                   on every M9 strap under a pad, 396 for ``VDD``
                                and 372 for ``VSS``
supply at a source point        ideal, at the nominal voltage
==============================  ==============================================

The array is centred on the die, so it moved 2.16 um north with the strip
(first bump at y = 25.230 um in run top-10). The chip's bumps must land on
these positions. Any drop ahead of a bump (the package and the bump itself) is
not in the figures of section 3.3.

3.3 IR drop
-----------

The specification allows 3% static drop per rail at 1.25 times full-load
power, which is 2.4% at full-load power. The partition takes 0.4% from its
pins and the top 2.0% from the bumps, since their drops add. The measured
drops at full load are listed below.

==========  ======  ===========  ===========  ===================================  ======
level       limit   ``VDD``      ``VSS``      worst point                          run
==========  ======  ===========  ===========  ===================================  ======
partition   0.4%    0.229%       0.218%       register files of the descriptor     19
                    (1.60 mV)    (1.53 mV)    buffer
top         2.0%    1.162%       1.215%       ``u_group5`` pins at (287.7, 104.6)  top-11
                    (8.14 mV)    (8.50 mV)    um (VDD), ``u_group3`` pins at
                                              (183.1, 104.2) um (VSS)
lane strip  2.0%    1.145%       1.082%       (278.4, 4.6) um (VDD),               top-11
(in top)            (8.01 mV)    (7.58 mV)    (15.6, 1.6) um (VSS)
sum         2.4%    1.391%       1.433%
==========  ======  ===========  ===========  ===================================  ======

The strip's figures are the worst drops at the pins of its cells in the same
analysis of sign-off run top-11.

Both analyses are static, at TT, over the power of the ``full_load`` bench
run as sign-off computes it. For the top this is 386.2 mW, of which 353.7 mW
is the eight partitions at 44.22 mW each (run 19, 36.7 mW of it the register
files by their typical Liberty) and 32.5 mW the top's own cells, 1.7 mW of it
the lane buffers (sign-off run top-11). The gate-level power run of section 8
reads the top's cells at 63.4 mW in the full-load window, so the top's own
share of the drop rests on a lower figure than that run gives. The register files' figures are estimates (section 10).

4. Clocks
=========

4.1 Clock ports
---------------

The block has two clocks, listed below. Both enter on the west edge.

=============  ==========  ==========  ==================================================
port           func        shift       relation
=============  ==========  ==========  ==================================================
``clk_core``   833 ps      10 ns       core, lanes, pipes, scan chains 0 to 6
``clk_cfg``    4.0 ns      10 ns       register port, scan chain 7, asynchronous to
                                       ``clk_core``
=============  ==========  ==========  ==================================================

4.2 Insertion delay and skew
----------------------------

The late arrival of ``clk_core`` at the flip-flops is given below in ps, from
the clock reports of flat timing on run top-11 (``runs/flat_timing.rst``),
which ran at SS and FF only.

=========================================  =======================  =======================
figure                                     SS                       FF
=========================================  =======================  =======================
all 38,887 flip-flops, min / mean / max    389.9 / 416.1 / 477.9    243.4 / 264.5 / 303.3
top's 7,391 flip-flops                     404.8 / 430.9 / 477.9    249.5 / 269.9 / 303.3
the partitions' 31,496 flip-flops          389.9 / 412.7 / 434.0    243.4 / 263.2 / 284.1
each partition's mean                      402.0 to 420.2           252.0 to 270.8
skew inside a partition                    25.9                     21.9
a partition's mean less the top's          -28.9 to -10.7           -17.9 to +0.9
=========================================  =======================  =======================

Flat timing allows each partition's mean within 30 ps of the top's.
``u_group4`` sees the clock earliest, 28.9 ps before the top's mean at SS.
After the clock tree is built, the flow measures how far each partition's
flip-flops lead the top's mean at SS and adds a ``BUFx4_ASAP7_75t_L`` at the
partition's clock pin, one at a time, while the lead exceeds 25 ps. On run
top-11 the top's mean was 433.3 ps over 7,399 flip-flops after the tree, the
leads lay between -4.7 and 20.8 ps (``u_group4``) and no buffer was added.
Routing and repair then took the lead of ``u_group4`` to 28.9 ps.

In the sign-off run of the clean rebuild of commit ``9b6412a`` (run top-11)
the worst clock slew was 31.1 ps, the skew 70.1 ps, and the port registers
lay within 18.4 ps of the reference. On top-11 every pin meets the slew limit of 320 ps, the
worst at 199.1 ps at SS (sign-off run top-11).

4.3 Port budget references
--------------------------

The port budgets of section 6 count from the clock arrival of one reference
register of each clock, which the block's constraints choose in each timing
session as the register nearest the mean clock arrival of the top's
registers. Sign-off times one corner a session, after reading the parasitics,
so it chooses the register at each corner alone. The registers that sign-off
run top-11 chose and their arrivals are listed below in ps, late for setup and
early for hold. The hand-off SDC holds these references as numbers (section
9).

=============  ======  ===================================================  ======  ======
clock          corner  reference register                                   late    early
=============  ======  ===================================================  ======  ======
``clk_core``   SS      ``u_gather.middle_slot[15].middle_bus[111]``         429.7   374.0
``clk_core``   TT      ``u_scheduler.count[52].u_queue.push_before``        328.9   285.5
``clk_core``   FF      ``u_selector.load_difference[4][0]``                 270.8   236.9
``clk_cfg``    SS      ``u_cfg_port.held_write``                            100.6   85.3
``clk_cfg``    TT      ``u_cfg_port.held_write_data[22]``                   72.8    62.0
``clk_cfg``    FF      ``u_cfg_port.read_data_out[19]``                     57.8    49.6
=============  ======  ===================================================  ======  ======

No path of sign-off's reports shows the early arrival of ``clk_core`` at SS
or TT. These two figures are twice the register's mean arrival in sign-off's
timing data less its late arrival, a rule that reproduces the four reported
early arrivals to within 0.1 ps. The flow's repair sets every hold constraint
against the FF references, which it chooses in a session of its own in the
same way as sign-off.

4.4 What the chip provides
--------------------------

The chip must drive each clock pin with a 50% duty cycle, because the
lockup latches of the scan chains pass data while ``clk_core`` is low. The
constraints carry 25 ps of setup and 8 ps of hold uncertainty on both clocks,
and the chip's clock jitter at the pins must stay within them. The chip's
tree must balance its own launching and capturing flip-flops against the
reference arrivals of section 4.3, and any difference comes out of the
outside budgets of section 6. The inputs were timed with a
``BUFx4_ASAP7_75t_R`` driving each pin, the clock pins included.

The chip must time the interface against the hand-off views, not against a
flat netlist of the cluster. Flat timing counts the budgets from the mean of
all 38,887 flip-flops (416.1 ps at SS), 14.8 ps earlier than the top's, so
its port margins differ from those of sign-off by level. It meets setup and
hold in both modes at SS and FF, with hold met by 5.2 ps at FF (run top-11).

5. Resets
=========

Both resets are active low and asynchronous at the pins, and each enters its
domain through a three-stage synchronizer. Their lengths and timing are
listed below.

================  ===================  =================================  =====================================
reset             minimum low time     takes effect                       after release
================  ===================  =================================  =====================================
``rst_core_n``    8 ``clk_core``       8 ``clk_core`` cycles after the    ``lane_ready`` high within 160 cycles
                  cycles (6.7 ns)      fall                               (137 in the four-state reset run)
``rst_cfg_n``     4 ``clk_cfg``        ``cfg_ack`` low from the 5th       a request in the first ``clk_cfg``
                  cycles (16 ns)       ``clk_cfg`` cycle after the fall   cycle after the rise is served
================  ===================  =================================  =====================================

Both clocks must run while a reset is low, because every reset inside the
block is synchronous after the synchronizers. At power-up the chip asserts
both resets together for at least their minimum lengths, which is the case of
the four-state reset run (``runs/scan_and_reset_checks.rst``). No order of
release is required. Either reset may also be asserted alone at any time,
with the effects that the interface datasheet gives (sections 2 and 6.3). The
behaviour after a pulse shorter than the minimum is not specified.

The wire from each reset pin to its first synchronizer stage is held to
833 ps. Sign-off run top-11 meets it with 282.1 ps to spare for
``rst_core_n`` and 687.6 ps for ``rst_cfg_n`` at SS. Hold is not checked on
these pins.

6. Port budgets
===============

The budgets below give the time outside the block after the reference edge
of section 4.3, in ps. Every minimum delay is 0, so no input may change
before the reference arrival. Each input is driven by a
``BUFx4_ASAP7_75t_R`` and each output drives 4 fF.

===================================  ============  ===========  ===========  ================================
ports                                clock         func         shift        note
===================================  ============  ===========  ===========  ================================
``lane_*`` in and out                ``clk_core``  330          330          478 ps inside, 418 ps of it in
                                                                             the partition
``pipe_*`` in and out                ``clk_core``  540          540          268 ps inside
``cfg_*`` in and out                 ``clk_cfg``   2,000        2,000        1,975 ps inside
``scan_in[6:0]``, ``scan_out[6:0]``  ``clk_core``  100          5,000
``scan_in[7]``, ``scan_out[7]``      ``clk_cfg``   2,000        5,000
``scan_en``                          ``clk_core``  held at 0    5,000        settles in 2,721 ps at SS
                                                                             (section 7.1)
``rst_core_n``, ``rst_cfg_n``        own clock     833 to the   833 to the   asynchronous (section 5)
                                                   first stage  first stage
===================================  ============  ===========  ===========  ================================

Inside the block, a lane input passes its lane buffer and about 5 um of wire
to the partition's pin, and the partition's flip-flops may see the clock up
to 30 ps before the top's mean (section 4.2). The partition is therefore
timed with 390 ps outside its pins and 418 ps inside (specification, section
8).

The slack that the block leaves at each interface in the functional mode is
listed below in ps (sign-off run top-11). Setup is read at SS and hold at FF.

=====================  ===========  ==========  =========================================
ports                  setup (SS)   hold (FF)   worst port
=====================  ===========  ==========  =========================================
lane inputs            +16.8        +8.1        ``lane_valid[9]`` into ``u_group4``
                                                (setup), ``lane_key[2007]`` into
                                                ``u_group7`` (hold)
``lane_ready``         +167.9       +84.4
``pipe_occupancy``,    +8.4         +10.4       ``pipe_occupancy[11]`` (setup),
``pipe_ready``                                  ``pipe_occupancy[39]`` (hold)
``pipe_bus``,          +73.7        +38.3
``pipe_valid``
register port in       +1,797.5     +12.9       ``cfg_write_data[28]`` (hold)
register port out      +1,688.0     +72.4
``scan_in``            +208.4       +13.2       ``scan_in[7]`` (hold)
``scan_out``           +205.2       +77.7
=====================  ===========  ==========  =========================================

7. Test
=======

7.1 Scan chains
---------------

The block has eight scan chains, listed below from the scan shift run on the
final netlists of runs top-11 and 15. Both clean rebuilds, of commits
``a575182`` and ``9b6412a``, ran it, and every chain passed in each
(``runs/scan_and_reset_checks.rst``, section 4, and
``runs/signoff_clean_01.rst``). Every flip-flop is on a chain except the
first stage of each synchronizer.

=====  ============  =======  ===========  ==============  ==========================================
chain  clock         length   polarity     lockup latches  content
=====  ============  =======  ===========  ==============  ==========================================
0      ``clk_core``  7,872    true         7               chain 0 of ``u_group0`` to ``u_group7``
1      ``clk_core``  7,872    true         7               chain 1 of every partition
2      ``clk_core``  7,872    true         7               chain 2 of every partition
3      ``clk_core``  7,880    true         7               chain 3 of every partition
4      ``clk_core``  2,462    true         0               top's ``clk_core`` flip-flops
5      ``clk_core``  2,463    inverted     0               top's ``clk_core`` flip-flops
6      ``clk_core``  2,463    inverted     0               top's ``clk_core`` flip-flops
7      ``clk_cfg``   84       true         0               top's ``clk_cfg`` flip-flops
=====  ============  =======  ===========  ==============  ==========================================

Each partition holds four chains of 984, 984, 984 and 985 flip-flops, which
chains 0 to 3 join in turn. Shift runs at 100 MHz on both clocks. The 28
lockup latches (``DLLx1_ASAP7_75t_R``, open while ``clk_core`` is low) stand
where chains 0 to 3 pass from one partition to the next, so that the next
partition captures half a cycle later whatever the two partitions' insertion
delays. No chain crosses clocks.

``scan_en`` high selects shift in every scan flip-flop and opens every clock
gate, and the functional mode holds it at 0. In the shift mode it is timed
like ``scan_in[6:0]``, against ``clk_core``, and its paths into the
``clk_cfg`` flip-flops of chain 7 must end within one shift period. The
tester may change it from the reference edge of ``clk_core`` (section 4.3)
until 5 ns after it, and must hold it at every other time of the shift
period, with both shift clocks in phase. The clocks need not stop to switch
between shift and capture. From the pin, the last of its 39,120 endpoints
(the SE pins and the clock gates' test enables) switches 2,720.6 ps later at
SS and 1,302.0 ps later at FF, so a change at the end of the window meets
the next rising edge with 2.1 ns of setup slack. The slack of its paths in
the shift mode is listed below in ps (release 1.0.1,
``runs/top_05_scan_enable.rst``). By level it comes from sign-off, flat from
``make flat-timing``.

=========  ===============  ==============  ==============  ==============
level      setup (SS)       hold (SS)       setup (FF)      hold (FF)
=========  ===============  ==============  ==============  ==============
partition  +3,617.1         +89.6           +4,310.9        +44.3
top        +2,155.8         +105.5          +3,607.6        +52.5
flat       +2,115.9         +88.7           +3,592.7        +46.8
=========  ===============  ==============  ==============  ==============

The hand-off SDC of the shift mode holds the same budget, and the hand-off
Liberty models of both levels carry ``scan_en``'s setup and hold arcs, so the
chip times these paths with the views of section 9.

7.2 Memory BIST
---------------

Each partition runs March C− on its twelve register files when the host asks
for it through the register port (interface datasheet, section 6.6). The
registers of port group g are listed below.

===============  ==================  ===============================================
address          register            fields
===============  ==================  ===============================================
0x100 + 0x20 g   ``BIST_CONTROL``    bit 0 START, bit 4 INJECT, bits 11:8
                                     INJECT_MACRO
0x101 + 0x20 g   ``BIST_STATUS``     bit 0 WAITING, bit 1 RUNNING, bit 2 DONE,
                                     bit 3 FAIL, bits 27:16 FAIL_MACRO
===============  ==================  ===============================================

A test is started and read as follows.

1. Write 1 to START of the partition's ``BIST_CONTROL``.
2. The partition holds both lanes not ready and sets WAITING until every
   descriptor that it holds has left on its pipe bus, so the pipes must keep
   taking words (``pipe_ready`` high).
3. RUNNING is then set for under 1,000 ``clk_core`` cycles.
4. Poll ``BIST_STATUS`` until DONE is set. FAIL is set when any memory failed,
   and FAIL_MACRO bit m marks memory m (6 l + b for table bank b of lane l,
   6 l + 4 and 6 l + 5 for the halves of lane l's descriptor buffer).

Every table word holds zero after the test. Other partitions carry traffic
meanwhile, and register accesses are served. INJECT with START makes exactly
memory INJECT_MACRO fail, which checks the comparators and the status path.
The ``bist`` bench run passed on the final netlists of both levels in the
sign-off runs of the clean rebuild of commit ``9b6412a`` (runs top-11 and 15).

8. Power
========

The standard-cell power at TT is given below, from the gate-level power run
of the clean run of ``make signoff`` (``make power``, method in
``runs/power.rst``), over the first 1,024 cycles of each bench window. That
run rebuilt both levels, and its final DEF, netlist and SPEF files are
identical to those of runs top-11 and 15. The figures include the nets that
the partitions' outputs and the register files' read data drive. The run
ended in ``POWER PASS``.

=========  ==============  ============  ===========  =======
load       8 partitions    top           cluster      ratio
=========  ==============  ============  ===========  =======
full       120.105 mW      63.397 mW     183.501 mW   100%
partial    41.602 mW       21.724 mW     63.326 mW    34.51%
idle       15.255 mW       11.229 mW     26.484 mW    14.43%
=========  ==============  ============  ===========  =======

Full load is every lane busy with a new flowlet each cycle, partial load is
lanes 0, 4, 8 and 12 busy, and idle is no traffic. The limits are 15% idle
and 40% partial, so the idle ratio keeps 0.57% of full load. On the layouts of
runs top-10 and 15 the power run gave 181.45 mW at full load, 13.27% idle and
33.65% partial (``runs/power.rst``). The top of run top-11 draws 2.1 mW more at full load and
2.4 mW more when idle.

The register files are not in the table. Their power rests on estimates,
listed below for the whole cluster.

================================================  ============  ============
source                                            full load     idle
================================================  ============  ============
specification's IR figures (1.2 and 0.8 mW at     89.6 mW       about 0
one access a cycle, full-load enable rates)
register files' typical Liberty, power run         633.1 mW      16.6 mW
above
================================================  ============  ============

The two estimates differ sevenfold, so the chip should plan its supply for
the higher one until the register files have a characterized view. Glitch
power is in none of these figures, because the simulation has zero delay.

9. Hand-off views
=================

``make handoff`` writes the views of each level into
``build/handoff/<level>/`` from the level's final database, with a manifest
(``build/handoff/manifest.txt``) that lists each view with the file that it
came from. The views are listed below.

=============  =========================================  ==============================
view           content                                    one file for each
=============  =========================================  ==============================
GDS            final layout, the top's with the           level
               partition's layout merged in
LEF            abstract of the block                      level
Liberty        timing view of the block                   corner (SS, TT, FF)
netlist        final Verilog                              level
SPEF           final extraction                           corner (SS, TT, FF)
SDC            the mode's constraints with the            mode (``func``, ``shift``)
               references of section 4.3 written as       and corner
               numbers
=============  =========================================  ==============================

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
Setup was signed off at SS, hold at SS and FF, and power and IR drop at TT.
The flow extracts the slow and fast corners alone, and one set of RC rules
serves every corner, so every SPEF holds the same parasitics and the TT file
is the slow one. The slow and fast files of runs top-11 and 15 are identical,
and so are the three that sign-off run top-11 extracted. The reference
arrivals differ by corner, by about 160 ps for ``clk_core`` between SS and FF,
so each corner has its own SDC. The cluster's views read the partition
through the partition's own hand-off views. Both levels leave the register
files as empty cells of their own names, so the chip must merge in the
register files' layouts.

The sizes of the views are listed below in bytes, from the manifest of the
clean rebuild of release 1.0.1 (commit ``ff63ded``), whose final DEF, netlist
and SPEF files are identical to those of runs top-11 and 15. Its hand-off step
passed. The Liberty models of release 1.0.1 carry the setup and hold arcs of
``scan_en``, and the shift SDC its budget (section 7.1).

===============================  ==============================  ==============================
view                             ``ilb_port_group``              ``ilb_cluster``
===============================  ==============================  ==============================
GDS                              31,673,098                      202,049,404
LEF                              148,603                         1,058,865
netlist                          2,653,160                       9,069,898
Liberty, SS / TT / FF            2,216,597 / 2,176,104 /         16,829,316 / 17,281,917 /
                                 2,275,393                       17,005,772
SPEF, each corner                32,383,175                      192,899,141
SDC, each of six                 5,035 to 5,259                  9,374 to 9,836
===============================  ==============================  ==============================

The manifest lists 30 files of 980,373,590 bytes in all.

10. Estimates and open items
============================

The figures below are estimates.

* The register files have a typical Liberty only. They are timed at every
  corner with a 10% derate, so every path through them, and every arc of a
  view that includes them, is an estimate.
* Their power, and with it the partition's sign-off power and both IR drops,
  come from that typical view.
* The IR drops rest on sign-off's power of the ``full_load`` run (section
  3.3), with ideal supplies at the bumps.

Three items stand open in ``signoff/pending``. The latency run gives 24
cycles from lane to pipe against the limit of 18, the selector's rule is not
the least-loaded choice that counts every pending grant (interface datasheet
sections 5.3 and 5.5), and the top's equivalence with release 1.0 has no
answer. The cluster's sign-off is therefore ``SIGNOFF OPEN``. Sign-off's
``electrical:port_buffers`` check passes on the top of run top-11, where every
lane port meets its lane buffer, and flat timing meets setup and hold in both
modes at SS and FF (run top-11).

The checks below were run only in part.

* DRC ran on 303 of the top's 1,512 windows and 36 of the partition's 120
  (clean rebuild of commit ``9b6412a``). Markers in the rules that stock
  blocks break too (14 at the top, 11 in the partition) were not judged.
* LVS traced the metal to the cells' pins. The kit has no LVS deck, so no
  device was extracted, and the top did not check inside the partition.
* Equivalence was proved with ``scan_en`` at 0, without the scan outputs. In
  the top's sign-off run of the clean rebuild, 94 of 29,132 compare points
  between the RTL and the netlist rest on 20,000 random cycles.
* The four-state reset run used the RTL, one seed and both resets together.
* Scan was checked for shift alone. No capture was simulated and no test
  pattern was written.
* The crossing check lists ``rst_core_n`` in the shift mode and ``scan_en``
  with a reason, without checking them.
