Supply grid, shift-mode clocks and scan order
=============================================

The layout of commit 27cabad was built from a clean build folder with the
default eight threads (``make final gds``) and checked with the sign-off
command's ``slack``, ``electrical``, ``ir``, ``power`` and ``clocks`` checks
(``--only``, four jobs). The whole sign-off run on this layout was started and
stopped before its end, so DRC, LVS and the function checks were not run on
it.

::

    PASS  power        5 of 5 items passed
    FAIL  ir           2 of 4 items passed
            fail pending/drop/VDD: nothing fails under the pending row vsc:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row vsc:ir:drop/VSS: remove the row
    PASS  electrical   31 of 31 items passed
    FAIL  slack        111 of 112 items passed
            fail pending/*: nothing fails under the pending row vsc:slack: remove the row

The three failures are stale pending rows, which were removed. The ``clocks``
line was not read before this record was written.

Causes and fixes
----------------

- **Drop.** M8 now alternates VDD and VSS at the least spacing, M6 straps are
  every 2.7 um and each free M7 band holds two pairs of straps. Each bump is
  fed along the whole length of every M9 strap under its pad.
- **Shift-mode clocks.** With ``scan_en`` set high as a case, the timer took
  the clock-gate cell's unconditional rising clock arc for a default arc and
  dropped it, so every gated flop had no clock in both shift modes (11,118
  unconstrained scan inputs on the routed netlist, found by ``make
  modes-final``). ``scan_en`` is now left unknown in the shift modes. The
  shift-mode hold repair then saw -55.7 ps at SS and ended at +5.2 ps.
  Earlier shift-mode hold results did not cover these flops.
- **Scan order.** The chains are ordered again on legal places, and scan flops
  are mirrored where that shortens their links.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Sign-off drop, VDD / VSS
     - 3.72% / 9.22% (run record *First whole sign-off run*)
     - 2.24% / 1.86%
   * - Own drop, routed, bump grid shifted 25 um, VDD / VSS
     - 5.92% / 9.44% (layout of 89fff0f)
     - 3.78% / 5.38%
   * - Scan-path share of routed wirelength
     - 4.13%
     - 3.26%
   * - Unconstrained endpoints, shift modes, routed netlist
     - 11,118
     - 0
   * - Flow's own worst setup SS / hold FF
     - +18.3 / +11.3 ps
     - +18.8 / +9.8 ps
   * - Sign-off slack items
     - 108 of 111 (first whole run)
     - 111 of 112, the miss a stale row
   * - core_clk skew SS, own script
     - 52.3 ps
     - 64.4 ps

The project's own checks on this layout: ``check-route`` (0 router
violations, 0 unrouted nets, 20 legal macros), ``modes-final`` (every mode
clean), ``equiv`` (EQUIVALENT) and ``scan-shift`` pass; ``ir-shifted``,
``scan-wirelength`` and ``clock-report-final`` miss and stand in
``signoff/pending``. The own drop model takes 157 mW of cell power at 0.1
input activity, about five times the workload's cell power, so it is
conservative. The core_clk skew grew with the new scan order and was not
analysed.
