.. ===========================================================================
.. power.rst: full, partial and idle power from simulation activity
.. ===========================================================================

==========================================
Power: full, partial and idle load
==========================================

1. Method
=========

The cluster testbench runs in the four-state event simulator on the final
netlists of both levels: the top (``build/ilb_cluster/8_final.v``, run top-10)
and the partition (``build/ilb_port_group/8_final.v``, run 15) for every
``u_groupN``. The simulator keeps every net of the netlists, so each cell pin
of the dump carries its own activity. ``tests/power/cell_models.py`` writes the
models of every kit cell that either netlist uses from the kit's RVT Verilog,
renamed for the L and SL cells, the scan flip-flops and lockup latches
included. The flip-flops keep the kit's tables without their timing section,
and every clock gate size uses the project's gate model
``tb/cells/ICGx1_ASAP7_75t_R.v``. The testbench holds ``scan_en`` and
``scan_in`` low, and the wrapper stops the run if ``scan_en`` is ever high at a
core clock edge.

``scripts/power_ratios.py`` first runs ``full_load`` and ``partial_idle`` to
the end at gate level. Each run must print ``BENCH PASS`` and gives its window
figures. It then runs each window again, and the wrapper
``tests/power/ilb_power_top.sv`` dumps the top and the partitions from the
window's start and ends the run at its end. ``scripts/power.tcl`` reads each
partition's final DEF and SPEF, and the top's with the partition's typical
timing view and abstract so that the partitions are blocks there, with the
typical libraries and the functional SDC (1.2 GHz). It reads the window's VCD
scoped at the instance and reports power. The standard-cell power of a level
is its total less its blocks (the partitions at the top, the register files in
a partition), with the nets that the blocks drive added back as described
below. The script sums the eight partitions and the top and compares the
ratios with the limits. It fails when a run does not pass, a window figure,
dump or report is missing, fewer than 95% of the cell pins of any session are
annotated, any cell pin is left without activity, the switching of the nets
that a block drives does not match their load and activity, or a ratio is over
its limit.

The timer carries a dumped value to a pin only where its forward search
reaches the pin, and it crosses a block only through a register of the
block's Liberty. The partition's timing view and the register files' views
have clock-to-output arcs and no register, so every pin fed from their
outputs kept activity 0 whatever the dump said, although the annotation
report counted it as annotated. ``scripts/power.tcl`` therefore reads each
block view from a copy in which the outputs follow a dummy register clocked
by the view's clock. The timing arcs, internal power and leakage of the view
are unchanged.

The timer charges the switching power of a net to the cell that drives it, so
the nets that a block drives fall in the macro group of the report. These are
the top's nets on the partitions' outputs and a partition's nets on the
register files' read data. The partition's timing view names no supply for its
pins, neither a related power pin nor default operating conditions, so the
timer took 0 V for its outputs and reported no switching for them at all.
The copy of each view made for the dummy register therefore gets the view's
nominal process, voltage and temperature as its default operating conditions
where it has none (the register files' views have their own). The switching of
every block's output nets is then moved from the macro group to the cells of
the level, less the share of the block pin's own capacitance. That share is the
wire inside the partition up to its pin, which the partition's session counts.

The partition's SDC puts 4 fF on every output to stand for the top. The
partition's sessions set that load to 0, because the top's session counts the
real nets. The nets that enter a partition are counted at the top, since the
view's input pin capacitance is the whole input net inside the partition
(2.1465 fF on ``cfgbus_select``, the same as that net's total in the
partition's session).

For each block, ``scripts/power.tcl`` sums the load of every output net (from
``report_net``) times the pin's transition density. The reported switching of
the block must be within 1% of half the square of the supply (0.70 V) times
that sum, and every session that holds blocks must count some of it at full
load.

The limits are at most 15% of full-load standard-cell power when idle and at
most 40% at partial load, where partial load is one busy lane in each of four
partitions (lanes 0, 4, 8 and 12). Each window is measured over its first
1,024 cycles, to keep a run to about nine minutes on three cores. The windows
are listed below.

=========  ================  ==========================================  ============  ========
window     run               figures                                     bench length  measured
=========  ================  ==========================================  ============  ========
full       ``full_load``     ``window_start_ns``, ``window_end_ns``      4,096 cycles  1,024
partial    ``partial_idle``  ``partial_start_ns``, ``partial_end_ns``    1,024 cycles  1,024
idle       ``partial_idle``  ``idle_start_ns``, ``idle_end_ns``          1,500 cycles  1,024
=========  ================  ==========================================  ============  ========

The figures below come from this command on the layouts of run top-10 and
partition run 15, which took 11 minutes:

.. code-block:: text

   taskset -c 11-13 make power POWER_BUILD=build/h_pw

2. Results
==========

Both gate-level runs passed, and the windows are those of the earlier run in
section 6. Every cell pin of every session was annotated from the dump and
reached by the timer (266,169 of the top and 80,209 of each partition). The
standard-cell power of both levels, with the nets that the blocks drive, is
given below.

=========  ==============  ============  ===========  =======
window     8 partitions    top           both         ratio
=========  ==============  ============  ===========  =======
full       120.10 mW       61.34 mW      181.45 mW    100%
partial    41.60 mW        19.46 mW      61.06 mW     33.65%
idle       15.25 mW        8.82 mW       24.07 mW     13.27%
=========  ==============  ============  ===========  =======

Both ratios are under their limits, the idle one by 1.7% of full load. The
nets that the blocks drive are part of these figures, as given below.

=========  ====================  ======================  ==================
window     top nets on the       partition pins' own     register file
           partitions' outputs   wire (in partitions)    read data nets
=========  ====================  ======================  ==================
full       1.08 mW               0.12 mW                 3.19 mW
partial    0.22 mW               0.03 mW                 0.75 mW
idle       0.00 mW               0.00 mW                 0.00 mW
=========  ====================  ======================  ==================

The top alone draws 14.37% of its full-load power when idle: 3,295 of its
flip-flops are on the ungated core clock (``u_scheduler`` 1,200, ``u_regs``
1,179, ``u_selector`` 682, ``u_cfg_port`` 222), and its sequential and clock
groups draw 8.14 of its 8.82 mW idle, while the 4,096 gated flip-flops of
``u_gather`` draw almost nothing. The partitions' own figures follow.

=========  =================  ===============  ===========  =======
window     cells, busy        cells, other     cells, all   ratio
           partition          partition        partitions
=========  =================  ===============  ===========  =======
full       15.00 to 15.04 mW  (all busy)       120.10 mW    100%
partial    8.62 to 8.64 mW    1.77 to 1.78 mW  41.60 mW     34.64%
idle       (none busy)        1.87 to 1.95 mW  15.25 mW     12.70%
=========  =================  ===============  ===========  =======

The lines of the summary that decide the result are:

.. code-block:: text

   full     both        cells  181.447 mW  measured 559.8 to 1412.8 ns of 559.8 to 3971.7 ns
   partial  both        cells   61.064 mW  measured 1632.3 to 2485.3 ns of 1632.3 to 2485.3 ns
   idle     both        cells   24.072 mW  measured 2585.2 to 3438.2 ns of 2585.2 to 3834.7 ns
   ratio both        idle/full  13.27%  partial/full  33.65%
   POWER PASS

The split of one partition (``u_group0``) by group is given below, in mW.
The first three groups include their cells' leakage.

=========  ==========  =============  =====  =======  ==============
window     sequential  combinational  clock  leakage  read data nets
=========  ==========  =============  =====  =======  ==============
full       6.81        4.31           3.50   0.011    0.40
partial    4.22        2.09           2.13   0.011    0.19
idle       0.95        0.51           0.49   0.012    0.00
=========  ==========  =============  =====  =======  ==============

The idle power of a partition that is never busy (``u_group1``, whole idle
window) is split by cells below, from ``report_power -instances`` on that
dump summed by instance name (taken once, outside ``make power``, before the
nets that blocks drive were counted, which changes a partition's idle power by
less than 0.001 mW). The lane
input registers and the lane port
buffers draw a third of it. The input registers stay on the ungated clock,
as the specification requires, and the port buffers switch because the
testbench changes the descriptor and key pins of idle lanes (0.29 mW and
0.09 mW). A partition that was busy before the idle window draws 0.07 mW more
than one that never was.

==================================  ========
cells                               mW
==================================  ========
lane input registers (512 flops)    0.61
clock tree buffers                  0.48
lane port input buffers             0.39
tick counter                        0.07
the rest                            0.32
all                                 1.86
==================================  ========

Less the switching of the read data nets, the macro group of the report comes
from the register files' typical Liberty alone and is an estimate. It is
79.1 mW for a partition's 12 macros at full load and 2.1 mW idle (1.55 mW of
it leakage). It is far above the specification's figures for IR and is kept
out of the ratios.

3. Whole windows
================

Before the top's cells joined the measurement, ``make power POWER_CYCLES=4096
POWER_BUILD=build/pw/whole`` measured the partitions over the whole
windows (4,096 cycles at full load, 1,500 idle) in about 10 minutes, with a
2.8 GB dump at full load. Its figures agree with the 1,024-cycle run to within
0.7%, as given below. Every pin was again annotated, and the run passed. That
run read the block views as given, so, like the first column of section 6, it
leaves out the pins behind the register files' outputs (0.4% of the
partitions' full-load power).

=============  ===============  ===============
figure         1,024 cycles     whole window
=============  ===============  ===============
full           117.52 mW        117.70 mW
partial        40.99 mW         40.99 mW
idle           15.25 mW         15.15 mW
idle / full    12.98%           12.87%
partial/full   34.87%           34.82%
=============  ===============  ===============

4. Register file enables
========================

The bind ``tests/power/ilb_power_bind.sv`` puts ``ilb_power_monitor`` into every
RTL lane. At each rising edge of the macros' clock it samples ``ren_in`` and
``wen_in`` of the six macros and checks the following.

* A table read needs a lookup or sweep in the read stage for that bank
  (``stage2_valid`` and the set's bank bits), and its data must be loaded into
  the stage 4 register at the next edge. A read whose set has a younger word in
  flight is counted apart as forwarded: it is performed, but the forwarded word
  replaces its data.
* A table write needs the table initialization, or a pending write-back
  (a decided lookup, or a sweep that clears a way) to that bank.
* A buffer write needs a descriptor in the first stage (``stage1_valid``).
* A buffer read needs a pop of a non-empty queue, and its data must enter the
  egress stage at the next cycle.
* During BIST each enable needs the BIST controller's enable.
* No enable is high while the lane is idle (nothing in flight, buffer empty),
  outside initialization and BIST.

``make power-enables`` runs the whole ``full_load`` and ``partial_idle`` runs on
the cluster RTL in the simulator, summed over the 16 lanes, with the counts
below.

================  ========  =========  ======  =======  ========  =========
run               used      forwarded  unused  without  without   in idle
                  reads     reads      reads   access   access    lane
                                               (reads)  (writes)
================  ========  =========  ======  =======  ========  =========
``full_load``     233,088   464        0       0        0         0
``partial_idle``  30,415    3,725      0       0        0         0
================  ========  =========  ======  =======  ========  =========

No macro was enabled in a cycle in which it neither reads nor writes. The
forwarded reads are real reads whose data is not used. They can be known in
the read stage (same set in stage 3, stage 4 or the write stage) and
suppressed there, which would save about 0.2% of table reads at full load and
11% in the partial workload, whose flows repeat. The rates over the whole
windows, per macro and cycle, are given below.

=========  ========================  ======  ======  ===========
window     macros                    read    write   enable rate
=========  ========================  ======  ======  ===========
full       every table bank          0.250   0.250   0.500
full       every buffer half         0.998   1.000   1.997
partial    busy lanes, table bank    0.250   0.250   0.500
partial    busy lanes, buffer half   1.000   1.000   2.000
partial    other lanes               0       0       0
idle       every table bank          0.0002  0       0.0002
idle       every buffer half         0       0       0
=========  ========================  ======  ======  ===========

The idle reads are the aging sweep. The full-load rates match those that the
specification uses for IR.

5. IR power
===========

With the specification's macro figures, a partition at full load counts
15.0 mW of standard cells (section 2) and 11.2 mW of macros (four table banks
at 0.6 mW and two buffer halves at 1.6 mW for each lane), 26.2 mW in all. The
eight partitions count 120.1 mW and 89.6 mW, 209.7 mW in all, and the top's
cells 61.3 mW more. No IR run used these figures. Sign-off's IR analyses read
the register files' typical Liberty, 36.7 mW for a partition's twelve over the
whole ``full_load`` run (sign-off run 19).

6. Before and after
===================

The first method ran the bench in Verilator, which folds most combinational
cells into expressions, so that only 71.5% of the pins carried simulated
activity and OpenSTA propagated the rest. That run passed only with the
annotation limit lowered to 70%. Its figures are compared below with this
run. The earlier run measured the whole full and idle windows on an older
copy of the bench.

===================  ==============  ==============
figure               Verilator       simulator
===================  ==============  ==============
pins annotated       71.5%           100.0%
full, 8 partitions   131.20 mW       117.52 mW
partial              45.18 mW        40.99 mW
idle                 16.04 mW        15.25 mW
idle / full          12.23%          12.98%
partial / full       34.44%          34.87%
===================  ==============  ==============

The block views read as given left 53,903 of the top's cell pins and 2,429 of
each partition's at activity 0 on the layout of run top-10 (``make
power-bad-activity``), nearly all of them behind the partitions' outputs on
the gather path and behind the register files' read data. The table below
compares the two readings of the same dumps on the layout of run top-10.

================  ==============  ==============
figure            views as given  views with a
                                  dummy register
================  ==============  ==============
full, top         44.00 mW        60.27 mW
full, partitions  117.52 mW       117.96 mW
idle / full       14.90%          13.51%
partial / full    34.98%          33.85%
================  ==============  ==============

Before the nets that blocks drive were counted, the partitions' sessions
charged the SDC's 4 fF on each output in place of the top's nets, and the
register files' read data nets were left out with the macro group. The run
before (``taskset -c 12-14 make power POWER_BUILD=build/pw_top10``) and the
run of section 2 used the same layouts (run top-10 and partition run 15) and
gave the same windows. Their figures are compared below.

================  ==============  ==============
figure            before          after
================  ==============  ==============
full, top         60.27 mW        61.34 mW
full, partitions  117.96 mW       120.10 mW
partial, both     60.32 mW        61.06 mW
idle, both        24.07 mW        24.07 mW
idle / full       13.51%          13.27%
partial / full    33.85%          33.65%
================  ==============  ==============

The difference is made of the three terms below. The assumed output load
(1.05 mW at full load, 0.01 mW of it the output buffers' internal power) was
close to the top's real nets (1.08 mW), so most of the change comes from the
read data nets.

==========================================  =========  =========  ======
term                                        full       partial    idle
==========================================  =========  =========  ======
top's nets on the partitions' outputs       +1.08 mW   +0.22 mW   0.00
assumed load on the partitions' outputs     -1.05 mW   -0.23 mW   0.00
register file read data nets                +3.19 mW   +0.75 mW   0.00
all                                         +3.22 mW   +0.74 mW   0.00
==========================================  =========  =========  ======

7. Failures
===========

The first complete Verilator run failed on annotation:

.. code-block:: text

   POWER FAIL: full window, u_group0: 39.6% of pins annotated

Pin variables copied from the surviving nets took it to 71.5%, where the 95%
check still failed. The gate-level bench was then moved to the four-state
simulator, which reached 100%.

``make power-bad`` takes the idle window from the ``full_load`` run, which
prints no idle figures. The script must fail, and it did:

.. code-block:: text

   cell_models.py: 251 cells written to build/pw/ratios_bad/cells.v
   POWER FAIL: the run prints no FIGURE idle_start_ns (build/pw/ratios_bad/full_load.log)
   POWER BAD INPUT FAILED AS EXPECTED

``make power-bad-activity`` reads the block views as given. The script must
fail on the pins that the timer skips, and it did:

.. code-block:: text

   POWER FAIL: full window, top: 53903 cell pins without activity; full window, u_group0: 2429 cell pins without activity; ...
   POWER BAD ACTIVITY FAILED AS EXPECTED

``make power-bad-switching`` reads the block views without the added operating
conditions, so that the top's nets on the partitions' outputs switch at 0 V.
The script must fail on the top's sessions, and it did on the layouts of run
top-10 and partition run 15. The expected 1.199 mW includes the partition
pins' own wire (0.12 mW). The command and its result were:

.. code-block:: text

   taskset -c 11-13 make power-bad-switching POWER_BUILD=build/h_pw_bad_switching
   POWER FAIL: full window, top: the output nets of 8 of 8 blocks (u_group0 first) switch 0 mW where their load and activity give 1.199 mW at 0.70 V; full window, top: no switching counted on the nets that its blocks drive; partial window, top: ...
   POWER BAD SWITCHING FAILED AS EXPECTED

``make power-bad`` and ``make power-bad-activity`` were not run again after
the nets that blocks drive were counted, until the clean rebuild of section 9,
where all three bad inputs failed as they must.

8. Not measured
===============

* The nets that the cluster's own input ports drive, whose switching the
  outside drivers supply.
* Glitch power. The simulation has zero delay, so every net changes at most
  once a step. Glitches grow with activity, so the full-load figure is low and
  the ratios err on the high side.
* The typical-corner extraction, which the flow does not write. The SPEF is
  the final stage's slow-corner extraction (the fast file is the same),
  read with typical cell libraries.
* One seed for each workload. The figures of section 2 cover the first
  1,024 cycles of each window. Section 3 compares them with the whole windows
  for the partitions alone, with the block views as given. The top's cells
  were not measured over the whole windows.
* Leakage with the states of the unknown nets, which OpenSTA does not take
  from the dump.
* The forced-open clock gate case. A missing window was used as the bad input
  instead.

9. Run top-11
=============

The clean rebuild of commit ``a575182`` ran ``make power`` on the final
netlists of partition run 15 and top run top-11, with the lane strip
(``runs/signoff_clean_01.rst``). Its figures are given below against those of
section 2 (run top-10).

=========  ====================  ====================  ====================
window     8 partitions          top                   both
=========  ====================  ====================  ====================
full       120.11 mW (120.10)    63.40 mW (61.34)      183.50 mW (181.45)
partial    41.60 mW (41.60)      21.72 mW (19.46)      63.33 mW (61.06)
idle       15.26 mW (15.25)      11.23 mW (8.82)       26.48 mW (24.07)
=========  ====================  ====================  ====================

The ratios are 14.43% idle and 34.51% partial, against limits of 15% and 40%.
The top's idle power rose by 2.41 mW, which leaves the idle ratio 0.57% under
its limit. The top gained the 4,128 SLVT lane buffers and its SLVT share rose
from 17.6% to 29.0%; how much of the rise each gives was not measured. ``make power-bad``,
``make power-bad-activity`` and ``make power-bad-switching`` each failed as
they must, and ``make power-enables`` found no register file enabled in a
cycle without an access.
