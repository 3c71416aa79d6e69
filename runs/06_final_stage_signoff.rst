.. ===========================================================================
.. 06_final_stage_signoff.rst: final stage and the first whole sign-off
.. ===========================================================================

=======================================================
Run 14-15: final stage, whole sign-off and partition IR
=======================================================

Run 14 was the first one through the final stage (fill, checks, database,
DEF, netlist, SPEF a corner, and the KLayout GDS merge with the register files
as empty cells). The functional SDC now holds ``scan_en`` at 0 in place of a
two-cycle path. The whole sign-off passed 25 of its 27 checks. It failed on ir
and on record (no row in ``runs/signoff.csv`` yet):

.. code-block:: text

   FAIL  ir  fail drop/VDD: 0.41686 % (at most 0.4), 2.92 mV at input1909 (39.609, 4.59)
             fail drop/VSS: 0.40529 % (at most 0.4), 2.84 mV at input1922 (39.879, 3.78)
   figures: power_mw=52.609 setup_slack_ns=0.01777 hold_slack_ns=0.001793

The worst drop lies among the lane input buffers at the south edge. It builds
up in the 18 nm M1 and M2 rails and in their single-cut via stacks to M5, and
the M5 straps were 4.32 um apart. Run 15 places them at 2.16 um, which halves
the current of each stack and shortens each rail run. The register files'
Liberty gives each 3.65 mW, above the specification's 1.2 mW at one access a
cycle, so no ``macro_mw`` is added and the drop is an estimate on the high side.

Run 15 routed with no violations. Its whole sign-off could not judge bench,
coverage, mutants, gatesim, power or ir, because the testbench did not build at
that moment (``tb/ilb_tb.sv:1624``). Its IR drop is therefore unmeasured.

======================  ================  ================
figure                  run 14            run 15
======================  ================  ================
M5 strap pitch          4.32 um           2.16 um
router violations       0                 0
setup WNS               +17.8 ps (s/o)    +2.7 ps (flow)
hold WNS                +1.8 ps (s/o)     +10.1 ps (flow)
IR drop VDD / VSS       0.417 / 0.405%    not measured
sign-off checks passed  25 of 27          21 of 27
======================  ================  ================
