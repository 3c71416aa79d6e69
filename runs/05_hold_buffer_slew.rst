.. ===========================================================================
.. 05_hold_buffer_slew.rst: slew of a hold buffer far from its load
.. ===========================================================================

=========================================
Run 12-13: slew of a far hold buffer
=========================================

Run 12 placed the lane pins as one ordered group a port, which OpenROAD's pin
placer can also fit (one group of 516 pins a lane could not be placed there).
It routed cleanly, and sign-off's timing checks passed slack, clocks and
constraints, but electrical failed on one pin:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst hold5526/Y 0.4515 ns (at most 0.32)
   - net5057 ( hold5526 Y ) ( lanes[0].u_lane.u_buffer.u_memory_high.u_macro wdata_in[39] )

Hold repair had put an HB1xp67 beside the driver of ``wdata_in[39]``, about
80 um from the register file's pin, so it drove 19 fF of wire. The flow's own
estimate had not flagged it. The clock tree and routing stages now run design
repair after hold repair, with 10% margins on slew and capacitance.

==================================  ==========  ==========
figure                              run 12      run 13
==================================  ==========  ==========
sign-off slew violations (SS)       1           0
sign-off setup slack                +12.7 ps    +9.4 ps
sign-off hold slack                 +7.1 ps     +9.3 ps
routed utilization                  62.9%       62.9%
router violations                   0           0
==================================  ==========  ==========

Run 13 passed the twelve sign-off checks that a routed database without GDS
allows: placement, macros, grid, routing, size, structure, slack, clocks,
electrical, sdc, constrained and exceptions. Antenna is not applicable on
ASAP7. The hold buffers still stand where repair puts them, not in the room
kept beside the macro pins.
