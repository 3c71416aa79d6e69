.. ===========================================================================
.. 02_port_register_hold.rst: clock tree depth and north port budgets
.. ===========================================================================

=============================================
Run 04-06: clock tree depth and port budgets
=============================================

The first clock tree of the partition (run 04) was built of RVT buffers and
reached its 3,944 sinks through up to three levels of clock gates. Its latency
was 408 to 425 ps. Port budgets count from the mean arrival at the registers,
so 5% OCV on both sides of a port path (the reference register late, the port
register early) took about 40 ps out of the partition's share. Setup missed at
the north outputs and hold at the input registers:

.. code-block:: text

   clock tree latency 407.6 to 424.6 ps, skew 17.0 ps
   cfgbus_write -> access_write$_DFFE_PP_      hold  -33.1 ps (fast)
   u_registers.read_data[0] -> cfgbus_read_data[0]  setup -6.7 ps (slow)

The tree was rebuilt of LVT buffers, laid on M5 for its wire estimate, with
the clock gates free to be sized (run 05). Latency fell to 235 to 255 ps, and
setup was met, but the input registers of the register bus and the first
flip-flop of each scan chain still missed hold by up to 17 ps. A north input
had 158 ps inside the partition at the slow corner, and the hold repair at the
fast corner needed about half of it, so the window for both checks had closed.

The north port budgets went from 650 ps to 600 ps outside (run 06), so that
the partition keeps 208 ps. The top's longest such path needs about 400 ps of
buffered wire, which still fits. Setup and hold then closed.

======================  ==========  ==========  ==========
figure                  run 04      run 05      run 06
======================  ==========  ==========  ==========
tree cells              RVT         LVT         LVT
tree latency            408-425 ps  235-255 ps  222-247 ps
north budget outside    650 ps      650 ps      600 ps
setup WNS (SS)          -6.7 ps     +1.5 ps     +2.8 ps
hold WNS (FF)           -50.5 ps    -16.9 ps    +2.3 ps
hold TNS (FF)           -853 ps     -292 ps     0
hold buffers            1,189       663         599
======================  ==========  ==========  ==========

The specification's timing budgets (section 8) now give the 600 ps and
208 ps of run 06, with the first split of 650 ps and 158 ps as the reason.
