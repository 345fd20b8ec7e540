First whole sign-off run
========================

The sign-off command ran whole, with four cores, on the routed layout of 04:32
(``6_final.def`` and a GDS streamed from it, synthesized netlist of the same
commit). It took 90 minutes. 24 checks passed, 5 failed, and 5 had nothing to
judge.

::

    FAIL  crossings    19 of 21 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.6513 % (at most 3), 25.6 mV at sram_clock_buffer_2
            fail drop/VSS: 19.041 % (at most 3), 133 mV at g_group[0].u_group.u_bank.u_sram.u_macro
    FAIL  slack        108 of 111 items passed
            fail output_setup/func/SS: -0.002076 ns (at least 0), core_rst_n to axi_bready
    FAIL  drc          3 of 4 items passed
            fail rule/M7.W.2: 40 of 'Max. horizontal width of M7 : 640nm'
    FAIL  record       (no runs/signoff.csv yet)
    figures: power_mw=189.08 setup_slack_ns=-0.002076 hold_slack_ns=0.000644
             wire_length_um=7.4228e+05 die_area_um2=37233 core_area_um2=35541

Lock, design, bench, coverage, mutants, gate-level simulation on both
netlists, size, equivalence, the RTL check, structure, placement, macros,
grid, routing, LVS, power, corners, parasitics, clocks, electrical, sdc,
constrained, exceptions and goals passed.

Causes and fixes
----------------

- **VSS drop.** Three stripe calls per bump column had left one VSS strap in
  three on M9, so each VSS bump fed the block through a single 1.8 um strap.
  One call now alternates VDD and VSS across the whole of M9, which puts three
  straps of each net under every pad.
- **VDD drop.** The workload draws 189 mW at the typical corner, three times the
  plan's estimate, and the drop is mostly below M7. It is not fixed.
- **M7 width.** The kit allows at most 0.64 um of M7 across the track
  direction, and every M7 strap was 1.0 um wide. They are now 0.544 um.
- **Crossings.** The chain end that reaches ``scan_out`` in capture mode
  follows the stitching order, so the listed crossing now names the ring unit.
- **Slack.** This layout predates the clock balancing of the shift-mode ECO
  run. The one miss, 2 ps on the reset-gated ``axi_bready``, did not appear in
  the sign-off slack run on the next layout (run record *Extracted timing and
  hold in the shift modes*).
- **Record.** ``runs/signoff.csv`` is written by a recorded run, which has not
  been made.

After the fixes
---------------

The layout with both supply fixes was checked again with ``--only`` on the
layout and timing checks (equivalence, the RTL check and the function checks
were not run again, because the RTL did not change):

.. list-table::
   :header-rows: 1

   * - Check
     - First whole run
     - After the fixes
   * - crossings
     - 19 of 21
     - 21 of 21
   * - ir, VDD
     - 3.65%
     - 3.72%
   * - ir, VSS
     - 19.04%
     - 9.22%
   * - power
     - 189.1 mW
     - 189 mW
   * - size, structure, grid, LVS, placement, macros
     - pass
     - pass
   * - drc, slack, clocks, electrical, sdc, routing
     - see above
     - not finished when this record was written

The VSS drop still peaks at a bank SRAM (64.5 mV at bank 0), so the SRAMs'
supply path below M5 is the next place to look. When this record was written
the DRC deck had finished 18 of its 80 windows on the new layout, with no
M7.W.2 marker among them; the check's verdict was not yet given. The DRC deck and the timing
checks on the layout with narrower M7 straps are the first runs of the next
round.
