.. ===========================================================================
.. 01_first_synthesis.rst: first synthesis of the partition
.. ===========================================================================

=================================
Run 01-02: first synthesis
=================================

The first synthesis of ``ilb_port_group`` (RTL draft of 07:05, ``LANES`` = 2)
read every file of ``rtl/files.f`` at the slow corner with the three threshold
flavours and the register files as black boxes. The estimate of the layout
missed the 833 ps clock by 573 ps. The latest path ran through the CRC-32 of
the lane lookup, which the RTL writes as a loop of 128 single-bit steps. The
synthesis log counted 18,208 cells, 3,920 of them registers, in 5,490.4 um2,
and gave the worst endpoint as ``lanes[1].u_lane.u_lookup.stage2_tag[14]`` at
-649.4 ps, behind 38 XOR and XNOR gates in a row (the log lines are in
``tools/log_excerpts.rst``).

Synthesis kept the chain as written, and because one path was out of reach it
relaxed the whole clock, so the 64-bit counters also came out as ripple chains.
Synthesis now rebuilds XOR networks, long chains written link by link, and
counters into trees. The CRC then takes about six levels of XOR gates and the
clock is met by the estimate.

The cell counts of the two runs are given below. Macros are counted apart.

=====================  ==============  ==============
figure                 run 01          run 02
=====================  ==============  ==============
standard cells         18,196          16,659
flip-flops             3,920           3,920
clock gates            15              15
cell area              2,372 um2       2,183 um2
SLVT cells             not counted     1,401 (8.4%)
slack (estimate)       -573 ps         0 ps
=====================  ==============  ==============

The partition is about half the 32,000 cells planned. The RTL was still a
draft, so the count is to be taken again at RTL freeze. At the RTL of 07:40
(run 11) the count was 17,108 standard cells, 3,937 flip-flops, 15 clock gates
and 2,216 um2, with 1,591 SLVT (9.3%), 1,140 LVT and 14,377 RVT cells. The
layout's repair raised the SLVT share to 8.3% of 21,471 cells at the routed
stage, under the specification's 32%.
