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
scoped at the instance and reports power. The top's standard-cell power is its
total less the block group, and a partition's its total less the register
files. The script sums the eight partitions and the top and compares the
ratios with the limits. It fails when a run does not pass, a window figure,
dump or report is missing, fewer than 95% of the cell pins of any session are
annotated, any cell pin is left without activity, or a ratio is over its limit.

The timer carries a dumped value to a pin only where its forward search
reaches the pin, and it crosses a block only through a register of the
block's Liberty. The partition's timing view and the register files' views
have clock-to-output arcs and no register, so every pin fed from their
outputs kept activity 0 whatever the dump said, although the annotation
report counted it as annotated. ``scripts/power.tcl`` therefore reads each
block view from a copy in which the outputs follow a dummy register clocked
by the view's clock. The timing arcs, internal power and leakage of the view
are unchanged.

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

The figures below come from this command, which took 9 minutes:

.. code-block:: text

   taskset -c 12-14 make power POWER_BUILD=build/pw_top10

2. Results
==========

Both gate-level runs passed and printed the same figures and run summaries as
the RTL in the same simulator. Every cell pin of every session was annotated
from the dump and reached by the timer (266,169 of the top and 80,209 of each
partition). The standard-cell power of both levels is given below.

=========  ==============  ============  ===========  =======
window     8 partitions    top           both         ratio
=========  ==============  ============  ===========  =======
full       117.96 mW       60.27 mW      178.23 mW    100%
partial    41.08 mW        19.24 mW      60.32 mW     33.85%
idle       15.25 mW        8.82 mW       24.07 mW     13.51%
=========  ==============  ============  ===========  =======

Both ratios are under their limits, the idle one by 1.5% of full load. The top
alone draws 14.63% of its full-load power when idle: 3,295 of its flip-flops
are on the ungated core clock (``u_scheduler`` 1,200, ``u_regs`` 1,179,
``u_selector`` 682, ``u_cfg_port`` 222), and its sequential and clock groups
draw 8.14 of its 8.82 mW idle, while the 4,096 gated flip-flops of
``u_gather`` draw almost nothing. The partitions' own figures follow.

=========  =================  ===============  ===========  =======
window     cells, busy        cells, other     cells, all   ratio
           partition          partition        partitions
=========  =================  ===============  ===========  =======
full       14.74 to 14.77 mW  (all busy)       117.96 mW    100%
partial    8.49 to 8.51 mW    1.77 to 1.78 mW  41.08 mW     34.83%
idle       (none busy)        1.87 to 1.95 mW  15.25 mW     12.93%
=========  =================  ===============  ===========  =======

The lines of the summary that decide the result are:

.. code-block:: text

   full     both        cells  178.227 mW  measured 559.8 to 1412.8 ns of 559.8 to 3971.7 ns
   partial  both        cells   60.323 mW  measured 1632.3 to 2485.3 ns of 1632.3 to 2485.3 ns
   idle     both        cells   24.071 mW  measured 2585.2 to 3438.2 ns of 2585.2 to 3834.7 ns
   ratio both        idle/full  13.51%  partial/full  33.85%
   POWER PASS

The split of one partition (``u_group0``) by group is given below, in mW.

=========  ==========  =============  =====  =======
window     sequential  combinational  clock  leakage
=========  ==========  =============  =====  =======
full       6.81        4.44           3.50   0.011
partial    4.20        2.14           2.13   0.011
idle       0.95        0.51           0.49   0.012
=========  ==========  =============  =====  =======

The idle power of a partition that is never busy (``u_group1``, whole idle
window) is split by cells below, from ``report_power -instances`` on that
dump summed by instance name (taken once, outside ``make power``). The lane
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

The column "unknown at start" is the share of the partitions' net bits that
are x at the window's first time step. These are flip-flops without a reset
that were never loaded, most of them behind a gate that stayed closed. They
do not toggle in the window.

The macro group of the report comes from the register files' typical Liberty
alone and is an estimate: 79.1 mW for a partition's 12 macros at full load and
2.1 mW idle (1.55 mW of it leakage). It is far above the specification's
figures for IR and is kept out of the ratios.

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
14.7 mW of standard cells and 11.2 mW of macros (four table banks at 0.6 mW
and two buffer halves at 1.6 mW for each lane), 25.9 mW in all. The eight
partitions count 117.5 mW and 89.6 mW, 207.1 mW in all, and the top's cells
44.0 mW more.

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

8. Not measured
===============

* The switching of the top's nets that the partitions' outputs drive. The
  timer charges it to the partition instances, whose timing view has no power
  data, so it is counted nowhere: about 1.16 mW at full load, summed from each
  net's capacitance and activity on the layout of run top-10a, and near 0
  when idle.
* Glitch power. The simulation has zero delay, so every net changes at most
  once a step. Glitches grow with activity, so the full-load figure is low and
  the ratios err on the high side.
* The typical-corner extraction, which the flow does not write. The SPEF is
  the final stage's slow-corner extraction (the fast file is the same),
  read with typical cell libraries.
* One seed for each workload. The figures of section 2 cover the first
  1,024 cycles of each window, which section 3 checks against the whole
  windows.
* Leakage with the states of the unknown nets, which OpenSTA does not take
  from the dump.
* The forced-open clock gate case. A missing window was used as the bad input
  instead.
