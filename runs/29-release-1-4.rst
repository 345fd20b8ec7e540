Release 1.4
===========

Release 1.4 mends three faults of the RTL and is laid out again from it. The
RTL of ``rtl/`` now holds the MBIST status patch that releases 1.2 and 1.3 put
into the routed database by ECO, and the delay chain that release 1.3 added for
the skew between the clock pins in shift is a stage of the flow
(``5_6_shift_skew``). ``make`` builds one layout, ``build/flow/6_final.*``, with
its views in ``build/views``, and one sign-off configuration,
``signoff/vsc.toml``, judges it. The ECO stages of releases 1.2 and 1.3 stay
in ``eco/`` and run at commit 0cf41a2.

The faults
----------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause
     - Mend
   * - More than 255 write bursts outstanding: the record, ``preempt_ack`` and
       ``pass_done`` stop waiting for responses
     - The count of outstanding bursts in ``vsc_arbiter`` was 8 bits. At 256
       it read 0, and ``responses_done`` rose with 256 bursts unanswered.
     - A burst is counted from the cycle its address enters the AW output
       buffer until its response is registered, and no further address
       enters while the count is 255. The interface and integration notes
       state the limit.
   * - START or RESUME and an MBIST start that reach the core one cycle apart
       are both accepted
     - ``pass_busy``, which blocks an MBIST start, was registered one cycle
       after the core left IDLE for a pass, a resume or a preemption, and it
       also stayed set one cycle after the return to IDLE.
     - ``pass_busy`` is set on the edge that leaves IDLE and cleared on the
       edges that return to it. An assertion holds it equal to ``pass_open``
       or ``preempt_active`` in every cycle.
   * - The W channel carries a beat on only 0.80 of the cycles with whole lines
     - Two engines each gave half a beat per cycle, so line changes, the
       three cycles from read to landing and the picks waiting in the
       pipeline each left a gap. With both lines of every bin full, each bank
       offered its lowest slot first, so the older lines of high slots waited
       while the low slots' newer lines went out, and at times no bank had a
       whole line to offer.
     - Three engines, each holding up to two lines with a 12-row buffer, and
       each bank offering its lines round its slots from the one after the
       last line taken.

Each fault first got a testbench run that fails on the RTL of commit 08ea0b1
(the frozen RTL with the MBIST status patch), written from the interface
notes: ``test=outstanding``, ``test=mbist_command_race`` and
``test=w_occupancy``. The bench of c1be859 is that RTL with these runs.

.. list-table:: The new runs before and after the mends
   :header-rows: 1
   :widths: 22 42 36

   * - Run
     - RTL of 08ea0b1 (bench of c1be859)
     - Release 1.4
   * - ``outstanding``
     - fails: the design's assertion ``outstanding_overflow``, and with
       assertions off "checkpoint record AW offered with 512 of 512 earlier
       bursts unanswered" and "preempt_ack with 0 of 13 record bursts
       answered and 508 bursts unanswered"
     - passes, 255 bursts outstanding at most
   * - ``mbist_command_race``
     - fails: with the COMMAND sampled one core edge before the start,
       10 of 10 trials each for START and RESUME accept both ("START -1.200
       ns from U (1 core edges): both accepted"), and a pass takes
       primitives while MBIST runs
     - passes, 51 trials each for START and RESUME
   * - ``w_occupancy``, whole lines (W beats per cycle)
     - 0.8180, fails against 0.94
     - 0.9993
   * - ``w_occupancy``, rows 0 to 2 at 120 bits per primitive (primitives
       per cycle)
     - 0.9563, fails against 0.99
     - 1.0000
   * - ``w_occupancy``, meshes at 118 bits per primitive (primitives per
       cycle)
     - 0.8872, fails against 0.9
     - 0.9870

The release figures are those of the sign-off bench in ``make signoff`` on a
clean checkout of 6559efc. At 128 bins (``make sim-bins``) the three
``w_occupancy`` figures were 0.8359, 0.9563 and 0.8308 before and 0.9997,
1.0000 and 0.9356 after, and the other two runs failed and passed the same
way.

On the whole-line input, with a stimulus of its own outside the bench, three
engines of 12 rows with the banks' lowest slot first gave a beat on 0.891 of
the cycles. With the banks' order round the slots, two engines gave 0.889,
three engines of 8 rows 0.92, and three of 10 to 16 rows 0.98, so the release
has three engines of 12 rows and the new order. The alternating run ``test=alternating``
then failed its upper check of 1.01 times the W bound, 0.5224 against 0.4914,
because its window ended at the last acceptance while the banks' two lines
per bin let the input run up to about 250 primitives ahead of the W channel.
It now measures up to the last W beat of the pass, 0.4375, with the same
factors (design review, row F1).

The layout
----------

The flow runs from synthesis to GDS on the new RTL in 6 to 13 minutes at
eight threads. The skew delay stage finds the tail path from the ring's
chain tail into ``scan_out[3]`` by query. The tail's net also feeds a
functional inverter towards its port, so the delay goes before the codec's
two pins alone and the functional load stays where it was.

The first layout sized the core for 62%, as the floorplan stage always had.
The mends add about 1,500 registers, so the die grew to 249.696 x 157.68 um
(39,372 um2). Its whole sign-off run (``make signoff`` on a clean checkout
of 6559efc) failed two checks and passed every other::

   FAIL  gatesim      23 of 24 items passed, 6266 s
           fail final/test=ring_tap: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 11463.453 ns:
           compressed shift with scan_in 0001: scan_out 0000 after 600 cycles, then 1010
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 39372 (at most 37250)
   SIGNOFF FAIL vsc (not signed off): 25 passed; failed: gatesim, goals; ...

* ``gatesim``: the bench's scan port check waits for chains of at most 600
  flops, and that layout has chains of up to 601. The bound is now 700, which
  covers 32 chains balanced within 4 flops up to 22,307 scan flops. The run
  of the bench on that routed netlist with the old bound fails as above, and
  with the new one passes from all four start states.
* ``goals``: the locked limits then held the die to 37,250 um2, the outline
  of the frozen RTL of releases 1.0 to 1.3.

The floorplan stage was then made to size the core for 62% but never past
the outline, so the second layout (ace810c) kept the core of 238.464 x
149.04 um and started at 65.0%. Its whole sign-off run passed, but the
routed scan path missed its target with 4.62%: at 65% the legalization
around the clock tree and its hold buffers moved the flops after the chains
were ordered on the placement. Ordering the chains once more at the end of
the tree stage (the stitch script's reorder on the legal places, then hold
repair and legalization) rewired 11,635 links and took 2,093 hold buffers off
them, but the hold repair after it and the last legalization gave part of it
back, and 3.55% still missed. That run was not taken further.

The locked limits now allow a die of 39,400 um2, the 62% outline of the
release 1.4 RTL from its synthesis. The floorplan stage keeps its cap, set to
the new outline, and sizes the core for 62% again. The release is built at
commit 0daf2c3, and its layout is that of 6559efc: the flow gave the same
``6_final.def`` (MD5 f7715839be8a95ae0ee9b9ccfb3a940a) on four clean builds
of the new floorplan settings (at 17991cb and three at 0daf2c3) as on the
build of 6559efc.

.. list-table:: The three floorplans
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 62%, die 39,372 um2 (6559efc; released at 0daf2c3)
     - 65%, die 37,233 um2 (ace810c)
     - 65%, chains ordered again after the tree (not kept)
   * - Setup WNS at SS, flow's own timing
     - +4.9 ps
     - +13.2 ps
     - +13.1 ps
   * - Hold WNS at FF, flow's own timing
     - +10.8 ps
     - +12.7 ps
     - +11.8 ps
   * - Standard cells, placed and routed
     - 111,454
     - 110,539
     -
   * - Chain links at placement, after the tree
     - 20,850 um, 21,315 um routed
     - 20,453 um, 35,367 um
     - 20,453 um, 26,469 um
   * - Scan path, routed (limit 3%)
     - 2.99%
     - 4.62%
     - 3.55%
   * - Sign-off setup and hold
     - +1.6 ps, +8.7 ps
     - +5.9 ps, +0.2 ps
     -

Sign-off of the released layout
-------------------------------

``make signoff`` on a clean checkout of 0daf2c3, one whole run at a time at
four jobs, with the own checks beside it:

.. code-block:: text

   PASS  slack        111 of 111 items passed, 3958 s
   PASS  gatesim      24 of 24 items passed, 5198 s
   PASS  mutants      2 of 2 items passed, 6348 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS vsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goal ``die_area_um2`` reads 39,372 against at most 39,400. Setup is
+1.6 ps at SS (``axi_rdata[84]`` to ``u_ckpt.r_data[84]``, the at-speed
modes), and the least hold-type slack is +8.7 ps, the removal from
``ring_rst_n`` at the ring's reset synchronizer in the shift modes at FF.
Every layout, timing, power and bench figure of the run equals that of the
run of 6559efc on the same layout. Only the mutant score differs (29 of 30 against 28 of 30), which the bench's case
``flush_order`` raised. The static drop at the workload's power (193.2 mW) is
VDD 2.19% and VSS 1.87% at the aligned bumps (sign-off ``ir``), and with
``make ir-workload`` on its power table VDD 2.06% and VSS 2.11% aligned and
VDD 2.28% and VSS 2.78% with the bump grid shifted 25 um. ``runs/signoff.csv``
takes this run's figures.

The release run (``--release``) on the same build then passed 29 checks, the
record check among them, with every figure within its margin of
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        111 of 111 items passed, 5349 s
   PASS  gatesim      24 of 24 items passed, 6837 s
   PASS  mutants      2 of 2 items passed, 7604 s
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF PASS vsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` ended with exit 0 and these status lines::

   STATUS sign-off command, vsc: SIGNOFF PASS vsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   STATUS sign-off command, release: SIGNOFF PASS vsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   STATUS requirement targets: all met (scan-wirelength-final ir-workload)
   STATUS own checks that miss: MISS (listed) scan-wirelength, MISS (listed) ir-shifted

Release 1.4 is therefore signed off on this layout.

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
     - 7,396 s
     - 24.3 GB
     - 35.4 GB
   * - checks on its reports
     - 0
     - 201 s
     - 12.0 GB
     - 12.8 GB
   * - ``vsc --release``
     - 0
     - 9,272 s
     - 23.0 GB
     - 23.7 GB
   * - own checks
     - 0
     - 2,682 s
     - 5.2 GB
     - 35.3 GB

The machine's peaks of the first two runs include a CI run and the skewed
shift runs, which ran beside the first two hours of ``make signoff``.

Own checks
----------

The own checks of ``make signoff`` on a clean checkout of 0daf2c3 passed 23,
and the two listed screens missed. Their figures equal those of the run of
6559efc.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result on the released layout (0daf2c3)
   * - ``scan-wirelength-final``
     - 2.99% of 821,066 um routed (24,587 um, limit 3%)
   * - ``scan-wirelength`` (screen, listed)
     - 3.36% of the placement estimate
   * - ``ir-shifted`` (screen, listed)
     - VDD 3.36%, VSS 4.06% at the CI's estimated power (164.9 mW of cells)
   * - ``ir``
     - VDD 2.43%, VSS 2.30% at the CI's estimated power, bumps aligned
   * - ``shift-skew``, ``shift-skew-stage``
     - 32 of 32, least margin 56.7 ps over the 1 ns target; 87 delay cells,
       88 nets routed again
   * - ``clock-report-final``
     - ``core_clk`` spread 32.5 ps at SS and 28.2 ps at FF, insertion
       265.6 ps at SS; ``ring_clk`` and ``tck`` spread at most 27.2 ps
   * - ``scan-shift``, ``scan-timing``, ``capture-timing``
     - 77, 156 and 51 passed, no failure
   * - ``mbist-netlist``, ``mbist-timing``, ``mbist-status-timing``
     - 12, 52 and 14 passed; no timing violation in the runs that release
       the resets on the ``tck`` edge
   * - ``scan-enable-delay``
     - ``scan_en`` reaches every SE pin within 2.16 ns at SS through 1,255
       buffers and inverters, up to 24 in series
   * - ``ir-workload``, ``check-view-references``
     - pass, worst reference difference 1.98 ps
   * - ``mbist-status-race``, ``shift-cut-trace``, ``four-state``,
       ``reset-timing``, ``equiv``, ``check-views``, ``check-route``,
       ``check-chain-table``, ``modes-final``, ``shift-crossings``,
       ``worst-paths``
     - pass

``make check-views`` reads the views' worst ``func`` setup slack at SS as
-1.45 ps (``axi_rvalid`` to ``u_ckpt.r_data[61]``), where sign-off reads
+1.6 ps on the same inputs. It reports the figure and does not judge it. A
top that times the block from its views would see that miss.

Skewed shift
------------

The whole set of skewed shift runs ran on a clean checkout of 0daf2c3,
outside ``make signoff``, at four runs at a time:

.. code-block:: text

   PASS ff_ring_clk_early timing checks from 0 ps  0 violations (0 scan D from another clock, 0 TAP flop D, 0 unexplained; ...)
   scan-timing-skew: 4385 s, SDF delays, 10 ns shift clock, clock pins 1000 ps apart, 4 runs at a time
   936 passed, 0 failed

Each of the 12 runs passed its 78 checks with no timing violation. CI on a
clean checkout of 0daf2c3 ran the sample run (``ring_clk`` early at FF),
which passed 78 of 78 in 1,333 s, and passed 23 steps with the two listed
misses in 4,312 s.

Not checked or open
-------------------

* The two early screens still miss and stay listed: the scan path estimated
  at placement (3.36%) and the static drop with the grid shifted at the CI's
  estimated power (VDD 3.36%, VSS 4.06%).
* Setup at sign-off is +1.6 ps at SS, and the views read -1.45 ps on the same
  inputs (see Own checks). No layout was made to widen the margin.
* ``make mbist-cycles`` does not run in ``make signoff``. Its figures in
  *Alkmaar-VSC test access* are from commit 6559efc, whose RTL and MBIST
  benches are those of this release.
