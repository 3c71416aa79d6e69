.. ===========================================================================
.. gating_closure.rst: both levels of release 1.1 closed again
.. ===========================================================================

=======================================
Release 1.1: both levels closed again
=======================================

1. Starting point
=================

The first layout of the gated RTL (partition run 20, top run top-13, recorded
in ``runs/gating_first_layout.rst``) missed setup at SS by 241.4 ps at the
gather's middle registers, and its detailed routing ended with 6,314
violations. A sign-off run of partition run 20 failed three checks: setup at
SS by 11.9 ps at 24 lane input registers (``lane_valid[0]`` to
``input_key[110]``), the die area goal (9,877.1 against 9,867 um2, one site
wider than the frozen outline) and the record.

2. Causes and fixes
===================

The partition's lane inputs failed through the load mux that the input
registers kept behind their gate. ``lane_valid`` selected a mux at each of a
lane's 256 data inputs, and each of those inputs carried up to three hold
buffers (136 ps at SS) after the mux, so the select waited for the buffers
that the data needed for hold. The gate is now the registers' only load
enable (RTL ``773a9ec``). The view's setup at ``lane_valid[0]`` fell from
193 to 88 ps at SS, below release 1.0's 173 ps, and the top's lane valid
paths met setup again. The gating checker also compares the input registers
in every cycle with a copy loaded on the ungated clock, and a copy of the RTL
with the gate's enable tied high fails it.

The partition's floorplan had derived its width from the synthesized area, so
3.7 um2 more cells took one more site. The flow now keeps the outline frozen
at RTL freeze (50.058 x 197.100 um) and stops if the netlist needs more. The
flow also closes the lane ports at sign-off's 390 ps budget, where release 1.0
had kept 360 ps for its layout of run 15.

Partition run 21, with both changes, closed in the flow (+6.9 ps setup,
+0.7 ps hold) and failed sign-off only on hold at FF, by 5.2 ps at
``lane_descriptor[69]`` (2 endpoints). Detailed routing had used 9.3 ps of the
10 ps hold margin there, and sign-off's FF session chooses its mean-arrival
reference register on its own, which read 5.9 ps less. The route stage now
ends with one routed repair round on extracted wires (run 22), which added
287 hold buffers and left +2.1 ps setup and +11.8 ps hold in the flow.

At the top, congestion followed the fences. Registers pile up along a
fence's east and west edges, and the overflow of global routing sat on those
edges (1,593 of 4,866 overflowed tracks in one 20 um column at the gather
fence's east edge in run top-13). A gather fence 10 um wider on each side
routed without violations (trial top-13a). A taller one (52 to 146 um above
the band's floor) failed global routing (trial top-13b), because 5,684 nets
had to cross a line that 5,400 tracks serve. On partition run 22 the route
then stuck at about 20 violations at x = 260 to 270 um, y = 200 to 240 um,
the arbiter fence's east edge (trial top-15), and with that fence also 10 um
wider on each side routing closed in its first call (trial top-16).

Trials top-13 to top-16 shared a scan fault. The stitcher followed
``clk_cfg`` through buffers and inverters only, so the 77 flip-flops behind
the register port's held gate went into the ``clk_core`` chains 4 to 6, and
chain 7 held 7 flip-flops instead of 84. The stitcher now follows clock gates
too (trial top-17, chain 7 with 84 flip-flops). No check had caught it,
because the first layouts were never scan-simulated.

Flat timing of trial top-17 missed hold at FF by 3.8 ps at the pipe inputs
(``pipe_occupancy[32]`` into ``u_selector.occupancy_pin_reg[32]``), where the
flat cluster's mean clock arrival launches earlier than sign-off by level. The
routed repair now pads them for a launch 24 ps early instead of 18 ps (trial
top-18).

The SLVT check of trial top-18 failed at the top, with 35.1% of its cells SLVT
against the limit of 32% (release 1.0 29.0%), since setup repair had swapped
more cells to SLVT. The last repair stage now takes SLVT cells with at least
40 ps of setup at SS back to LVT, whose cells have the same footprint, in
batches of 1,000 from the most slack down, until the share is 30%. On trial
top-18's database 5,000 cells went back, the share fell to 28.8% and the worst
setup at SS stayed +6.6 ps. Run top-19, built with the stage, reads the same
flow slack (+5.1 ps setup at SS, +3.0 ps hold at FF) and the same flat timing
as trial top-18.

3. Runs
=======

The runs of this record are listed below. Slack is the flow's own reading
(setup at SS, hold at FF), in ps.

========  ===========  ============================================================  ==========  ==========
run       partition    change                                                        setup       hold
========  ===========  ============================================================  ==========  ==========
20        first gated  RTL of ``559c846``                                            +2.6        +4.8
21        21           no load mux, frozen outline, 390 ps budget                    +6.9        +0.7
22        22           routed hold round                                             +2.1        +11.8
top-13    20           first gated top                                               −241.4      +8.5
top-13a   20           gather fence ±55 um                                           −31.0       −0.9
top-13b   20           gather fence ±55 um, 52 to 146 um, global routing failed      none        none
top-14    21           gather fence ±55 um, stopped in routing                       none        none
top-15    22           gather fence ±55 um, 21 routing violations                    none        none
top-16    22           arbiter fence ±70 um, stopped in repair                       none        none
top-17    22           scan stitch through clock gates                               +5.9        +2.4
top-18b   22           hold margin 5 ps before routing                               +3.2        −14.3
top-18    22           flat lead 24 ps                                               +5.1        +3.0
top-19    22           SLVT cells back to LVT to a 30% share                         +5.1        +3.0
========  ===========  ============================================================  ==========  ==========

Trial top-14 was stopped when run 21 failed sign-off. Trial top-16 was
stopped in its last repair round, at +0.07 ps of setup, when the scan fault
was found. Trial top-18b, run beside top-18, tried a hold margin of 5 ps
before routing instead of 10 ps, to pad fewer paths, and missed hold at FF by
14.3 ps, so it was not kept.

4. Flat timing and power
========================

Flat timing (``make flat-timing``) meets setup in both modes at SS and FF
and hold at SS. Hold at FF misses by 2.8 ps at ``pipe_occupancy[29]`` and by
0.8 ps at ``pipe_occupancy[28]``, both into ``u_selector``'s pin registers.
Timed by level, one corner a session as in ``make top-slack``, the same two
paths hold at +3.0 and +5.1 ps and have 29.9 and 19.2 ps of setup at SS, so
the first could take one more delay cell (about 25 ps at SS) and the second
only a slower threshold. Sign-off of run top-19 reads their hold at FF at
+1.3 and +4.2 ps.
The flat reference register sees the clock at FF 67.7 ps before these pin
registers. With the lead at 18 ps (trial top-17) flat hold missed by 3.8 ps
at five pipe inputs, and at 24 ps the routed repair stops 13 ps short of its
margin on these ends (``Unable to repair all hold checks within margin``), so
a larger lead alone does not close them. The miss stands in
``signoff/pending``.

Power by the method of ``runs/power.rst`` (``make power``) is given below,
in mW, against release 1.0 (partition run 15, top run top-11), for run
top-19.

=========  ==============  ==============  ==============  ==============
window     partitions 1.0  partitions 1.1  top 1.0         top 1.1
=========  ==============  ==============  ==============  ==============
full       120.11          119.79          63.40           67.72
partial    41.60           38.66           21.72           22.01
idle       15.26           10.37           11.23           6.55
=========  ==============  ==============  ==============  ==============

The cluster draws 187.51 mW at full load, 2.19% more than release 1.0's
183.50 mW, where release 1.1 allows 2% (187.17 mW). Idle power is 9.02% of
full load (16.92 mW) and partial power 32.35%, both within the targets of
release 1.1 (10% and 34.51%). Trial top-18 drew 187.90 mW, so the SLVT
recovery took 0.39 mW off. The partitions draw less than in release 1.0 at
full load, because the input registers lost their load mux.

``make power-units`` splits the same sessions by unit, each cell counted in
the unit that ``scripts/cells_by_unit.py`` gives it. Release 1.0's layouts
were measured again with it, and their totals are those of release 1.0
(183.501, 63.326 and 26.484 mW). The top's units at full load are listed
below in mW.

==============================  ========  ========
unit                            1.0       1.1
==============================  ========  ========
``u_gather``                    42.30     48.10
``u_scheduler``                 4.12      4.98
``u_selector``                  2.28      2.60
``u_regs``                      1.66      0.47
``u_cfg_port``                  0.20      0.02
clock tree buffers              8.32      6.12
cells between ports and         3.43      3.78
partitions
the rest                        0.08      0.10
==============================  ========  ========

The gather, whose RTL did not change, draws 5.8 mW more, more than the whole
miss. Its cells fell from 46,506 to 44,702, and synthesis mapped the top
otherwise (2,124 fewer ``OAI221xp5``, 864 more ``OAI22xp33`` and 752 more
``AOI221xp5`` in the synthesized top, 594 of its 958 more cells in
``u_gather``), and its middle fence is 10 um wider on each side. Which of
these costs the power was not measured. The top also holds 7,098
``HB1xp67`` cells against 5,842 in release 1.0. Counted by the flip-flop
input that they feed, its hold cells moved from the gather's scan inputs
(2,697 to 1,324) to the scan inputs of ``u_regs`` (208 to 816) and
``u_scheduler`` (137 to 480) and the data inputs of ``u_regs`` (123 to 544).
The full-load miss stands in ``signoff/pending``.

5. Sign-off
===========

One ``make signoff`` from a fresh clone of commit ``2806e59``, with an empty
build folder and an empty ``HOME``, rebuilt both levels in 1 h 34 min on 15
cores. Its final DEF files equal those of partition run 22 and run top-19
(SHA-256, first 16 digits ``7fd21099def62e0f`` and ``38393a39c3776199``).
The verdicts were ``SIGNOFF PASS ilb_port_group`` (28 passed) and ``SIGNOFF
PASS ilb_cluster`` (29 passed), and every own step passed but flat timing,
which failed on the hold at FF of section 4, so its bad-input target did not
run in that step (``runs/ilb_port_group_signoff_22.txt``,
``runs/ilb_cluster_signoff_06.txt``). Sign-off's worst endpoints are in
``runs/ilb_cluster_timing_13.txt`` and ``runs/ilb_port_group_timing_02.txt``.

6. Later trials
===============

Two trials after the sign-off run looked at the full-load miss. Neither is
part of release 1.1, and neither was signed off.

=========  =================================================  ==========  ==========  ==========
trial      change                                             SLVT top    setup SS    full load
=========  =================================================  ==========  ==========  ==========
top-20     SLVT recovery down to a 5% share                   28.8%       not run     not run
top-21     a batch that misses the margin is tried again in   11.2%       +0.9        186.64 mW
           halves, down to single cells
=========  =================================================  ==========  ==========  ==========

In trial top-20 the recovery stopped at the same 5,000 cells as in run
top-19, because the sixth batch took the worst setup under the margin and a
failing batch ended the recovery. In trial top-21 a failing batch was split
and tried again, and 18,865 cells went back to LVT. Full-load power fell to
186.64 mW, 1.71% over release 1.0 and within the 2% allowed, with idle power
at 8.97% and partial power at 32.32% of full load. The flow's setup at SS
fell to +0.9 ps and flat setup at SS to +1.9 ps, and flat hold at FF stayed
at -2.8 ps. The SLVT check passed (top 11.2%, cluster 7.4%). Sign-off,
scan, equivalence and the other checks were not run on it.

7. Hold and threshold recovery after the setup rounds
=====================================================

Run top-22 keeps the layout of run top-19 up to the routed repair and
changes the stages after the setup rounds at SS. Its partition is run 22.

The routed repair adds hold cells in a session with both corners loaded, and
the setup rounds at SS alone then speed some of them up again. The path from
``pipe_occupancy[29]`` into ``u_selector`` read -10.2 ps of setup at SS after
the repair and +31.6 ps after the setup rounds, which had swapped its hold
cells to LVT and SLVT, and its hold at FF fell short against the flat launch.
A new session at FF alone now tries every data cell of each path under the
hold margin one and two thresholds slower and records the hold gained. The
swaps are then made at SS, largest gain first, and one that takes a pin of
its cell under the recovery margin is undone. In run top-22, 36 cells went
slower for hold on the pipe inputs. ``pipe_occupancy[29]`` gained 5.9 ps at
FF and ``pipe_occupancy[28]`` 3.1 ps.

The threshold recovery follows at SS. A batch that takes the worst setup
under the margin of 5 ps is now tried again in halves, down to single cells,
and the recovery goes on from LVT to RVT once the SLVT cells are done.
Three faults of the first trials were found on the way and fixed:

* The pin property that marks clock pins is false on the clock tree's
  buffers, so the LVT to RVT pass swapped 220 of the 464 clock buffers and
  hold at SS fell from +16.6 to -3.5 ps. A cell is now left alone when any
  clock reaches one of its pins.
* The repair sessions free ``scan_en``, and in that mode a selector path
  (``share_entry[2][4]`` to ``pending[3][12]``) read 15 ps better than in the
  committed functional mode, so the recovery slowed it to -14.9 ps. The
  recovery now reads the functional constraints as sign-off does.
* The final stage's filler cells change the extraction. The gather's
  partition inputs read 4.4 ps less setup at SS with them, so the last
  extraction of the setup stage now places the fillers, extracts and takes
  them out again.

The flow's readings and flat timing (``make top-slack``, ``make
flat-timing``) of both runs are given below, in ps.

==================================  ==========  ==========
reading                             top-19      top-22
==================================  ==========  ==========
flow, setup at SS                   +5.1        +5.0
flow, hold at SS                    +16.6       +16.6
flow, hold at FF                    +3.0        +6.5
flat, setup at SS                   +7.8        +5.0
flat, hold at FF                    -2.8        +1.9
flat shift, setup at SS             +302.9      +302.9
cells to LVT for SLVT               5,000       18,863
cells to RVT for LVT                none        12,540
cells slower for hold               none        36
SLVT share of the top               28.8%       11.2%
==================================  ==========  ==========

Power by the method of ``runs/power.rst`` (``make power-units``) is listed
below, in mW, for both runs.

==============================  ==========  ==========
figure                          top-19      top-22
==============================  ==========  ==========
cluster, full load              187.51      186.37
top, full load                  67.72       66.58
``u_gather``, full load         48.10       47.09
``u_scheduler``, full load      4.98        4.91
``u_selector``, full load       2.60        2.56
clock tree buffers, full load   6.12        6.12
idle share of full load         9.02%       8.97%
partial share of full load      32.35%      32.33%
==============================  ==========  ==========

Full-load power is 1.56% over release 1.0's 183.50 mW, within the 2%
allowed. The gather still draws 4.8 mW more than in release 1.0. Its routed
wire, summed over the nets that its cells drive in the final DEF files, grew
from 1,057 to 1,179 mm, so most of the rise is wire capacitance, from its
wider fence and the new placement.

8. Sign-off of run top-22
=========================

One ``make signoff`` from a fresh clone of commit ``621938b``, with an empty
build folder and an empty ``HOME``, rebuilt both levels in 1 h 30 min on 15
cores. Its final DEF files equal those of partition run 22 and run top-22
(SHA-256, first 16 digits ``7fd21099def62e0f`` and ``6ea681ed5d105037``). The
verdicts were ``SIGNOFF PASS ilb_port_group`` (28 passed) and ``SIGNOFF PASS
ilb_cluster`` (29 passed), and every own step passed, flat timing and power
included (``runs/ilb_port_group_signoff_23.txt``,
``runs/ilb_cluster_signoff_07.txt``). Sign-off reads the top's setup at SS
at +5.3 ps, on the gather's middle registers from ``u_group7``, and its hold
at FF at +5.9 ps (``runs/ilb_cluster_timing_14.txt``). Its record is commit
``ba118a9``. ``signoff run --release`` on that rebuild, run one level after the other
from commit ``ba118a9``, gave ``SIGNOFF PASS ilb_cluster`` (30 passed, record
25 of 25, 3,462 s) and ``SIGNOFF PASS ilb_port_group`` (29 passed, record 24
of 24, 427 s) (``runs/ilb_cluster_release_04.txt``,
``runs/ilb_port_group_release_04.txt``).
