.. ===========================================================================
.. top_03_clock_pins_and_flat.rst: partition clock pins and flat timing
.. ===========================================================================

================================================
Runs top-10a to top-10: clock pins and flat hold
================================================

Run top-09 met setup and hold by level, but its flat timing missed hold by
8.2 ps (FF) at the pipe inputs and by 3.6 ps at the lane pins of ``u_group3``
and ``u_group4``, and ``u_group1``'s flip-flops saw the clock 31.9 ps before
the top's mean, against the clock report's limit of 30 ps
(``runs/flat_timing.rst``). Every run below starts from the routed database
of top-09 (``7_1_routed.odb``) and changes only the ECO stage.

1. Causes
=========

The ECO read the constraints before it extracted the routed wires. The
reference register that ``at_mean_arrival`` picks for the port budgets was
therefore chosen on unextracted timing. A one-corner session on the final
top-09 layout, with the constraints read the same way, read the worst pipe
input at FF 8.1 ps short, where sign-off read it 1.5 ps over. The ECO now
extracts first and reads the constraints again, and after its repair rounds it
repeats both and runs one more round of setup repair alone on the committed
constraints. With that, the flow and sign-off agreed to 1.4 ps on the worst
pipe input (top-10a).

Flat timing counts the port budgets from the mean clock arrival of all 38,887
flip-flops, while sign-off of the top counts them from the top's own 7,391.
In top-09 the flat mean lay 18 ps (SS) before the top's, so every input was
launched that much earlier. The ECO now repairs hold on the pipe inputs for a
launch ``flat_reference_lead`` earlier (18 ps in top-10), with the committed
constraints read again before the last setup round.

The lane ports reach the partitions' pins with no cell between, so only the
buffers above a partition's clock pin can move their hold. In top-09 the ECO
chose each partition's leaf buffer by a loop in its two-corner session, which
read the lane pins' hold 4.7 ps better than sign-off. The choice is now
written into the settings (``partition_clock_vt``), from sign-off and flat
timing of top-09, and made before the repair rounds, which then mend the
paths that the moved edges touch.

2. Clock pins
=============

The buffers that were changed are listed below with the late clock arrival at
each partition's clock pin at SS, in ps.

=========  =================================  ================  ======  ======
partition  buffer                             cell in top-10    top-09  top-10
=========  =================================  ================  ======  ======
u_group0   ``clkbuf_leaf_0_clk_core``         BUFx8, SLVT       301.0   300.8
u_group1   ``clkbuf_leaf_1_clk_core``         BUFx12f, RVT      292.3   303.5
u_group2   (unchanged)                        BUFx8, LVT        302.3   302.1
u_group3   ``clkbuf_leaf_3_clk_core``,        BUFx8 and         300.8   292.0
           ``clkbuf_4_1__f_clk_core``         BUFx12f, SLVT
u_group4   ``clkbuf_leaf_4_clk_core``,        BUFx8 and         301.2   292.4
           ``clkbuf_4_1__f_clk_core``         BUFx12f, SLVT
u_group5   (unchanged)                        BUFx8, LVT        305.9   305.9
u_group6   (unchanged)                        BUFx8, LVT        306.9   306.9
u_group7   ``clkbuf_leaf_7_clk_core``         BUFx8, SLVT       303.1   303.1
=========  =================================  ================  ======  ======

``clkbuf_4_1__f_clk_core`` also drives two of the top's subtrees, so the top's
mean arrival moved from 522.5 to 516.1 ps. The pipe pin registers of pipes 1
and 2 hang below it, which took the worst pipe input's setup at sign-off from
43.5 ps to -2.4 ps in top-10a, until the last setup round mended it.

3. Trials
=========

Each trial was judged by sign-off's slack check (``signoff run ... --only
slack``) and by flat timing of the functional mode at SS and FF, in ps.

=======  ===============================  ==============  ======  ============  ==========
run      ECO against top-09               sign-off setup  clock   flat hold     flat setup
                                          / hold          levels  FF / SS       SS
=======  ===============================  ==============  ======  ============  ==========
top-09   (as committed before)            +7.4 / +1.5     -31.9   -8.2 / -7.3   +0.6
top-10a  clock pins, constraints read     -2.4 / +2.5     -24.7   +0.2 / +4.7   -0.2
         on extracted wires, lead 12 ps
top-10b  top-10a with a last setup        0.0 / +2.5      -24.7   -0.4 / +4.7   -0.2
         round on the committed SDC
top-10c  top-10b, setup margin 3 ps,      0.0 / +2.3      -24.7   -0.7 / +5.7   0.0
         lead 14 ps
top-10   top-10c, lead 18 ps              0.0 / +2.3      -24.7   -1.7 / +5.4   0.0
=======  ===============================  ==============  ======  ============  ==========

The setup figure of 0.0 ps from top-10b on is the lockup latch
``gen_lockup_chain[3].gen_lockup_hop[2]``, which borrows from its transparent
phase behind ``u_group1/scan_out[3]`` once ``u_group1``'s clock is later. The
worst flip-flop at SS is ``u_selector.occupancy_pin_reg[10]`` at +5.4 ps. The
column "clock levels" is the partition mean clock arrival furthest from the
top's, from the clock report of flat timing at SS.

In top-10b the worst flat hold was the pipe input ``pipe_occupancy[42]``, in
top-10c ``pipe_occupancy[43]`` (sign-off: +4.0 ps hold at FF and +52.9 ps
setup at SS). The flow's two-corner session read that hold up to 15 ps better
than sign-off's one-corner session, so the lead was raised to 18 ps. In top-10
every pipe input meets flat hold (worst +1.1 ps), and the worst flat hold is
at the lane pins again.

4. Result
=========

Flat timing of top-10 in the functional mode is given below, in ps.

======  ======  ===========  ==========================================
corner  check   worst        by group
======  ======  ===========  ==========================================
SS      setup   0.0          partition +22.9, across 0.0, top +3.3
SS      hold    +5.4         partition +27.3, across +20.7, top +5.4
FF      setup   +134.6       across +204.0, top +134.6
FF      hold    -1.7         partition +10.1, across -1.7, top +1.1
======  ======  ===========  ==========================================

The clock report passes: each partition's mean lies 10.0 to 24.7 ps before the
top's. The hold misses at FF are 12 lane pins of ``u_group3``, ``u_group4``
and ``u_group7`` (``lane_key[1239]`` into ``u_group4``'s
``input_key[87]`` the worst, -1.7 ps, 12.4 ps in all). Sign-off by level
meets them by 2.3 ps.

5. Left open
============

The flat lane hold cannot be moved further by the top's clock in this
layout, where no cell stands between a lane port and its partition pin. The
reference register of the flat budgets lies inside a partition's tree, so the
lane launch and the capture flip-flop share only the top's trunk, and 5% OCV
on the rest of both paths takes most of the lane inputs' own margin. Moving
one partition's clock earlier also moves the flat mean, by about a tenth as
much for each partition moved. Either more hold margin on the lane inputs
inside the partition, which needs a new partition layout and views, or a cell
of the top's own on each lane port, which needs rows of the top between the
south die edge and the partitions, would change it. Neither was run. The miss
is listed in ``signoff/pending``.
