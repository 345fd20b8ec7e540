Scan flops placed for their links
=================================

Run record *Chain numbers for the codec* left the scan path over its 3% limit
and named the placement as the cause. On the layout of b50d610 the path reads
3.82% of the estimated wirelength at placement and 3.47% of the routed
wirelength. The ASAP7 scan flop has only QN, so every link shares a net with
the flop's logic fanout. The placer sees a link only where the SI pin widens
that net's box, and places each flop by its logic. The order then joins flops
wherever they happen to lie: the links averaged 1.23 um at placement against
0.65 um from each QN pin to its nearest SI pin.

Fix
---

The chains are stitched on the first global placement as before. For the last
incremental global placement in ``3_1_global``, every scan load on a flop's QN
net (the next SI, a lockup latch D or a codec pin) is moved onto a net of its
own with that flop's SE pin, and put back on QN afterwards. The placer then
sees each link in full, at weight 8 (``scan_link_weight``).

- SE is the only pin free to borrow. It lies 0.58 um left of QN in R0, so the
  link nets aim the next SI at the middle of the flop, not at QN. On the
  global places the flop-to-flop links read 22,059 um where their link nets
  read 14,133 um. The reorder on legal places and the mirroring in
  ``3_place`` are unchanged, and take up part of that offset.
- While the flops' SE pins sit on link nets, the leaf nets of the ``scan_en``
  tree have no loads. In trial A below their buffers drifted, and the enable
  tree came out at 26,718 um at placement and 34,266 um routed, against
  18,473 and 25,981 um before. Those buffers are now held in place (FIRM)
  during that placement, and the stage fails if one has moved.
- The stage also fails if the placement changed a link net, for example by
  buffering it.

::

    stitch: 17652 flops in 32 chains, 1 lockup latches, links between units 25416 um
    link nets: 17652 at weight 8, SE to scan loads 29778 um before the placement and 15418 um after
    stitch: chains reordered on legal places, links 20362 um before and 19622 um after, 4462 links rewired, 0 buffers removed

On b50d610 the first reorder on legal places read 28,821 um before and
24,264 um after.

Trials at placement
-------------------

Every trial starts from the same scan-inserted floorplan and changes only the
last global placement. Slack is the flow's worst over both corners at
placement (``3_place.slack.txt``).

.. list-table::
   :header-rows: 1

   * - Link nets
     - Weight
     - Scan path
     - Links each
     - Setup / hold
   * - none (b50d610)
     -
     - 3.82%
     - 1.23 um
     - +17.9 / +5.2 ps
   * - flop to flop
     - 1
     - 3.76%
     - 1.19 um
     - +23.1 / +5.8 ps
   * - flop to flop
     - 4
     - 3.33%
     - 1.06 um
     - +15.7 / +2.7 ps
   * - flop to flop, order and placement twice
     - 4
     - 3.41%
     - 1.07 um
     - +14.1 / +5.0 ps
   * - flop to flop
     - 8
     - 3.32%
     - 1.06 um
     - +18.9 / +5.9 ps
   * - every scan load, enable tree free (A)
     - 8
     - 3.21%
     - 1.01 um
     - +19.5 / +5.9 ps
   * - every scan load, enable buffers held (B)
     - 4
     - 3.32%
     - 1.02 um
     - +14.5 / +5.4 ps
   * - every scan load, enable buffers held (C, kept)
     - 8
     - 3.20%
     - 0.98 um
     - +19.5 / +5.6 ps

- At weight 1 the link nets hardly count against the logic. At 4 and 8 the
  links shorten by about a seventh.
- A second order on the pulled global places, followed by a second placement,
  gained nothing. The order hardly changes on overlapping global places
  (24,560 to 24,236 um).
- Moving the chain tails' links into the codec onto link nets as well cut the
  tail links from 1,137 to 527 um. The codec's own nets grew by about 350 um,
  because the compactor gates followed the tails.
- The rest of the wiring at placement (the total less the scan path and the
  enable tree, 604,610 um on b50d610) grew by 9,200 um at weight 8 and by
  3,100 um at weight 4. Weight 8 was kept because trial B, at weight 4,
  missed the limit after routing.

Routing
-------

Trials A, B and C were routed with ``make final``. The tree stage moves flops
by a row or two as it legalizes its new buffers (5,521 flops in trial B), and
that lengthens the links after placement by a different amount in each
layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - Scan path routed
     - Links routed
     - Setup SS / hold FF
     - Global route overflow
   * - A
     - 2.81% (21,337 of 759,671 um)
     - 1.01 um
     - +4.7 / +7.1 ps
     - 49 tracks on 47 edges
   * - B
     - 3.07% (22,737 of 741,716 um)
     - 1.09 um
     - +8.1 / +11.6 ps
     - not read
   * - C (kept)
     - 2.93% (22,085 of 754,061 um)
     - 1.04 um
     - +6.2 / +11.6 ps
     - 27 tracks on 26 edges

Trial A met the limit with the most margin, but its drifted enable tree added
about 8,300 um of routed wire and nearly doubled the global route overflow,
and that extra wire also made the share look smaller. Trial C was kept.
Counted against the routed total of b50d610, its path would still read 2.96%.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of b50d610
     - Link nets (C)
   * - Scan path at placement (chains, codec and ports)
     - 3.82% (22,451 + 2,267 um of 647,801)
     - 3.20% (17,964 + 2,954 um of 654,295)
   * - Scan path routed
     - 3.47% (23,613 + 2,313 um of 746,917)
     - 2.93% (19,043 + 3,043 um of 754,061)
   * - Links on logic nets, placement / routed
     - 1.23 / 1.30 um each
     - 0.98 / 1.04 um each
   * - Flop-to-flop links over 3 um at placement
     - 474 links, 3,921 um
     - 112 links, 1,597 um
   * - Nearest SI from each QN at placement
     - 0.65 um
     - 0.64 um
   * - ``scan_en`` tree, placement / routed (not counted)
     - 18,473 / 25,981 um
     - 19,601 / 27,270 um
   * - Worst setup / hold at placement
     - +17.9 / +5.2 ps
     - +19.5 / +5.6 ps
   * - Worst setup at SS after the tree stage
     - +10.7 ps
     - -21.4 ps (TNS -169.8 ps)
   * - Global route: overflow, after repair, wirelength
     - 27 tracks on 26 edges, 21 edges, 960,351 um
     - 27 tracks on 26 edges, 22 edges, 969,553 um
   * - Flow's worst setup SS / hold FF, routed
     - +5.2 / +10.9 ps
     - +6.2 / +11.6 ps
   * - ``core_clk`` at SS, early / late / spread
     - 282.4 / 316.7 / 34.4 ps
     - 250.5 / 312.5 / 62.0 ps
   * - Cells / buffers
     - 104,669 / 10,581
     - 104,947 / 10,717
   * - ``3_1_global`` / ``3_place`` / ``4_cts``
     - 32 / 46 / 70 s
     - 39 / 28 / 47 s

The congestion report puts the overflow of both layouts in the same two
places, the bank rows near (110, 40) um and the east band near (185, 70) um.
The tightest area reads 109% against 107% of what detailed routing can fill.

The placement still reads 3.20%, over the limit. At placement the total is a
bounding-box estimate, about 13% below the routed total, so the same path
gives a larger share there. The specification holds the scan path to 3% of
the routed total (*Alkmaar-VSC specification*, section Scan), which the layout
now meets, by 0.07 points. What is left at placement is mostly:

- the SE offset of the link nets,
- the 50 links over 6 um, 1,344 um in all, where the order jumps between
  clusters. Chain 31, which holds the end of the ``core_clk`` path and all
  427 ``ring_clk`` flops, has 11 of them,
- the codec's own nets and the head and tail links (2,954 um, against 2,267
  um before).

After routing, the tree stage adds about 0.06 um to each link.

Checks
------

On layout C, built by ``make final`` at eight threads:

- ``check-floorplan`` passes: 32 chains of 550 to 554 flops, no clock change
  without a lockup latch, and no chain ending on a synchronizer's first stage.
- ``check-route`` passes: 0 router violations, 0 unrouted nets, setup
  +6.2 / +160.9 ps and hold +24.8 / +11.6 ps at SS / FF.
- ``scan-shift`` passes, 73 passed and 0 failed.
- ``modes-final`` reads every mode clean, ``equiv`` is EQUIVALENT,
  ``four-state`` passes 26 of 26 and ``mbist-netlist`` 12 of 12.
- ``scan-wirelength-final`` passes at 2.93%. ``scan-wirelength`` fails at
  3.20%.
- The committed flow was built again from the floorplan and gave a
  ``3_place`` DEF identical to trial C's and the same final summary.
- The two new checks in ``3_1_global`` were each seen to fail once, on the
  placed trial C database with its link nets rebuilt and a fault put in
  where the placement runs. One enable buffer moved by 1.08 um gave
  ``link nets: 1 enable buffers moved in the placement``. A flop's D pin put
  on ``scan_link_0`` gave ``link nets: scan_link_0 was changed by the
  placement``.

``clock-report-final`` fails, as it did before, and now fails on two counts.
``core_clk`` insertion is 312.5 ps at SS against 300 ps (316.7 ps before).
The spread at SS has grown from 34.4 to 62.0 ps against its 40 ps target,
because the clock pin of the staging SRAM ``u_ckpt.g_stage[1]`` now arrives
first, at 250.5 ps. FF passes (spread 33.9 ps). The tree was not examined.

Not run on this layout: the sign-off command's ``slack`` and ``electrical``
checks, the drop analyses and the GDS.
