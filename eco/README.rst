===========================
Alkmaar-VSC RTL ECO patches
===========================

These ECOs made the layouts of releases 1.2 and 1.3 from the routed database
of release 1.1. ``make eco1`` put ``mbist_status.patch`` into that database
(release 1.2), and ``make eco2`` then added delay cells on the ring's chain
tail into the scan codec (release 1.3). Since commit 08ea0b1 ``rtl/`` holds
the patch, and the flow's stage ``5_6_shift_skew`` adds the delay cells, so
the next layout is built from the RTL in one flow.

The ECO makefiles stand in ``eco/mk`` and the build no longer reads them. CI
and ``make signoff`` no longer run ``signoff/vsc_eco1.toml`` or
``signoff/vsc_eco2.toml``. To rebuild the ECO layouts of releases 1.2 and 1.3,
check out commit 0cf41a2 and run ``make gds views eco1 eco2 eco2-views``
there. The rest of this note describes the ECOs as they were run then.

For those releases the RTL in ``rtl/`` stayed frozen at commit 27cabad, so that
make still rebuilt the databases of releases 1.0 and 1.1. The patch was kept
here as a unified diff against ``rtl/``. ``make eco-rtl`` copied ``rtl/`` to
``build/eco/rtl`` and applied every patch in name order. It stopped, and
removed the copy, when a hunk was rejected, had already been applied, or
applied only at another line or with fuzz. ``make eco-sim`` built the
testbench on the copy and ran every run of ``design.json`` and eleven cases of
``test=mbist_status_race``, four at the 740 ps core clock and seven at 40 ns.
``make eco-sim-four-state`` ran the same list in the four-state simulator.
The eleven cases now run on ``rtl/`` as ``make mbist-status-race``. On the RTL
of commit 08ea0b1 all eleven passed (``make mbist-status-race
SIM_THREADS=3``). With the ``vsc_tap.sv`` of commit 0cf41a2 in its place,
seven failed, the first with a capture 97 TCK after the start that showed done
with fail bits 00000 (status 000002).

Patches
=======

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Patch
     - Module
     - Change
   * - ``mbist_status.patch``
     - ``vsc_tap``
     - MBIST_STATUS shows done and the fail bits only once done has held past
       the edge that took the fail bits, hides them from a start until the
       core answers, shows busy until the status synchronizers have refilled
       after a handshake hold, and drops a start while busy is shown. Five
       flops.

In releases 1.0 and 1.1 a capture of MBIST_STATUS in the TCK after done reaches the TAP
shows done with every fail bit 0, because the TAP takes the fail bits one TCK
after done. The patch changes what the capture multiplexer takes for done and
the fail bits (``done_shown``) and adds these registers:

* ``done_checked`` and ``done_confirmed`` follow ``done_seen_before``. Done is
  shown only once ``done_seen`` has read 1 on four edges in a row, so the done
  sample taken one TCK after the edge that loaded ``fail_held`` still read 1.
  A core reset clears done and the fail bits together in the core, but only
  done has a synchronizer, and this keeps a reset near the end of a run from
  showing done with cleared fail bits.
* ``start_pending`` is set by a start and cleared when busy or refused is held
  with done 0. While it is set, done and the fail bits read 0, so a slow core
  clock can no longer show the previous result after a start.
* ``status_filling`` and ``status_known`` are cleared by the handshake hold
  and shift in 1, so ``status_known`` rises on the second edge after the hold,
  when the status synchronizers hold the core's state again. Busy is captured
  as ``busy_shown``, which is ``busy_seen`` or not ``status_known``. After
  TRST in mid-run at a 40 ns core clock the synchronizers read 0 during the
  16 to 17 TCK of the hold, and a start after such a read went to a running
  controller, which ignored it.
* ``start_taken`` gates the start toggle and ``start_pending`` with
  ``!busy_shown``. A start given while busy is held would otherwise take the
  stale busy for the core's answer, and if it reached the core just after done
  the previous result showed after it. A start during the hold or the refill
  is dropped the same way.

The ECO adds five flops to ``vsc_tap``. A synthesis of ``vsc_tap`` alone, with
the flow's libraries and register settings and no constraints, gives 316
cells and 50.39 um2 against 300 cells and 48.07 um2 for the frozen RTL (306
cells with the patch of b06bfac). The five added flops have no asynchronous
reset, and the count of such flops goes from 39 to 44.

The timing that results is in *Alkmaar-VSC interface*, section MBIST,
MBIST_STATUS timing.

Layout ECO
==========

``make eco1`` puts the patch into the routed database of release 1.1 and writes
the result to ``build/eco1/flow`` with the file names of the flow's last
stage. ``build/flow`` is only read, so the release's database stays as it was.

1. The patched copy is synthesized with the script and settings of the
   released netlist (``build/eco1/synth``).
2. ``scripts/eco_cones.py`` simulates both netlists over 4,096 random states
   of every register, macro output and input port, with ``scan_en`` at 0, and
   compares every register, clock gate and macro input and every output.
   Registers that the released netlist lacks are added. The fan-in cone of
   each register pin that differs is copied from the patched netlist, down to
   nets of the released netlist that carry the same values. Constant nets and
   nets that depend on ``scan_en`` or a clock are never taken, because they
   carry other signals in the test modes. Cells that then drive nothing are
   swept.
3. ``flow/eco_rtl.tcl`` makes the edits in the released database. Fill is
   taken out, each new cell starts at the mean place of the placed cells on
   its nets, and legalization runs with every other cell locked. A new
   register is clocked from the leaf of the nearest register that shares its
   clock in the patched netlist. Fill is placed again, and only the nets of
   new, removed and rewired pins are routed again, incrementally.

``make eco1-check-moves`` compares the components of both DEF files. It fails
when a start cell has moved, flipped or changed its master, or was removed
without the plan naming it. Fill is counted apart.

The change cannot be metal-only. The patch adds five registers, and each
needs a flop on the base layers. The layout of release 1.1 has no spare
cells, neither flops nor gates, so the new cells must be placed in free
sites, which changes the base layers. The stage keeps every placed cell where
it is instead.

Bench results
=============

Runs at commit 517f60f with the bench at the 740 ps core clock unless a row
says otherwise. U is the ``tck`` edge that leaves Update-DR of MBIST_START, and
R the edge after which the bench gives a core reset (5 ns later) or TRST (from
3.3 ns to 16.4 ns later).

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Run
     - RTL
     - Result
   * - ``make eco-sim SIM_THREADS=3``
     - patched
     - 23 passed, 0 failed in 71 s with the build. The race case takes
       20.5 s, the hold and refused cases 5.7 s and 5.3 s at 740 ps, and
       every 40 ns case 0.6 s to 1.1 s. D is U + 100, with busy 0 and done 0
       at U + 97 to U + 99.
   * - ``make eco-sim-four-state SIM_THREADS=3``
     - patched
     - 23 passed, 0 failed in 53 s, 0.9 s to 6.9 s a run
   * - ``make sim-one TEST=mbist_status_race``
     - frozen
     - fails with 9 errors, the first being: capture 97 TCK after the start
       shows done with fail bits 00000, expected 00080 (status 000002)
   * - The same with ``+period_ns=40 +runs=3 +runs_only=1``
     - frozen
     - fails: capture 12 TCK after the start: status 000801, only busy
       expected
   * - The same with ``+period_ns=40 +late_only=1 +late_starts=3 +late_back=7``
     - frozen
     - fails: late start 5131 TCK after Update-DR: done shown 11 TCK after it,
       then status 000001 at 41
   * - The same with ``+period_ns=40 +trst_only=1``
     - frozen
     - fails: status 000000 in the first read after TRST in mid-run, expected
       busy, and at the end status 100802 where 10000 was expected
   * - The same with ``+hold_only=1``, and at 40 ns with ``+hold_trst=1``
     - frozen
     - fails: no capture read busy 1 and then three times 0 within 80 TCK of
       a core reset
   * - The same with ``+period_ns=40 +refused_only=1 +refused_captures=2``
     - frozen
     - fails: capture 11 TCK after a start with a pass open: status 000802,
       only refused expected

The TRST cases at 740 ps and at 40 ns after the end of a run, the refused case
at 740 ps and the case with TRST two TCK after a start pass on the frozen RTL
as well. At 740 ps the read after TRST falls after the 8 TCK hold. In the 40 ns
TRST cases of the patched copy the first read after TRST shows busy, the next
reads follow every 60 TCK or so until busy reads 0, and the start after them
ends with fail bit 16 about 5,141 TCK later. Each of them runs two MBIST runs
at 40 ns and stays under 1 s. After the last run of the 40 ns
``+runs_only=1`` case, captures 14 to 18 TCK after a TRST read busy and 19 to
21 TCK read 0, before done is shown.

The hold cases capture MBIST_STATUS at each TCK from R + 3, and then give a
start at each TCK up to two past the last capture that reads busy, with a reset
of its own for every capture and every start. A start must be dropped where
that capture reads busy 1 and taken where it reads 0. The bench gives every
reset after the first ``tck`` edge that follows a core edge, because at 40 ns
the hold is one TCK shorter on the other phase.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Reset
     - Captures with busy
     - Starts dropped
     - Starts taken
   * - Core reset in mid-run, 740 ps
     - R + 4 to R + 7 (R + 3 reads 0)
     - R + 6, R + 7
     - R + 8, R + 9, each run ends with fail bit 16
   * - Core reset in mid-run, 40 ns
     - R + 3 to R + 21
     - R + 6 to R + 21
     - R + 22, R + 23, stopped by a core reset
   * - TRST after a run with fail bit 7, 40 ns
     - R + 14 to R + 19
     - R + 17 to R + 19, done with fail bit 7 after them
     - R + 20, ends with fail bit 16

The first two edges after the hold are R + 6 and R + 7, R + 20 and R + 21, and
R + 18 and R + 19, as probes on a copy of the bench showed. After TRST at
740 ps they are R + 9 and R + 10, and the earliest start after it, which must
load MBIST_START again, leaves Update-DR at R + 17, so that case runs only at
40 ns. After every core reset in mid-run MBIST_STATUS reads 0 once the
handshake has restarted. The core reset case also passes at 80 ns and 100 ns,
with busy 0 from R + 36 and R + 43, in runs not kept in the list.

The refused cases open a pass, give two starts, which read refused only, close
the pass and give a third start with the fault moved to macro 16. Its capture
comes one TCK later in each round (U + 11 to U + 13 at 740 ps), and a core
reset stops its run. In the last round the start is given at a 100 ns core
clock, its capture at U + 11 reads 000004, the refusal before, and its run
ends with fail bit 16. At 40 ns the rounds capture at U + 11 and then at the
100 ns start. The case with ``+trst_flight=2`` gives TRST two TCK after a
start that follows a run with fail bit 7. At 40 ns the start is lost, the
reads after the hold show done with fail bit 7 and no busy, and a new start
ends with fail bit 16. With TRST at U + 8, in a run not kept in the list, the
start was taken.

The bench holds the core reset at power-up over two rising core edges, which
the four-state simulator needs to set the reset synchronizer. At 740 ps the
release stays at 5.3 ns, after seven edges, and at 40 ns it moves to 80.1 ns.
``make sim`` on the frozen RTL passes 12 of 12 with the changed bench, and
``make sim-four-state`` 12 of 12.

In the race case at 740 ps the starts at U + 92 to U + 96 were ignored in the
TAP and the one at U + 97, where busy had fallen in the TAP, started a new run.
At 40 ns the starts at U + 5131 to U + 5133 were ignored.

Each new check was seen to fail on an earlier patch, or on a copy of this one
with one line changed, run with the same bench:

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Check
     - Bad input
     - Outcome
   * - Done with the run's fail bits near a core reset
     - Patch of b12fcdd
     - Fails at U + 98 and U + 99, done with fail bits 0
   * - Three captures with busy 0 and done 0
     - Patch of b12fcdd
     - Fails with one such capture
   * - No previous result after a start at a slow core clock
     - Patch of b12fcdd, at 40 ns and at the 100 ns start of the race case
     - Fails at U + 12 (busy, done and fail bit 7) and at U + 11
   * - Late start
     - Patch of 91155ab, at 40 ns
     - Fails at U + 5131, then runs into the watchdog
   * - Busy in the first read after TRST in mid-run, and the result of the
       start after busy 0
     - Patch of b06bfac, at 40 ns
     - Fails with status 000000 in that read, then status 100802 where 10000
       was expected
   * - Busy in the hold after a core reset, then three captures of 0
     - Patch of b06bfac, and the frozen RTL
     - Fails with no capture of busy within 80 TCK of the core reset
   * - A start dropped where a capture reads busy 1 after a reset, and taken
       where it reads 0
     - This patch with the start gated by ``busy_seen`` alone
     - Fails at R + 6 and R + 7 at 740 ps, at R + 20 and R + 21 at 40 ns,
       and at R + 18 after TRST
   * - Busy after the answer to a start that follows a refused one
     - This patch with the start also gated by ``refused_seen``
     - Fails at U + 11, U + 12 and U + 13 with status 000004
   * - After TRST with a start in flight, the result of the run that the
       reads show
     - This patch with ``start_pending`` kept over the hold, at 40 ns
     - Done stays hidden and the case runs into the watchdog
   * - Four-state start at 40 ns
     - Bench of 9f21309, which releases the core reset at 5.3 ns
     - The 40 ns TRST case fails in the four-state simulator on assertions
       at 20.1 ns

Open
====

* ``test=mbist_status_race`` is not in ``design.json`` or the sign-off
  configuration, because the frozen RTL failed it. Its cases run on ``rtl/``
  in ``make mbist-status-race``, and its timing-simulation counterpart,
  ``make mbist-status-timing``, on the flow's routed netlist, both in CI and in
  ``make signoff``.
* After a core reset the capture in the first TCK of the hold can read 0, and
  a start lost to TRST leaves the previous result showing. A start after a
  refused one reads refused 1 until the core answers. *Design review*, row
  E3, gives the reasons for leaving them.
* The cell figures above come from a synthesis of ``vsc_tap`` alone. The ECO
  of the routed database adds 58 cells and removes 41 (run record *The MBIST
  status ECO on the routed layout of release 1.1*).
* The stage's comparison of the two netlists is random simulation. Only the
  equivalence proof that follows it (``make eco1-equiv``) is a proof.
