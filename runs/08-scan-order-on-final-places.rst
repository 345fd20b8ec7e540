Scan order on the final places
==============================

Run record *Scan-path measure and a tour heuristic for the chain order* left
the first order on the global placement as it was, because changing it moved
the placement and cost setup. This run uses the new moves (runs moved
reversed, 2-opt on the neighbour lists) only where the placement has already
been made, and orders the chains a second time after timing repair, so that the
last legalization and the mirroring see the final links.

Cause
-----

The reorder on legal places ran before repair. Repair and the last
legalization then moved and resized cells around links that had been chosen
for the earlier places, and the mirroring weighed links that were no longer
the shortest.

Fix
---

- The legal-place reorder takes the new moves. The first order keeps the old
  ones, and the stitch gives the same 25,287 um of links as before.
- After ``repair_timing`` the chains are ordered again (24,929 um of links
  before, 23,669 um after, 4,191 links rewired). A first trial went straight
  on to legalization and gave -35.9 ps of setup at placement (TNS -239 ps),
  because every link loads a functional QN net, and the rewired links loaded
  nets that repair had already closed. Timing is now repaired again after the
  second order, and the slack at placement is +18.2 ps.
- ``3_place`` copies the chain list that the stitch wrote before its first
  reorder, because each reorder rewrites the list and a rerun of the stage
  alone failed on a rewritten one (10,779 of 17,652 flops traced).

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 75c3160
     - Order on the final places
   * - Scan path at placement (chains, codec and ports)
     - 3.95% (23,236 + 2,093 um of 640,546)
     - 3.79% (22,100 + 2,205 um of 641,950)
   * - Scan path routed
     - 3.61% (24,415 + 2,125 um of 734,965)
     - 3.47% (23,353 + 2,251 um of 738,084)
   * - Links on logic nets, placement / routed
     - 1.27 / 1.33 um each
     - 1.22 / 1.29 um each
   * - Worst setup / hold at placement
     - +26.7 / +4.4 ps
     - +18.2 / +4.5 ps
   * - Flow's worst setup SS / hold FF, routed
     - +16.8 / +12.5 ps
     - +17.7 / +11.6 ps
   * - Cells / buffers
     - 104,381 / 9,867
     - 103,822 / 9,582

On this layout, from make at four threads, ``check-floorplan`` passes (32
chains of 550 to 554 flops, no clock change without a lockup latch, no chain
ending on a synchronizer's first stage), ``check-route`` passes (0 router
violations, 0 unrouted nets, setup +17.7 / +157.7 ps and hold +31.4 / +11.6 ps
at SS / FF), ``modes-final`` reads every mode clean, ``scan-shift`` passes 73
of 73 and ``equiv`` is EQUIVALENT. Shift-mode hold after repair is +5.0 ps at
FF in both modes, as before. ``scan-wirelength`` and ``scan-wirelength-final``
fail on the limit. The stages took 406 s in all, against 327 s for the layout
of 75c3160 rebuilt the same way. 3_place took 55 s against 35 s, for the
second order and repair, and 4_cts 122 s against 81 s. The sign-off command was
not run on this layout.

The layout is kept. The limit was missed at both stages. The links now average
1.22 um at placement, against 0.65 um from each QN pin to its nearest SI pin,
and a further order alone is not expected to close the remaining 0.79 points.
