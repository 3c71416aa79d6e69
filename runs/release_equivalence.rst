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
inputs of state elements. The partition passes with no reset named, so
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
reset sets power up as it chooses after the reset, which was not tried
within the time of this run.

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
