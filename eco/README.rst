===========================
Alkmaar-VSC RTL ECO patches
===========================

The RTL in ``rtl/`` is frozen at commit 27cabad, so that make still rebuilds the
database of release 1.0. RTL changes for the next release are kept here as
unified diffs against ``rtl/``. ``make eco-rtl`` copies ``rtl/`` to
``build/eco/rtl`` and applies every patch in name order. It stops, and removes
the copy, when a hunk is rejected, has already been applied, or applies only at
another line or with fuzz. ``make eco-sim`` builds the testbench on the copy and
runs every run of ``design.json`` and the cases that only the patched RTL
passes (``test=mbist_status_race``).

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
     - Bit 1 (done) of the MBIST_STATUS capture comes from ``done_seen_before``
       instead of ``done_seen``

In release 1.0 a capture of MBIST_STATUS in the TCK after done reaches the TAP
shows done with every fail bit 0, because the TAP takes the fail bits one TCK
after done. ``done_seen_before`` is the flop that follows the done synchronizer
by one TCK, and its rise is the condition on which ``fail_held`` is loaded.
Captured from it, done enters MBIST_STATUS on the edge that takes the fail
bits and leaves it on the edge that clears them. The resulting timing is in
*Alkmaar-VSC interface*, section MBIST, MBIST_STATUS timing.

The patch adds and removes no register and no gate. One net changes: the done
input of the MBIST_STATUS arm of the capture multiplexer, which feeds
``data_shift[1]``, moves from the output of ``u_status_sync`` (``done_seen``) to
the output of the ``done_seen_before`` flop. ``done_seen`` keeps its other loads
(``done_seen_before`` and the enable and clear of ``fail_held``). The rest of
the patch moves the declaration of ``done_seen_before`` ahead of its first use.

Bench results
=============

Runs at commit b12fcdd, with the bench at the 740 ps core clock unless a row
says otherwise. U is the ``tck`` edge that
leaves Update-DR of MBIST_START.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Run
     - RTL
     - Result
   * - ``make sim``
     - frozen
     - 12 passed, 0 failed
   * - ``make sim-one TEST=mbist_status_race``
     - frozen
     - fails: the capture at U + 97 shows done with every fail bit 0, where fail
       bit 7 is expected
   * - ``make eco-sim``
     - patched
     - 13 passed, 0 failed. The case reads busy 0 and done 0 at U + 97 and done
       with the run's fail bit from U + 98, and only busy at U + 11 to U + 21.

The case was also run in the four-state simulator by hand, with the same result
on both copies. Each check of the case and of ``make eco-rtl`` was seen to fail
on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Bad input
     - Outcome
   * - Done with the run's fail bits
     - Frozen RTL
     - Fails at U + 97
   * - No finished run after a start
     - Core clock at 40 ns (``+period_ns=40 +runs=2``), on both copies, which
       puts the core's answer to the start about 10 TCK after U
     - Fails at U + 12, which shows the previous run's fail bit (with done on
       the patched copy, with busy on the frozen one)
   * - Done with the run's fail bits after TRST
     - Frozen RTL with the core clock at 40 ns
     - Fails 18 TCK after TRST rises, with done and no fail bit; the patched
       copy passes
   * - ``make eco-rtl``
     - The patch with one context line changed, with both hunks moved by 5
       lines, and listed twice
     - Stops on the rejected hunk, on the offset, and on the second copy

Open
====

* The ECO on the routed database is not done: synthesis of the patched RTL,
  placement of the changed cone, incremental routing, the equivalence proof and
  its own sign-off configuration.
* No netlist of the patched TAP has been simulated.
* ``test=mbist_status_race`` is not in ``design.json`` or the sign-off
  configuration, because the frozen RTL fails it.
* The patch does not make the start side independent of the clocks. It holds
  while six core periods are shorter than seven TCK, and with a slower or
  stopped core clock a capture after a start can still show the previous run,
  on release 1.0 and with the patch.
