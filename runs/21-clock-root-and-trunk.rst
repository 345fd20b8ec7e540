core_clk insertion delay: the root and the trunk
================================================

``core_clk`` insertion stood in ``signoff/pending`` at 316.7 ps at SS against
the 300 ps target, on the routed layout of commit fe120e1. It had been
294.3 ps before the new supply grid and scan order.

All arrivals below are at SS with the derates off and the late arrival at every
pin, as the clock report takes them. The per-level figures come from an
exploratory trace that walks the tree from the port and reads the timer's
arrival and slew at each cell, on the routed DEF and SPEF.

Trace
-----

The ``core_clk`` pin sits on the north edge at (125.9, 153.3) um on M5. The
builder made a tree of 989 buffers on 7 to 8 levels (``4_cts.log``)::

    [INFO CTS-0017]     Max level of the clock tree: 8.
    [INFO CTS-0102]  Path depth 7 - 8
    [INFO CTS-0901]  Latency 308.3 - 326.8 ps, skew 18.5 ps, largest slew at a register 37.3 ps, wire 28254 um
    [WARNING CTS-0927] core_clk reaches a clock gate or divider 130.3 ps before its last register.

The root buffer stands at (142.3, 145.0) um, 24.8 um from the pin, and feeds
one buffer at (90.1, 83.2) um, which drives the three level-3 branches. Of the
17,264 register and macro clock pins, 16,394 lie behind 7 cells, 836
behind 8 and 34 behind 6. The 240 clock gates sit on level 5 (40) and level 6 (200), each with
one ``BUFx16f`` below it. The path to the latest pin, a gated bank register:

::

    level cell                          master    place (um)     wire   cell   out (ps)
    L1    clkbuf_0_core_clk             BUFx16f   (142.3, 145.0)  10.7   26.2    36.9
    L2    clkbuf_1_0_0_core_clk         BUFx16f   ( 90.1,  83.2)  16.2   37.3    90.3
    L3    clkbuf_2_1__f_core_clk        BUFx12f   ( 88.3,  28.6)   7.8   37.4   135.5
    L4    clkbuf_leaf_6_core_clk        BUFx12f   ( 80.4,  30.8)   6.6   42.5   184.6
    L5    clkbuf_leaf_36_core_clk       BUFx12f   ( 53.0,  50.5)   8.6   37.5   230.7
    L6    g_group[1]...u_write_gate     ICGx1 R   ( 30.3,  60.5)   7.9   40.6   279.2
    L7    clkbuf_0__019456_             BUFx16f   ( 30.3,  59.7)   0.3   34.9   314.4
          write_row[0]/CLK                                          2.3           316.7

The trunk is not on a slow layer. The builder gives its upper nets a
non-default rule, and the router put them on M5 to M7 (the net below L2 has
5.8 um on M5, 120.6 um on M6 and 82.6 um on M7). On this path the input slews
of levels 2 to 6 are 48 to 61 ps, and each level costs 45 to 54 ps.

For the comparison we rebuilt the layout of commit bb983c3 (the clock taps on
the old grid and scan order) from its own scripts and the same netlist, in a
separate build folder. It gave 294.3 ps again. Medians of the output arrival
of each level:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, bb983c3 / fe120e1
     - bb983c3 (ps)
     - fe120e1 (ps)
     - Added (ps)
   * - L1, root
     - 1 / 1
     - 29.4
     - 36.9
     - +7.5
   * - L2
     - 1 / 1
     - 80.0
     - 90.3
     - +10.3
   * - L3
     - 5 / 3
     - 125.7
     - 135.6
     - +9.9
   * - L4
     - 15 / 11
     - 160.8
     - 182.4
     - +21.6
   * - L5
     - 51 / 83
     - 200.0
     - 226.1
     - +26.1
   * - L6
     - 390 / 297
     - 242.4
     - 266.1
     - +23.7
   * - Register and macro pins, median
     -
     - 274.6
     - 301.1
     - +26.5
   * - Latest pin
     -
     - 294.3
     - 316.7
     - +22.4

Cause
-----

Two steps at the top of the tree add the time, and every register inherits it.

- **Root place, +7.5 ps.** On bb983c3 the root stood 3.2 um from the pin, and
  the port net cost 5.4 ps. On fe120e1 the builder itself left it 24.8 um
  away (seen right after ``clock_tree_synthesis``, before any legalization),
  so the port net cost 10.7 ps and the root's input slew rose from 19.5 to
  28.5 ps.
- **Top levels, +11.7 ps at L4.** The builder now splits the tree into three
  branches at L3 instead of five and eleven at L4 instead of fifteen. The
  median level-4 buffer drives seven loads instead of three, and its stage
  takes 35.0 ps instead of 26.7 ps.

Below L4 the added time changes by less than 5 ps a level. The gated branches
keep their place against the ungated ones (medians 1.1 ps apart on bb983c3 and
2.9 ps on fe120e1).

Fix
---

- After the builder, the root buffer of ``core_clk`` is placed under its pin
  and legalized.
- The levels above the first level that holds a clock gate or drives a
  register (L1 to L4, 16 buffers) are swapped to SLVT, each level as a whole.

We judged the choice in the place-and-route tool's own session at the tree
stage, before the SRAM taps. Its estimate prices the trunk by its routing
layers, so its figures differ from the clock report's:

.. list-table::
   :header-rows: 1

   * - Trial
     - Earliest (ps)
     - Latest (ps)
   * - The builder's tree
     - 308.3
     - 326.8
   * - Root under the pin
     - 291.3
     - 309.7
   * - ``BUFx16f`` as the builder's tree buffer (it then placed the root at the pin)
     - 288.5
     - 309.0
   * - Root under the pin, all 52 buffers that drive only buffers in SLVT
     - 253.7
     - 289.9

A stronger buffer of the same threshold gives nothing beyond the root move,
because at SS the delay of these stages is mostly the cell's own. A swap of
single branches left a spread of 36 ps. Every register passes one
cell of each of the top four levels, so a swap of whole levels speeds all
branches by about the same amount. Removing the L2 buffer, so that a
``BUFx24`` root under the pin drives the three branches, was also tried: the
latest pin came 13 ps earlier, but the pins then spread over 55 ps.

The two guards in the new step were seen to fail: on the placed design before
the tree, ``clock trunk: core_clk port drives 6367 pins``, and with an unknown
threshold, ``clock trunk: no XL cell for BUFx16f_ASAP7_75t_L``.

Result
------

Tree stage, ``make clock-report``, SS (estimated wires)::

    clock     corner early_ps  late_ps spread_ps  target insert_ps  pair_ps  result
    core_clk  slow     271.9    298.5      26.6      40       300     53.6  pass
    ring_clk  slow     273.7    280.2       6.5      60       300     14.4  pass
    tck       slow     253.7    287.0      33.2      60       300     42.0  pass

Before the fix the tree stage read 348.6 ps (earliest pin 318.8 ps, by the
exploratory trace).

Routed, ``make clock-report-final``::

    clock     corner early_ps  late_ps spread_ps  target insert_ps  pair_ps  result
    core_clk  slow     244.1    275.6      31.5      40       300     54.0  pass
    core_clk  fast     155.2    174.3      19.1      40       300     36.3  pass
    ring_clk  slow     257.9    262.2       4.3      60       300     12.8  pass
    ring_clk  fast     145.8    149.2       3.5      60       300      8.2  pass
    tck       slow     235.5    265.6      30.1      60       300     37.6  pass
    tck       fast     121.1    151.1      30.0      60       300     34.7  pass

The routed level medians are now 25.8 ps at L1, 65.5 at L2, 104.2 at L3 and
144.0 at L4, and 261.8 ps over all pins. The shift-mode balance needed four
delay buffers at the roots of ``ring_clk`` and ``tck`` instead of five.

``signoff run signoff/vsc.toml --only slack,electrical`` on the routed layout::

    PASS  electrical   31 of 31 items passed, 1160 s
    PASS  slack        111 of 111 items passed, 1163 s
    figures: period_ns=0.74 setup_slack_ns=0.004016 hold_slack_ns=0.00521

.. list-table::
   :header-rows: 1

   * - Figure
     - fe120e1
     - Root and trunk
   * - ``core_clk`` insertion SS / FF
     - 316.7 / 192.6 ps
     - 275.6 / 174.3 ps
   * - ``core_clk`` spread SS / FF
     - 34.4 / 20.9 ps
     - 31.5 / 19.1 ps
   * - ``core_clk`` worst pair SS / FF
     - 57.4 / 36.1 ps
     - 54.0 / 36.3 ps
   * - Flow's setup SS / hold FF after the tree
     - +10.7 / +14.4 ps
     - +11.7 / +14.2 ps
   * - Flow's setup SS / hold FF, final
     - +5.2 / +10.9 ps
     - +5.7 / +9.2 ps
   * - Flow's shift-mode hold, FF
     - +4.5 ps
     - +5.1 ps
   * - Sign-off setup / hold, worst of every mode and corner
     - +6.8 / +2.5 ps (whole run)
     - +4.0 / +5.2 ps (slack and electrical only)
   * - Cells / buffers, final
     - 104,669 / 10,581
     - 104,505 / 10,304
   * - SLVT share (``make check-route``)
     - 9.6%
     - 7.6%

The worst sign-off setup path is ``axi_rlast`` into ``u_ckpt.r_last`` in the
at-speed modes. The worst hold is ``u_ring.cfg_stream_base[33]`` into
``u_ckpt.stream_base[27]`` in the shift modes at FF. ``make check-route``
passes with no router violation and no unrouted net.

Early and late arrivals at one pin
----------------------------------

Without derates the timer's early arrival at one pin still lies up to 25.6 ps
below its late arrival at SS on fe120e1. The gap grows stage by stage along
the path above, from 1.4 ps at the root input to 23.2 ps at the last buffer,
so it is no single step such as a rise or fall arc or the clock's common path.
The kit's Liberty gives every input pin a capacitance range, and the timer
loads each net with the low end of it in the early analysis. The clock pin of
``SDFHx1`` is 0.32 to 0.45 fF, and the input of ``BUFx12f`` 1.72 to 2.26 fF.
``report_net`` on two nets of the path to the pin with the largest gap
(``g_group[2].u_group.g_bin[2].g_used.u_packer.partial[1]``)::

    NET clknet_leaf_37_core_clk
     Pin capacitance: 16.14-24.96
     Wire capacitance: 8.95-8.95
     Total capacitance: 25.10-33.91
    NET clknet_0__019557_
     Pin capacitance: 11.97-16.68
     Wire capacitance: 7.96-7.96
     Total capacitance: 19.94-24.64

Every buffer of the early analysis therefore drives about a quarter less load
on a leaf net and switches faster, and its edges are sharper (28.8 ps late against 24.5 ps
early at the latest pin). The spread compares late arrivals only, so both of
its ends carry the full pin capacitance. The worst pair, with derates and the
common path's pessimism removed, still counts this gap on the branches below
the common point.

Not checked
-----------

The root move was not routed alone, so its share of the routed gain is known
only from the tree-stage trials. The equivalence proof, the timing
simulations, ``modes-final`` and the rest of the sign-off command were not run
on this layout.
