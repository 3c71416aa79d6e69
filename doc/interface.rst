.. ===========================================================================
.. interface.rst: ports, timing and registers of Longspur-ILB
.. ===========================================================================

================================
Longspur-ILB interface datasheet
================================

1. Overview
===========

The cluster top ``ilb_cluster`` takes sixteen lanes of descriptors and flow
keys, keeps every flowlet on one of four packet pipelines, and places up to
four descriptors a cycle on each pipeline's 512-bit bus. Everything seen at its
ports is specified here, so that a testbench can check the block from its
pins alone. The partition ``ilb_port_group`` is internal to the cluster. Its
ports are given in section 7 for its own timing views, and the chip's side of
integration is described in ``doc/integration.rst``.

Cycle numbers below count ``clk_core`` rising edges. "Cycle *t*" is the clock
period that ends with edge *t*; a signal "in cycle *t*" is the value sampled at
that edge.

2. Clocks and resets
====================

The clocks are listed in the table below.

================  =========  ============  ===================================
clock             func       shift         relation
================  =========  ============  ===================================
``clk_core``      0.833 ns   10 ns         core, lanes, pipes
``clk_cfg``       4.0 ns     10 ns         register port, asynchronous
================  =========  ============  ===================================

``clk_cfg`` may run slower than 4.0 ns, and may stop while ``cfg_req`` and
``cfg_ack`` are low and ``rst_cfg_n`` is high.

Both resets are active low and asynchronous at the pins. Each one enters its
domain through a three-stage synchronizer. Their minimum lengths and effects
are listed in the following table.

================  ===========================  ==========================================
reset             minimum low time             clears
================  ===========================  ==========================================
``rst_core_n``    8 ``clk_core`` cycles        all ``clk_core`` state except the register
                                               port handshake (section 6.3)
``rst_cfg_n``     4 ``clk_cfg`` cycles         the register port handshake on both sides
================  ===========================  ==========================================

The specification derives the minimum lengths (section 4). ``rst_cfg_n``
also reaches the core side of the handshake through a ``clk_core``
synchronizer, and 4 ``clk_cfg`` cycles are 19 ``clk_core`` cycles.

The core reset takes effect inside the block 8 cycles after ``rst_core_n``
falls at the pin, after its synchronizer and reset pipeline. From the 9th cycle
until
the reset ends every ``pipe_valid`` bit is low, and every ``lane_ready`` stays
low until the table initialization after the reset ends. Table initialization
writes zeros to every table word. ``lane_ready`` rises at most 160 cycles after
``rst_core_n`` rises at the pin. All partitions and the top leave reset in the
same cycle. Descriptors transferred before the reset takes effect may be lost;
none is delivered twice or altered.

3. Lane interface
=================

3.1 Ports
---------

The lane ports are listed below. Lane *l* occupies bits ``128*l+127:128*l`` of
the wide buses. Lanes 0 and 1 belong to port group 0 (``u_group0``, west),
lanes 14 and 15 to port group 7 (east).

=======================  ===  ======  =============================================
port                     dir  width   function
=======================  ===  ======  =============================================
``lane_valid``           in   16      a descriptor is offered
``lane_ready``           out  16      the lane accepts a descriptor this cycle
``lane_descriptor``      in   2048    128-bit descriptor of each lane
``lane_key``             in   2048    128-bit flow key of each lane
=======================  ===  ======  =============================================

3.2 Transfer
------------

A transfer takes place on lane *l* in every cycle in which ``lane_valid[l]`` and
``lane_ready[l]`` are both high. ``lane_ready`` comes from a flip-flop and does
not depend on ``lane_valid`` in the same cycle. The source may change or
withdraw the descriptor and key while ``lane_ready`` is low. ``lane_ready`` is
low during reset and table initialization, while the lane's ``LANE_ENABLE`` bit
is 0, while its partition waits for or runs BIST, for one cycle at a time when
the aging sweep needs an empty slot (section 4.4), and while the lane's
descriptor buffer is nearly full.

3.3 Flow hash
-------------

The key is hashed with CRC-32 (IEEE 802.3 polynomial 0x04C11DB7, reflected,
initial value 0xFFFFFFFF, final inversion, as zlib ``crc32`` computes it) over
its 16 bytes, byte 0 being ``key[7:0]`` and taken first. From the 32-bit result
*c*:

=============  ===============  ===================================
field          bits of *c*      use
=============  ===============  ===================================
set            ``c[8:0]``       one of 512 sets
bank           ``c[1:0]``       table bank (low bits of the set)
word           ``c[8:2]``       word within the bank
tag            ``c[23:9]``      15-bit tag stored in the entry
=============  ===============  ===================================

Two keys with equal ``c[23:0]`` are one flow to the balancer.

4. Flowlets
===========

4.1 Entries and time
--------------------

Each lane has its own table of 512 sets of two ways. An entry is 32 bits:

=======  ========  =========================================
bits     field     meaning
=======  ========  =========================================
31       valid     the entry holds a flowlet
30:29    pipe      the flowlet's pipe
28:14    tag       ``c[23:9]`` of the flow
13:0     time      tick count when the flow was last seen
=======  ========  =========================================

Way 0 is bits 31:0 of the set word, way 1 bits 63:32.

Each partition counts ticks from its reset. After a core reset the tick count is
0 and becomes 1 in cycle 263, counting as cycle 0 the first ``clk_core`` edge at
which ``rst_core_n`` is high, whatever ``TICK_SHIFT`` holds. A tick is 2^k
cycles, where *k* is ``TICK_SHIFT`` (reset value 8). The tick count is 14 bits
wide and wraps. It runs whatever the traffic and clock gating. The age of an
entry is the tick count minus its time, modulo 2^14.

4.2 Lookup
----------

The descriptor transferred in cycle *a* is decided in cycle *a*\ +4, with the
tick count, ``GAP`` and standing grant of that cycle. Lookups are decided in
transfer order, and each sees every update of the lookups decided before it.
For the set of the key:

1. A way hits when it is valid, its tag equals the key's tag and its age is at
   most ``GAP``. A hit keeps the way's pipe and sets its time to now. Way 0 is
   checked first.
2. Any other lookup is a new flowlet. It takes the lane's standing grant as its
   pipe and writes valid, that pipe, the tag and now into one way, chosen in
   this order: a valid way with the same tag, else an invalid way, else a way
   whose age exceeds ``GAP``, else the way with the larger age. Ties go to way 0.
3. In the last case the replaced way was live (valid, another tag, age at most
   ``GAP``). That is a capacity eviction, counted in ``EVICTIONS``. The evicted
   flow's next packet starts a new flowlet, which may take another pipe inside
   its gap. This is the table's capacity limit: more than two live flows in one
   set of one lane.

``GAP`` must be below 2^13 ticks; its field is 13 bits wide.

4.3 Consistency
---------------

Every descriptor is delivered exactly once, unchanged, on the pipe that its
lookup decided. A flowlet keeps one pipe from its first descriptor until a
lookup of its flow finds the entry older than ``GAP`` or finds it evicted.
Descriptors of one lane for one pipe leave in their transfer order, so the
descriptors of a flowlet leave in order.

4.4 Aging sweep
---------------

Because the time wraps, each lane sweeps its table. It visits one set every 8
ticks, in set order from set 0 after each core reset, and clears the valid bit
of each way whose age is 2^13 or more. A visit falls due each time the tick
count turns to 7 modulo 8, the first after a core reset for set 0. A full sweep
takes 4,096 ticks, so a valid entry is cleared before its age reaches 2^13 +
4,096 + 8 and no valid entry is ever read with an aliased age. A visit uses a
cycle in which the lane has no lookup in its first stage. When no such cycle has
come by the end of its 8 ticks, the lane holds ``lane_ready`` low for one cycle
to make one. At the reset value of ``TICK_SHIFT`` this costs at most one
transfer in 2,048 cycles.

The sweep passes through the same pipeline as a lookup, so a lookup and a sweep
of one set see each other's update in the order in which they entered.

5. Pipe interface
=================

5.1 Ports
---------

The pipe ports are listed below. Pipe *p* occupies bits ``512*p+511:512*p`` of
``pipe_bus``, and its slot *s* bits ``512*p+128*s+127:512*p+128*s``. Pipe 0 is
at the west.

=======================  ===  ======  =============================================
port                     dir  width   function
=======================  ===  ======  =============================================
``pipe_ready``           in   4       the pipe can take words (section 5.2)
``pipe_occupancy``       in   48      12-bit occupancy of each pipe, pipe *p* in
                                      bits ``12*p+11:12*p``
``pipe_valid``           out  16      slot valid, bit ``4*p+s`` for slot *s* of pipe *p*
``pipe_bus``             out  2048    four 128-bit descriptor slots for each pipe
=======================  ===  ======  =============================================

5.2 Ready
---------

A word is placed on pipe *p* in cycle *t* only if ``pipe_ready[p]`` was high in
cycle *t*\ −8. The pipe must therefore take up to eight words after it lowers
``pipe_ready``.

5.3 Words
---------

A word holds one to four descriptors. Its valid bits are filled from slot 0
upwards (``0001``, ``0011``, ``0111`` or ``1111``). The descriptors in one word
come from different lanes; their order among the slots is free. Descriptors of
one lane for one pipe appear in transfer order.

With every pipe ready, a descriptor reaches its bus 12 cycles after its
transfer when nothing competes for its pipe, and at most 18 + 4\ *n* cycles
after it in every case. Here *n* is the number of earlier descriptors of the
same lane for the same pipe that have not reached the bus by the cycle of the
transfer. A lane buffer holds 64 descriptors, so no descriptor takes more than
270 cycles. The selector can send one pipe more new flowlets than its bus
takes while every pipe is ready (section 5.5), and *n* then grows. The latency
run of section 8 gives 24 cycles.

5.4 Occupancy
-------------

``pipe_occupancy`` is the pipe's own count of waiting descriptors, registered
at the north edge. The selector assumes that a descriptor placed on the bus in
cycle *t* is counted from cycle *t*\ +2 on (the pipe's reporting delay). A
pipe that reports later is over-assigned for the difference. The value is not
checked; any 12-bit value is legal in any cycle.

5.5 Selector rule
-----------------

Every lane holds a standing grant, which a new flowlet takes as its pipe. In
each cycle the selector forms the load of each pipe, its registered occupancy
plus its pending grants. A grant is pending from the cycle in which it is
charged until the occupancy includes its descriptor. A lane is charged when its
last report (the lookup decided two cycles earlier) took a grant.

A pipe is eligible when its load is at most the least load plus 3. The offers
of a cycle are made as follows. The lanes are taken in lane order, starting from
a lane that advances by one every cycle, the charged lanes first and then the
uncharged lanes. They are offered the eligible pipes in turn, in increasing pipe
number, starting with the lowest eligible pipe and starting again after the
highest. The loads of a cycle include every charge made in the cycles before
it. Offers to charged lanes are charged at once. Four cycles after the offer
reaches the lane, its report settles the charge: an unused charged offer is
refunded, and a used uncharged offer is charged then.

The offers to one pipe in a cycle are not limited. When uncharged lanes start
new flowlets together and one pipe's load is 4 or more below every other,
each of them takes that pipe until their reports settle, so the pipe can be
sent more new flowlets than its bus takes (section 5.3).

A change of ``pipe_occupancy`` in cycle *x* reaches the decisions of cycle
*x*\ +5 and later.

6. Register port
================

6.1 Ports
---------

The register port runs on ``clk_cfg``. Its ports are listed below.

=======================  ===  ======  =============================================
port                     dir  width   function
=======================  ===  ======  =============================================
``cfg_req``              in   1       request, four-phase
``cfg_write``            in   1       1 for a write
``cfg_address``          in   12      word address
``cfg_write_data``       in   32      write data
``cfg_ack``              out  1       acknowledge
``cfg_read_data``        out  32      read data, valid while ``cfg_ack`` is high
=======================  ===  ======  =============================================

6.2 Handshake
-------------

The host raises ``cfg_req`` with ``cfg_write``, ``cfg_address`` and
``cfg_write_data`` stable, and holds all four until ``cfg_ack`` rises. The block
performs the access and raises ``cfg_ack``, with ``cfg_read_data`` stable while
it is high. For a write, ``cfg_read_data`` is 0 while ``cfg_ack`` is high. The
host then lowers ``cfg_req``, and the block lowers ``cfg_ack``.
The host may start the next request once ``cfg_ack`` is low. In normal
operation ``cfg_ack`` rises within 16 ``clk_cfg`` cycles of ``cfg_req``, and
``cfg_ack`` falls within 3 ``clk_cfg`` cycles of ``cfg_req`` falling. A read
of an unlisted address returns 0, and a write to it or to a read-only register
is ignored and acknowledged.

6.3 Resets and the register port
--------------------------------

The outcome of an access that meets a reset is given below.

================================================  ==================================================
case                                              outcome
================================================  ==================================================
request rises while ``rst_core_n`` is low or      the access waits, and is performed and
the tables initialize                             acknowledged after the initialization ends
``rst_core_n`` falls after the access was         the access is performed again after the
issued to the core and before its reply           initialization ends and acknowledged then; a
                                                  write therefore takes effect after the reset
``rst_core_n`` falls after the reply, before      the acknowledge completes normally; a written
``cfg_ack`` falls                                 register returns to its reset value
``rst_cfg_n`` falls during an access              ``cfg_ack`` falls or stays low; a write that had
                                                  reached the core takes effect, one that had not
                                                  is dropped; the host repeats the access or
                                                  makes another, and the next access never takes
                                                  a late reply of the cut one
request in the first ``clk_cfg`` cycle after      served normally
``rst_cfg_n`` rises
================================================  ==================================================

From the 5th ``clk_cfg`` cycle after ``rst_cfg_n`` falls until it rises,
``cfg_ack`` is low and no request is taken. The host ignores ``cfg_ack`` while
it holds ``rst_cfg_n`` low.

6.4 Register map
----------------

Addresses are word addresses. The top's registers are listed below. Values in
the core domain return to their reset values on a core reset.

=========  ===============  ====  ===========  ===========================================
address    name             type  reset        function
=========  ===============  ====  ===========  ===========================================
0x000      ``ID``           RO    0x494C4201   block and version
0x001      ``GAP``          RW    0x00000100   bits 12:0, flowlet gap in ticks; a write is
                                               copied to every partition
0x002      ``TICK_SHIFT``   RW    0x00000008   bits 3:0, *k* of a tick of 2^k cycles;
                                               copied to every partition
0x003      ``SCRATCH``      RW    0x00000000   32 bits, no function
0x010+2p   ``SENT_LO[p]``   RO    0            descriptors placed on pipe *p*, bits 31:0
0x011+2p   ``SENT_HI[p]``   RO    0            bits 63:32, from the snapshot (section 6.5)
=========  ===============  ====  ===========  ===========================================

Port group *g* (0 to 7) has the registers below at 0x100 + 0x20·g + offset.
Lane *l* (0 or 1) is cluster lane 2·g + *l*.

=============  =================  ====  ===========  ==========================================
offset         name               type  reset        function
=============  =================  ====  ===========  ==========================================
0x00           ``BIST_CONTROL``   RW    0            bit 0 START, bit 4 INJECT, bits 11:8
                                                     INJECT_MACRO (section 6.6)
0x01           ``BIST_STATUS``    RO    0            bit 0 WAITING, bit 1 RUNNING, bit 2 DONE,
                                                     bit 3 FAIL, bits 27:16 FAIL_MACRO
0x02           ``GAP_COPY``       RO    0x00000100   the partition's copy of ``GAP``
0x03           ``TICK_COPY``      RO    0x00000008   the partition's copy of ``TICK_SHIFT``
0x04           ``LANE_ENABLE``    RW    0x00000003   bit *l* enables lane *l*; every lane is
                                                     enabled after reset (0x1 with ``LANES`` = 1)
0x08+8l        ``ACCEPTED_LO``    RO    0            transfers on lane *l*, bits 31:0
0x09+8l        ``ACCEPTED_HI``    RO    0            bits 63:32, from the snapshot
0x0A+8l        ``NEW_LO``         RO    0            new flowlets decided on lane *l*
0x0B+8l        ``NEW_HI``         RO    0            bits 63:32, from the snapshot
0x0C+8l        ``EVICTIONS_LO``   RO    0            capacity evictions on lane *l*
0x0D+8l        ``EVICTIONS_HI``   RO    0            bits 63:32, from the snapshot
=============  =================  ====  ===========  ==========================================

Bits outside a register's fields are not stored and read as 0.

A write of ``GAP`` or ``TICK_SHIFT`` is acknowledged after every partition has
taken its copy. A change of ``GAP`` applies to the decisions from the cycle in
which the copy is taken, so a lookup decided while the write is in flight uses
either value. A change of ``TICK_SHIFT`` takes effect at the next tick, and the
tick in progress keeps its old length. The tick count is not changed. Clearing a
``LANE_ENABLE`` bit lowers ``lane_ready`` within four cycles of the acknowledge;
descriptors already transferred are delivered.

6.5 Counters
------------

Counters are 64 bits wide and never wrap in practice. Reading a low half
returns that half and copies the high half of the same counter into a snapshot
register; reading a high half returns the snapshot. The top and each partition
have one snapshot register each, so a host reads the low half and then the high
half of one counter. A counter read while it counts returns its value in one
cycle between the request and the acknowledge; which cycle is free. A transfer
is counted by the cycle of its decision, and a descriptor in ``SENT`` in the
cycle in which it is on the bus.

6.6 Memory BIST
---------------

Writing 1 to ``BIST_CONTROL.START`` requests a March test of the partition's
twelve memories. The partition first lowers ``lane_ready`` on both lanes,
within four cycles of the acknowledge as for ``LANE_ENABLE``, and sets
``WAITING`` until every descriptor it holds has left on its bus, which
needs the pipes to take them. It then clears ``WAITING``, sets ``RUNNING`` and
runs March C− (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) on all
twelve memories at once, which takes under 1,000 cycles. At the end it clears
``RUNNING`` and ``START``, sets ``DONE``, sets ``FAIL_MACRO`` bit *m* for each
memory whose read data differed from the expected value, sets ``FAIL`` if any
did, and raises ``lane_ready`` again. Every table word then holds zero, so every
flow starts a new flowlet. ``DONE``, ``FAIL`` and ``FAIL_MACRO`` clear at the
next START. Every ``BIST_CONTROL`` write while the test waits or runs is
ignored.

The memories are numbered 6·l + b for table bank *b* (0 to 3) of lane *l*, and
6·l + 4 and 6·l + 5 for the low and high halves of the lane's descriptor buffer.
With INJECT set in the same write as START, bit 0 of every word written by the
first element is inverted in memory INJECT_MACRO, so that exactly that memory
fails. This checks the comparators and the status path. An INJECT_MACRO that
names no memory makes none fail.

Register accesses are served during the test. Other partitions carry traffic
as usual.

7. Partition ports
==================

The partition ``ilb_port_group`` has ``LANES`` = 2 lanes. Every port towards the
top is registered inside the partition. Its ports are listed below, with the
cycle relations that the top relies on.

==========================  ===  =========  ==================================================
port                        dir  width      timing
==========================  ===  =========  ==================================================
``clk_core``                in   1
``rst_core_n``              in   1          synchronous, from the top's reset pipeline;
                                            the tick count becomes 1 in cycle 258,
                                            counting as cycle 0 the first edge at which
                                            this pin is high
``lane_valid``              in   2          as at the top
``lane_ready``              out  2          as at the top
``lane_descriptor``         in   256        as at the top
``lane_key``                in   256        as at the top
``grant_pipe``              in   4          offer in cycle *x* is the standing grant for
                                            the decisions of cycle *x*\ +1
``grant_used``              out  2          high in cycle *d*\ +1 when the decision of
                                            cycle *d* took the standing grant
``grant_used_pipe``         out  4          that grant's pipe, defined while ``grant_used``
                                            is high
``queue_push_valid``        out  2          high in cycle *d*\ +1 for every lookup decided
                                            in cycle *d*; the descriptor is then queued
``queue_push_pipe``         out  4          its pipe
``queue_pop_valid``         in   2          pop of one descriptor of a lane in cycle *y*
``queue_pop_pipe``          in   4          from this pipe's queue; never an empty queue
``egress_valid``            out  2          high in cycle *y*\ +3 for a pop in cycle *y*
``egress_descriptor``       out  256        the popped descriptor
``egress_new_flowlet``      out  2          its lookup started a new flowlet
``cfgbus_select``           in   1          an access to this partition in cycle *z*
``cfgbus_write``            in   1
``cfgbus_address``          in   5          the offset of section 6.4
``cfgbus_write_data``       in   32
``cfgbus_read_valid``       out  1          high in cycle *z*\ +2 for every access, read or
                                            write
``cfgbus_read_data``        out  32         read data in that cycle, 0 for a write
``scan_en``                 in   1
``scan_in``                 in   4          one input per chain
``scan_out``                out  4
==========================  ===  =========  ==================================================

A write selected in cycle *z* takes effect at the end of cycle *z*\ +1, so every
later access sees it. Accesses that meet on one offset therefore take effect in
the order of their cycles, and so does a ``GAP_COPY`` or ``TICK_COPY`` write.
After a write that clears a ``LANE_ENABLE`` bit or sets START, ``lane_ready``
falls in cycle *z*\ +3. A write to ``GAP_COPY`` or ``TICK_COPY`` at the
partition's own ports is taken. The top sends it to every partition at once and
never forwards a host write to those offsets.

8. Bench figures
================

The self-checking testbench prints three figures. Each is defined from the
ports alone.

``FIGURE descriptors_per_cycle``
   Full-load run: every lane offers a descriptor in every cycle, each with a new
   key (so each is a new flowlet), every ``pipe_ready`` is high and the
   occupancies follow the descriptors sent with the reporting delay of section
   5.4, and every 256 cycles the occupancy of one pipe chosen at random takes
   an offset of 0, 8, 16 or 24, chosen at random, until that pipe is chosen
   again. The figure is the number of valid slots on
   ``pipe_valid`` over a window of 4,096 cycles that starts 512 cycles after the
   first transfer, divided by 4,096.

``FIGURE lane_to_pipe_cycles``
   Latency run: every ``pipe_ready`` is high throughout. For each descriptor,
   the cycle in which it first appears in a valid slot minus the cycle of its
   transfer. The figure is the largest value over the run.

``FIGURE occupancy_to_choice_cycles``
   Occupancy run: every lane offers a new flowlet in every cycle, and the
   occupancies keep one pipe lowest by more than the run's traffic can fill. In
   a step cycle *x* the bench makes another pipe the lowest. A descriptor
   transferred in cycle *a* is decided in cycle *a*\ +4. For each step, the
   decision cycle of the first descriptor after *x* that goes to the new lowest
   pipe, minus *x*. The figure is the largest value over the steps.

The goals are at least 15.9, at most 18 and at most 6.

9. Test access
==============

``scan_en`` high selects shift in every scan flip-flop and opens every clock
gate. The top has eight chains. Chains 0 to 3 run through the eight partitions'
chains of the same number, from ``u_group0`` to ``u_group7``, chains 4 to 6 hold
the top's ``clk_core`` flip-flops and chain 7 its ``clk_cfg`` flip-flops. The
first stage of every synchronizer is left out of the chains.

=======================  ===  ======  =============================================
port                     dir  width   function
=======================  ===  ======  =============================================
``scan_en``              in   1       shift enable
``scan_in``              in   8       chain inputs
``scan_out``             out  8       chain outputs
=======================  ===  ======  =============================================
