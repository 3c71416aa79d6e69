.. ===========================================================================
.. flat_timing.rst: flat timing of the final top and its partitions
.. ===========================================================================

============================================
Flat timing and clock levels, final top-09
============================================

The top's final netlist was linked flat with every ``u_groupN`` resolved to
the partition's final netlist, in OpenSTA (``sta``), one session for each mode
and corner. The partition's final SPEF of the corner was read eight times with
``-path u_groupN``, and the top's own final SPEF once. The constraints are the
top's SDC of the mode, read on the flat netlist.

=================  ====================================================
input              file
=================  ====================================================
top netlist        ``build/ilb_cluster/8_final.v`` (run top-09)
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
func    SS      +0.6             -7.3             partition +27.3,  FAIL
                                                  across +22.5,
                                                  top -7.3
func    FF      +145.3           -8.2             partition +10.1,  FAIL
                                                  across -3.6,
                                                  top -8.2
shift   SS      +187.0           -7.3             as func           FAIL
shift   FF      +468.9           -8.2             as func           FAIL
======  ======  ===============  ===============  ================  ============

Setup is met in every session. The hold misses are the top's input ports:
``pipe_occupancy``, ``pipe_ready``, ``cfg_address``, ``cfg_write_data`` and
``scan_in[7]`` into their first flip-flops, and at FF the lane ports into the
partitions (-3.6 ps). Sign-off of the same layout, by level, meets hold on all
of them (run top-09). The difference is the reference of the port budgets.
``at_mean_arrival`` takes the mean clock arrival of the registers it sees. By
level these are the top's own 7,391 flip-flops (mean 522.5 ps at SS), while the
flat netlist adds the partitions' 31,496 (flat mean 504.9 ps). Every input is
then launched about 18 ps earlier, which the hold of paths with no delay cell
to spare does not absorb. No layout change was made for the flat reading.

The clock report of the same sessions gives the late arrival of ``clk_core``
at the flip-flops of each level (func, SS, in ps).

==============  =========  ========  ========  ========
group           registers  mean      min       max
==============  =========  ========  ========  ========
u_group1        3,937      490.6     478.5     504.3
other groups    3,937      500.1 to  488.0 to  513.9 to
                each       505.9     489.4     519.7
top             7,391      522.5     502.8     593.0
==============  =========  ========  ========  ========

The skew inside each partition is 25.9 ps. The check that each partition's mean
lies within 30 ps of the top's fails for ``u_group1`` (-31.9 ps).

The script first read the kit's sequential libraries as they are. In the
shift mode the timer then dropped the clock arcs of the clock gates, whose
condition ``(ENA) + (!ENA * SE)`` it does not take as true with ``scan_en``
held at 1, and 3,263 of the 3,937 flip-flops of each partition had no clock.
The script now reads copies of those libraries without the condition, and
every flip-flop is clocked in both modes.

Seen to fail on a bad input: ``make flat-timing-bad`` leaves out the
partition's SPEF and the run fails on the missing input.
