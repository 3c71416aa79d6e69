.. ===========================================================================
.. flat_timing.rst: flat timing of the final top and its partitions
.. ===========================================================================

============================================
Flat timing and clock levels, final top-10
============================================

The top's final netlist was linked flat with every ``u_groupN`` resolved to
the partition's final netlist, in OpenSTA (``sta``), one session for each mode
and corner. The partition's final SPEF of the corner was read eight times with
``-path u_groupN``, and the top's own final SPEF once. The constraints are the
top's SDC of the mode, read on the flat netlist.

=================  ====================================================
input              file
=================  ====================================================
top netlist        ``build/ilb_cluster/8_final.v`` (run top-10)
partition netlist  ``build/ilb_port_group/8_final.v`` (run 15)
parasitics         ``8_final_slow.spef`` and ``8_final_fast.spef`` of each
constraints        ``constraints/ilb_cluster.func.sdc`` and ``.shift.sdc``
=================  ====================================================

The command was ``make flat-timing``, four sessions side by side. The results
are given below in ps, split into paths inside a partition, paths that cross
between the top and a partition, and the top's own paths (port paths
included).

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

The setup figure of 0.0 ps at SS is the lockup latch
``gen_lockup_chain[3].gen_lockup_hop[2]``, which borrows from its
transparent phase. The hold misses at FF are 12 lane pins of ``u_group3``,
``u_group4`` and ``u_group7`` (-1.7 ps worst, 12.4 ps in all), which sign-off
by level meets by 2.3 ps. ``at_mean_arrival`` takes the mean clock arrival of
the registers it sees. By level these are the top's own 7,391 flip-flops
(mean 516.1 ps at SS), while the flat netlist adds the partitions' 31,496
(flat mean 503.1 ps), so every input is launched earlier, and its reference
register lies inside one partition's tree. The pipe inputs, which missed by
8.2 ps in run top-09, are now padded for the flat reference by the ECO and
meet hold (+1.1 ps at FF). The lane pins have no cell between the port and
the partition, so only their partition's clock can move them, and at FF the
three partitions see the clock latest of the eight (302.4 to 302.6 ps against
a flat mean of 301.6 ps). Runs top-10a to top-10 and the reasons are in
``runs/top_03_clock_pins_and_flat.rst``.

The clock report of the same sessions gives the late arrival of ``clk_core``
at the flip-flops of each level (func, SS, in ps).

==============  =========  ========  ========  ========
group           registers  mean      min       max
==============  =========  ========  ========  ========
u_group3, 4     3,937      491.4,    479.3,    505.1,
                each       491.7     479.6     505.4
other groups    3,937      500.4 to  488.3 to  514.1 to
                each       506.0     493.9     519.8
top             7,391      516.1     495.2     583.0
==============  =========  ========  ========  ========

The skew inside each partition is 25.9 ps. Each partition's mean lies 10.0 to
24.7 ps before the top's, within the 30 ps that the check allows
(``u_group1`` 31.9 ps before it in run top-09, 14.0 ps now).

The script first read the kit's sequential libraries as they are. In the
shift mode the timer then dropped the clock arcs of the clock gates, whose
condition ``(ENA) + (!ENA * SE)`` it does not take as true with ``scan_en``
held at 1, and 3,263 of the 3,937 flip-flops of each partition had no clock.
The script now reads copies of those libraries without the condition, and
every flip-flop is clocked in both modes.

Each session reports 1,398 drivers without parasitics. They are outputs that
drive nothing: the inverted carry (``CON``) of full adders whose sum alone is
used, 1,390 of them, and one tie-low cell a partition. The extraction writes
no net for them, so no timed path is left without its wires.

Seen to fail on a bad input: ``make flat-timing-bad`` leaves out the
partition's SPEF and the run fails on the missing input.
