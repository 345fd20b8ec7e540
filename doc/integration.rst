==============================
Alkmaar-VSC integration notes
==============================

Alkmaar-VSC is handed over as one hardened block (``vsc``, top module
``vsc_top``) that the GPU instantiates twice, once per geometry front end. Both
instances use the same GDS and views. What the block does at its ports and
registers is specified in *Alkmaar-VSC interface*. These notes give what the
GPU top must provide and what it can rely on.

The block handed over is release 1.5, laid out at commit 928e82e (run record
*Release 1.5*). One ``make signoff`` on a clean checkout of that commit gave
SIGNOFF PASS in the whole run and in the release run, and every own check
passed except two early screens, which the specification's Sign-off section
does not count against sign-off. They are the scan-path wirelength estimated
at placement (3.29% against 3%, 2.998% routed) and the static drop with the
bump grid shifted 25 um at the CI analysis's estimated power (VDD 3.24% and
VSS 3.99%), which is met on the workload's power, as `Static drop`_ gives.
The skewed shift simulation, which runs outside ``make signoff``, misses in
three of its twelve runs at its own early strobe (see `Clocks`_).
Every power, drop and timing figure below comes from that run.

Hand-off views
==============

``make views`` writes the views to ``build/views/`` from the final layout, and
``make check-views`` reads each one back with the open tools (OpenROAD,
OpenSTA and KLayout). It fails on a view that does not load, or whose pins or
pin directions differ from the GDS and the netlist.

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 36

   * - View
     - File
     - Corner and mode
     - Contents
   * - GDS
     - ``vsc.gds``
     - all
     - Final layout with the kit's cells merged. The kit has no layout for
       the SRAMs, so the 20 macros are empty cells named after their kit cell.
   * - LEF abstract
     - ``vsc.lef``
     - all
     - Outline, signal pins on M4 and M5, ``VDD`` and ``VSS`` as the M9
       straps, and obstructions where the block has metal. The reserved M7
       channels are left open.
   * - Liberty timing model
     - ``vsc_slow.lib``, ``vsc_typical.lib``, ``vsc_fast.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C); ``func``
     - One model a corner, each written in a session with that corner alone,
       from the ``func`` constraints without input drivers.
   * - Netlist
     - ``vsc.v``
     - all
     - Routed Verilog netlist with the scan chains stitched, without fill and
       tap cells and without supply ports
   * - SPEF
     - ``vsc_slow.spef``, ``vsc_typical.spef``, ``vsc_fast.spef``
     - SS, TT, FF
     - Parasitics of the routed block. The kit has one set of extraction
       rules, so the three files are the same extraction, as at sign-off.
   * - SDC
     - ``vsc_func.sdc``, ``vsc_capture.sdc``, ``vsc_mbist.sdc``,
       ``vsc_shift_comp.sdc``, ``vsc_shift_bypass.sdc``
     - one per mode, SS and FF
     - The sign-off constraints of each mode, written by the timer on the
       final layout. Each file stands alone, in ps and fF.
   * - Test descriptions
     - *Alkmaar-VSC test access*; *Alkmaar-VSC interface*, sections Scan,
       TAP and MBIST
     -
     - Scan chains, TAP and MBIST registers

The models' arcs through the SRAMs rest on the kit's typical-only SRAM
Liberty, with a 10% derate at every corner, so those arcs are estimates at SS
and FF. The other arcs come from the kit's SS, TT and FF cell libraries.

Port delays in the SDC files count from the clock arrival at one register,
named by ``-reference_pin``, which lies near the mean arrival at SS and at FF
together. Sign-off reads the project's own constraints one corner at a time
and picks the register nearest that corner's mean. On the layout of commit
75c3160 (run record *Hand-off views and their read-back*) the SDC views' register of ``core_clk``
arrived 2.9 ps later at SS and 0.8 ps earlier at FF than those, so the views
were slightly stricter on input ports at SS: with OpenSTA on the views, the
worst ``func`` setup slack at SS was +16.1 ps with ``vsc_func.sdc`` against
+18.9 ps with the project's constraints read at SS alone.

``make check-view-references`` makes that comparison for every mode at SS, TT
and FF. It times each SDC view on the views' netlist and parasitics, and
compares the arrival that each port delay assumes (its value plus the late or
early clock arrival at its register) with the arrival that sign-off's own
constraints give. Those are read from the timing reports of a whole sign-off
run on the same layout, whose folder ``VIEWS_SIGNOFF`` names, and a difference
over 5 ps fails. In ``make signoff`` on a clean checkout of 928e82e the
worst difference is 2.12 ps, on the ``-min`` delay of ``axi_arready`` at SS.
The delays of ``ring_clk`` differ by up to 0.43 ps and those of ``tck`` by
0.39 ps. On the same views ``make check-views`` reads the worst shift-mode
hold as +6.75 ps at FF and the worst ``func`` setup slack as +9.19 ps at SS,
where sign-off reads +9.0 ps (``axi_rvalid`` to ``u_ckpt.r_data[106]``).

The views of another routed layout are built into a folder of their own by
naming both folders, for example ``make VIEWS_LAYOUT=build/other/flow
VIEWS_DIR=build/other/views views check-views``.
No layout stage runs then. A GDS older than the DEF beside it is refused,
because it was streamed from an earlier layout.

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

The GPU must deliver the three clock pins from one source in the shift modes,
within the skew that the table below allows between each pair. A pin may come
late against another by at most the figure in its row, at SS and FF in both
shift modes (``make shift-skew`` in ``make signoff`` on a clean checkout of
928e82e). Each figure is the largest source
latency on one clock at which every check of the mode still passes, and holds
the 10 ps of hold and 22 ps of setup uncertainty that sign-off adds.

.. list-table:: Shift-mode skew between the clock pins
   :header-rows: 1
   :widths: 28 12 12 48

   * - Pin that comes later
     - FF
     - SS
     - Limited by
   * - ``core_clk`` after ``ring_clk``
     - 1,044 ps
     - 2,121 ps
     - hold at ``scan_out[3]`` from the ring's chain tail, in bypass shift
       (1,301 and 2,673 ps compressed)
   * - ``ring_clk`` after ``core_clk``
     - 4,344 ps
     - 2,405 ps
     - setup at ``scan_out[3]`` from the ring's chain tail, in compressed
       shift (4,680 and 3,132 ps in bypass)
   * - ``core_clk`` after ``tck``
     - 5,849 ps
     - 5,773 ps
     - setup at the TAP link's synchronizer inputs
   * - ``tck`` after ``core_clk``
     - 5,794 ps
     - 5,579 ps
     - setup at the MBIST link's synchronizer inputs

``ring_clk`` and ``tck`` share no path. The only shift data that crosses
clocks inside the block passes the lockup latch from ``core_clk`` to
``ring_clk``, which allows about 5 ns either way. Where shift data leaves
through a port, it is timed against the clock of that port, so the chain
that ends in the ring domain reaches ``scan_out[3]`` across clocks. The
layout stage ``5_6_shift_skew`` puts about 1 ns of delay at FF on that
branch, which sets the first two rows.

The shift modes leave out the hold checks that no shift uses, so that they
do not bind the skew: the functional D pins of flops from another clock (a
scan flop takes SI while ``scan_en`` is high, and the TAP's flops are off the
chains), and ``scan_en`` into the ring's registers, since it changes only
while the clocks are stopped. Setup keeps its bound on all of them. The TAP
reset and the ring reset are timed against their own clocks in the shift
modes. The SDC views of the shift modes carry these exceptions, each with its
reason. The shift through every chain in the timing simulation, with each
pin 1 ns late and 1 ns early in turn at SS and FF, passed 9 of its 12 runs on
this layout (``make scan-timing-skew`` on a clean checkout of 6aef2a9, run
record *Release 1.5*). The three runs with ``ring_clk`` 1 ns late at SS miss
compressed ``scan_out[3]``, because the bench strobes 4.5 ns after the
tester's edge and the ring's chain tail reaches that pin at about 4.8 ns.
A tester that strobes from 6 ns, as *Alkmaar-VSC test access* gives, has
1.4 ns in hand there by the timing check.

Floorplan
=========

The outline is 249.696 by 157.68 um. Both instances must be placed without
mirroring or rotation, because a mirrored instance would not meet the bump
alignment below.

Pin map
-------

Pins lie on the block's edge, on M4 on the west and east edges and on M5 on
the north edge. No pin is on the south edge. The positions below are the pin
centres in the LEF abstract, from the block's origin.

.. list-table::
   :header-rows: 1
   :widths: 10 10 44 36

   * - Edge
     - Layer
     - Ports
     - Position
   * - west
     - M4
     - ``prim_valid``, ``prim_ready``, ``prim_data[63:0]``, ``preempt_req``,
       ``preempt_ack``
     - y = 90.6 to 103.5 um
   * - east
     - M4
     - ``axi_*`` (AW and AR between y = 72.9 and 103.8 um, W from 43.0 um up)
     - y = 0.7 to 118.0 um
   * - north
     - M5
     - ``tck``, ``trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - x = 49.1 to 49.9 um
   * - north
     - M5
     - ``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en``, ``test_mode``,
       ``test_bypass``
     - x = 78.3 to 99.8 um
   * - north
     - M5
     - ``core_clk``, ``core_rst_n``
     - x = 129.6 to 129.8 um
   * - north
     - M5
     - ``ring_node_id[5:0]``
     - x = 153.8 to 154.7 um
   * - north
     - M5
     - ``ring_clk``, ``ring_rst_n``
     - x = 159.5 to 159.7 um
   * - north
     - M5
     - ``ring_in_valid``, ``ring_in_data[47:0]``, ``ring_out_valid``,
       ``ring_out_data[47:0]``
     - x = 162.0 to 229.6 um

The pin placer is given a region of each edge for each group, so a later
layout can move pins within these groups but not between edges.

M7 reservation
--------------

The block routes its signals on M2 to M7 and uses M8 and M9 for supply only. A
third of the M7 tracks over the block is left to the GPU's own buses, as 21
vertical channels 4 um wide, at x = 12k to 12k + 4 um (k = 0 to 20) from the
block's origin, over its full height. The block has no wire or strap in them,
and the LEF abstract has no M7 obstruction there, which ``make check-views``
checks. The GPU's M7 wires over the block must stay inside the channels.

Supply
======

Bump alignment
--------------

The GPU feeds the block from bumps on a 50 um grid, alternating VDD and VSS.
The block's origin must be placed so that bump centres fall at
``(25 + 50i, 25 + 50j)`` um in block coordinates, with VDD where ``i + j`` is
even (at 25, 25 um) and VSS where it is odd. That gives 8 VDD and 7 VSS bumps
over the die. Sign-off models each bump as the M9 straps that cross its 16 um
pad at this alignment. The M8 and M9 meshes carry VDD and VSS straps under
every pad, so a block placed off the alignment still connects. Its drop is
then known only for the 25 um shift measured below.

Static drop
-----------

The specification limits the block's static drop to 3% of the supply per rail
(19 mV at 0.63 V) at the sustained workload. Each figure below rests on the
workload power of 193.0 mW (see Power), so each is an estimate. All come from
``make signoff`` on a clean checkout of 928e82e.

.. list-table::
   :header-rows: 1
   :widths: 38 14 14 34

   * - Alignment
     - VDD
     - VSS
     - Run
   * - Stated alignment, sign-off
     - 1.94%
     - 1.68%
     - sign-off ``ir``
   * - Stated alignment, own analysis
     - 2.00%
     - 1.90%
     - ``make ir-workload`` with the power table of the sign-off run
   * - Bump grid shifted 25 um in x and y, own analysis
     - 2.29%
     - 2.58%
     - as above

The block's share of the drop budget is the specification's 3% per rail, from
the bump pads down to the cells. At the stated alignment it takes 65% of that
share on VDD and 56% on VSS at sign-off. With the grid shifted by half its
pitch VSS takes 86% of it. The worst point is then the SRAM of bank group 0
near the south-west corner (26.0, 40.3 um), far from the nearest VSS bump.
The block is therefore best placed at the stated alignment. The CI analysis
of the shifted grid, which takes 158.8 mW of cell power, about five times the
workload's, misses the share (VDD 3.24%, VSS 3.99%) and stands in
``signoff/pending``.

The drops of the package, the bumps and anything of the GPU's above the pads
add to the block's. The GPU's grid must deliver the supply at every bump over
the block within its own share, which is its total limit less the block's 3%.
We suggest budgeting against the full 3% rather than the measured figures,
because the SRAM power is an estimate.

Power
=====

The standard cells of each instance draw 31.6 mW at the sustained workload.
What the SRAMs add depends on the figure taken for them, and each source is
an estimate. The kit's SRAM Liberty is typical only and is
not characterized for this use, and the specification gives an assumed SRAM
draw.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Figure, per instance
     - Power
     - Source
   * - Standard cells at the workload
     - 31.6 mW
     - sign-off ``power`` in ``make signoff`` on a clean checkout of 928e82e,
       TT, activity from the testbench's sustained workload
   * - SRAMs, the kit's Liberty at the workload
     - 133.5 mW (estimate)
     - as above
   * - SRAMs, the specification's draw
     - 28 mW (estimate)
     - 1.5 mW for each two-port and 1.0 mW for each single-port macro
   * - Sign-off total
     - 193.0 mW (estimate)
     - the same run: cells plus both SRAM figures, because the sign-off
       command adds the specification's draw to each macro's Liberty power
   * - Cells and the specification's draw
     - 59.6 mW (estimate)
     - cells from the same run plus 28 mW
   * - Plan estimate
     - 45 to 65 mW (estimate)
     - *Alkmaar-VSC specification*, section Power grid, from the
       specification's draw and the expected clock power of the scan flops,
       before synthesis

The plan's range and the 59.7 mW figure take the specification's draw as the
whole SRAM power, and agree. The sign-off total counts both SRAM figures, the
specification's draw on top of the kit's Liberty power, so it is the largest
of the three. The drop figures above rest on it. For the GPU's own power
budget we suggest the sign-off total until the SRAMs are characterized.

Resets
======

``core_rst_n``, ``ring_rst_n`` and ``trst_n`` are active low. Each can be
asserted asynchronously and alone. Each is released through a two-flop
synchronizer, so the logic behind a port leaves reset at the second rising
edge of its clock after the reset port rises (the third when the release
misses setup). Every handshake output is gated by the raw reset of its
domain. It falls as soon as the reset is asserted and rises no earlier than
the first edge at which the logic behind it is out of reset, so no port
accepts or completes a transfer while that logic is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Interface
     - Reset
     - Rule at the port
   * - Primitive link
     - ``core_rst_n``
     - ``prim_ready`` is low during reset and stays low after it until a
       START or RESUME opens a pass. ``prim_valid`` may stay high.
   * - Preemption
     - ``core_rst_n``
     - ``preempt_ack`` is low during reset. If ``preempt_req`` is still high
       after the release, ``preempt_ack`` rises with nothing_to_resume set, so
       the requester must accept an acknowledge with nothing to resume.
   * - AXI master
     - ``core_rst_n``
     - ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``axi_bready`` and
       ``axi_rready`` are low during reset, also in the middle of a burst, and
       every outstanding burst is forgotten. The L2 port must be reset with
       ``core_rst_n``, so that no response to an earlier burst arrives after
       the reset.
   * - Register ring
     - ``ring_rst_n``
     - ``ring_out_valid`` is low during reset, and every packet that arrives
       is lost, those for other nodes included. A ring reset of one instance
       therefore breaks the ring for the nodes behind it, and the GPU should
       reset the ring's nodes together or send nothing while one is in reset.
   * - TAP
     - ``trst_n``
     - The TAP goes to Test-Logic-Reset as IEEE 1149.1 requires. A running
       MBIST carries on and keeps its results.

What a reset of one domain alone does inside the block is given in
*Alkmaar-VSC interface*, section Resets. In short, a ring reset leaves a
running pass alone, a TAP reset leaves a running MBIST alone, and a core reset
closes the pass and drops any ring command in flight.

AXI master
==========

The master has no ID, cache, protection, lock, QoS, region or user signals,
and uses one ID, which the interconnect must supply. The GPU's L2 port and
interconnect must provide for the following.

* Every burst is INCR, four 16-byte beats, aligned to 64 bytes, in a 40-bit
  address space whose stream, sync and checkpoint areas are set by ring
  registers.
* Write strobes enable whole 32-bit words. A beat with no enabled word is still
  sent, with ``axi_wstrb`` zero.
* W beats can come before, with or after their AW transfer, within AXI4 rules.
* The block keeps at most 255 write bursts outstanding, and holds
  ``axi_awvalid`` low rather than offer another. The W channel keeps its full
  rate only while write responses return within about 1,000 core cycles
  (740 ns) of a burst's last beat. Reads come only from one
  resume and number ``1 + 3*BINS/16``. The L2 port can limit both further
  with ``axi_awready`` and ``axi_arready``.
* Responses must return in order, as AXI4 requires for one ID.
* ``axi_bready`` and ``axi_rready`` are high whenever the core is out of reset.
* Reads are issued only when a pass is resumed, as ``1 + 3*BINS/16`` bursts (13
  at 64 bins). The block takes four beats per burst, whatever ``axi_rlast``
  says.
* A SLVERR or DECERR response is never retried. It sets a STATUS bit, and a
  failed read ends the resume.
* 400 ps of the 740 ps cycle is spent outside the block. Every AXI output
  leaves a flop, at most through one 2:1 multiplexer, and each ready input
  drives only the select flop and the full flags of its channel's two-entry
  output buffer.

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
     - Strapped to a different ring node number in each instance, unique on
       the ring, and never changed while the ring runs

Two instances
=============

The two instances are built from the same GDS, netlist and views. The only
difference is the ``ring_node_id[5:0]`` strap. Each instance answers the ring
requests whose node number (packet bits 47:42) equals its own strap and passes
every other packet on, so the two straps must differ from each other and from
every other node on the ring.

The IDCODE is fixed at hardening, so both instances report ``0x10A7C001``. On a
TAP chain that holds both, IDCODE tells that two such blocks are present but
not which is which. The test program must therefore name each instance by its
place in the chain, and its chain description lists both with the same
IDCODE. Each TAP adds a 4-bit instruction register (Capture-IR loads ``0101``)
and a 1-bit bypass register to the chain. An MBIST start is shifted into each
instance's own MBIST_START, so the two run together or one at a time as the
test program chooses, and each instance's results are read at its own place in
the chain.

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

Test
====

* Scan: four scan inputs and four scan outputs reach 32 chains through an XOR
  spreader and compactor, or four concatenated chains when ``test_bypass`` is
  high. Shift runs at 100 MHz and capture at 1.35 GHz on ``core_clk``. The
  matrices are in *Alkmaar-VSC interface*, section Scan, and the chains in
  *Alkmaar-VSC test access*.
* MBIST: shift a 1 into MBIST_START through the TAP, then read MBIST_STATUS
  until done is set. Busy, done, refused and one fail bit per macro are
  described in *Alkmaar-VSC interface*, sections TAP and MBIST. A start is
  refused while a pass is open.
* TAP: 4-bit instruction register, IDCODE ``0x10A7C001`` after reset, and
  BYPASS. The TAP has no boundary-scan register and no output enable on
  ``tap_tdo``, which is low outside the shift states.
