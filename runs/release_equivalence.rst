.. ===========================================================================
.. release_equivalence.rst: release 1.0 RTL against the 1.1 netlists
.. ===========================================================================

=============================================
Release 1.1: equivalence with release 1.0 RTL
=============================================

1. Comparison
=============

Release 1.1 adds clock gates to release 1.0 and must show the same values at
the ports in every cycle. Each level's 1.1 netlist was therefore compared
with a reference built from the 1.0 RTL of commit ``3276bc0``, whose files
``make release-equivalence`` takes from that commit into the build folder, so
the work tree's RTL is never read. The candidates were the netlists in the
build folders, the final netlist of each level and the partition's
synthesized netlist, with these digests.

==============================  ==============  =============
netlist                         sha256 (start)  kit ICG cells
==============================  ==============  =============
``ilb_port_group/8_final.v``    352249304e17    17
``ilb_port_group/1_synth.v``    32b401b07654    17
``ilb_cluster/8_final.v``       926ddce54b99    50
==============================  ==============  =============

Scan was compared in the functional mode, with ``scan_en`` held at 0 and
``scan_out`` taken off both designs. The register files are boxes compared
at their pins, and at the top the eight partitions are boxes compared at
their pins, as in the top's own equivalence check. Every run was pinned to
one core on one thread.

2. Clock gates
==============

Every kit ICG cell, in the reference and in the netlist, was read as the load
enable of the flip-flops behind it, so that a register on a gated clock
compares with a register of release 1.0 that holds its value under the same
condition. Release 1.0 already has 15 gates in each partition and 32 in the
top's gather. The 1.1 netlists add the two input gates of each partition and
18 gates in the top's units. The check found these gates and read them as
enables with no stand-in model, so no cell of the netlist was replaced. Where
a gated clock reaches a register file's clock pin, that pin is compared as a
signal. Read the same way against the 1.1 RTL, the same netlists passed in
14 s at the partition and 53 s at the top.

The synthesis hints of release 1.1 were left out. They pair the 1.1 RTL with
its netlist, and on the 1.0 reference the partition's job with them ended
with no answer after 481 s. Without them the same job passed in 17 s. The
hints are never believed by the check, so leaving them out changes its speed
alone.

3. Results
==========

The partition's runs are listed below. A proved point is a port or a box pin
whose value was shown equal in every cycle.

==========================  =====  =======  =============  ==========
candidate                   exit   time     proved points  verdict
==========================  =====  =======  =============  ==========
final netlist               0      40 s     2,096          equivalent
synthesized netlist         0      22 s     2,096          equivalent
==========================  =====  =======  =============  ==========

The 2,096 points are 307 outputs, 1,744 pins of the register files and 45
inputs of state elements. These netlists are those of partition run 20, whose
input registers still had a load mux behind their gate. On the final netlist
of the released partition (run 22, sha256 ``03d11f22d1c5``), in which the
gate is those registers' only load enable, ``make
release-equivalence-partition`` passed again (exit 0, 15 s of one core), and
``make release-equivalence-bad`` found the held-open egress gate (exit 1). The partition passes with no reset named, so
every power-up state of the netlist acts as some power-up state of
the 1.0 RTL, which is more than a comparison from reset would show. Release
1.0 holds 3,971 state bits at the partition and the netlist 3,954. Both
times were taken while a run of the top shared the core. Alone, the final
netlist's job took 17 s.

The top's runs are listed below. The first two ran on the job files that
the target writes, before it took the reset options.

==========================================  =====  =========  ===========================
job                                         exit   time       verdict
==========================================  =====  =========  ===========================
no reset named                              2      102 s      no answer
both resets, 8 rounds of both clocks        2      1,200 s    no answer, budget spent
both resets, 32 rounds of both clocks       2      1,479 s    no answer, budget spent
==========================================  =====  =========  ===========================

With no reset named the check found no relation between the registers. It
named the reshaped registers of the 1.1 top, among them the selector's
``sent_new_delay[1]``, as having no partner, and 1,194 registers had none.
A likely cause is that a gated register of 1.1 may power up holding a value
that the ungated register of 1.0 would have overwritten, so that the two
agree only once the reset has opened the gate. With the resets held for 8 rounds
the check found the designs apart directly after the reset but no difference
in later ticks, and gave a longer reset as the likely way through.

With 32 rounds, the job that ``make release-equivalence-top`` runs, the
search for a relation used up its share of the 1,800 s budget at 1,477 s.
It again left 1,194 registers without a partner and proved none of the
top's 6,673 points (2,113 outputs and 4,560 partition and register file
pins), and it found no run in which the designs part. So
``make release-equivalence`` fails at the top, and the top's equivalence with
release 1.0 is undecided. The check proposed letting the registers that no
reset sets power up as it chooses after the reset. That run is in section 7
and ended the same way.

4. Bad input
============

``make release-equivalence-bad`` runs the partition's comparison on a copy
of the final netlist in which the enable of
``lanes[0].u_lane.u_buffer.u_egress_gate`` is tied high. The egress
descriptor's flip-flops behind that gate have no hold of their own, so the
copy loads the register file's read data in cycles where release 1.0 holds
the descriptor. The target passes only when the comparison exits 1. It did,
in 14 s, with a difference at ``egress_descriptor[0]`` in frame 8.

5. Not proved
=============

The following were not shown by these runs.

- The shift mode. The gates' test enable and the scan chains were held off.
- The clock gates as cells. Reading a kit ICG cell as an enable trusts the
  cell to pass whole clock pulses, and the timing of each enable to its gate
  is left to the timing checks.
- Glitches and crossings at the top, where the control rule is off for its
  two clocks, as in the top's own check.
- The register files and, at the top, the partitions inside, which are
  compared at their pins alone. The partition's own result covers the
  partitions.
- The top. Its equivalence with release 1.0 is undecided at every budget
  tried, so the top's gates rest on the simulation checks of
  ``runs/gating_rtl_checks.rst`` alone.
- The top's synthesized netlist, which was not run.
- Only one bad input was run, at the partition. No bad copy was run at the
  top.

6. Top by units
===============

6.1 Comparison
--------------

Since the top's comparison has no answer, each of the four top units that
release 1.1 gates was compared on its own. ``make release-equivalence-units``
synthesizes each unit alone from the 1.1 RTL, with the level's cell rules,
``--same-polarity`` and registers kept, one period of 833 ps for every clock
and no SDC. That netlist is first proved against the 1.1 RTL of the unit,
with the hints of its synthesis and the gates as cells, as in the top's own
check. It is then compared with the 1.0 RTL of the same unit, whose files are
taken from commit ``3276bc0`` into the build folder, with every kit ICG cell
read as a load enable and ``scan_en`` held at 0.

The check refuses a port that only one design has (exit 3), even when the job
holds it at a constant. The 1.0 units have no ``scan_en``, so the reference is
the 1.0 unit inside a wrapper that adds ``scan_en`` as an input read by
nothing. The wrapper is written from the unit's port list by
``tools/release_wrapper.py``. The candidate netlist is compared as
synthesized, with no port taken off or tied.

Each comparison starts after the unit's resets, all held low at once for 32
rounds of the unit's clocks, as in the top's job. The units and their settings
are listed below, with the digest of each unit netlist.

==================  ==============  =====================================  =======  ==========  ==============
unit                clocks          resets                                 kit ICG  flip-flops  sha256 (start)
==================  ==============  =====================================  =======  ==========  ==============
``ilb_scheduler``   ``clk``         ``reset_n``                            5        1,208       010e399f3024
``ilb_selector``    ``clk``         ``reset_n``                            1        669         80d7546e6c81
``ilb_regs``        ``clk``         ``reset_n``                            10       1,179       2701b3a393c9
``ilb_cfg_port``    ``clk_core``,   ``cfg_reset_n``, ``core_reset_n``,     2        222         1d80d82ce3f8
                    ``clk_cfg``     ``handshake_reset_n``
==================  ==============  =====================================  =======  ==========  ==============

The register port has two clocks, so its control rule is off, as at the top.
The 18 gates are those that the 1.1 top netlist adds in its units.

6.2 Results
-----------

The proofs of the unit netlists against the 1.1 RTL are listed below. All
runs were pinned to one core on one thread and shared it with the other
runs of the units, so the times are longer than on a free core.

==================  =====  =======  =============
unit                exit   time     proved points
==================  =====  =======  =============
``ilb_scheduler``   0      5 s      143
``ilb_selector``    0      34 s     35
``ilb_regs``        0      7 s      375
``ilb_cfg_port``    0      6 s      85
==================  =====  =======  =============

The register port and the scheduler were synthesized again for later runs
and gave the same netlists, byte for byte. The scheduler's proof passed
again, in 11 s.

The comparisons with the 1.0 RTL follow. Their points are the unit's outputs.

==================  =====  =========  =============  ===========================
unit                exit   time       proved points  verdict
==================  =====  =========  =============  ===========================
``ilb_scheduler``   2      1,123 s    none           no answer, budget spent
``ilb_selector``    2      1,129 s    none           no answer, budget spent
``ilb_regs``        1      11 s       none           not equivalent
``ilb_cfg_port``    0      6 s        79             equivalent
==================  =====  =========  =============  ===========================

The register port passed. Its 79 outputs agree in every cycle after the
joint reset, whatever the host and the register block drive.

The register block differs from release 1.0 at ``reply_read_data[10]`` in
frame 72. In the waves of the difference the partitions answer on
``cfgbus_read_valid`` in nearly every cycle, unasked, and a read of group 0
finishes at once on an answer that stood in the return pipe before its select
went out. Release 1.0 loads the return pipe on every edge, while 1.1 loads it
only under the stage and access gates, so the two reply with different data.
The 1.1 RTL counts on the partitions answering only to a select, within
``bus_waiting``, so that such inputs never reach the unit in the top, but the
unit alone cannot show that. The
equivalence check holds inputs at constants and takes no other assumption on
them. With the answers held at 0 the same job found no difference and ended
with no answer after 281 s (exit 2). That run was made on a copy of the job
file and has no target.

The scheduler and the selector ended with no answer once the search for a
relation had spent its share of the 1,200 s budget. Neither check found a
run in which the designs part, and neither found a relation between the
registers: 778 registers of the scheduler and 446 of the selector were left
without a partner, and no output was proved. The registers that 1.1 holds
behind a closed gate, such as the scheduler's pop registers and the
selector's settle record, match the ever-loading registers of 1.0 only under
a condition on the history and record flip-flops that keep the gates open,
and the check did not find that condition. Both first runs shared the core
and had about half of it (625 s and 578 s of processor time). The scheduler
was run again with the core nearly to itself (1,006 s of processor time) and
ended the same way, with exit 2 after 1,123 s and the same 778 registers
without a partner. The table gives the second run.

6.3 Bad input
-------------

``make release-equivalence-units-bad`` compares the register port's netlist
with ``u_held_gate`` held shut, its enable tied low in the copy. The held
command and the read data behind it then never load, and the target passes
only when the comparison exits 1. It did, in 15 s, with a difference at
``cfg_read_data[0]`` in frame 3.

A gate held open is no bad input for these units. In their RTL every
register behind a gate either holds by an enable of its own or loads on every edge in
release 1.0, so a gate held open acts as release 1.0 does.
``make release-equivalence-units-open`` holds both gates of the register port
open and passes only when the comparison exits 0. It did, in 9 s, with 79
points proved.

6.4 Chain
---------

For a unit that passes, the chain reads as follows. The 1.0 RTL of the unit
equals its 1.1 netlist with the gates as enables, after the joint reset, and
that netlist equals the 1.1 RTL of the unit with the gates as cells. Hence the
1.0 and 1.1 RTL of that unit agree at its ports in every cycle after the
reset, for any values at its inputs. From the 1.1 RTL the chain reaches the
top's final netlist through the proof of the whole 1.1 top RTL against that
netlist, which passed in 53 s with the gates read as enables (section 2).
``make top-equivalence`` makes the same proof with the gates as cells. Neither
was run again for this section.

The RTL files that changed between ``3276bc0`` and release 1.1 are listed
below with what covers each.

==============================  ==========================================================
file                            covered by
==============================  ==========================================================
``rtl/ilb_lane_lookup.v``       the partition's comparison (section 3)
``rtl/ilb_cfg_port.v``          its unit comparison, passed
``rtl/ilb_scheduler.v``,        nothing; its unit comparison has no answer
``rtl/ilb_scheduler_queue.v``
``rtl/ilb_selector.v``          nothing; its unit comparison has no answer
``rtl/ilb_regs.v``              nothing; its unit comparison found a difference at
                                inputs that the top never drives (section 8.1), and
                                inside the window of those inputs it has no answer
``rtl/ilb_cluster.v``           nothing; it only gains the ``scan_en`` wiring of the four
                                units, which was read and held at 0, and no tool compared it
==============================  ==========================================================

Every other RTL file is the same text in both releases.

6.5 Not proved
--------------

The following stay unproved after the unit runs.

- The top as a whole. The units were put back into the top by reading, not by
  a run, and the glue of ``ilb_cluster`` was compared by reading alone.
- The register block, whose equivalence holds at most for the inputs that
  the register port and the partitions drive. No run showed it for those
  (sections 8 and 10).
- The scheduler and the selector, whose unit comparisons have no answer,
  also with hints (section 9). They rest on the simulation checks of
  ``runs/gating_rtl_checks.rst``, as the top did before.
- The resets one at a time. Each unit comparison starts from all of its
  resets held at once, and what happens in those rounds is not compared. In
  the top the resets come from ``ilb_reset`` at different times, and the
  register port's two sides may be reset apart.
- The shift mode, the clock gates as cells, and glitches and crossings in
  the register port, for the reasons of section 5.
- The unit netlists are not the top's netlist. They were built alone, with
  no SDC, and serve only as the middle step of the chain.

7. Top with free power-up after the reset
=========================================

The top's job of section 3 was run again with the registers that no reset
sets free to take any value once the reset is over, as the check had
proposed (``make release-equivalence-top RELEASE_TOP_UNSET=chosen_after_reset``,
folder ``build/ilb_cluster/release_unset``). The candidate was the final
netlist of the released top, run top-19, whose sha256 starts
``d4a0276d1fe0``. It is not the netlist of section 1.

==========================================  =====  =========  ===========================
job                                         exit   time       verdict
==========================================  =====  =========  ===========================
both resets, 32 rounds, free after reset    2      1,436 s    no answer, budget spent
==========================================  =====  =========  ===========================

The search for a relation used up its share at 1,433 s. The check again left
1,194 registers without a partner and found no run in which the designs part,
so the free power-up did not change the outcome. The weakening is not kept
for any later run.

8. Register block between its neighbours
========================================

8.1 Neighbours as properties
----------------------------

The register block differs from release 1.0 only when a partition answers
outside a bus access (section 6.2). Three properties of the 1.1 RTL bound
what the neighbours of ``u_regs`` can send it in the top. Each was proved
for every cycle after a reset (the reset tree from its fourth edge), by
k-induction or by PDR, from any power-up state, with the kit clock gates modelled as latches
(``make release-window-properties``). Modules outside the cone of a property
(lanes, BIST, tick counter, synchronizers) were read as boxes with free
outputs, which can only add behaviours.

====================  ====================================================  ====  ====  =======
RTL                   property                                              exit  time  verdict
====================  ====================================================  ====  ====  =======
``ilb_port_group``    once ``rst_core_n`` has been low at four edges, an    0     1 s   proved
                      answer (``cfgbus_read_valid``) in cycle t comes only
                      with ``cfgbus_select`` in t - 2 and ``rst_core_n``
                      high in t - 3 and t - 4
``ilb_cfg_port``      once ``core_reset_n`` has been low at two edges,      0     3 s   proved
                      ``access_valid`` in cycle t comes only with
                      ``core_reset_n`` high in t - 1, no access in t - 1
                      and no access left unanswered by ``reply_valid``
                      before t - 1
``ilb_reset``         from the fourth edge after power-up,                  0     1 s   proved
                      ``regs_reset_n`` in cycle t equals every bit of
                      ``group_reset_n`` in t - 2
====================  ====================================================  ====  ====  =======

The top joins these parts as follows. ``ilb_cluster`` connects the register
block's select, answer and access ports straight to the partitions and the
register port, and gives the register port ``regs_reset_n`` as its core reset.
Taken together, the register block sees an answer only two cycles after its
own select and only when its own reset was high in the two cycles before, and
an access only out of reset, never in two cycles in a row and never while the
last one waits for its reply.

``make release-window-properties-bad`` runs each check on a bad input, and
passes only when each property is found false. All three were.

====================  ==================================================  ====  ====  ===============
RTL                   bad input                                           exit  time  verdict
====================  ==================================================  ====  ====  ===============
``ilb_port_group``    partition's ``ilb_group_regs`` read as a box, so    2     1 s   false, step 9
                      its answers are free
``ilb_cfg_port``      copy that issues without waiting for the reply      2     5 s   false, step 297
``ilb_reset``         copy that gives the register block its reset one    2     1 s   false, step 4
                      cycle early
====================  ==================================================  ====  ====  ===============

The partition's property holds on its netlist as well, since the partition's
own comparison shows every power-up of the netlist acting as some power-up
of the 1.1 RTL (section 3), and the property holds from every power-up of the
RTL. For the top's netlist the properties rest on the top's own check of that
netlist against the 1.1 RTL (section 2 and ``make top-equivalence``), which
was not run again here.

8.2 Comparison inside the window
--------------------------------

``tools/release_window/`` holds a window that drives the register block's
inputs only as the properties allow, and no further. Free inputs choose which
of the allowed accesses and answers come. The reset, the access and the
answers reach the block from flip-flops, as from ``ilb_reset``, the register
port and the partitions in the top. The window stands in RTL around the 1.0
unit and in kit cells around the 1.1 unit netlist. A comparison of the cell
form with the 1.1 netlist against the RTL form with the 1.1 RTL passed
(exit 0, 3 s), so the two windows are alike.
``make release-unit-ilb_regs-window`` then compares the 1.0 block in its
window with the 1.1 netlist in its window, with the gates read as enables
after 32 rounds of reset. The runs are listed below.

======================================  =====  =======  ===========================
job                                     exit   time     verdict
======================================  =====  =======  ===========================
window                                  2      837 s    no answer, budget spent
window, free after the reset            2      838 s    no answer, budget spent
window, group 0 stage gate held shut    1      17 s     not equivalent (bad input)
======================================  =====  =======  ===========================

Inside the window the check found no run in which the designs part. It did
find runs in which registers that it had paired differ while no port shows
it, and it ended with no relation between the registers. A likely cause
lies in the return pipe. A reset of one cycle can catch an answer into
``return_data1``, which release 1.1 then holds behind its closed stage gate
while release 1.0 clears it on the next edge. By the RTL the held data is
overwritten within three cycles of the next bus access, several cycles before that
access can finish, so it never reaches ``reply_read_data``. The two designs
therefore agree at the ports with registers that differ, and the relation
that shows it has to state when such a register may differ, which the check
did not find. A simulation of the two RTL forms in the window with random
inputs and reset pulses of one cycle (600,000 cycles, three seeds) showed
no difference at the ports. Without the window it showed differences within
45,000 cycles. The simulation is no proof.

Two earlier windows were narrower in what they modelled, and both runs
found a difference that the top cannot produce. With the answer window
alone (exit 1, 5 s) the designs parted in a run whose accesses came in
consecutive cycles, which the register port never issues. With the access
spacing added but answers not dropped by a reset (exit 1, 21 s) they parted
after a reset of one cycle that caught an answer on its way, as a simulation
of the run's inputs on both RTL forms showed. In the top the partition's own
reset stages drop such an answer, which the reset terms of the first
property now state. Three runs in between read a netlist copy written for an
older window and are not counted.

9. Scheduler and selector with hints
====================================

9.1 Hints
---------

Both units end with no relation because release 1.1 holds registers behind
a closed gate that release 1.0 loads on every edge. The two agree only
under conditions on the flip-flops that open the gates, and the check did
not find them (section 6.2). Those conditions were written out for the
check as hints, which it proves or drops and never believes. The hints of
each unit are listed below.

==================  ================================================================
unit                conditions given, besides a map of every register to its namesake
==================  ================================================================
``ilb_scheduler``   ``own_match`` lies within ``request``; with ``pop_history[k]``
                    low the pop registers (k = 0) or slot stage k are zero; with
                    ``queue_active_before`` of a group low its queues' push and pop
                    flags are zero
``ilb_selector``    with ``charged_reg`` zero every ``share_entry`` is zero and the
                    residues stand at the lane number modulo 4 and 3; with
                    ``offer_charged`` or ``delayed_charged[k]`` zero the matching
                    ``charged_count_delay`` stage is zero; 1.0's
                    ``sent_new_delay[1]`` maps to ``sent_new_arrival``, and the
                    registers of 1.0 that synthesis joined or tied
                    (``share_entry[2]``, ``[9]`` and bit 4 of ``[6]`` to ``[8]``)
                    are bound to bits of ``share_entry[0]`` or to 0
==================  ================================================================

Each condition follows from the RTL in one cycle, given the others, and
holds after the reset.

9.2 Results
-----------

The first runs were made on copies of each unit's job file of section 6,
with the hints added. The last, ``make release-unit-ilb_scheduler-hinted``
and ``make release-unit-ilb_selector-hinted``, also take each unit's reset
through one flip-flop in both designs, as ``ilb_reset`` gives it in the top,
so that no reset changes at a clock edge. Every run had a budget of 1,200 s
unless the table gives another.

==================  =================================================  =====  =======  ========================
unit                job                                                exit   time     verdict
==================  =================================================  =====  =======  ========================
``ilb_scheduler``   conditions only, budget 900 s                      2      843 s    no answer
``ilb_scheduler``   conditions and maps                                2      1,124 s  no answer
``ilb_scheduler``   reset through a flip-flop, no hints                2      1,117 s  no answer
``ilb_scheduler``   reset through a flip-flop, conditions and maps     2      1,118 s  no answer
``ilb_scheduler``   ``make release-unit-ilb_scheduler-hinted``         2      1,119 s  no answer
``ilb_selector``    conditions and maps                                2      1,129 s  no answer
``ilb_selector``    reset through a flip-flop, conditions and maps     2      1,133 s  no answer
``ilb_selector``    ``make release-unit-ilb_selector-hinted``          2      1,133 s  no answer
==================  =================================================  =====  =======  ========================

A run of the selector with the conditions alone was stopped after 480 s
without a verdict, to free its core. With the hints the check proved
between 5,119 and 7,237 of the scheduler's 7,383 to 7,389 goals, and 3,476
to 3,482 of the selector's 4,095 to 4,115, in its first step. It then found a goal false in a
state that its relation allowed but no run reaches, dropped it, and ended
with no relation. In the scheduler that goal was the pop flag of one queue
(``count[37]`` or ``count[25]``) in a step with ``reset_n`` low at the port,
and with the maps the invariant on ``own_match`` stayed open. The latch of each
clock gate is a storage cell that the hints cannot name, and the check's
relation leaves it free, which is the likely reason.

``make release-equivalence-units-hinted-bad`` compares the scheduler with
``u_pop_gate`` held shut in the copy and passes only on a difference. It
found one at ``queue_pop_pipe[10]`` in frame 65 (exit 1, 10 s).

10. Register block, 1.0 RTL against 1.1 RTL
===========================================

Since the netlist comparison of section 8 has no answer, the two RTL forms
of the register block were compared directly. ``make release-regs-rtl-miter``
places the 1.0 and the 1.1 block, each in the window of section 8, in one
design that asserts their ports equal from the sixth cycle on. Every
flip-flop powers up at zero and the reset is held for the first five cycles,
so the check covers that one power-up alone and says nothing of the others.
The clock gates are latches, as in section 8.1. The runs of
``make release-regs-rtl-miter RELEASE_MITER_S=600`` are listed below, where
exit 124 is the stop at the time limit.

============================================  =====  =========  ==============================
task                                          exit   time       verdict
============================================  =====  =========  ==============================
proof by PDR, 600 s                           124    600 s      no answer, stopped
30 cycles from power-up, bounded, 600 s       124    600 s      no difference to step 44
============================================  =====  =========  ==============================

Neither task decided. The bounded task checked every input sequence up to
step 44 of its 60, which is cycle 22, so the ports agreed in cycles 6 to 22
after a power-up at zero. That covers one bus access and the start of a
second, and is no proof. A longer bounded run of the same design outside the
target, stopped after 1,500 s, reached step 52 (cycle 26) with no
difference. The proof task, run once for 1,500 s before the target existed,
also ended without an answer.

11. Status
==========

The items of the release comparison stand as follows after these runs.

==============================  ==========  =========================================================
item                            status      rests on
==============================  ==========  =========================================================
partition                       proved      section 3
register port (``u_cfg_port``)  proved      section 6, its unit netlist and its 1.1 RTL
neighbours of the register      proved      section 8.1, on the 1.1 RTL of ``ilb_port_group``,
block                                       ``ilb_cfg_port`` and ``ilb_reset``; for the netlists on
                                            section 3 and the top's own check of its netlist
                                            against the 1.1 RTL, not run again here
register block (``u_regs``)     undecided   free inputs: differs (section 6.2); inside the window
                                            of its neighbours: no answer (sections 8.2, 10)
scheduler (``u_scheduler``)     undecided   no answer with or without hints (section 9)
selector (``u_selector``)       undecided   no answer with or without hints (section 9)
top                             undecided   no answer, also with free power-up (sections 3, 7)
==============================  ==========  =========================================================

The register block's difference of section 6.2 is now bounded. It needs an
answer that no partition of the top gives, since the properties of section
8.1 hold for the 1.1 RTL and, through the partition's comparison, for its
netlist. Whether the block equals release 1.0 for the inputs that remain is
not shown. The scheduler and the selector still rest on the simulation
checks of ``runs/gating_rtl_checks.rst`` alone.

The following were not run: the top with hints, the scheduler and selector
compared RTL against RTL, the register block's window with hints, and any of
the units with their resets one at a time.
