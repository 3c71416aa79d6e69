==========================
Flat timing, first attempt
==========================

The top's netlist was linked flat with every ``u_groupN`` resolved to the
partition's routed netlist, in OpenSTA (``sta``), one session for the
functional mode at the slow corner. The partition's routed SPEF was read eight
times with ``-path u_groupN``. The top had reached placement only, so its
netlist was written from its placed DEF and no top SPEF existed. The run
therefore fails on the missing input, as it must, and its figures show only
that the script reads, links and constrains the flat design.

The files used are listed below.

=================  ===============================================
input              file
=================  ===============================================
top netlist        written from ``build/ilb_cluster/5_place.def``
partition netlist  ``build/ilb_port_group/8_final.v``
partition SPEF     ``build/ilb_port_group/8_final_slow.spef``
top SPEF           none (the top is not routed)
constraints        ``constraints/ilb_cluster.func.sdc``
=================  ===============================================

The top's SDC read on the flat netlist without a warning. The session took
about three minutes on four threads. The results are given in the table
below, in ps.

=================  ==========  ==========
figure             func, SS    comment
=================  ==========  ==========
setup WNS          -2,904      top paths, no clock tree in the top
hold WNS           -1,597      top paths, no clock tree in the top
partition clock    3,230       mean insertion, 35 ps of skew
top clock          3,121       mean insertion, 814 ps of skew
=================  ==========  ==========

A first version read the SDC inside an output redirect that swallowed its
errors, and every register then showed no clock. The SDC is now read with its
messages collected and any error or warning fails the run.

Not run: the fast corner, the shift mode, the clock report on a built top
tree, the SLVT share and the top's floorplan check, and the deliberate
failures on bad inputs other than the missing top SPEF.
