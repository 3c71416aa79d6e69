.. ===========================================================================
.. top_05_scan_enable.rst: scan enable timed in the shift mode
.. ===========================================================================

============================================
Release 1.0.1: scan enable in the shift mode
============================================

1. Cause
========

Up to release 1.0 both levels held ``scan_en`` at 1 by case analysis in the
shift mode and at 0 in the functional mode, so no run timed its net from the
pin to the 38,968 scan flip-flops' SE pins and the clock gates' test enables.
The integration notes told the tester to switch it only with both clocks
stopped.

2. Change
=========

The shift SDC of each level now gives ``scan_en`` the scan inputs' budget,
5,000 ps outside the block after the reference edge of ``clk_core`` and 0 ps
before it. At the top it also reaches the ``clk_cfg`` flip-flops of chain 7.
Those paths cross clocks, so a maximum delay of one shift period (10,000 ps,
clock latency ignored) takes the place of the 833 ps crossing bound for them,
and their hold falls under the crossing's false path. The partition's
views for the top's sign-off and both levels' hand-off Liberty models are
written with ``scan_en`` free, so they carry its setup and hold arcs. The top's
layout is still built on the functional views, which hold ``scan_en`` at 0.

The flow already built the enable's tree with ``scan_en`` free: design repair
for fanout, slew and capacitance, and hold repair against a minimum delay of
0 ps. Its setup is left to the shift mode's timing. No cell of either layout
changed.

3. Trials
=========

The first trial wrote the views with the arcs and built the top on them (trial
top-12a). Timing-driven placement came out otherwise from its first iteration
(repair delta area -123.026 against -123.011 um2), and the routed top read
+4.1 / +0.0 ps of setup and hold in sign-off's slack and -3.2 ps of flat hold
at FF, so it was not kept. The release layout with the new views meets every
``scan_en`` path by more than 45 ps of hold, so the layout keeps the
functional views and sign-off reads the others.

The top first gave ``scan_en`` a delay on each clock, with a false path from
each clock's copy to the other clock's flip-flops. With ``-through [get_nets
scan_en]`` OpenSTA 3.1.0 stopped with a segmentation fault while reading that
SDC. With ``-through [get_ports scan_en]`` the timer read it, but sign-off's
early run failed ``exceptions`` (the two false paths match no path) and
``constrained`` (84 and 7,428 crossing paths without a bound), so the top
times ``scan_en`` on ``clk_core`` alone and bounds its way into ``clk_cfg``.
The early run then passed both checks.

4. Results
==========

The figures below are the ``scan_en`` paths of the release layout (partition
run 15, top run top-11) in the shift mode, in ps. By level they come from
sign-off's timing reports of the clean rebuild of release 1.0.1, flat from
``make flat-timing`` on the same build. The settle time runs from the pin's
switch to the latest arrival at any endpoint.

===============  ======  ===========  ==========  ============
level            corner  setup        hold        settle
===============  ======  ===========  ==========  ============
partition        SS      +3,617.1     +89.6
partition        FF      +4,310.9     +44.3
top              SS      +2,155.8     +105.5
top              FF      +3,607.6     +52.5
flat             SS      +2,115.9     +88.7       2,720.6
flat             FF      +3,592.7     +46.8       1,302.0
===============  ======  ===========  ==========  ============

By level, the partition's worst ``scan_en`` setup ends at an SE pin of
``lanes[0].u_lane.u_lookup.input_key`` and the top's at the partition pin
``u_group5/scan_en``, whose view carries the partition's own tree.

Flat timing reaches 39,120 endpoints: the SE pins of the scan flip-flops and
the test enables of the clock gates. The last one to switch at SS is
``u_group5/lanes[0].u_lane.u_lookup.input_key[19]``'s SE pin, 2,720.6 ps
after the pin, so a switch at the end of the tester's 5 ns window has settled
2.1 ns before the next rising edge.

The lines below are from the flat sessions' reports.

.. code-block:: text

   scan_en: setup 2115.9 ps, hold 88.7 ps, settle 2720.6 ps to u_group5/lanes[0].u_lane.u_lookup.input_key[19]$_DFFE_PP_/SE, 39120 endpoints
   scan_en: setup 3592.7 ps, hold 46.8 ps, settle 1302.0 ps to u_group5/lanes[0].u_lane.u_lookup.input_key[19]$_DFFE_PP_/SE, 39120 endpoints

The shift mode's other figures are those of release 1.0. At the partition the
worst setup at SS is now a ``scan_en`` path (+3,617.1 against +4,785.0 on
``scan_in[1]``). The top's worst stays the ``rst_core_n`` bound (+282.1 ps at
SS), and flat setup +290.3 ps at SS and +511.6 ps at FF.

Flat timing fails on a shift SDC that holds ``scan_en`` at 1, as
``make flat-timing-bad`` shows (``FAIL scan_en: no timed path from the
port``). The timing excerpt fails on a sign-off run whose shift mode has no
``scan_en`` path, as it does on release 1.0's.

The chip times the same paths with the hand-off views (``make handoff``). The
cluster's shift SDC for SS holds the lines below, with the reference
arrivals of that corner as numbers, and the hand-off check read every mode
and corner of both levels without a warning (cluster shift at SS: setup
+276.9 ps, hold +21.9 ps, no unclocked or unconstrained endpoint).

.. code-block:: text

   set core_arrival_late  431.632
   set core_arrival_early 373.344
   set_input_delay  -clock clk_core -max [expr {5000 + $core_arrival_late}] [get_ports scan_en]
   set_input_delay  -clock clk_core -min [expr {0 + $core_arrival_early}]    [get_ports scan_en]
   set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_cfg]

5. Not checked
==============

The settle time is measured flat alone, since by level the top's paths end at
the partitions' pins. No capture cycle was simulated.
