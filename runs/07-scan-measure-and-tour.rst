Scan-path measure and a tour heuristic for the chain order
==========================================================

The scan path missed its 3% limit on the layout of 75c3160 (3.61% at placement,
3.30% routed). Before changing the order we fixed what the script counts.

Measure
-------

The script counted the chain links but not the codec's own nets, the scan port
nets or the net from the codec to the head of chain 0, which synthesis drives
straight from the ``scan_in[0]`` buffer. It also took any set of chains it
could trace, so a cut link gave a shorter figure and still passed the chain
count. The measure now follows the shift data from the ``scan_in`` ports to
the ``scan_out`` ports, as *Alkmaar-VSC specification*, section Scan, states,
and fails unless 32 chains start and end at the codec and hold every scan
flop. It was fixed in 74a0279 before any of the attempts below and was not
changed after.

On copies of the placed layout of 75c3160 it was seen to fail and to move as
it should:

::

    link 200 of chain 5 cut (SI pin disconnected), old script:
    scan wirelength, placement: total 640546 um, scan-only nets 679 um, links on logic nets 21840 um, share 3.52% (limit 3%)
    links: 17365 in 32 chains, 17332 on logic nets at 1.26 um each
    the same, new script:
    FAIL: chain ending at u_ckpt.u_ar_buffer.entry\[1\]\[27\]$_DFFE_PP_ does not reach the codec
    FAIL: 17302 of 17652 scan flops on the chains
    one flop of chain 5 moved from (235.6, 122.6) to (2, 2) um, new script:
    scan wirelength, placement: total 641957 um, scan path 26036 um (chains 23943, codec and ports 2093), share 4.06% (limit 3%)

The moved flop added 707 um to the chains, its two links of about 354 um
each. The layout of 75c3160, rebuilt at four threads with the same figures as
the sign-off copy, reads 3.95% at placement and 3.61% routed on the new
measure.

Cause
-----

On the placed layout the 17,684 links average 1.27 um, while each flop's
nearest SI pin lies 0.65 um from its QN pin on average (11,443 um in all).
474 links are longer than 3 um and make 4,039 um, and 416 of them leave a
flop whose nearest successor is less than 1.5 um away. The reorder moved runs
of up to three units only in their own direction, so a piece of chain that ran
the wrong way could not be turned round.

Fix
---

The reorder also moves runs of two or three units reversed, and reverses a
piece of up to 40 units where that links a unit to one of its ten nearest
successors (2-opt on the neighbour lists, with the QN-to-SI links taken in
their own direction). In this run it was used for the first order on the
global placement as well as on the legal places.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 75c3160
     - Tour heuristic
   * - Scan path at placement (chains, codec and ports)
     - 3.95% (23,236 + 2,093 um of 640,546)
     - 3.80% (22,060 + 2,372 um of 642,801)
   * - Scan path routed
     - 3.61% (24,415 + 2,125 um of 734,965)
     - 3.50% (23,630 + 2,438 um of 744,239)
   * - Links at the first order / legal reorder
     - 25,287 / 28,453 to 24,221 um
     - 24,794 / 27,968 to 23,666 um
   * - Worst setup at placement
     - +26.7 ps
     - +13.4 ps
   * - Flow's worst setup SS / hold FF, routed
     - +16.8 / +12.5 ps
     - +1.4 / +12.4 ps
   * - Cells / buffers
     - 104,381 / 9,867
     - 105,107 / 10,524

The chains shortened by 5% at placement, but the changed first order gave the
incremental placement other links to pull on, and setup came out 15 ps worse
after routing. This layout was not kept. The next run keeps the old moves for
the first order and uses the new ones on the legal places only. The limit was
missed at both stages.
