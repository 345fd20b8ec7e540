Supply grid: wide M8 and M9, a third M7 pair, wider SRAM straps
===============================================================

With the bump grid shifted 25 um in x and y, the VSS drop on the workload's
power was 3.56% against 3% (``make ir-workload`` on the layout of 75c3160).
The worst point is the SRAM of ``g_group[0]`` in the south-west corner. After
the shift the nearest VSS bumps sit at (50, 100) and (100, 50) um, 67 and
76 um from it, and each regfile draws 8.9 mW (7.4 mW of Liberty power and the
specification's 1.5 mW).

Cause
-----

We reran the shifted analysis on that layout with the resistance of one
layer at a time set to a hundredth, in a scratch copy of the drop script.
With M8 or M9 nearly ideal the VSS drop fell to 1.42% or 1.21%, and with M4
to M7 and their vias nearly ideal to 0.91%. The current thus spreads sideways
from the far bumps through the whole stack, mostly in M8 and M9. In ASAP7 they
have about the sheet resistance of M5, and each net covered only 32% of each
layer (1.8 um straps every 5.6 um).

Fix
---

- M9 straps 3.0 um wide every 8.0 um per net, so that two straps of each net
  lie under every 16 um pad at any alignment.
- M8 straps 2.0 um, the widest that the technology LEF allows.
- A third pair of M7 straps in the middle of each free M7 band. Global
  routing had used 22.7% of M7.
- M5 straps over the SRAMs 0.216 um instead of 0.12 um.

The sign-off feed points (``signoff/vsc_sources.toml``) were generated again
from the new layout.

Results
-------

Flow at four threads. The layout of 75c3160 was rebuilt at four threads
beside it and gave the timing of its own run record (+16.8 ps setup).
Workload figures take the sign-off power table of 75c3160. On the new layout
they are matched by instance name (``IR_TABLE_MATCH=partial``), which leaves
out 1.05 mW of buffers that the new layout no longer has, and gives nothing to
5,720 instances that it added.

::

    ir power table partial: 249645 of its instances not in 6_final, 4927 of them drawing 1.05 mW, left out; 5720 instances of 6_final not in it, drawing nothing
    ir VSS shift 25.0 um: worst drop 20.6 mV (2.94%) at clkbuf_leaf_9_core_clk (19.4940, 20.5200)
    ir VSS shift 25.0 um: worst drop 30.6 mV (4.38%) at clkbuf_0__019561_ (15.3900, 16.2000)

.. list-table::
   :header-rows: 1

   * - Figure
     - 75c3160
     - This run
   * - Workload, placed, VDD / VSS, aligned
     - 1.49% / 1.60%
     - 1.56% / 1.48%
   * - Workload, placed, VDD / VSS, shifted 25 um
     - 2.07% / 3.47%
     - 1.68% / 2.79%
   * - Workload, routed, VDD / VSS, aligned
     - 2.24% / 1.99%
     - 2.04% / 1.81%
   * - Workload, routed, VDD / VSS, shifted 25 um
     - 2.57% / 3.56%
     - 2.11% / 2.94%
   * - Workload, SRAMs at the specification's draw, VDD / VSS, shifted
     - 1.35% / 1.47%
     - 1.34% / 1.43%
   * - Estimate (``ir-shifted``), VDD / VSS
     - 3.74% / 5.34%
     - 3.28% / 4.38%
   * - Setup SS / hold FF, flow's own
     - +16.8 / +12.5 ps
     - +7.9 / +11.8 ps
   * - Router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - Standard cells
     - 104,416
     - 105,209

What failed
-----------

The drop met, but timing lost 8.9 ps. The grid changes the routing capacity
that global placement sees, so placement came out different. Its routability
estimate rose from 708.8 to 716.7 mm of wire, placed slack fell from +26.7 to
+6.9 ps, and after the clock tree a bank path in ``g_group[3]`` missed by 21.3
ps. Repair then added 850 cells. The worst routed path runs from the input
``axi_rdata[4]`` through five hold buffers to ``u_ckpt.r_data[4]``. The wider
SRAM straps take M5 tracks over every SRAM column, beside the bank logic, and
we took them back in the next run as the likeliest cause. No DRC was run on
this layout.
