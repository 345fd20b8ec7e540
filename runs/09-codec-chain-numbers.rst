Chain numbers for the codec
===========================

After run record *Scan order on the final places*, the codec and port nets
and the links into and out of the codec made about 2,200 um of the 24,305 um
scan path at placement. The longest codec nets, 75 to 125 um on the placed
layout, lead from the spreader gates through repair buffers to three or four
head multiplexers each. Each spreader output feeds the heads of four chains
numbered 8 apart, and the chains are numbered in the order of the path, so those four
heads lie in four different quarters of the path.

Fix tried
---------

Any run of the order can take any chain number. The stitch swapped pairs of
chain numbers while that shortened the sum of three spans on the global
placement: the heads on each spreader output, the tails on each compactor
output (chains 8p to 8p+7) and the bypass links from each tail to the next
head. It started once from path order and once from numbering across the
groups of 8.

::

    stitch: chain numbers chosen for the codec, spans 2946 um before and 2946 um after

No swap shortened the spans from path order, and the start across the groups
came out longer, because it breaks the 28 bypass links that path order keeps
at a few microns. The stitch kept path order, and the placed figures were
those of the previous run (3.79%, setup +18.2 ps at placement), so no routed
run was made. The code was taken out again (897c2b5).

.. list-table::
   :header-rows: 1

   * - Figure
     - Order on the final places
     - Chain numbers for the codec
   * - Codec spans on the global placement
     - 2,946 um
     - 2,946 um
   * - Scan path at placement
     - 3.79%
     - 3.79%

Three attempts have now missed the limit. The best figure is that of run
record *Scan order on the final places*: 3.79% at placement and 3.47% routed.
What limits it is the placement, not the order. Because the ASAP7 scan flop
has only QN, every link shares a net with the flop's functional fanout, so the
placer sees a link only where it widens that net's box, and it places each
flop by its logic. The links average 1.22 um against 0.65 um from each QN pin
to its nearest SI pin. Closing the limit would take flops placed for their
links, which was not tried.
