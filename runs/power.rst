.. ===========================================================================
.. power.rst: full, partial and idle power from simulation activity
.. ===========================================================================

==========================================
Power: full, partial and idle load
==========================================

1. Method
=========

The cluster testbench runs with every partition instance replaced by the
partition's final netlist (``build/ilb_port_group/8_final.v``) and the top in
RTL. The wrapper ``tests/power/ilb_power_top.sv`` instantiates the testbench
and dumps one window to a VCD file, and ends the run at the window's end. The
windows are the ones that the testbench prints:

=========  ====================  ===================================  ==================
window     run                   figures                              length
=========  ====================  ===================================  ==================
full       ``full_load``         ``window_start_ns``, ``window_end_ns``  4,096 cycles
partial    ``partial_idle``      ``partial_start_ns``, ``partial_end_ns``  1,024 cycles
idle       ``partial_idle``      ``idle_start_ns``, ``idle_end_ns``      1,500 cycles
=========  ====================  ===================================  ==================

Verilator folds most combinational cells of the netlist into expressions and
keeps only some nets and the flip-flops' and clock gates' pins, while OpenSTA's
``read_vcd`` takes activity by instance and pin. ``tests/power/vcd_pins.py``
therefore declares every netlist pin whose net survives in the dump as one
more variable with that net's identifier code. ``scripts/power.tcl`` reads the
final DEF and SPEF with the typical libraries and the functional SDC (1.2 GHz),
reads the window's VCD scoped at one partition instance and reports power.
``scripts/power_ratios.py`` runs the windows, the eight instances in each, sums
the standard-cell power (total less the macro group) and compares the ratios
with the specification's limits. It fails when a run does not pass, a window
figure, dump or report is missing, fewer than 95% of the pins are annotated,
or a ratio is over its limit.

The command used for the figures below was:

.. code-block:: text

   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 python3 scripts/power_ratios.py \
       --simulator build/p1/gate_sim/obj/ilb_power_top \
       --def build/ilb_port_group/8_final.def --spef build/ilb_port_group/8_final_slow.spef \
       --work build/p1/ratios_70 --jobs 5 --annotation-min 0.70

The bench used was the committed ``tb/ilb_tb.sv``, because the working copy
did not compile at the time. The SPEF is the final stage's slow-corner
extraction, the only one written, read with typical cell libraries.

2. Results
==========

The standard-cell power of the eight partitions in each window is given
below. The partitions' figures are estimates, because only 71.5% of the pins
carry simulated activity (section 4) and the rest is propagated by OpenSTA.

=========  ===============  ===============  ===========  =======
window     cells, busy      cells, other     cells, all   ratio
           partition        partition        partitions
=========  ===============  ===============  ===========  =======
full       16.40 mW         (all busy)       131.20 mW    100%
partial    9.30 to 9.40 mW  1.92 mW          45.18 mW     34.44%
idle       (none busy)      2.00 to 2.01 mW  16.04 mW     12.23%
=========  ===============  ===============  ===========  =======

Both ratios are under the specification's limits (15% idle, 40% partial), for
the partitions only. The top's standard cells are not included, because the
top has no final netlist yet. At partial load the busy partitions are
``u_group0``, ``u_group2``, ``u_group4`` and ``u_group6`` (lanes 0, 4, 8 and 12).
An idle partition draws 1.02 mW in flip-flops and 0.48 mW in its clock network,
mostly the ungated input registers, tick counter, reset stages and gate
enables.

The macro group of the report comes from the register files' typical Liberty
alone and is an estimate: 79.1 mW for a partition's 12 macros at full load,
1.9 mW idle (1.55 mW of it leakage). It is far above the 1.2 mW and 0.8 mW at
one access a cycle that the specification counts for IR, and is kept out of
the ratios.

3. Register file enables
========================

The bind ``tests/power/ilb_power_bind.sv`` puts ``ilb_power_monitor`` into every
RTL lane. At each rising edge of the macros' clock it samples ``ren_in`` and
``wen_in`` of the six macros and checks the following.

* A table read needs a lookup or sweep in the read stage for that bank
  (``stage2_valid`` and the set's bank bits), and its data must be loaded into
  the stage 4 register at the next edge of the next cycle. A read whose set has
  a younger word in flight is counted apart as forwarded: it is performed, but
  the forwarded word replaces its data.
* A table write needs the table initialization, or a pending write-back
  (a decided lookup, or a sweep that clears a way) to that bank.
* A buffer write needs a descriptor in the first stage (``stage1_valid``).
* A buffer read needs a pop of a non-empty queue, and its data must enter the
  egress stage at the next cycle.
* During BIST each enable needs the BIST controller's enable.
* No enable is high while the lane is idle (nothing in flight, buffer empty),
  outside initialization and BIST.

The whole ``full_load`` and ``partial_idle`` runs (RTL) gave the counts below.

================  ========  =========  ======  =======  ========  =========
run               used      forwarded  unused  without  without   in idle
                  reads     reads      reads   access   access    lane
                                               (reads)  (writes)
================  ========  =========  ======  =======  ========  =========
``full_load``     233,057   479        0       0        0         0
``partial_idle``  30,003    3,705      0       0        0         0
================  ========  =========  ======  =======  ========  =========

No macro was enabled in a cycle in which it neither reads nor writes. The
forwarded reads are real reads whose data is not used. They can be known in
the read stage (same set in stage 3, stage 4 or the write stage) and
suppressed there, which would save about 0.2% of table reads at full load and
11% in the partial workload, whose flows repeat. The rates over the windows
are given below, per macro and cycle.

=========  ========================  ======  ======  ===========
window     macros                    read    write   enable rate
=========  ========================  ======  ======  ===========
full       every table bank          0.250   0.250   0.50
full       every buffer half         0.998   1.000   2.00
partial    busy lanes, table bank    0.250   0.250   0.50
partial    busy lanes, buffer half   1.000   1.000   2.00
partial    other lanes               0       0       0
idle       every table bank          0.0002  0       0.0002
idle       every buffer half         0       0       0
=========  ========================  ======  ======  ===========

The idle reads are the aging sweep. The full-load rates match those that the
specification uses for IR.

4. IR power
===========

With the specification's macro figures, a partition at full load counts
16.4 mW of standard cells and 11.2 mW of macros (four table banks at 0.6 mW
and two buffer halves at 1.6 mW for each lane), 27.6 mW in all. The eight
partitions count 131.2 mW and 89.6 mW, 220.8 mW in all. The top's own
full-load power is not measured.

5. Failures
===========

The first complete run failed on annotation:

.. code-block:: text

   POWER FAIL: full window, u_group0: 39.6% of pins annotated

OpenSTA annotated only the pins of instances that the dump kept as scopes
(the flip-flops and clock gates) and ignored net variables. ``vcd_pins.py``
was then added and took the annotation to 71.5%, where the 95% check still
fails. The remaining pins are on nets that the simulator folded away.
Building the bench with ``--public-flat-rw`` should keep them. That build was
started but not completed.

A run with the idle limit set to 10% failed as it should, on the idle ratio
of 12.23%.

6. Not run
==========

* The partition windows at 95% annotation, so the figures above are estimates.
* The top's standard-cell power, which waits for its final netlist. Its
  RTL activity does not map onto a synthesized netlist's internal names.
* The forced-open clock gate case. The ratio limit was used as the bad input
  instead.
* The typical-corner extraction, which the flow does not write.
