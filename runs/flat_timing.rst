.. ===========================================================================
.. flat_timing.rst: flat timing of the final top and its partitions
.. ===========================================================================

=============================================
Flat timing and clock levels, final top-11
=============================================

1. Method
=========

The top's final netlist was linked flat with every ``u_groupN`` resolved to
the partition's final netlist, in OpenSTA (``sta``), one session for each mode
and corner. The partition's final SPEF of the corner was read eight times with
``-path u_groupN``, and the top's own final SPEF once. The constraints are the
top's SDC of the mode, read on the flat netlist. The inputs of run top-11 are
listed below.

=================  ====================================================
input              file
=================  ====================================================
top netlist        ``build/ilb_cluster/8_final.v`` (run top-11)
partition netlist  ``build/ilb_port_group/8_final.v`` (run 15)
parasitics         ``8_final_slow.spef`` and ``8_final_fast.spef`` of each
constraints        ``constraints/ilb_cluster.func.sdc`` and ``.shift.sdc``
=================  ====================================================

The command was ``make flat-timing``, four sessions side by side. Each session
splits its worst slack into paths inside a partition, paths that cross between
the top and a partition, and the top's own paths (port paths included), over
the 4,000 worst endpoints of the session.

2. Results of run top-11
========================

Every session passes. The results are given below in ps.

======  ======  ==========  ==========  =====================  =====================  =======
mode    corner  setup WNS   hold WNS    setup by group         hold by group          verdict
======  ======  ==========  ==========  =====================  =====================  =======
func    SS      +7.2        +21.9       partition +22.9,       partition +27.3,       PASS
                                        across +10.4,          across +42.5,
                                        top +7.2               top +21.9
func    FF      +138.6      +5.2        partition n/a,         partition +10.1,       PASS
                                        across +206.0,         across +5.7,
                                        top +138.6             top +5.2
shift   SS      +290.3      +21.9       partition +9,189.9,    as func SS             PASS
                                        across +4,458.9,
                                        top +290.3
shift   FF      +511.6      +5.2        partition n/a,         as func FF             PASS
                                        across +4,654.1,
                                        top +511.6
======  ======  ==========  ==========  =====================  =====================  =======

A group marked n/a has no path among the session's 4,000 worst endpoints. The
summary lines of the four logs (``build/flat/*.log``) follow.

.. code-block:: text

   FLAT func   slow  setup worst       7.2 ps  tns        0.0 ps  partition     22.9  across     10.4  top      7.2
   FLAT func   slow  hold  worst      21.9 ps  tns        0.0 ps  partition     27.3  across     42.5  top     21.9
   FLAT func   fast  setup worst     138.6 ps  tns        0.0 ps  partition      n/a  across    206.0  top    138.6
   FLAT func   fast  hold  worst       5.2 ps  tns        0.0 ps  partition     10.1  across      5.7  top      5.2
   FLAT shift  slow  setup worst     290.3 ps  tns        0.0 ps  partition   9189.9  across   4458.9  top    290.3
   FLAT shift  slow  hold  worst      21.9 ps  tns        0.0 ps  partition     27.3  across     42.5  top     21.9
   FLAT shift  fast  setup worst     511.6 ps  tns        0.0 ps  partition      n/a  across   4654.1  top    511.6
   FLAT shift  fast  hold  worst       5.2 ps  tns        0.0 ps  partition     10.1  across      5.7  top      5.2

The worst paths of each session are listed below.

======  ======  =====  ========  ==================================================================
mode    corner  check  slack     path
======  ======  =====  ========  ==================================================================
func    SS      setup  +7.2      ``u_selector.share_entry[4][1]`` to ``u_selector.eligible_reg[2]``
func    SS      hold   +21.9     ``u_scheduler.own_match[29]`` to
                                 ``u_scheduler.count[11].u_queue.count_nonzero`` (SI)
func    FF      setup  +138.6    ``pipe_ready[0]`` to ``u_scheduler.ready_edge[0]``
func    FF      hold   +5.2      ``pipe_occupancy[39]`` to ``u_selector.occupancy_pin_reg[39]``
func    FF      hold   +5.7      ``lane_key[2007]`` to
                                 ``u_group7/lanes[1].u_lane.u_lookup.input_key[87]``, the worst
                                 lane pin
shift   SS, FF  setup  +290.3,   ``rst_core_n`` to ``u_reset.u_core_sync.sync_stage1``, the
                       +511.6    833 ps limit of section 5 of ``doc/integration.rst``
======  ======  =====  ========  ==================================================================

By level, sign-off run top-11 gives +8.4 ps of setup at SS and +8.1 ps of
hold at FF. ``at_mean_arrival`` takes the mean clock arrival of the registers
that it sees, which by level are the top's own 7,391 flip-flops and in the flat
netlist all 38,887. At FF the flat mean is 264.5 ps against the top's
269.9 ps, so every input launches about 5 ps earlier in flat timing. The pipe
input ``pipe_occupancy[39]``, +10.4 ps by level, therefore reads +5.2 ps flat,
and the worst lane pin +5.7 ps against +8.1 ps.

The lane pins gained their hold from the lane buffer that each now passes in
the strip before its partition pin. The pipe inputs met it because the repair pads them
for a launch 18 ps earlier than the committed constraints give
(``flat_reference_lead`` in ``flow/ilb_cluster.cfg.tcl``). With a lead of 6 ps
(trial top-11a in ``runs/runs.csv``) flat hold missed by 2.5 ps at FF at
``pipe_occupancy[25]``.

3. Clock levels of run top-11
=============================

The clock report of the same sessions gives the late arrival of ``clk_core``
at the flip-flops of each level (func mode). Its lines at SS and FF follow.

.. code-block:: text

   func slow
   CLOCK group        registers    min_ps   mean_ps    max_ps   skew_ps
   CLOCK u_group0         3937     401.0     413.1     426.8      25.9
   CLOCK u_group1         3937     396.9     409.0     422.8      25.9
   CLOCK u_group2         3937     403.1     415.1     428.9      25.9
   CLOCK u_group3         3937     407.9     420.0     433.7      25.9
   CLOCK u_group4         3937     389.9     402.0     415.8      25.9
   CLOCK u_group5         3937     393.6     405.7     419.5      25.9
   CLOCK u_group6         3937     404.1     416.2     429.9      25.9
   CLOCK u_group7         3937     408.1     420.2     434.0      25.9
   CLOCK partitions      31496     389.9     412.7     434.0      44.0
   CLOCK top              7391     404.8     430.9     477.9      73.1
   CLOCK flat            38887     389.9     416.1     477.9      88.0

   func fast
   CLOCK u_group0         3937     255.7     264.3     277.6      21.9
   CLOCK u_group1         3937     251.6     260.3     273.5      21.9
   CLOCK u_group2         3937     256.2     264.8     278.0      21.9
   CLOCK u_group3         3937     260.3     268.9     282.2      21.9
   CLOCK u_group4         3937     243.4     252.0     265.3      21.9
   CLOCK u_group5         3937     248.7     257.3     270.6      21.9
   CLOCK u_group6         3937     258.7     267.3     280.6      21.9
   CLOCK u_group7         3937     262.2     270.8     284.1      21.9
   CLOCK partitions      31496     243.4     263.2     284.1      40.7
   CLOCK top              7391     249.5     269.9     303.3      53.9
   CLOCK flat            38887     243.4     264.5     303.3      59.9

The shift sessions give the same lines. Each partition's mean lies 10.7 to
28.9 ps before the top's at SS (``u_group7`` to ``u_group4``), within the
30 ps that the check allows, and between 17.9 ps before and 0.9 ps after it at
FF. ``u_group4`` keeps 1.1 ps of that limit at SS. After the clock tree the
flow had measured its lead at 20.8 ps and added no buffer at its clock pin
(``build/ilb_cluster/logs/6_cts.log``).

4. Against run top-10
=====================

The figures of run top-10 and run top-11 are compared below (ps).

==========================================  ==================  ==================
figure                                      top-10              top-11
==========================================  ==================  ==================
func SS, setup / hold WNS                   0.0 / +5.4          +7.2 / +21.9
func FF, setup / hold WNS                   +134.6 / -1.7       +138.6 / +5.2
shift SS, setup / hold WNS                  +188.8 / +5.4       +290.3 / +21.9
shift FF, setup / hold WNS                  +469.0 / -1.7       +511.6 / +5.2
worst lane pin, hold at FF                  -1.7 (12 pins)      +5.7
sessions that pass                          2 of 4              4 of 4
``clk_core`` flat mean at SS                503.1               416.1
top's mean at SS                            516.1               430.9
partition means before the top's, SS        10.0 to 24.7        10.7 to 28.9
skew inside a partition, SS / FF            25.9 / 21.9         25.9 / 21.9
drivers without parasitics                  1,398               1,399
==========================================  ==================  ==================

5. Notes
========

The script first read the kit's sequential libraries as they are. In the
shift mode the timer then dropped the clock arcs of the clock gates, whose
condition ``(ENA) + (!ENA * SE)`` it does not take as true with ``scan_en``
held at 1, and 3,263 of the 3,937 flip-flops of each partition had no clock.
For run top-11 the script read copies of those libraries without the
condition, and every flip-flop was clocked in both modes. From release 1.0.1
the shift mode times ``scan_en`` instead of holding it, so the condition is
no longer constant, and the script reads the libraries as they are
(``runs/top_05_scan_enable.rst``).

Each session of run top-11 reports 1,399 drivers without parasitics. They are
outputs that drive nothing, and the extraction writes no net for them, so no
timed path is left without its wires. Counted in the netlists against their
SPEF files, 1,387 of them are inverted carries (``CON``) of full adders whose
sum alone is used (172 in each partition and 11 in the top) and 8 are the
partitions' tie-low cells. The other 4 were not identified.

``make flat-timing-bad`` leaves out the partition's SPEF, and the run must
fail on the missing input. The record of run top-10 gives it as failing so.
It was not run again on top-11, and ``build/flat`` holds no log of it.

6. Run top-10 (history)
=======================

The results below are those of run top-10, kept for reference. They were
made by the same command on the top's final netlist of run top-10 and the
partition's of run 15, and are superseded by sections 2 to 4.

======  ======  ===============  ===============  ================  ============
mode    corner  setup WNS        hold WNS         hold by group     verdict
======  ======  ===============  ===============  ================  ============
func    SS      0.0              +5.4             partition +27.3,  PASS
                                                  across +20.7,
                                                  top +5.4
func    FF      +134.6           -1.7             partition +10.1,  FAIL
                                                  across -1.7,
                                                  top +1.1
shift   SS      +188.8           +5.4             as func           PASS
shift   FF      +469.0           -1.7             as func           FAIL
======  ======  ===============  ===============  ================  ============

In run top-10 the setup figure of 0.0 ps at SS was the lockup latch
``gen_lockup_chain[3].gen_lockup_hop[2]``, which borrows from its transparent
phase. The hold misses at FF were 12 lane pins of ``u_group3``, ``u_group4``
and ``u_group7`` (-1.7 ps worst, 12.4 ps in all), which sign-off by level met
by 2.3 ps. The top's own flip-flops had a mean of 516.1 ps at SS and the flat
netlist 503.1 ps, so every input was launched earlier, and the lane pins had
no cell between the port and the partition, so only their partition's clock
could move them. At FF the three partitions saw the clock latest of the eight
(302.4 to 302.6 ps against a flat mean of 301.6 ps). The pipe inputs, which
missed by 8.2 ps in run top-09, were padded for the flat reference by the ECO
and met hold (+1.1 ps at FF). Runs top-10a to top-10 and the reasons are in
``runs/top_03_clock_pins_and_flat.rst``.

The clock report of run top-10 gave the late arrival of ``clk_core`` at the
flip-flops of each level (func, SS, in ps), listed below.

==============  =========  ========  ========  ========
group           registers  mean      min       max
==============  =========  ========  ========  ========
u_group3, 4     3,937      491.4,    479.3,    505.1,
                each       491.7     479.6     505.4
other groups    3,937      500.4 to  488.3 to  514.1 to
                each       506.0     493.9     519.8
top             7,391      516.1     495.2     583.0
==============  =========  ========  ========  ========

The skew inside each partition was 25.9 ps. Each partition's mean lay 10.0 to
24.7 ps before the top's (``u_group1`` 31.9 ps before it in run top-09, 14.0 ps
in run top-10). Each session reported 1,398 drivers without parasitics.
