===========================
Alkmaar-VSC RTL ECO patches
===========================

The RTL in ``rtl/`` is frozen at commit 27cabad, so that make still rebuilds the
databases of releases 1.0 and 1.1. RTL changes for release 1.2 are kept here as
unified diffs against ``rtl/``. ``make eco-rtl`` copies ``rtl/`` to
``build/eco/rtl`` and applies every patch in name order. It stops, and removes
the copy, when a hunk is rejected, has already been applied, or applies only at
another line or with fuzz. ``make eco-sim`` builds the testbench on the copy and
runs every run of ``design.json`` and the cases that only the patched RTL
passes (``test=mbist_status_race`` and its TRST case at the 740 ps core clock,
and four cases of it at 40 ns).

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

Runs at commit 0f84990 with the bench at the 740 ps core clock unless a row
says otherwise. U is the ``tck`` edge that leaves Update-DR of MBIST_START.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Run
     - RTL
     - Result
   * - ``make eco-sim SIM_THREADS=3``
     - patched
     - 18 passed, 0 failed in 52 s with the build. The race case takes
       18.8 s, the 40 ns runs and late-start cases 0.8 s each, and the TRST
       cases 0.8 s at 740 ps and 0.6 s and 0.7 s at 40 ns. D is U + 100,
       with busy 0 and done 0 at U + 97 to U + 99.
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

The TRST case at 740 ps passes on the frozen RTL as well, because there the
read after TRST falls after the 8 TCK hold. In the 40 ns TRST cases of the
patched copy the first read after TRST shows busy, the next reads follow every
60 TCK or so until busy reads 0, and the start after them ends with fail bit 16
about 5,141 TCK later. Each of them runs two MBIST runs at 40 ns and stays
under 1 s. After the last run of the 40 ns ``+runs_only=1`` case, captures 14
to 18 TCK after a TRST read busy and 19 to 21 TCK read 0, before done is shown.

The runs were repeated in the four-state simulator on the patched copy, with
the command of ``make sim-four-state`` on ``build/eco/tb/files.f`` and the
arguments of each run. The 12 runs of ``design.json`` pass there in 0.5 s to
4.2 s each, and the race case and its TRST case at 740 ps in 3.2 s and 0.6 s.
The 40 ns TRST case in mid-run fails there from the start, on assertions in
the core RTL and then on unknown AXI outputs at 380 ns, as the other 40 ns
cases did with the patch of b06bfac, because the bench releases the core reset
at 5.3 ns, before the first core edge. The other 40 ns cases were not repeated
there.

In the race case at 740 ps the starts at U + 92 to U + 96 were ignored in the
TAP and the one at U + 97, where busy had fallen in the TAP, started a new run.
At 40 ns the starts at U + 5131 to U + 5133 were ignored.

Each new check was seen to fail on an earlier patch, run with the same bench:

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

Open
====

* The ECO on the routed database is not done: synthesis of the patched RTL,
  placement of the changed cone, incremental routing, the equivalence proof and
  its own sign-off configuration.
* No netlist of the patched TAP has been simulated.
* The 40 ns cases do not run in the four-state simulator, because the core
  reset of the bench ends before the first core edge at that clock.
* ``test=mbist_status_race`` is not in ``design.json`` or the sign-off
  configuration, because the frozen RTL fails it.
* No bench case places a start on the first two edges after the handshake
  hold, where only ``status_known`` drops it. The start in the first TCK out
  of hold and the 80 ns TRST case of *Design review*, row E2, were not run
  again with this patch.
* No bench case reads refused 1 after a start that follows a refused one.
* The cell figures come from a synthesis of ``vsc_tap`` alone, not from the
  ECO of the routed database.
