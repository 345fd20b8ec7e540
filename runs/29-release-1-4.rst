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

The flow ran from synthesis to GDS on the new RTL in about 13 minutes at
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
* ``goals``: the die outline of 37,250 um2 is a limit of the specification.
  The floorplan stage now sizes the core for 62% but never past the outline,
  so release 1.4 keeps the core of 238.464 x 149.04 um and starts at 65.0%.

In the kept outline the flow's own timing improved, but the legalization
around the clock tree and its hold buffers moves the flops after the chains
were ordered on the placement, and the scan path grew past its limit.

.. list-table:: The three floorplans
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 62%, die 39,372 um2 (6559efc)
     - 65%, kept outline (ace810c, released)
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
   * - Sign-off goal ``die_area_um2`` (at most 37,250)
     - 39,372, failed
     - 37,233
     - 37,233

In the sign-off run of the released layout (``make signoff`` on a clean
checkout of ace810c) the slack check passed 111 of 111 items, with setup at
+5.9 ps (``axi_rdata[86]`` to ``u_ckpt.r_data[86]``, the at-speed modes at
SS) and hold at +0.2 ps (``ring_rst_n`` to the first stage of the ring's
reset synchronizer, the shift modes at FF). Both margins are thin.

Ordering the chains once more at the end of the tree stage (the stitch
script's reorder on the legal places, then hold repair and legalization)
rewired 11,635 links and took 2,093 hold buffers off them, but the hold repair
after it and the last legalization gave part of it back, and 3.55% still
misses. That run was not taken into the release, because a new whole sign-off
run would not have finished in the time left. The scan path stays in
``signoff/pending`` as ``scan-wirelength-final`` with its figure and cause,
and the block is not signed off at 1.4.

Own checks
----------

``make signoff`` on a clean checkout of ace810c ran the project's own checks
beside the sign-off run: 22 passed, the scan path missed, and the two listed
screens missed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result on the released layout (ace810c)
   * - ``scan-wirelength-final``
     - missed: 4.62% of 824,985 um routed (limit 3%), listed
   * - ``scan-wirelength`` (screen, listed)
     - 3.40% of the placement estimate
   * - ``ir-shifted`` (screen, listed)
     - VDD 3.36%, VSS 4.40% at the CI's estimated power (163.3 mW of cells)
   * - ``ir``
     - VDD 2.54%, VSS 2.43% at the CI's estimated power, bumps aligned
   * - ``shift-skew``, ``shift-skew-stage``
     - 32 of 32, least margin 1,051 ps; 85 delay cells, 86 nets routed again
   * - ``clock-report-final``
     - ``core_clk`` spread 31.5 ps at SS and 19.4 ps at FF, insertion
       262.4 ps at SS; ``ring_clk`` and ``tck`` spread at most 27.6 ps
   * - ``scan-shift``, ``scan-timing``, ``capture-timing``
     - 77, 156 and 51 passed, no failure
   * - ``mbist-netlist``, ``mbist-timing``, ``mbist-status-timing``
     - 12, 52 and 14 passed
   * - ``scan-enable-delay``
     - ``scan_en`` reaches every SE pin within 1.52 ns at SS through 1,280
       buffers and inverters, up to 17 in series
   * - ``mbist-status-race``, ``shift-cut-trace``, ``four-state``,
       ``reset-timing``, ``equiv``, ``check-views``, ``check-route``,
       ``check-chain-table``, ``modes-final``, ``shift-crossings``
     - pass

Sign-off of the released layout
-------------------------------

``make signoff`` on a clean checkout of ace810c, one whole run at a time at
five jobs, with the own checks beside it:

.. code-block:: text

   PASS  slack        111 of 111 items passed, 3895 s
   PASS  gatesim      24 of 24 items passed, 5083 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS vsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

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
     - 7,347 s
     - 22.8 GB
     - 28.7 GB
   * - own checks
     - 2 (the scan path; the pending row came after ace810c)
     - 3,259 s
     - 5.1 GB
     - 29.5 GB

The static drop at the workload's power is VDD 2.07% and VSS 1.89% at the
aligned bumps (sign-off ``ir``), and VDD 2.22% and VSS 2.95% with the bump
grid shifted 25 um (``make ir-workload``). The sign-off power is 192.8 mW.
``runs/signoff.csv`` takes this run's figures. The release run with
``--release`` did not run to its end in this round.

Not checked or open
-------------------

* The routed scan path misses its target, as above, so the block is not
  signed off at 1.4.
* The whole set of 12 skewed shift runs was not run on this layout. CI runs
  one (78 of 78 passed at ace810c).
* Setup (+5.9 ps) and hold (+0.2 ps) margins at sign-off are thin.
