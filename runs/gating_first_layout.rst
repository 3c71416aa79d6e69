.. ===========================================================================
.. gating_first_layout.rst: first layout of the gated RTL
.. ===========================================================================

======================================
Release 1.1: first layout of the gates
======================================

1. Run
======

Both levels were rebuilt from the gated RTL of commit ``559c846`` with the
flow of release 1.0.1 unchanged (``make signoff-step-partition-layout`` and
``make signoff-step-top-layout`` on 7 cores), then ``make top-slack`` and
``make power``. No sign-off run, flat timing or scan shift was made on this
layout, and nothing in the flow was tuned for it.

2. Results
==========

The partition closed in the flow at its 360 ps lane budget (+2.56 ps of
setup at SS and +4.82 ps of hold after the final stage, against +2.68 and
+10.08 ps in release 1.0), and its equivalence check against the gated RTL
passed. The top did not close. The flow's slack, one mode and corner a
session, is listed below in ps.

======  ======  ===========  ==========
mode    corner  setup        hold
======  ======  ===========  ==========
func    SS      -241.4       +27.3
func    TT      +22.1        +16.0
func    FF      +125.3       +8.5
shift   SS      +310.5       +27.3
======  ======  ===========  ==========

Five endpoints fail at SS, all middle registers of the gather fed by the
partitions' egress outputs. The worst path leaves ``u_group1`` at 548 ps
(206 ps of clock to the pin and 342 ps of the view's clock to output), passes
six buffers to 997 ps and reaches ``u_gather.middle_slot[10].middle_bus[28]``
at 1,386 ps, whose clock arrives at 411 ps. Timing-driven placement added
1,068 um2 (26.5%), and the repair on the routed top ended at -240.8 ps with
21,204 ps of negative slack.

Read against release 1.0's top at the same endpoint, the path changed in
three places. Synthesis of the changed top restructured the gather's mux, and
its last gate is now a ``NAND3xp33`` that the repair made (``remap26587``),
placed at x = 273.3 um outside the gather's fence and driving 24 um of wire
to its flip-flop at x = 249.3 um (262.5 ps, then 60.9 ps of wire and a
94.9 ps setup time on the slow edge). The launch from ``u_group1``
(x = 53.6 um) passes six buffers (449 ps) where release 1.0 passed four
(127 ps) and two AND gates. And the top's clock mean rose from 433.3 to
476.4 ps, since the unit gates add a level to the top's branches. In release
1.0 the same endpoint met setup by 36.6 ps, and the gather's middle registers
were already the top's tightest (+6.9 ps at ``middle_slot[15]``).

Power on this layout, by the method of ``runs/power.rst``, is listed below.

=========  ==============  ============  ===========  =======
load       8 partitions    top           cluster      ratio
=========  ==============  ============  ===========  =======
full                                     193.468 mW   100%
partial    37.883 mW       22.022 mW     59.905 mW    30.96%
idle       8.545 mW        6.558 mW      15.102 mW    7.81%
=========  ==============  ============  ===========  =======

Idle power meets the 10% target of release 1.1 with the gates as planned, in
line with the estimate of 15.06 mW. Full-load power is 5.4% above release
1.0's 183.50 mW, against the 2% allowed, on a layout whose repair was still
adding buffers to a failing top, so it is not yet a result.

3. Next
=======

The top must be closed again: keep the gather's last mux stage beside its
flip-flops (drive strength or placement), bring the partitions' egress paths
back to release 1.0's length, and balance the gated units' branches so that
the top's mean does not move. Then both levels are signed off and the
cluster is timed flat.
