.. ===========================================================================
.. gating_rtl_checks.rst: clock gating of release 1.1 in the RTL
.. ===========================================================================

======================================
Clock gating of release 1.1 in the RTL
======================================

1. Gates
========

The RTL carries every gate of specification section 5, each an
``ilb_clock_gate`` with its test enable on ``scan_en``. No register of the plan
was left on the ungated clock, because every enable of sections 5.1 and 5.2
covered each load of its registers as the RTL writes them. The flip-flops
behind each gate are listed below, counted on the elaborated RTL by the clock
net of each flip-flop.

================================================  =========  ==========================================================
gate                                              flops      enable
================================================  =========  ==========================================================
``u_lookup.u_input_gate`` (16)                    256 each   ``lane_valid`` and ``lane_ready_reg``
``u_scheduler.queue_group[*].u_queue_gate`` (4)   144 each   ``push_match`` or ``request`` of the group in *t* or *t*\ −1
``u_scheduler.u_pop_gate``                        344        a ``request`` bit in *t* to *t*\ −4
``u_selector.u_settle_gate``                      332        ``report_used``, the offer record or a sent count
``u_regs.u_count_gate``                           256        ``sent_count_in`` nonzero
``u_regs.u_access_gate``                          333        ``access_valid``, ``bus_waiting`` or ``reply_out``
``u_regs.bus_out[*].u_stage_gate`` (8)            72 each    ``access_valid`` or ``bus_waiting``
``u_cfg_port.u_command_gate``                     131        ``request_synced``, ``pending``, ``core_ack``,
                                                             ``in_flight``, ``issue_valid`` or not ``core_ready``
``u_cfg_port.u_held_gate``                        77         ``request_in`` or ``request_held``
================================================  =========  ==========================================================

Each enable of the top also opens in the reset of its own registers, as
section 5.4 gives. The four units of the top hold 3,291 flip-flops, of which
2,625 are gated and 666 are not. The 666 are the 658 of section 5.2 and the
8 history flip-flops (``queue_active_before``, ``pop_history``), which reset
to ones.

Three registers of the RTL changed shape so that a gated and an ungated part
are no longer written by one block. ``sent_new_delay[1]`` of the selector is
now ``sent_new_arrival``. The stage 2 and return stage 1 registers of the
register block moved into ``bus_out[*]`` and ``bus_return[*]`` under their old
names, and the return stage 1 outputs are gathered in ``answer_valid`` and
``answer_data``. ``count_nonzero`` stays in ``ilb_scheduler_queue`` on the
ungated clock, beside the gated count.

2. Checker
==========

The checker of section 5.5 is in ``tests/gating``, one module for each unit,
bound to the unit's module. In every cycle in which a gate's enable pin is low
it compares each register behind that gate with the value that the register
would load on the ungated clock, reset included, and stops the run with
``GATING FAIL`` on a difference. It is armed once the unit's reset has been low
for 8 cycles (4 ``clk_cfg`` cycles for the held gate), because the reset
pipelines start from random values. At the end it reports how many closed
cycles it checked.

3. Results
==========

Every run below was made at commit ``4ffece8``, whose RTL is that of
``ec10ec7``, on three cores.

=============================================  ======================================================
run                                            result
=============================================  ======================================================
``scripts/lint.sh``                            clean
``tests/unit/run_lane_lookup.sh``              BENCH PASS, input gate closed in 41,287 cycles
``tests/unit/run_packer.sh``                   BENCH PASS, queue gates closed in 191 to 202 cycles,
                                               pop gate in 161
``tests/unit/run_selector.sh``                 BENCH PASS, settle gate closed in 551 cycles, 147 of
                                               them after a charged lane stopped
``tests/unit/run_port_group.sh``               BENCH PASS, input gates closed in 40,647 and 40,383
``tests/unit/run_cfg.sh``                      BENCH PASS, 5,013 accesses, access gate closed in
                                               372,553 cycles
``tests/unit/run_cfg.sh --cluster``            BENCH PASS, all five unit checkers bound
``tests/gating/run_bench.sh``                   12 of 12 runs pass with every checker bound
``tests/gating/run_bad.sh``                     4 of 4 copies stop on the checker
``make reset-x``, simulator on three threads   RESET PASS, core cycles 1,475, register cycles 307
sign-off ``design,bench``, cluster             PASS (14 and 16 items), 49 s
sign-off ``design,bench``, partition           PASS (14 and 15 items), 49 s
=============================================  ======================================================

The sign-off bench gives the same figures as release 1.0 at both levels,
which the table below sets beside the release run of the cluster
(``runs/ilb_cluster_release_01.txt``).

================================  ============  ============
figure                            release 1.0   RTL of 1.1
================================  ============  ============
descriptors a cycle               15.969        15.969
lane to pipe                      12 cycles     12 cycles
occupancy to choice               5 cycles      5 cycles
stall, ready to pipe              12 cycles     12 cycles
================================  ============  ============

The cluster's sign-off lines read as follows.

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 46 s
   figures: bench_descriptors_per_cycle=15.969 ... bench_lane_to_pipe_cycles=12 bench_occupancy_to_choice_cycles=5

The selector bench's stopped lane, lane 0 streaming charged new flowlets,
closes the settle gate in *u*\ +9 after its last use with the pipes ready and
in *u*\ +6 with them held, as section 5.2 works out. With the pipes held the
gate stays closed until the first descriptor reaches a bus.

Each bad copy drops one enable term and must stop on the checker. The first
report of each is given below.

=================  ==========================================  ============================================
copy               term dropped                                first report
=================  ==========================================  ============================================
``pop_history``    ``pop_history`` from the pop enable         ``u_pop_gate slot_pipe_delay,
                                                               slot_number_delay``
``queue_history``  ``queue_active_before`` of each group       ``u_queue_gate push_before, pop_before``
``settle_record``  ``delayed_charged[2]`` from the record      ``u_settle_gate`` record or
                                                               ``settle_charged_pipe``
``access_reset``   the reset term of the access gate           ``u_access_gate return_data2_west, ...``
=================  ==========================================  ============================================

4. Not run
==========

Synthesis, layout, the equivalence check of the 1.0 RTL against the 1.1
netlists, power, scan shift, coverage and mutants were not run on this RTL.
The sign-off bench runs the testbench without the checkers, which enter only
through ``tests/gating/run_bench.sh`` (``make gating-bench``). The timing rules of section 5.3 (input
registers within 3 ps and 8 ps of the partition's mean arrival, gated branches
within 3 ps of their units) and the clock report groups that finding 26 and 27
ask for wait for the first 1.1 layouts.
