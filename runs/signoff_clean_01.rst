.. ===========================================================================
.. signoff_clean_01.rst: make signoff from a fresh clone
.. ===========================================================================

=================================
Clean rebuilds and their sign-off
=================================

1. Method
=========

Each rebuild cloned the committed HEAD into a new folder beside the
repository, pointed ``build`` at an empty folder, and ran ``make signoff``
with an empty ``HOME`` on 15 cores at the Makefile's 8 layout threads and
``-j 6`` for the sign-off runs. The target rebuilds both levels from the RTL
to GDS and runs the sign-off command on each with ``--record``: the
partition's run beside the top's layout on cores 8 to 14, then the top's run
on cores 0 to 7 beside the project's own checks on cores 8 to 14, and last the
IR maps. The final netlists and DEF of both levels came out byte for byte
those of partition run 15 and top run top-11 in the working build.

2. First rebuild, commit a575182
================================

The steps, their cores and their lengths are listed below.

==================  =======  =======  ========  ==========================================
step                cores    start    length    result
==================  =======  =======  ========  ==========================================
partition layout    0-7      10:16    53 s      pass (with ``make equivalence``)
partition sign-off  8-14     10:17    867 s     ``SIGNOFF PASS ilb_port_group``, 28 passed
top layout          0-7      10:17    403 s     pass (with the picture and
                                                ``make top-equivalence``)
top sign-off        0-7      10:31    5,385 s   ``SIGNOFF FAIL``: 28 passed, placement failed
flow slack          8-14     10:31    21 s      pass
scan shift          8-14     10:31    48 s      pass, both levels
four-state reset    8-14     10:32    1 s       pass
flat timing         8-14     10:32    1,054 s   pass, SS and FF, both modes
floorplan checks    8-14     10:50    42 s      pass, both levels
SLVT share          8-14     10:50    7 s       pass, cluster 12.1%
power and enables   8-14     10:51    1,980 s   pass, idle 14.43%, partial 34.51%
hand-off views      8-14     11:24    15 s      fail: SDC rewriter
IR maps             8-14     12:01    6 s       pass
==================  =======  =======  ========  ==========================================

The whole target took 1 hour 46 minutes, set by the top's sign-off. Two steps
failed.

The top's placement check stopped without a verdict:

.. code-block:: text

   ERROR placement    3 of 4 items passed, 73 s
           error legal: check_placement gave no verdict
   RESULT 1 vector::_M_range_check: __n (which is 1250) >= this->size() (which is 568)

The check indexes rows by their height above the core's south edge, and the
top then had rows in the strip and in the band only, with the partitions
between. With rows added under the partitions and their halos in a copy of
the same database, the check passed. The final stage now adds those rows,
which hold no cell (commit ``9b6412a``), and the floorplan check holds them
under the partitions and empty. Every other check of the top passed, DRC and
LVS included.

The hand-off step stopped because its SDC rewriter took only numbers as port
delays, and the partition's lane budget is a variable. Commit ``43ad81c``
rewrites variables too; the step then passed on the same databases, with its
bad inputs failing as they must.

3. Second rebuild, commit 9b6412a
=================================

The second rebuild ran the same target on commit ``9b6412a``, which adds the
rows under the partitions and the rewriter's fix. Its steps are listed below.

==================  =======  =======  ========  ==========================================
step                cores    start    length    result
==================  =======  =======  ========  ==========================================
partition layout    0-7      12:02    54 s      pass (with ``make equivalence``)
partition sign-off  8-14     12:03    861 s     ``SIGNOFF PASS ilb_port_group``, 28 passed
top layout          0-7      12:03    409 s     pass (with the picture and
                                                ``make top-equivalence``)
top sign-off        0-7      12:17    4,791 s   ``SIGNOFF PASS ilb_cluster``, 29 passed
flow slack          8-14     12:17    20 s      pass
scan shift          8-14     12:17    42 s      pass, both levels
four-state reset    8-14     12:18    1 s       pass
flat timing         8-14     12:18    1,008 s   pass, SS and FF, both modes
floorplan checks    8-14     12:35    49 s      pass, both levels
SLVT share          8-14     12:36    7 s       pass, cluster 12.1%
power and enables   8-14     12:36    1,575 s   pass, idle 14.43%, partial 34.51%
hand-off views      8-14     13:02    481 s     pass, 30 files, 980,347,362 bytes
IR maps             8-14     13:37    7 s       pass
==================  =======  =======  ========  ==========================================

The whole target took 1 hour 38 minutes and ended as follows:

.. code-block:: text

   SIGNOFF PASS ilb_port_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ilb_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: failed steps: none

Both runs wrote their figures to ``runs/signoff.csv``. The top's figures
changed from run top-10 as listed below; the partition's did not change.

=====================  ==============  ==============
figure                 top-10          top-11
=====================  ==============  ==============
setup slack            0 ns            0.008435 ns
hold slack             0.002314 ns     0.00806 ns
die area               146,686 um2     148,495 um2
core area              61,995 um2      146,677 um2
cell area              8,303.6 um2     8,535.0 um2
sign-off power         383.94 mW       386.22 mW
wire length            1,439,840 um    1,439,660 um
=====================  ==============  ==============

The core area now counts from the strip's lowest row, and the rows under the
partitions join it. The whole sign-off reports are excerpted in
``runs/ilb_cluster_signoff_04.txt`` and ``runs/ilb_port_group_signoff_20.txt``,
and the worst endpoints of the top's timing in
``runs/ilb_cluster_timing_11.txt``.
