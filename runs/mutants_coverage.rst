.. ===========================================================================
.. mutants_coverage.rst: mutant and coverage runs of the testbench
.. ===========================================================================

==========================================
Mutants and coverage of the top testbench
==========================================

1. First runs
=============

Coverage passed at both levels with every line and branch reached. The
partition passed its mutant bars, but the cluster caught only 22 of its 30
general mutants (26 are needed).

.. code-block:: text

   fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
   note: survivor 17 (all): rtl/ilb_crc32.v:48: '^(key & TERM[127:0])' stuck at 0
   note: survivor 107 (control): rtl/ilb_selector.v:328: u_selector.rotation[0] stuck at 0

The survivors came from four gaps in the testbench. The selector rule was
checked only where one pipe was eligible. BIST ran in one partition chosen by
the seed. The keys never isolated single bits of the flow hash, and no
lookup met the tag-0 ways that the table initialization leaves behind.

2. Tests added
==============

The table below lists each test that was added and the survivors that it
now catches.

==============================  ==========================================  ==================
test                            check                                       mutants caught
==============================  ==========================================  ==================
selector probes (``latency``,   16 idle lanes start a new flowlet in one    107, 99, 109
``partial_idle``,               cycle with held occupancies. The pipes
``pipe_stall``, ``same_set``,   must be a round of the eligible set from
``bist``)                       one start lane, and that start lane must
                                move on by one lane each cycle. Each pipe
                                is also placed at the edge of the eligible
                                set, so that a grant still pending after
                                the traffic shows.
hash bit pairs (``same_set``)   For every key bit, two keys of one flow     17, partition 9
                                that differ in that bit. For every bit of
                                ``crc[23:0]``, two flows that differ in
                                that bit alone.
tag-0 keys (``same_set``)       A key of tag 0 in a set fresh from          24, 26
                                initialization, then two more keys and the
                                first again within one tick.
BIST rounds (``bist``)          START in all eight partitions at once,      7, 27, 94, 108
                                first with a stopped pipe and then in
                                traffic. Between them the rounds inject a
                                fault into every memory number and into a
                                table memory of every partition.
sweep slot bound (``latency``,  A lane with room is held low at most once   110
``partial_idle``)               in 2,048 cycles at the reset tick length.
``NEW_HI``, ``EVICTIONS_HI``    Read as 0 after every test.                 none drawn
==============================  ==========================================  ==================

3. Results
==========

The results before and after are listed below. Runs used the default draw.

====================================  ==============  ==============
figure                                before          after
====================================  ==============  ==============
cluster mutants, all                  22 of 30        27 of 30
cluster mutants, control              14 of 20        20 of 20
partition mutants, all                27 of 30        28 of 30
partition mutants, control            18 of 20        18 of 20
cluster lines and branches            100%, 100%      not re-run
partition lines and branches          100%, 100%      not re-run
bench, all 12 runs                    9.7 s CPU       12.0 s CPU
====================================  ==============  ==============

4. Survivors left
=================

The survivors below were still open after the tests were added.

* Cluster 5 (``ilb_lane.v:221``, ``buffer_empty`` stuck at 1 in group 7,
  lane 1) is killed. The lane then reports idle with descriptors still
  buffered, and BIST leaves WAITING when the partition's other lane is empty;
  the ``bist`` run now holds one lane of every partition at a time on a
  stopped pipe and reads WAITING. The cluster's mutant run after that change
  (``signoff run signoff/ilb_cluster.toml --only
  lock,design,bench,coverage,mutants``) left survivors 11 and 31 only.
* Cluster 11 (``ilb_gather.v:153``, pin register enable without reset). It
  changes only ``pipe_bus`` while ``pipe_valid`` is low, and the datasheet
  gives no value for it there.
* Cluster 31 (``ilb_bist.v:106``, lost reset of the March element). Entering
  RUNNING always loads the first element, and outside RUNNING the element
  reaches no output, so it is equivalent.
* Partition 1 (``ilb_lane_buffer.v:310``, ``!pop_valid`` in ``empty``). A pop
  with all 64 entries free would pop an empty queue, and the top never does
  that.
* Partition 20 (``ilb_lane_lookup.v:183``, lost reset of ``stage2_sweep``).
  It is cleared in the second reset cycle, and every reset from the pins lasts
  longer than that.
* Partition 100 (first sweep set after reset). The datasheet does not say at
  which set the sweep starts.
* Partition 106 (``read_access`` also on writes) is killed since the
  datasheet gives ``cfg_read_data`` as 0 during the acknowledge of a write
  and the testbench checks it on every write; the mutant's write to ``GAP``
  returned 0x100. The partition's mutant run after that change (``signoff run
  signoff/ilb_port_group.toml --only lock,design,bench,coverage,mutants``)
  left survivors 1, 20 and 100 only.

Coverage passed again at both levels in the mutant runs after the last
change. The whole sign-off runs top-10 and 19, with the same testbench and
the same draw, left the same survivors: 11 and 31 at the cluster, 1, 20 and
100 at the partition. The bench holds ``scan_en`` at 0.
