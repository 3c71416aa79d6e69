.. ===========================================================================
.. 04_port_buffers_and_outline.rst: port buffers and the outline factor
.. ===========================================================================

==============================================
Run 10-11: port buffers and the outline factor
==============================================

Run 10 routed cleanly, and sign-off's timing checks on it passed slack and
clocks. The electrical check failed on its port-buffer item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 243 ports meet logic with no buffer or pad between:
         lane_key[0], lane_key[101], lane_key[102], ... and 238 more

Repair had buffered some ports and left the rest. The flow now puts a buffer on
every switching port once the chains are stitched, so that the scan ports get
theirs too (550 input and 311 output buffers).

Run 10 also measured how much the placed partition grows over the synthesized
cells: the routed standard-cell area, taps, clock tree, hold buffers and repair
included, was 1.27 times the synthesized cell area, and the routed utilization
60.2%. The outline factor went from 1.4 to 1.3, which narrows the partition
from 52.0 to 50.2 um. The column of six macros still sets the height.

====================================  ==============  ==============
figure                                run 10          run 11
====================================  ==============  ==============
outline factor                        1.40            1.30
die                                   52.00 x 197.10  50.22 x 197.10
utilization, placed                   59.0%           61.7%
utilization, routed                   60.2%           63.0%
router violations                     0               0
setup WNS, extracted (SS)             +2.2 ps         +4.5 ps
hold WNS, extracted (FF)              +6.4 ps         +1.6 ps
sign-off slack, setup / hold          +6.4 / +7.9 ps  +5.0 / +5.4 ps
sign-off electrical                   fail            pass
====================================  ==============  ==============

The worst paths at sign-off run from the register-bus inputs to their input
registers (``cfgbus_address[0]`` to ``access_address[0]``, +5.0 ps at SS), and
the worst hold from ``cfgbus_select`` to ``access_write_data[10]`` (+5.4 ps at
FF). The worst path inside the partition is the CRC-32 into
``lanes[0].u_lane.u_lookup.stage2_set[3]`` with +34 ps. The register files'
views are typical only, so every path through them is an estimate.

Not checked on these runs: routing, antenna, grid, IR drop, power, DRC and LVS
(no GDS is written yet), equivalence and the testbench on the netlist.
