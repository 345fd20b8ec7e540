Whole sign-off runs, shift-mode port clocks and SRAM clock taps
==============================================================

Two whole sign-off runs (``signoff run signoff/vsc.toml -j 4 --record``), each
on a layout built from a clean build folder at the default eight threads
(``make final gds``), in all five modes at SS and FF.

- **Run A**, on the layout of commit 27cabad (built at 1f3480e).
- **Run B**, on the layout of commit 75c3160, after the fixes below. Its
  figures are those in ``runs/signoff.csv``.

Run A
-----

::

    FAIL  crossings    23 of 25 items passed, 1506 s
            fail unlisted/shift_comp: 10322 crossings with no [[crossing]] entry:
              ring_in_data[47] (core_clk) to u_ring.window_y0[6] (ring_clk),
              ring_in_valid (core_clk) to u_ring.window_y0[6] (ring_clk),
              tap_tdi (core_clk) to u_tap.instruction_shift[3] (tck) and 4 more.
            fail unlisted/shift_bypass: 10322 crossings with no [[crossing]] entry: (the same)
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row vsc:record: remove the row
    SIGNOFF FAIL vsc (not signed off): 27 passed; failed: crossings, record;
      not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: slack 111 of 111 (setup +19.8 ps, hold +7.4 ps),
power (188.8 mW), drop (VDD 2.24%, VSS 1.86%), DRC, LVS, routing, equivalence,
bench, coverage, mutants, gate-level simulation, clocks and constraints.

Causes and fixes
----------------

- **Crossings in the shift modes.** Since scan_en is left unknown in the shift
  modes (run record *Supply grid, shift-mode clocks and scan order*), the
  functional paths from the ring and TAP ports are live there, and the shift
  constraints timed every port against ``core_clk``. The ring ports are now
  timed against ``ring_clk`` and the TAP ports against ``tck`` (TDO on the
  falling edge), all from the tester's one shift clock, and a chain end in the
  ring domain that reaches ``scan_out`` is listed for the shift modes with its
  reason. The crossing check alone then passed 26 of 26 items before run B.
- **Stale row.** ``vsc:record`` was removed, since the whole run writes
  ``runs/signoff.csv``.
- **SRAM clock taps.** Each SRAM's clock buffer was fed two tree levels above
  its nearest leaf, and the SRAM clock pins spread from 250 to 304 ps at SS
  around flops at 260 to 295 ps (late arrivals, no derate). Each buffer now
  takes the tree net, among its leaf's ancestors and the ungated tree's nets
  driven within 40 um, that brings its arrival nearest the median flop
  arrival; the SRAM pins then lie from 258 to 290 ps.
- **Shift-mode balance.** With five delay buffers at the ``ring_clk`` root,
  its latency middle was 306.2 ps against a ``core_clk`` middle of 288.3 ps at
  the tree stage. The balance now keeps the count that comes nearest: four,
  274.7 ps against 287.2 ps.
- **Hold repair and setup.** With the new taps, hold buffers on the AXI read
  data inputs took slow setup down to +1.1 ps at global routing and +0.1 ps
  after routing. Hold repair
  after the tree and at global routing now keeps the 10 ps setup margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 27cabad
     - Layout of 75c3160
   * - Flow's worst setup SS / hold FF
     - +18.8 / +9.8 ps
     - +16.8 / +12.5 ps
   * - Shift-mode hold after repair, flow
     - +5.2 ps
     - +5.0 ps
   * - core_clk skew SS / FF, own script
     - 64.4 / 42.6 ps
     - 52.7 / 36.2 ps
   * - ring_clk insertion SS
     - 306.4 ps
     - 275.4 ps
   * - Cells / buffers
     - 104,999 / 10,470
     - 104,381 / 9,867
   * - Sign-off drop VDD / VSS
     - 2.24% / 1.86%
     - 2.19% / 1.84%

Run B
-----

::

    PASS  crossings    26 of 26 items passed, 892 s
    PASS  slack        111 of 111 items passed, 1942 s
    PASS  ir           2 of 2 items passed, 2017 s
    PASS  drc          3 of 3 items passed, 3497 s
            note: the deck ran on 80 of the die's 400 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 603 s
    PASS  mutants      2 of 2 items passed, 4038 s
    PASS  clocks       55 of 55 items passed, 4683 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vsc: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

Every check passed. Figures: setup +17.1 ps, hold +4.6 ps, power 188.8 mW,
drop VDD 2.19% and VSS 1.84%, 734,965 um of signal wire, 90,475 cells after
synthesis, coverage 100% of 1,536 lines and 796 branches, mutants 28 of 30
(19 of 20 in control). The run took 78 minutes at four jobs. Three mutants
survive and are listed in the README: ``rtl/vsc_ckpt.sv`` line 431 (a
constant bit of the ``flush_age`` compare), ``rtl/vsc_bank.sv`` line 214 (an
encoder reset stuck at 1) and ``rtl/vsc_bank.sv`` line 187 (``~found`` stuck
at 1).

The project's own checks
------------------------

On the layout of 75c3160, from make at four threads:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-route``
     - pass: 0 router violations, 0 unrouted nets, 20 legal macros, setup
       +16.8 / +159.4 ps and hold +32.2 / +12.5 ps at SS / FF
   * - ``modes-final``
     - every mode clean
   * - ``equiv``
     - EQUIVALENT
   * - ``scan-shift``
     - 73 passed: 32 chains of 550 to 554 flops, both shift modes
   * - ``four-state``, ``mbist-netlist``, ``check-floorplan``
     - pass
   * - ``clock-report-final``
     - missed: core_clk skew 52.7 ps at SS against 40 ps; every other figure
       passes
   * - ``scan-wirelength-final``
     - missed: 3.30% of the routed wirelength against 3%
   * - ``ir-shifted`` (estimated power)
     - missed: VDD 3.74%, VSS 5.34%
   * - ``ir-workload`` (workload power)
     - VDD 2.24%, VSS 1.99% at the integration notes' alignment; VDD 2.57%,
       VSS 3.56% with the bump grid shifted 25 um (VSS missed)

``ir-workload`` is new: it gives each instance the power that the sign-off
power check of run B found for it (cells 27.3 mW, SRAMs 161.5 mW with the
specification's share). Unshifted it reads 0.05 and 0.15 points above the
sign-off drop of the same run, so its shifted figures stand for R13. It was
seen to fail on a missing table, an unknown header, an unparsed line and an
instance that the layout lacks. The worst VSS point with the shifted grid is
the SRAM of ``g_group[0]`` at the south-west corner, 75 um from the nearest
VSS bump. M8 and M9 cover about two thirds of the die, with 1.8 um straps at
the 1.0 um spacing that straps over 1 um wide need. The technology LEF allows
M8 no more than 2 um, so M8 cannot widen by much; a wider M9 was not tried.

Every miss stands in ``signoff/pending`` with its figure.

After run B
-----------

``test=latency`` now also races two bins of every bank to complete lines on
one primitive and checks that their lines leave in round-robin order. It
catches the two survivors in ``vsc_bank`` (each reordered the line writes and
left memory equal to the model). The function checks at commit 0e6aeb0
(``make signoff-function``) then read:

::

    PASS  mutants      2 of 2 items passed, 300 s
            note: survivor 28 (all): rtl/vsc_ckpt.sv:431: bit 1 of a constant inverted
              in 'flush_age != 2'd3', in the logic of u_ckpt.flush_settling

that is 29 of 30 (20 of 20 in control). The last survivor only moves an
empty checkpoint's record two cycles earlier, which the interface does not
constrain (*Alkmaar-VSC specification*, section Verification).
