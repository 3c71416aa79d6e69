.. ===========================================================================
.. scan_and_reset_checks.rst: scan shift and four-state reset runs
.. ===========================================================================

=================================
Scan shift and reset simulations
=================================

1. Scan shift
=============

``make scan-shift LEVEL=...`` traces every chain of a netlist from its
``scan_in`` pin to its ``scan_out`` pin (``scripts/scan_shift.py``). The trace
passes buffers, inverters and lockup latches and descends into each partition
instance. It counts the scan flip-flops of each chain and the inversions on
the way, since ``SDFHx1`` has only QN. It fails on an open chain, a fork, a
chain that ends on the wrong pin, and a scan flip-flop that is on no chain or
on two. The testbench ``tests/scan/scan_shift_tb.sv`` then holds ``scan_en``
high, clocks ``clk_core`` and ``clk_cfg`` at 10 ns from an unknown state and
shifts random bits into every chain. Each bit must appear at ``scan_out`` after
exactly the traced length, with the traced polarity, and the output must stay
unknown until then. The netlists run on the kit's RVT cell models with timing
paths and checks off. LVT and SLVT cells are renamed to their RVT twins in
the build copy.

The partition ran on the flow's ``8_final.v`` of run 15. The top ran on its
final netlist of run top-10 (``build/ilb_cluster/8_final.v``), with the
partition's final netlist behind each of the eight instances. The results are
listed below.

=========  ======  ========  ==========  ==========================  ======
level      chain   length    polarity    lockup latches              result
=========  ======  ========  ==========  ==========================  ======
partition  0       984       true        0                           pass
partition  1       984       true        0                           pass
partition  2       984       true        0                           pass
partition  3       985       inverted    0                           pass
top        0       7,872     true        7                           pass
top        1       7,872     true        7                           pass
top        2       7,872     true        7                           pass
top        3       7,880     true        7                           pass
top        4       2,462     true        0                           pass
top        5       2,463     inverted    0                           pass
top        6       2,463     inverted    0                           pass
top        7       84        true        0                           pass
=========  ======  ========  ==========  ==========================  ======

All 3,937 scan flip-flops of the partition and all 38,968 of the top are on
exactly one chain. The top has five plain flip-flops off the chains, the first
synchronizer stages. A partition run takes about 2 s and a top run about
17 s, most of it in the trace.

``make scan-shift-bad`` ties the scan input of the middle flip-flop of chain 1
low in a build copy of the netlist. It must fail on chain 1 alone:

.. code-block:: text

   SCAN PASS chain 0 length 984 polarity true bits 1050
   SCAN FAIL chain 1 length 984 errors 511 of 1050 bits, 493 known before its length
   SCAN PASS chain 2 length 984 polarity true bits 1050
   SCAN PASS chain 3 length 985 polarity inverted bits 1049

At the top the cut lies in the partition's module, so it breaks chain 1 in all
eight instances. The run failed on chain 1 alone (3,920 of 7,952 bits wrong)
and passed the other seven.

2. Reset from an unknown state
==============================

``make reset-x`` runs the cluster RTL in four states, with the register file
models and the behavioural clock gate cell. Every flip-flop and memory word
starts unknown. The lanes are idle, every pipe is ready with zero occupancy,
and both clocks run (``clk_cfg`` at an odd phase). After five cycles both
resets fall together for their minimum lengths, 8 ``clk_core`` cycles and 4
``clk_cfg`` cycles. The checks are listed below.

========================================  =====================================  ======
check                                     from                                   result
========================================  =====================================  ======
``lane_ready`` and ``pipe_valid`` known   9th ``clk_core`` cycle after the fall  pass
``pipe_valid`` low with no traffic        9th ``clk_core`` cycle after the fall  pass
every ``lane_ready`` high                 within 160 cycles of the rise          137
``cfg_ack`` known                         5th ``clk_cfg`` cycle after the fall   pass
``cfg_read_data`` known with ``cfg_ack``  5th ``clk_cfg`` cycle after the fall   pass
reads of ``ID`` and of every group        after initialization                   pass
``cfg_ack`` within 16 ``clk_cfg`` cycles  after initialization                   pass
write and read back, group 5              after initialization                   pass
========================================  =====================================  ======

The group reads are ``GAP_COPY`` and ``LANE_ENABLE`` of all eight groups, and
the write is to group 5's ``LANE_ENABLE``. The run lasts 1,475 core cycles
and takes about a second.

``make reset-x-bad`` runs a build copy of the RTL in which the reset of the
lane's table initialization flag (``init_finished`` in ``ilb_lane_lookup``)
is removed. ``lane_ready`` then stays unknown after the reset, and the run
fails as it must:

.. code-block:: text

   18000 ps: lane_ready xxxxxxxxxxxxxxxx at core cycle 17
   ERROR: reset_x_tb.sv:234: RESET FAIL 1518 errors

3. Not covered
==============

The reset simulation ran on RTL only, not on the partition's or the top's
netlist. It ran with one seed and one phase of ``clk_cfg``, with both resets
together, and not each reset alone. The bad input removes a flip-flop's reset.
Removing the reset term from a clock gate enable alone was not shown to fail,
because in four states an unknown gated clock still gives the flip-flops
behind it an edge. The shift runs check the shift path only, not capture.

4. Run top-11
=============

The clean rebuild of commit ``a575182`` ran both checks again on the final
netlists of partition run 15 and top run top-11, whose lane strip adds
buffers and no flip-flop. Every chain shifted its pattern through, with the
same lengths as before, and each bad input failed as it must. The summary
lines are given below.

.. code-block:: text

   SCAN PASS 4 chains, 2034 shift cycles                  (ilb_port_group)
   SCAN PASS 8 chains, 15824 shift cycles                 (ilb_cluster, 38,968 scan flip-flops)
   RESET PASS core cycles 1475, register cycles 307
