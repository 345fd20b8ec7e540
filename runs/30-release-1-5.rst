Release 1.5
===========

Release 1.5 mends one fault of the RTL of release 1.4 and is laid out again
from it in the same floorplan. The fault lost no data, but a bin's partial
line could go out in two bursts at a checkpoint, the second with a word that
the first had missed, which breaks two rules of *Alkmaar-VSC interface*
(section Preemption, and section AXI master, Writes).

The fault
---------

E1 is the first rising edge of ``core_clk`` that samples ``preempt_req``
high. The link still takes primitives at E1 and E1 + 1, and ``prim_ready`` is
low from E1 + 2. At E1 the checkpoint state machine left OPEN for
CKPT_DRAIN, and it left CKPT_DRAIN for CKPT_FLUSH on ``drained &
banks_empty``. ``drained`` was ``~head_valid & settled``, the state of the
input buffer before the edge, so with the link quiet for six cycles and one
primitive transferred at E1 + 1, the flush began on the edge that took that
primitive. A bank took the word count of its flush request when the request
register loaded, so the word that the late primitive completed reached the
bank after the request was formed and went out later as a second request for
the same line, with its own strobe.

``drained`` now also requires no transfer at the edge (``rtl/vsc_input.sv``).
Both users of it, CKPT_DRAIN and END_DRAIN in ``vsc_ckpt``, then wait for the
buffer to take the primitive and issue it. No other decision on a drained
input or a settled pipeline is taken on such an edge: the sync and end of
pass wait in the buffer for ``settled`` with the head valid, and ``prim_ready``
falls right after an end-of-pass transfer, so END_DRAIN never sees one.

The test
--------

``test=late_transfer`` (case ``late_transfer`` from ``model/make_cases.py``)
has six checkpoints, each after a stretch of random small rectangles. Before
each, four bins in different banks hold complete words short of a line, and
the last primitive completes one more word of one of them, whose line is the
only new partial line of its bank. The bench feeds all but that primitive,
waits for a quiet link and memory, raises the request between two edges,
checks that the held primitive is refused at E1 and transferred at E1 + 1,
and after the acknowledge checks the record against the model and that each
partial line of the drain was written exactly once. It then resumes and
finishes the pass. The memory model also fails, in every run, a stream line
written at or below the last line of its bin between START or RESUME and the
record.

The runs below are ``make sim-one TEST=late_transfer`` and ``make sim-bins``
on a clean checkout of 695998d, once with the input stage of 034495e put in
its place and once as committed.

.. list-table:: ``test=late_transfer`` before and after the mend
   :header-rows: 1
   :widths: 24 40 36

   * - BINS
     - Input stage of 034495e
     - Release 1.5
   * - 64
     - fails, 12 errors: every checkpoint writes its late line twice ("bin 48
       line 0 at 0f00030000 written twice in one segment")
     - passes (1.2 s)
   * - 128
     - fails, 12 errors ("bin 112 line 0 at 0f00070000 written twice in one
       segment")
     - passes (``make sim-bins``, 6 of 6 runs)

The other eleven runs of the bench pass on the old input stage too, because
none of their preemptions has a transfer after the request. The first version
of the test raised the request with a nonblocking assignment just after an
edge. The Verilator build that the sign-off command uses sampled it at that
same edge, so the held primitive was refused at E1 + 1, and the run failed
with six errors in the bench of ``make signoff`` on a clean checkout of
6aef2a9, which was then stopped. The request now rises at the falling edge,
which both simulators sample at the next rising edge.

The layout
----------

The flow runs from synthesis to GDS on the mended RTL at eight threads.
Synthesis gives 95,538 cells (95,514 for release 1.4), the floorplan stage
sizes the same core and die (249.696 x 157.68 um, 39,372 um2, 61.3% at the
start), and every build of the release commit gives the same
``6_final.def`` (MD5 f4059537c04acc29e968c21f3c6b2837).

The first build stopped in the skew delay stage, ``5_6_shift_skew``, on the
stage's own check that no existing cell moves: inserting the delay cells had
pushed a neighbouring ``AO332x1`` one site aside, off its routed pins. The
stage now puts such cells back before legalization, which then moves the new
cell instead. The stage then passed, but the routed scan path was 24,524 um
of 816,871 um, 3.002% against the limit of 3%. The chains were shorter than
those of release 1.4 (20,811 um against 21,315 um), and the codec's nets
longer (3,714 um against 3,272 um), mostly in the repair buffers on its
outputs. Legalization had left the 90 delay cells over the free sites near
the codec in no order, and the delay chain is part of the scan path. The
cells are alike, so the stage now gives them the same sites again in the
order of a short path from the chain tail to the codec (nearest site first,
then 2-opt), which took the chain from 139 um to 105 um between cell origins
and the routed scan path to 24,493 um of 816,841 um, 2.998%.

.. list-table:: Release 1.4 and release 1.5
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (0daf2c3)
     - Release 1.5
   * - Setup WNS at SS, flow's own timing
     - +4.9 ps
     - +9.8 ps
   * - Hold WNS at FF, flow's own timing
     - +10.8 ps
     - +11.1 ps
   * - Standard cells, placed and routed
     - 111,454
     - 110,284
   * - SLVT share
     - 9.7%
     - 9.8%
   * - Delay cells in ``5_6_shift_skew``
     - 87
     - 90
   * - Scan path, routed (limit 3%)
     - 2.99% (24,587 of 821,066 um)
     - 2.998% (24,493 of 816,841 um)
   * - Scan path at placement (screen)
     - 3.36%
     - 3.29%

Sign-off
--------

``make signoff`` on a clean checkout of 928e82e, one whole run at a time at
four jobs, with the own checks beside it:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 3161 s
   PASS  slack        111 of 111 items passed, 4552 s
   PASS  gatesim      24 of 24 items passed, 5917 s
   PASS  mutants      2 of 2 items passed, 6700 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS vsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +9.0 ps at SS (``axi_rvalid`` to ``u_ckpt.r_data[106]``, the
at-speed modes), and the least hold-type slack is +7.2 ps, the removal from
``ring_rst_n`` at the ring's reset synchronizer in the shift modes at FF. The
bench figures equal those of release 1.4 (0.9884 primitives per cycle on the
workload, latency 5 cycles, a W beat on 0.9993 of the cycles with whole
lines), and so do coverage (100% of 1,601 lines and 814 branches) and the
mutants (29 of 30, the survivor in ``flush_age`` as before, and 20 of 20 in
control). Power is 193.0 mW at the workload, of it 31.6 mW in the cells. The
static drop is VDD 1.94% and VSS 1.68% at sign-off, and ``make ir-workload``
on its power table gives VDD 2.00% and VSS 1.90% aligned and VDD 2.29% and
VSS 2.58% with the bump grid shifted 25 um. ``runs/signoff.csv`` takes this
run's figures.

The release run (``--release``) on the same build then passed 29 checks, the
record check among them, with every figure within its margin of
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        111 of 111 items passed, 4781 s
   PASS  gatesim      24 of 24 items passed, 5002 s
   PASS  mutants      2 of 2 items passed, 6176 s
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF PASS vsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` ended with these status lines::

   STATUS sign-off command, vsc: SIGNOFF PASS vsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   STATUS sign-off command, release: SIGNOFF PASS vsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   STATUS requirement targets: all met (scan-wirelength-final ir-workload)
   STATUS own checks that miss: MISS (listed) scan-wirelength, MISS (listed) ir-shifted

Release 1.5 is therefore signed off on this layout.

.. list-table:: build/signoff/schedule.tsv
   :header-rows: 1
   :widths: 20 16 16 24 24

   * - Run
     - Status
     - Wall time
     - Peak of its process tree
     - Peak of the machine
   * - ``vsc --record``
     - 0
     - 7,618 s
     - 22.7 GB
     - 29.5 GB
   * - checks on its reports
     - 0
     - 148 s
     - 12.4 GB
     - 13.3 GB
   * - ``vsc --release``
     - 0
     - 7,695 s
     - 22.8 GB
     - 32.2 GB
   * - own checks
     - 0
     - 3,186 s
     - 5.2 GB
     - 29.6 GB

The machine's peaks include the skewed shift runs and CI on a clean
checkout of 928e82e, which ran beside the first run, and CI on a clean
checkout of 695998d, which ran beside the release run.

Own checks
----------

The own checks of ``make signoff`` passed 23, and the two listed screens
missed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result (928e82e)
   * - ``scan-wirelength-final``
     - 2.998% of 816,841 um routed (24,493 um, limit 3%)
   * - ``scan-wirelength`` (screen, listed)
     - 3.29% of the placement estimate
   * - ``ir-shifted`` (screen, listed)
     - VDD 3.24%, VSS 3.99% at the CI's estimated power (158.8 mW of cells)
   * - ``ir``
     - VDD 2.11%, VSS 2.06% at the CI's estimated power, bumps aligned
   * - ``shift-skew``, ``shift-skew-stage``
     - 32 of 32, least margin 43.8 ps over the 1 ns target; 90 delay cells,
       91 nets routed again
   * - ``clock-report-final``
     - ``core_clk`` spread 26.0 ps at SS and 16.5 ps at FF, insertion
       264.0 ps at SS; ``ring_clk`` and ``tck`` spread at most 27.6 ps
   * - ``scan-shift``, ``scan-timing``, ``capture-timing``
     - 77, 156 and 51 passed, no failure
   * - ``mbist-netlist``, ``mbist-timing``, ``mbist-status-timing``
     - 12, 52 and 14 passed
   * - ``scan-enable-delay``
     - ``scan_en`` reaches every SE pin within 1.49 ns at SS through 1,217
       buffers and inverters, up to 16 in series
   * - ``ir-workload``, ``check-view-references``
     - pass, worst reference difference 2.12 ps
   * - ``mbist-status-race``, ``shift-cut-trace``, ``four-state``,
       ``reset-timing``, ``equiv``, ``check-views``, ``check-route``,
       ``check-chain-table``, ``modes-final``, ``shift-crossings``,
       ``worst-paths``
     - pass

``make check-views`` reads the views' worst ``func`` setup slack at SS as
+9.19 ps and the worst shift-mode hold at FF as +6.75 ps.

Skewed shift
------------

The whole set of skewed shift runs ran on a clean checkout of 6aef2a9, whose
layout is that of 928e82e (later commits change the bench and documents), at
four runs at a time:

.. code-block:: text

   FAIL ss_core_clk_early compressed scan_out[3]  chains 24 to 31  602 bits, 143 errors
   FAIL ss_ring_clk_late compressed scan_out[3]  chains 24 to 31  602 bits, 143 errors
   FAIL ss_tck_early compressed scan_out[3]  chains 24 to 31  602 bits, 143 errors
   scan-timing-skew: 4891 s, SDF delays, 10 ns shift clock, clock pins 1000 ps apart, 4 runs at a time
   933 passed, 3 failed

The three runs are those in which ``ring_clk`` reaches its pin 1 ns after
the tester clock at SS. Every chain tail and bypass output matched, and no
timing violation was reported. The bench strobes ``scan_out`` 4.5 ns after
the tester's rising edge. A timing report of the tail of chain 31 to
``scan_out[3]`` in ``shift_comp`` at SS, run by hand on both layouts, gives
its arrival as 3.80 ns after the edge here and 3.51 ns on release 1.4:

.. list-table:: Tail of chain 31 to ``scan_out[3]``, compressed shift, SS
   :header-rows: 1
   :widths: 40 30 30

   * - Part of the path
     - Release 1.4 (0daf2c3)
     - Release 1.5
   * - Clock pin to the delay chain's input
     - 416 ps (the tail and a repair buffer)
     - 381 ps (the tail)
   * - Delay chain
     - 87 cells, 2,548 ps
     - 90 cells, 2,592 ps
   * - Compactor and bypass multiplexer to the pin
     - 546 ps, with one pair of repair inverters (83 ps)
     - 825 ps, with three pairs of repair inverters (430 ps)
   * - Arrival at ``scan_out[3]``
     - 3,510 ps
     - 3,798 ps

The three inverter pairs on the compactor's nets of this layout are first
in the database of the timing-driven global placement (``3_1_global``) and
stay to the end. With ``ring_clk`` 1 ns late the data reach the pin at about
4.8 ns, after the bench's strobe. In a copy of the bench that strobes at 4.9 ns, still
before ``scan_in`` changes at 5 ns, the run with ``ring_clk`` late at SS
passed 78 of 78 (1,452 s). A strobe at 6 ns, where the documented tester
strobes, cannot be tried in that bench, whose loop drives ``scan_in`` on the
falling edge after its strobe; a copy with the strobe at 6 ns shifted only
on every other cycle and was stopped. The timing check of the shift modes,
which takes the documented strobe, allows 2,405 ps of skew on this path
(``make shift-skew``). The miss is listed in ``signoff/pending``, and the
layout was not changed for it. CI on a clean checkout of 928e82e ran the
sample run (``ring_clk`` early at FF), which passed 78 of 78 in 1,438 s, and
passed 23 steps with the two listed misses in 4,714 s.

Not checked or open
-------------------

* The two early screens still miss and stay listed: the scan path estimated
  at placement (3.29%) and the static drop with the grid shifted at the CI's
  estimated power (VDD 3.24%, VSS 3.99%).
* The skewed shift simulation misses at SS with ``ring_clk`` late, as above.
  The routed scan path meets its limit by 0.002 points of the total.
* The bench's other preemption tasks raise ``preempt_req`` just after an
  edge, which the two simulators sample one edge apart, and the record
  check skips its comparison with the model without an error when the count
  of primitives taken matches none of the model's checkpoints.
