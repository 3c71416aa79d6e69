.. ===========================================================================
.. design_review.rst: faults found in the plan and their tests
.. ===========================================================================

=====================
Design review record
=====================

1. Findings
===========

The architecture was read against the requirements, and concrete cases were
worked through it step by step: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. The table below lists each fault that a case showed,
its severity, the fix now in the design, and the test or run that checks it.
Bench runs are named by their ``+test`` argument, and unit benches are under
``tests/unit``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - A used grant reached the selector's load only with the lane's report,
       about 6 cycles after the offer. After an occupancy drop of 8 on one pipe
       at full load, the fill gave that pipe 10 of 16 grants for six cycles,
       and throughput fell to 10 to 13 descriptors a cycle.
     - high
     - Offers to lanes whose last report was a use are charged at once and
       settled by the report.
     - ``full_load`` (occupancy steps, throughput figure); selector unit bench
   * - 2
     - Loads (100, 101, 101, 102) with sixteen grants gave pipe 0 five, one
       more than its bus takes in a cycle.
     - high
     - Per-lane queues absorb the extra descriptor, and the pending count
       steers the next cycles away. The limit of four offers was later found
       to break finding 14 and was removed.
     - selector unit bench (directed case); ``latency``
   * - 3
     - A pipe held not ready for 100 cycles blocked every lane's FIFO, and so
       every other pipe.
     - high
     - Each lane's buffer is linked into one queue per pipe; the scheduler pops
       per lane and pipe into reserved slots.
     - ``pipe_stall``; packer unit bench
   * - 4
     - Staging queues over the partitions made the packer's arbitration a
       one-cycle loop across half the die.
     - medium
     - The scheduler keeps its counts beside itself and its pops leave from
       registers.
     - placed timing of the top at the slow corner (run top-01r after a
       trial repair, +22.1 ps); sign-off slack of run top-10
   * - 5
     - The tick counter stopped behind the root gate, and the 14-bit time
       wrapped, so an old entry read as young.
     - high
     - Tick counter on the ungated clock, ``GAP`` below 2^13, programmable tick,
       aging sweep through the in-flight registers.
     - ``aging`` (idle spells longer than the gap and than 2^14 ticks)
   * - 6
     - Clock gates closed through reset and register access, so after reset
       ``lane_ready`` was unknown and a register access to an idle partition
       never returned.
     - high
     - Every gate enable includes the reset one stage ahead; root and lane
       enables include BIST, register select and sweep.
     - four-state reset simulation (RTL, both resets together, not shown to
       fail when a gate enable loses its reset term);
       ``partial_idle`` (access to an idle partition)
   * - 7
     - BIST started in mid-traffic overwrote live descriptors and table words,
       and the table held random data after reset.
     - high
     - BIST waits for the partition to drain, with a status bit; it and every
       core reset leave the table zeroed.
     - ``bist``; ``reset_core`` (lookups right after initialization)
   * - 8
     - A core reset alone cut the register acknowledge to one core cycle.
     - medium
     - The handshake flip-flops on both sides are reset by ``rst_cfg_n``; a
       request waits for the core reset and initialization.
     - ``reset_core`` (each cycle of a transfer)
   * - 9
     - One source point a bump gave the top 2.2 to 2.9% of drop against its
       2.0% share.
     - medium
     - Each bump is modelled as its pad with points on every M9 strap under
       it, and the M8 and M9 straps are sized to that model.
     - top IR run with the bump map on the first floorplan (run top-01,
       estimated power); sign-off IR of run top-10 (1.11% VDD, 1.22% VSS)
   * - 10
     - An outline sized from the synthesized netlist placed at 70 to 80%.
     - medium
     - The outline is sized from the expected placed area, and 63% is held on
       the placed partition.
     - first placement with the floorplan check (runs 10 and 11); 61.6%
       placed in run 15
   * - 11
     - With every lane assumed to use its grant, a lone busy lane was offered a
       pipe ten deeper than the least-loaded one in a quarter of its cycles.
     - medium
     - Charged lanes are offered first, and every lane is offered only pipes
       within 3 of the least load, so a lone lane keeps a least-loaded pipe.
     - ``partial_idle`` (unequal occupancies, every new flowlet checked)
   * - 12
     - One scan port pair for chains on two clocks left the ``clk_cfg`` chain
       with no port.
     - medium
     - The top's scan ports are vectors, with chains for each clock.
     - scan shift simulation through every chain (final netlists of runs
       15 and top-10)
   * - 13
     - The memory read inside the decision loop missed timing by about 180 ps.
     - note
     - The read data is registered before the loop.
     - placed timing of the lane loop at the slow corner; sign-off slack of
       run 19

2. Second reading
=================

The plan was read against the requirements a second time after the fixes of
section 1, again with concrete cases worked through it, and showed the faults
below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 14
     - With all sixteen lanes charged, the limit of four offers a pipe forced
       four offers to each pipe whatever its occupancy, so a stopped pipe at
       occupancy 200 kept receiving new flowlets.
     - high
     - The limit was removed; the loads with every offer counted decide alone.
     - ``occupancy``; selector unit bench (stopped pipe)
   * - 15
     - Sixteen idle lanes that start together held the same least-loaded
       offer, so all their new flowlets went to one pipe, 3 to 12 cycles over
       the latency limit.
     - high
     - Uncharged lanes continue the round of eligible pipes after the charged
       ones, which spreads equal loads four to a pipe. This holds only while
       every load is within 3 of the least. With one pipe's load 4 or more
       below the rest, that pipe still takes every new flowlet until the
       reports settle, which stays open as a miss (specification section
       3.1).
     - selector unit bench (all lanes idle; burst case, failing and listed in
       ``signoff/pending``); ``latency`` (24 cycles, listed)
   * - 16
     - A sweep of one set every 16 ticks took exactly 2^13 ticks, so an entry
       could reach age 2^14 and read as age 0, and a busy bank could delay a
       visit without bound.
     - high
     - One set every 8 ticks, clearing ages of 2^13 and more, with a forced
       empty slot when a visit is due.
     - ``aging``; lane lookup unit bench; pipeline model
   * - 17
     - A core reset after a register access was sent to a partition, before its
       reply, left the register port waiting for ever.
     - high
     - The core side keeps the access pending and issues it again after the
       initialization; a write then takes effect.
     - ``reset_core``; register port unit bench
   * - 18
     - The exact sequential fill, in its rank form, missed the selector's
       one-cycle loop by 200 ps in LVT and 28 ps in SLVT before wires.
     - high
     - The rule treats pipes within 3 of the least load as equal and offers
       them in turn; the loop holds small differences and counts only.
     - selector unit bench (reference model of the rule); placed timing of
       the top at the slow corner; sign-off slack of run top-10

3. Lane strip
=============

The lane strip of the floorplan (specification, section 9) was read against
the requirements before it was built, with the cases below worked through
it. Each finding names the run that checks its fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 19
     - About 28 ps of buffer and wire at SS, and the 10 to 25 ps by which a
       partition's flip-flops saw the clock before the top's mean, did not fit
       the 30 ps that the partition's lane budget kept for the top.
     - high
     - The split is derived again: 390 ps outside the partition and 418 ps
       inside (specification, section 8). The tree step sets each
       partition's clock against the top's mean.
     - partition sign-off slack at 390 ps (+14.8 ps, lane paths +28.8 ps);
       top lane setup at SS (run top-11)
   * - 20
     - Rails fed only in the channels drop about 2.5% across a partition's
       width, and the die grid's M5 straps would take a sixth of the lane
       nets' columns, with a phase that steps 0.432 um between partitions.
     - high
     - The strip has its own grid: M5 straps out, a column of one M3 track
       every 2.16 um on tracks that no lane pin uses, with V2 to the rails and
       a stack to M6 and M7.
     - sign-off IR maps of the top, the strip included (run top-11)
   * - 21
     - Every lane net drops to its buffer and climbs to its partition pin,
       about 20 pin ends a micron of edge; one layer change under the
       partitions had left about 1,400 violations (run top-05).
     - high
     - The buffers stand under their pins in a fixed pattern, placed and
       fixed before timing-driven placement, and each port pin takes its
       partition pin's layer.
     - strip routed alone: 8,256 nets, 0 violations (trial for run top-11);
       router report of run top-11: 0 violations
   * - 22
     - At the band's 13.4% utilization the strip would need 5.4 um and break
       the die goal, and the floorplan check and the port buffer stand-in
       still expected partitions flush with the core edge.
     - medium
     - The strip is 16 rows (4.32 um), sized by pin access; the floorplan
       check and the stand-in test the strip, and the stand-in is retired
       once sign-off's own check passes.
     - ``make check-top-floorplan`` and its bad case; sign-off
       ``electrical`` (run top-11); die 148,495 um2 against 148,500
   * - 23
     - The buffer adds about 12 ps to the lane inputs' hold at FF, where flat
       timing missed by 1.7 ps (run top-10).
     - medium
     - None beyond the strip; flat timing is run again.
     - ``make flat-timing`` (run top-11)

4. Clock gating of release 1.1
==============================

The clock gating of release 1.1 (specification, section 5) was read against
the requirements and the specification, with the cases below worked through
it. Each finding names the test or run that covers its fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 24
     - A lane idle since its transfer in cycle *a* is popped in *a*\ +7. The
       plan's root and lane enables named no pop, so the buffer read in
       *a*\ +8 and the egress register in *a*\ +9 would see no edge, and
       neither would the 128 cycles of table initialization after a core
       reset.
     - high
     - None in the RTL, whose enables of release 1.0 hold both.
       ``pop_valid`` opens the root and lane gates in the cycle of the read
       and, through ``lane_work``, in the next. ``init_done`` low is a term
       of ``lane_work``, and the initialization counter is on the ungated
       clock. The specification now lists each term of the partition's
       enables.
     - port group unit bench (pops at random times after traffic stops,
       egress words checked, tables zero and lanes ready after each reset);
       ``pipe_stall``; ``reset_core``
   * - 25
     - Lane 0 streams charged new flowlets and stops with the pipes not
       ready. Its last charged offers are refunded after ``report_used`` has
       fallen. The plan did not say what makes a lane charged, so its settle
       window of *t* to *t*\ −5 could not be shown to cover the refunds.
     - high
     - A lane is charged only for the offer after a used report, and each
       charge is refunded and settled by *t*\ +5 from the record of the
       report in *t* that made it, which the window covered. The settle
       enable is now the record itself (``charged_reg``, ``offer_charged``,
       ``delayed_charged``, ``settle_*``) with ``report_used`` and the sent
       counts. It holds while a charged offer is in flight, whatever the
       settle delay, and the gate's five history flip-flops go. The stopped
       lane is worked cycle by cycle in the specification.
     - selector unit bench, new case (a charged lane stops, pipes ready and
       not ready) under the gating checker, whose copy without the record
       terms must fail
   * - 26
     - The input gates change the partition's RTL after the freeze, and the
       plan's timing rested on run 15 and run top-11, whose trees hold no
       such branch. The one earlier partition layout with a deeper tree cost
       the top 110 ps of setup.
     - medium
     - Both levels are synthesized and laid out again, and the freeze table
       lists the changes with their reasons. Each lane's input registers see
       the clock at most 3 ps after the partition's mean at FF and at most
       8 ps before it at SS, and the partition's insertion delay stays within
       the 200 ps of run 15 at SS.
     - clock report of the first 1.1 layouts with a group for the input
       registers of each lane (to be added to ``make flat-timing``); sign-off
       of both levels; ``make flat-timing``
   * - 27
     - The worst setup path of flat timing in run top-11 (+7.2 ps at SS) runs
       from ``share_entry``, which the plan put behind the settle gate, to the
       ungated ``eligible_reg``. The scheduler's non-empty flags sat behind
       the queue gates while ``request`` and ``own_match`` stayed ungated, and
       no skew between the branches was given.
     - medium
     - The registers of both loops stay on one ungated branch
       (``share_entry``, ``recent_difference`` and ``count_nonzero`` leave
       the gates, 156 flip-flops or 0.31 mW). Each other gated branch lies
       within 3 ps of its unit's ungated flip-flops at SS and FF, which keeps
       the paths between them above the repair's margins.
     - clock report of the first 1.1 top layout with a group for each gate
       (to be added to ``make flat-timing``); top sign-off slack at SS and
       FF; ``make flat-timing``
   * - 28
     - The checker asserted that a gated register's next value equals its
       present value while the enable is low, which a closed gate makes true
       in any case. Nothing compared the gated design with the ungated one.
     - medium
     - The checker compares each gated register's D input with its output
       while the enable is low, and a copy of it without one enable term must
       fail. The equivalence check compares the 1.0 RTL of each level with
       the 1.1 netlist from reset, reading each clock gate as a load enable,
       and the check of that netlist against the 1.1 RTL closes the chain.
     - gating checker in the RTL benches and its bad case (to be written);
       equivalence of the 1.0 RTL with each 1.1 netlist (to be added as a
       make target); ``make equivalence``, ``make top-equivalence``
   * - 29
     - The plan gave the lane pins' hold at FF in run top-11 as +5.7 ps, where
       the specification gives 8.1 ps for the same run.
     - low
     - Both are right for their method, at the same pin (``lane_key[2007]``
       into ``u_group7``). Sign-off by level gives 8.1 ps, the top's worst
       hold at FF, and flat timing 5.7 ps, since its mean clock arrival is
       about 5 ps earlier. The specification gives each with its source.
     - sign-off of run top-11 and ``make flat-timing`` on it; both again on
       the 1.1 layouts
   * - 30
     - The plan set idle power at 10% of full load where the requirements set
       15%, did not say whether 26.48 and 183.50 mW were the cluster's or the
       top's, and gave no partial-load figure.
     - low
     - The limits stay 15% idle and 40% partial for the cluster, and 10% is
       the idle target of release 1.1. Both figures are the cluster's (eight
       partitions and the top). The idle estimates are 8.86 mW for the
       partitions, 6.20 mW for the top and 15.06 mW (8.2%) for the cluster,
       and at partial load 36.80, 19.71 and 56.51 mW (30.8%).
     - ``make power`` on the 1.1 layouts, with the limits unchanged
   * - 31
     - The plan gave the input gates the partition's first reset stage
       (``reset_early_n``), a cycle ahead of their registers, and gave the
       command gate "the reset" although it holds registers of two resets.
     - low
     - The input gates have no reset term, since their registers have no
       reset and no transfer is taken in reset. Each enable of the top
       includes the reset of its own registers in the same cycle, the command
       gate both ``regs_reset_n`` and ``handshake_reset_n``, and the held gate
       ``cfg_reset_n``. The partition's registered enables keep the first
       stage one cycle ahead.
     - ``make reset-x``; ``reset_core``, ``reset_cfg`` and ``reset_both`` at
       the minimum lengths with the gating checker bound
