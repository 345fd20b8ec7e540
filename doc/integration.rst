==============================
Alkmaar-VSC integration notes
==============================

Alkmaar-VSC is handed over as one hardened block (``vsc``, top module
``vsc_top``) that the GPU instantiates twice, once per geometry front end. Both
instances use the same GDS and views. What the block does at its ports and
registers is specified in *Alkmaar-VSC interface*. These notes list what the
GPU top must provide and what it can rely on.

Hand-off views
==============

The block is handed over with the views below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - Final layout with the kit's cells and SRAM macros merged
   * - LEF abstract
     - Outline, pins, routing blockages (the reserved M7 channels included) and the M8 and M9 supply mesh
   * - Liberty timing model
     - One per sign-off corner (SS and FF), from the routed block
   * - Netlist
     - Routed Verilog netlist with scan chains stitched
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - One per mode (``func``, ``shift_comp``, ``shift_bypass``, ``capture``, ``mbist``)
   * - Test descriptions
     - Scan chains, TAP and MBIST registers, in *Alkmaar-VSC interface*, sections Scan, TAP and MBIST

The SRAM macros have typical-only Liberty, so the timing model carries a 10%
derate on their arcs, and every figure that rests on them is an estimate.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Clock
     - Functional
     - Notes
   * - ``core_clk``
     - 1.35 GHz (740 ps)
     - Primitive link, preemption and AXI are synchronous to it
   * - ``ring_clk``
     - 200 MHz
     - Register ring
   * - ``tck``
     - 50 MHz
     - TAP, IEEE 1149.1

In functional use the three clocks are asynchronous to each other, and the
block synchronizes every crossing itself. In the scan shift modes all three
run at 100 MHz from one tester clock and are timed together from the block's
pins, so the GPU must deliver them from one source there. Hold between domains
in shift rests on the lockup latches in the chains.

Resets
======

``core_rst_n``, ``ring_rst_n`` and ``trst_n`` are active low. They can be
asserted asynchronously and each can be asserted alone. The block synchronizes
their release in each domain.

``core_rst_n`` is also the reset of the AXI interface. The L2 port that the
block's AXI master connects to must be reset together with it, because the
block forgets every outstanding burst at a core reset and a response that
arrives afterwards would be taken for a new one. While any reset is asserted
the handshake outputs of its domain are low, so no transfer completes.

What a reset of one domain alone does is given in *Alkmaar-VSC interface*,
section Resets. In short, a ring reset leaves a running pass alone, a TAP reset
leaves a running MBIST alone, and a core reset closes the pass and drops any
ring command in flight.

Static inputs
=============

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Input
     - Functional use
   * - ``test_mode``, ``scan_en``, ``test_bypass``
     - Tied low, or driven low by the chip's test controller outside test
   * - ``scan_in[3:0]``
     - Tied low, or driven by the chip's test controller
   * - ``ring_node_id[5:0]``
     - Strapped to a different ring node number in each instance, unique on the ring

AXI master
==========

The master uses one ID and has no ID, cache, protection, lock, QoS, region or
user signals. The interconnect must tie them for the block. Bursts are INCR,
four 16-byte beats, 64-byte aligned. Writes can have partial strobes in whole
32-bit words, and reads are issued only when a pass is resumed. The number of
outstanding bursts is not limited by the block, and responses must return in
order as AXI4 requires for one ID.

Port budgets
============

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Ports
     - Budget outside the block
     - Modes
   * - ``prim_*``, ``preempt_*``
     - 300 ps
     - ``func``, ``capture``, ``mbist``
   * - ``axi_*``
     - 400 ps
     - ``func``, ``capture``, ``mbist``
   * - ``ring_in_*``, ``ring_out_*``
     - 1.8 ns
     - ``func``, ``capture``, ``mbist``
   * - ``tap_tms``, ``tap_tdi``
     - 10 ns before the rising edge of ``tck``
     - ``func``, ``capture``, ``mbist``
   * - ``tap_tdo``
     - 10 ns after the falling edge of ``tck``
     - ``func``, ``capture``, ``mbist``
   * - ``scan_*``
     - 4 ns
     - ``shift_comp``, ``shift_bypass``

``tap_tdo`` changes on the falling edge of ``tck``, as IEEE 1149.1 requires.
Against the next rising edge a 10 ns output delay would leave no time for the
flop that drives it, so we read the TAP budget for TDO as TCK falling to TDO
valid within 10 ns. This reading is an open question for the owner of the
requirements and is not yet confirmed as a met target.

Floorplan and supply
====================

Bump grid
---------

The GPU feeds the block from bumps on a 50 um grid, alternating VDD and VSS.
The block's origin (the lower-left corner of its outline) must be placed so
that bump centres fall 25 um from it in x and y, that is, at
``(25 + 50i, 25 + 50j)`` um in block coordinates. Sign-off models each bump as
the M9 straps that cross its 16 um pad at this alignment. The M8 and M9 meshes
carry a VDD and a VSS strap under every pad, so the block does not depend on
which bump carries which rail. A drop analysis with the grid shifted by 25 um in
x and y is planned and is not yet recorded, so until then only the aligned
placement is covered.

The block's static drop limit of 3% per rail covers the block's own grid from
the bumps down. The drops of the package and bumps add to it and must be
budgeted at the GPU level.

Routing layers
--------------

The block routes its signals on M1 to M7 and uses M8 and M9 for supply only. A
third of the M7 tracks over the block is left to the GPU's own buses, as
vertical channels 4 um wide every 12 um, starting at the block's origin and
running over its full height. They are routing blockages in the LEF abstract.
The block's M7 wires and straps stay outside them.

Power
=====

We estimate 45 to 65 mW per instance at the sustained workload. The estimate
takes 1.5 mW for each of the 16 two-port macros and 1.0 mW for each of the
4 single-port macros, which is an assumed SRAM draw, not a characterized one.
Every power and IR drop figure that rests on it is an estimate, including the
sign-off figures.

Test
====

* Scan: four scan inputs and four scan outputs reach 32 chains through an XOR
  spreader and compactor, or four concatenated chains when ``test_bypass`` is
  high. Shift runs at 100 MHz and capture at 1.35 GHz on ``core_clk``. The
  matrices and the chain order are in *Alkmaar-VSC interface*, section Scan,
  and the chain lengths in the scan insertion report of the final run.
* MBIST: shift a 1 into MBIST_START through the TAP, then read MBIST_STATUS
  until done is set. Busy, done, refused and one fail bit per macro are
  described in *Alkmaar-VSC interface*, sections TAP and MBIST. A start is
  refused while a pass is open.
* TAP: 4-bit instruction register, IDCODE ``0x10A7C001`` after reset, and
  BYPASS. The IDCODE is fixed at hardening, so both instances report the same
  value. The TAP has no boundary-scan register and no output enable on
  ``tap_tdo``, which is low outside the shift states.
