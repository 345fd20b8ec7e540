Extracted timing and hold in the shift modes
============================================

Two faults in our own flow hid hold misses until the sign-off command timed
the routed layout.

Extraction
----------

The router's parasitic extraction hands nothing to the timer unless it is
asked for timing use, or the SPEF is written and read back. Every routed
figure before this was found had been timed without wires, so hold looked
worse and setup better than it was. The routed stages now extract for timing,
and the ECO and final stages write the SPEF and read it back. The ECO's first
hold repair also ran after the incremental global route had dropped the
extracted parasitics, and saw no violation while the layout missed hold by
15.2 ps at SS and 16.9 ps at FF, all into the SRAMs.

Shift modes
-----------

The flow times one SDC with the three clocks asynchronous, as in functional
mode. In the shift modes the three clocks come from one tester clock and are
timed together. The first sign-off timing run of the routed layout failed hold
at 151 (SS) to 166 (FF) endpoints, worst -106.8 ps in ``shift_bypass`` at SS:

::

    u_ring.cfg_*  ->  u_ckpt base, stride and window registers   139 endpoints
    ring and TAP handshake bits -> core synchronizer first stages   9 endpoints
    ring_out_data output hold                                      11 endpoints
    core_rst_n -> u_core_reset_sync.stages removal                  2 endpoints

The ring and TAP trees reached their registers about 140 ps before the core
tree (145 against 280 ps). The clock tree stage now adds delay buffers at the
roots of ``ring_clk`` and ``tck`` until the middle of their latency is within
10 ps of ``core_clk``. The ECO stage gained one round for each shift mode,
which reads that mode's SDC alone and puts a delay buffer in front of each pin
that misses hold or removal. A first attempt with the general hold repair put
three buffers on the ``core_rst_n`` trunk and cost 8.7 ps of functional setup,
so it was reverted. The same sign-off run failed ``electrical`` because repair
had removed the port buffer of ``prim_valid``; port buffers are now kept.

.. list-table:: Sign-off slack and electrical checks on the routed layout
   :header-rows: 1

   * - Layout
     - Setup, worst
     - Hold, worst
     - Failing items
   * - before the fixes
     - +4.4 ps
     - -106.8 ps (shift_bypass, SS)
     - 16 slack, 1 electrical
   * - clock balance and port buffers
     - +20.6 ps
     - -47.6 ps (removal, shift modes, SS)
     - 8 slack
   * - with the shift-mode ECO rounds
     - +20.6 ps (func, SS)
     - +4.1 ps (shift modes, FF)
     - none (111 of 111, 31 of 31)

Only the slack and electrical checks were run on these layouts. The SRAM paths
rest on typical-only Liberty with a 10% derate and are estimates.
