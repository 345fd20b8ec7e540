=============
Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults they could show. Findings R1 to R23 come from the plan review, and
S1 to S4 from a second reading of the plan. E1 to E3 review the MBIST status
ECO of release 1.2, and F1 to F3 the mends of release 1.4 (the count of
outstanding write bursts, three read engines with lines offered round each
bank's slots, and the MBIST start refused from the cycle that accepts a command
or a preemption). Each row gives the failing case,
the change made to the plan or the reason for none, and the run that covers it.
Testbench runs are named by their ``+test`` argument and flow runs by their
make target. The specification and *Alkmaar-VSC interface* carry every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Primitives alternating between the whole window and nothing make 512 bits
       per primitive at 128 bins, and the 128-bit W channel then limits the
       block to about 0.25 primitives per cycle.
     - serious
     - Both throughput bounds are stated (one word per cycle per bank, four per
       cycle for the block), the sustained workload is defined from the
       reference model, and the 0.9 target holds below about 134 bits per
       primitive.
     - ``test=workload``, ``test=alternating``
   * - R2
     - A sync primitive that flips coverage in a bin with 20 bits in its partial
       word completes two words in one cycle, 16 in a bank.
     - serious
     - Packers write up to two words a cycle into a two-word queue. A sync is
       issued only into empty queues with the pipeline settled, and the input
       waits after it. Queue and stop margin are derived in the specification
       and carry overflow assertions.
     - ``test=sync_burst``
   * - R3
     - At a sync, words still in the bank were not counted, so the sync record
       offset pointed four words early.
     - serious
     - The pad word carries a sync mark, and the arbiter stores live offset plus
       the bank's unissued count in one step that no line issue can split.
     - ``test=sync_spacing``, snapshot write assertion, *Protocol model*
   * - R4
     - A sync at primitive 1,024 and end of pass one cycle later overwrite the
       one snapshot table before it is read.
     - serious
     - A sync or end-of-pass primitive is held until the previous record is
       read out. The final record comes from the live table, and a checkpoint
       finishes any open record first.
     - ``test=sync_spacing``, *Protocol model*
   * - R5
     - After a resume, the first full line of a bin rewrote words already in
       memory from bank rows that another pass or MBIST had overwritten.
     - serious
     - Exact word offsets, write strobes for the words not yet in memory, and a
       first line after resume with strobes from the live offset mod 16.
     - ``test=checkpoint``, *Protocol model*
   * - R6
     - Between a checkpoint and a resume the input either stayed closed or let
       another context extend the saved runs.
     - serious
     - When ``preempt_req`` falls the block is idle with no pass open, and
       opens only on START or RESUME. RESUME is accepted only with no pass
       open.
     - ``test=checkpoint``
   * - R7
     - At a core reset alone the synchronous reset left ``axi_wvalid`` and
       ``prim_ready`` high for a cycle, and stale write responses could follow.
     - serious
     - Every handshake output is gated by its raw reset port. ``core_rst_n`` is
       the AXI interface reset and the L2 port resets with it.
     - ``test=core_reset``, the testbench on the netlists in ``make signoff``
   * - R8
     - A core reset alone cleared the core side of the command toggle and
       replayed the last command. A ring reset alone handed reset values to a
       running pass.
     - serious
     - Both ends of each handshake restart together. A command in flight is
       dropped and reported, and configuration is taken only with START or
       RESUME.
     - ``test=ring_reset``, ``test=core_reset``
   * - R9
     - Four stacked bank SRAMs (134.4 um) do not fit a core of 129 to 147 um.
     - serious
     - Two rows of eight bank SRAMs in an 8 by 2 grid.
     - ``make check-floorplan`` in CI, ``make signoff``
   * - R10
     - ``tap_tdo`` launched on the falling edge cannot meet a 10 ns output delay
       against the next rising edge.
     - serious
     - The budget is read as TCK falling to TDO valid within 10 ns, set against
       the falling edge with its reason. It stays an open question for the
       requirements' owner.
     - ``make signoff`` (slack on ``tap_*`` in ``func``, ``capture`` and ``mbist``)
   * - R11
     - With ``axi_wready`` reaching only a flop, the master repeats a beat or
       halves the W channel.
     - serious
     - Each outgoing channel has a two-entry output buffer in which ready drives
       only the select flop and two full flags.
     - ``test=axi``, ``make signoff`` (timing from ``axi_*ready``)
   * - R12
     - 128 bins come to 75,000 to 90,000 cells for the bins alone, and the first
       bank mapping left banks unequal at 80, 96 and 112 bins.
     - serious
     - ``BINS`` is set from trial synthesis. The bank mapping now gives every
       bank exactly ``BINS/16`` bins.
     - run record *Trial synthesis and the choice of BINS*, ``make signoff`` size check
   * - R13
     - An estimated 45 to 65 mW on about 0.035 mm2 gives 2.5 to 3.5% drop on a
       stock mesh, worse with the bump grid shifted.
     - serious
     - The block origin is fixed on the bump grid. M8 (2.0 um) and M9 (3.4 um)
       are as wide as the rules and the pad coverage allow, and each free M7
       band carries three strap pairs. The shifted VSS drop on the workload's
       power fell from 3.56% to 2.80% on the released layout (run records
       *Supply grid: 3.4 um M9 with the SRAM straps as before* and
       *Integrated layout, worst paths and the whole run from a clean
       checkout*).
     - ``make signoff-early``, ``make signoff`` (drop); ``make ir-workload``
       for both bump alignments on the workload's power, ``make ir-place``
       for the same on the placed design, ``make ir-shifted`` for the shifted
       grid on estimated power in CI
   * - R14
     - ``ring_clk`` and ``ring_rst_n`` had no pins.
     - minor
     - Added on the north edge.
     - ``make check-floorplan`` (pin sides) in CI
   * - R15
     - In ``capture`` a 4 ns output delay on ``scan_out`` against 740 ps fails.
     - minor
     - Scan budgets apply in the shift modes. The capture constraints carry a
       reasoned exception because the tester does not strobe ``scan_out``.
     - ``make signoff``
   * - R16
     - No ASAP7 scan flop has an asynchronous reset.
     - minor
     - Internal flops reset synchronously. Only the reset synchronizers and the
       TAP keep asynchronous-reset flops, off the chains.
     - run record *Trial synthesis and the choice of BINS*, the flow's scan stage
   * - R17
     - Stitching in placement order can end a chain on a synchronizer's first
       stage.
     - minor
     - Synchronizer stages stay consecutive in a chain.
     - ``make signoff`` (crossings after layout)
   * - R18
     - A request during a resume gathers half-restored state.
     - minor
     - The request is held until the resume has finished.
     - ``test=checkpoint``, *Protocol model*
   * - R19
     - A pass could start during MBIST, and a refused MBIST start gave no
       reason.
     - minor
     - ``prim_ready`` stays low and commands are refused during MBIST, and the
       TAP status has busy and refused bits.
     - ``test=mbist``
   * - R20
     - An IDCODE set at integration is impossible for one GDS used twice.
     - minor
     - Fixed at hardening to ``0x10A7C001``.
     - ``test=ring_tap``, also on the netlists in ``make signoff``
   * - R21
     - Classes 13 and 14 could be read as carrying payload, and the payload bit
       order was unstated.
     - minor
     - Both stated in *Alkmaar-VSC interface*, section Stream code.
     - ``make model-test``, ``make cases`` (decoder round trip)
   * - R22
     - Scan-path wirelength is estimated at about 24 mm, near 3% of the routed
       total.
     - minor
     - Measured at placement and after routing over the whole scan path, port
       to port. Three attempts at the chain order (run records *Scan-path
       measure and a tour heuristic for the chain order*, *Scan order on the
       final places*, *Chain numbers for the codec*) left it at 3.47% of the
       routed wirelength, because every link shares a net with the QN-only
       scan flop's logic fanout.
     - ``make scan-wirelength`` in CI, ``make scan-wirelength-final`` in
       ``make signoff`` (missed, listed in ``signoff/pending``)
   * - R23
     - Four scan inputs give eight odd XOR combinations, so four chains load
       identical bits.
     - minor
     - Kept as compatible groups and documented with the spreader and
       compactor matrices.
     - ``make scan-shift`` in CI, both shift modes
   * - S1
     - Primitives 500 and 501 wait in the skid buffer when ``preempt_req``
       rises, the record saves next index 500, and the tester, which has
       completed both transfers, sends 502 after the resume.
     - serious
     - On a request ``prim_ready`` falls, every primitive already transferred
       is issued before the drain, and the saved index follows the last one.
       The drain also waits for a primitive transferred on the second edge of
       the request, which the link still allows.
     - ``test=checkpoint`` and ``test=late_transfer``, *Protocol model*
   * - S2
     - A request that meets an accepted end of pass writes a checkpoint whose
       resume waits for a primitive that never comes. A request with no pass
       open could overwrite a valid record.
     - serious
     - After end of pass or with no pass open, the final record (if any) is
       finished, no checkpoint is written and nothing_to_resume is reported.
     - ``test=checkpoint``, *Protocol model*
   * - S3
     - A ring reset asserted asynchronously at the core end can clear the two
       flops of the toggle detector on different edges and invent a command.
     - serious
     - The foreign reset is synchronized for assertion and release, and a
       toggle passes two more synchronizer stages than the foreign reset, so
       the reset always arrives first.
     - ``test=ring_reset`` (ring reset at varied core clock phases). The
       order of reset and toggle rests on the synchronizer stage counts,
       which RTL simulation cannot show.
   * - S4
     - A core reset of two core cycles ends before the ring toggle can clear,
       and the core then replays the last command.
     - serious
     - Each end stays in reset until the other end reports, through a
       synchronizer, that it has cleared.
     - ``test=ring_reset`` (core reset of two core cycles)
   * - E1
     - MBIST_STATUS ECO with done captured from ``done_seen_before``, at the
       740 ps core clock and 20 ns TCK, U being the Update-DR edge of the
       start. (a) A core reset alone 5 ns after U + 95 or U + 96, the first two
       edges at which the TAP's synchronizer holds done, clears the fail bits
       before the TAP takes them at U + 97. The captures at U + 98, and after
       U + 96 also at U + 99, then read done with every fail bit 0 while macro 7
       failed. The frozen RTL does the same at U + 97 and U + 98. (b) At a 40 ns
       core clock, where six core periods exceed 140 ns, the capture at U + 12
       reads busy, done and the previous run's fail bit 7, which the read rules
       take as the new run's result. The frozen RTL reads done 0 there. (c)
       *Alkmaar-VSC interface*, section MBIST_STATUS timing, keeps done and the
       fail bits until the next accepted start, but a refused start clears them
       (refused only at U + 11 after a run with fail bit 7), and so does a core
       reset. After a core reset in mid-run the status stays 0, which the read
       rules take for a run that is ending.
     - serious
     - (a) The revised patch shows done, and the fail bits with it, only after
       done has been held in the TAP on four edges in a row, so the done sample
       taken one TCK after the edge that loaded the fail bits still read 1. D
       moves from U + 98 to U + 100. (b) A start sets a flop that hides done
       and the fail bits from U until busy or refused is held with done 0. A
       start given while busy is held in the TAP is dropped there, because a
       stale busy would otherwise end the hiding early when the start reaches
       the core just after done. (c) *Alkmaar-VSC interface*, section
       MBIST_STATUS timing, now says that a refused start and a core reset
       clear the result, and that status 0 that persists means no run. The
       patch adds three flops and one gate in ``vsc_tap``. Row E2 reviews
       the revised patch.
     - ``test=mbist_status_race`` in ``make mbist-status-race`` (fails on (a) at U + 98
       with the first patch, and checks the refused start of (c)), the same
       case with ``+period_ns=40 +runs=3 +runs_only=1`` for (b) (fails at
       U + 12 with the first patch), and with ``+period_ns=40 +late_only=1``
       for the late start (fails with the patch of (a) and (b) alone)
   * - E2
     - Revised MBIST status ECO of commit 24fb4d3, worked through the RTL and
       the bench at a 20 ns TCK, U as in E1. (1) Captures in each TCK around
       done show busy, then three captures of busy 0 and done 0, then done with
       the run's fail bits from U + 100. The fail bits are taken one TCK after
       done is first held, and done is shown only if the done sample one TCK
       later still reads 1, so they cannot be a core reset's. (2) After a
       start, at 740 ps, 40 ns and 100 ns, no capture shows the earlier result.
       (3) Starts at U + 92 to U + 96 are dropped while busy is held, and the
       one at U + 97 starts a new run. (4) Test-Logic-Reset through TMS leaves
       the handshake running, so busy is still held. TRST holds the handshake
       for 8 TCK after its release at 740 ps and 16 to 17 at 40 ns, and
       MBIST_STATUS reads 0 meanwhile, as it does with no run. At 40 ns with
       TRST at U + 2569 the read after the reset shows 000000, the start given
       after it (56 TCK after the release) is dropped because busy is held by
       then, and the capture that shows done has fail bits 10080, those of the
       run begun before the reset, while the bench moved the fault to macro 16
       with the start. A start 17 TCK after the release, in the first TCK out
       of hold, is sent while the busy synchronizer still reads 0 and is
       ignored by the running controller, with the same outcome. At 80 ns, a
       start 17 TCK after a TRST that follows the end of a run falls in the
       hold and is lost, and 41 TCK later a capture shows done with the
       previous run's fail bits and no busy before it. At 740 ps the read
       after TRST shows busy. (5) Core resets in mid-run and in each TCK from
       four before done to one after show done only with the run's own fail
       bits, and 0 after the restart. The interface text is inexact in two
       places. The rule that no capture after an accepted start shows the
       previous result fails after TRST, and after a refused start a further
       start finds refused held, so at a slow core clock the captures read
       refused 1 until the core answers, which a program takes for a refusal
       of the new start.
     - serious
     - The TAP needs two flops, cleared by the handshake hold, that shift in
       1 so that the status is known from the second edge after the hold, as
       the synchronizers are. Busy must be captured as 1 while the status is
       not known, and a start taken only when that busy is 0. A start after a
       read of busy 0 then always meets a known status, and a start during
       the hold or the refill is dropped like a start while busy. Waiting a
       stated number of TCK after TRST before the first read would mend the
       text only, and that number grows with the core period. The patch now
       does this with ``status_filling`` and ``status_known`` in ``vsc_tap``.
       Busy is captured as ``busy_seen`` or not ``status_known``, and the
       start is gated with that busy, so the ECO has five flops. At 40 ns
       the read after TRST in mid-run shows busy, the reads go on until the
       run has ended with its own fail bit 7, and the start after them ends
       with fail bit 16. *Alkmaar-VSC interface*, section MBIST_STATUS
       timing, says that MBIST_STATUS reads busy 1 while the handshake is
       held after either reset and on two edges after it, that refused from
       the start before stays until the core answers, and that a program
       reads until busy is 0 after a reset. *Alkmaar-VSC test access* lets
       power-up step 2 read for busy 0 instead of waiting.
     - ``make mbist-status-race``: ``test=mbist_status_race`` with ``+trst_only=1``
       at 740 ps, with ``+period_ns=40`` and with ``+period_ns=40
       +trst_end=1`` pass. With the patch of 24fb4d3 the 40 ns mid-run case
       fails on the first read after TRST (status 000000, busy expected)
       and at the end (status 100802 where 10000 was expected). The TRST
       captures after the last run of the 40 ns ``+runs_only=1`` case read
       busy up to 18 TCK after the release. The start in the first TCK out
       of hold and the 80 ns case were run on a copy of the bench with
       probes, which is not kept, and were not run again.
   * - E3
     - MBIST status ECO of commit 0f84990, worked through the RTL and the
       bench at a 20 ns TCK and at the 740 ps and 40 ns core clocks, U as in
       E1 and R the TCK edge after which a reset comes (a core reset 5 ns
       after it, TRST from 3.3 ns to 16.4 ns after it). (1) Done is shown at
       U + 100 at 740 ps and at U + 5139 at 40 ns, with the run's own fail
       bit, each time after three captures of busy 0 and done 0 (at 40 ns the
       bench's window holds two of them, and probes showed the third).
       (2) Every capture from U + 11, the earliest after the instruction
       change, reads busy only, or 0 before the core's answer, which reaches
       the TAP at U + 10 or U + 11 at 40 ns. (3) The first two edges after the hold are
       R + 6 and R + 7 after a core reset at 740 ps, R + 20 and R + 21 at
       40 ns, and R + 18 and R + 19 after TRST at 40 ns. Captures there read
       busy, starts there are dropped, and a start on the next edge is taken.
       Its run ends with its own result, except after the 40 ns core reset,
       where the bench stops it with another. After TRST at 740 ps the first
       two edges are R + 9 and R + 10, before MBIST_START can be loaded
       again, so there the rule matters only at a slow core clock. (4) Starts while busy, at U + 11
       and in the last TCK of a run, are dropped and the run ends with its
       own result. (5) A second start with a pass open reads refused only,
       and a start after the pass has closed reads busy from U + 11. At a
       100 ns core clock its capture at U + 11 reads 000004, the refusal
       before, as the read rules allow. (6) After TRST in mid-run the first
       read shows busy and the run ends with its own result, and after a core
       reset in mid-run MBIST_STATUS reads 0 once the handshake has restarted,
       at both clocks. Three faults remain, all minor. (a) After a core reset alone the capture at R + 3, the first
       TCK of the hold at 740 ps, reads 000000 between the run's busy and the
       hold's, because ``status_known`` clears one edge after the hold while
       ``busy_seen`` has already fallen. *Alkmaar-VSC interface* says busy
       reads 1 while the handshake is held. (b) TRST within about three core
       periods of U drops the start, as the reset table allows, and the
       reads after the hold then show the previous run's result with no busy
       before it: at 40 ns with TRST at U + 2, done with fail bit 7 where
       the start had moved the fault to macro 16. With TRST at U + 8 the
       start is taken. (c) At a slow core clock a start after a refused one
       reads refused 1 until the core answers, and only the core period tells
       that capture from a second refusal.
     - minor
     - No change to the patch. (a) A start in that TCK is dropped by the
       hold, and the read rules take the 0 for a run that is ending and read
       again, so no result is lost or shown wrongly. Capturing busy as
       ``busy_seen`` or ``tap_hold`` or not ``status_known`` would close it
       with one more gate input and no flop, if the patch is opened again.
       *Alkmaar-VSC interface*, section MBIST_STATUS timing, now states
       that TCK as the one exception. (b) The TAP must show the core's results after TRST and
       cannot tell a lost start from a taken one. A copy of the patch that
       keeps ``start_pending`` over the hold hides the previous result for
       good, so this is not mended in the TAP. The read rule that a program
       reads until busy 0 after either reset before it starts must be taken
       to mean that it starts again, and uses no result read after TRST for
       a start given before it. (c) Refused does not change when a start is
       refused again, so the TAP alone cannot see that answer. A fix needs
       an answer from the controller, which the ECO does not change.
     - ``make mbist-status-race``, eleven runs:
       ``test=mbist_status_race`` with ``+hold_only=1`` at 740 ps and with
       ``+period_ns=40 +hold_only=1 +hold_trst=1`` (3), with
       ``+refused_only=1`` at 740 ps and 40 ns (5), with ``+period_ns=40
       +trst_flight=2`` (b), and the cases of E1 and E2 (1, 2, 4, 6). A copy
       of the patch that gates the start with ``busy_seen`` alone fails the
       hold cases at R + 6 and R + 7, R + 20 and R + 21, and R + 18. The
       frozen RTL and the patch of 24fb4d3 fail them with no capture of busy
       after a core reset.
   * - F1
     - Primitives alternating between the whole window and nothing, 2,048 of
       them (``test=alternating``), on the mended RTL: the banks now hand
       their lines round the slots, so the input runs up to about 250
       primitives ahead of the W channel into the bank SRAMs, and the run's
       throughput from first to last acceptance reads 0.5224 against the W
       bound of 0.4914 (128 over 260.5 bits per primitive). The run fails
       its upper check of 1.01 times the bound, though no rule is broken.
     - serious
     - The run measures its throughput up to the last W beat of the pass, so
       that the banks' storage no longer counts as carried. The factors stay.
     - ``test=alternating``
   * - F2
     - The block keeps at most 255 write bursts outstanding, 1,020 beats. With
       every write response 1,100 core cycles after its burst's last beat, the
       W channel with whole lines falls to 0.93 of the cycles, and at 1,500
       the rows input of ``test=w_occupancy`` (120 bits per primitive) falls
       to 0.78 primitives per cycle, while the plan claimed 0.94 and one per
       cycle without a bound on the response time.
     - minor
     - The plan's Throughput section and the integration notes state that
       the full rate needs write responses within about 1,000 core cycles of
       the last beat. The sustained workload needs 0.39 of the W channel, so
       0.9 primitives per cycle holds with far slower responses.
     - ``test=w_occupancy`` (responses 10 to 40 cycles),
       ``test=outstanding`` (6,000 cycles)
   * - F3
     - A RESUME whose record has the wrong magic fails and closes nothing,
       since no pass is open. An MBIST start that reaches the core 81 core
       cycles after that RESUME was accepted runs, so both requests are
       accepted, while *Alkmaar-VSC interface* said that a start after an
       accepted RESUME is refused and that exactly one of two close requests
       is accepted.
     - minor
     - No change to the RTL, since the failed resume leaves no pass open.
       *Alkmaar-VSC interface*, Where requests meet, now refuses a start only
       while the pass or resume goes on, and states the failed resume as the
       exception.
     - ``test=mbist_command_race`` (the command from four core cycles before
       to one after the start); the failed-resume case is not in the bench
