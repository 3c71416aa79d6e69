.. ===========================================================================
.. 03_macro_pin_access.rst: router faults at the mirrored macros
.. ===========================================================================

===========================================
Run 07-10: router faults at mirrored macros
===========================================

The first detailed route (run 07) ended with 1,698 violations after 14 rounds,
all of them on M4 and M5 at the pin edge of lane 0's six macros, which are
mirrored. Lane 1's macros, placed as drawn, had none:

.. code-block:: text

   violation type: Corner Spacing
       srcs: net:_03940_ net:VDD
       bbox = (8.8520, 1.0320) - (8.8690, 1.0560) on Layer M4
   919 Metal Spacing, 380 EOL spacing, 194 EOL keep-out, 186 corner spacing, 4 shorts

A register-file pin is 24 nm wide and stands 24 nm from the macro's own M4
supply rail. In the mirrored copy an M5 track fell on the pins, so the router
dropped a via into each one, and the via's M4 enclosure reached within 17 nm
of the rail. Placing the pin edge on the M4 wire-end grid alone (run 08) did
not help. The floorplan now also keeps every M5 track off the pins, by
stepping the column along the M4 grid, and the router then reaches the pins on
M4 from the logic side (run 09).

Run 09's routed slack came from the global-route estimate, because the
extracted parasitics were not read back. Run 10 repairs timing after global
routing, writes the SPEF and reads it at both corners.

======================  ==========  ==========  ==========  ==========
figure                  run 07      run 08      run 09      run 10
======================  ==========  ==========  ==========  ==========
lane 0 pin edge (um)    8.900       8.901       8.937       8.937
router violations       1,698       1,681       0           0
setup WNS (SS)          -2.3 (grt)  +3.3 (grt)  +1.4 (grt)  +2.2 (rcx)
hold WNS (FF)           +2.6 (grt)  +6.1 (grt)  -1.7 (grt)  +6.4 (rcx)
======================  ==========  ==========  ==========  ==========

Sign-off's timing checks on run 10 (``--only slack,clocks,electrical``) passed
slack (+6.4 ps setup, +7.9 ps hold, both modes, SS and FF, extracted) and
clocks, and failed the electrical item port_buffers: 243 ports met logic with
no buffer. The flow now buffers every port after stitching.
