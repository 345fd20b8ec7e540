Release 1.3
===========

Release 1.3 is not cut yet. Its candidate is commit 2cc5518, and its
database is the skew ECO's layout in ``build/eco2/flow`` (``6_final.odb``,
``.def``, ``.gds``, ``.v`` and ``.spef``) with its views in
``build/eco2/views``: the ECO layout of release 1.2 with 86 delay cells on the
branch from the ring's chain tail into the scan codec (run record *Hold delay
for clock-pin skew in shift, on the ECO layout of release 1.2*). ``rtl/`` is
still the frozen RTL, and the same ``make`` rebuilds the layouts of releases
1.1 and 1.2 first. The runs below were made on one clean checkout, first at
8f8c55c and then with the later commits pulled onto the same build, and the
skewed shift runs on a working build whose skew ECO has the same DEF.

The change
----------

In the shift modes the three clock pins come from one tester clock through
the GPU's distribution, which puts a skew between them. The shift modes of
release 1.2 allowed 5.2 ps, set by hold checks on paths that no shift uses.
Release 1.3 removes those checks in the shift modes only, times the tolerance
by script, and mends the one shift-data path that was short of 1 ns.

Exceptions added, all in the shift modes and all on the hold side, so that
every setup bound stays:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Exception
     - Why no shift uses the check
   * - ``set_false_path -hold`` from each other clock to the D pins of every
       edge-triggered flop of a clock (three, one per capturing clock)
     - While ``scan_en`` is high a scan flop takes SI, but the kit's scan flop
       keeps a D hold check that does not depend on SE. The plain flops are
       the TAP's and its synchronizer first stages, which are off the chains
       and are never unloaded. SI pins and the lockup latch keep every check.
   * - ``set_false_path -hold`` from ``scan_en`` to ``ring_clk``
     - ``scan_en`` is a constant of each mode and changes only while the
       clocks are stopped (*Alkmaar-VSC test access*, Scan). It is timed
       against ``core_clk``, so its hold into the ring's 427 scan flops would
       bind the skew.

Both are false paths inside one clock in the shift modes, where one tester
clock drives all three pins. Their proof is the shift bench's assertion that
``scan_en``, ``test_mode`` and the three resets are high and ``test_bypass``
is the mode's at every rising edge of each clock pin during a shift, and, with
every scan flop's SE pin listed from the netlist, that each SE pin is high at
its own clock's edges. The skewed shift runs below apply 1 ns between the
pins and pass.

Beside the exceptions, ``trst_n`` and ``ring_rst_n`` are timed in the shift
modes against ``tck`` and ``ring_clk``, the clocks of the registers that they
reset, instead of ``core_clk``. This moves no bound: the budgets are the same
0 and 4 ns. Release 1.2's shift constraints had timed the TAP reset's recovery
at ``u_tap.tdo`` against ``core_clk``, which limited ``tck`` early to 727 ps
at FF. The sign-off command's timer cannot replace an input delay that has a
reference pin, so the two resets join their own clocks' port lists.

The layout's shift repair rounds (``5_4_shift_comp``, ``5_5_shift_bypass``)
read the modes as release 1.2 had them, so that ``make`` rebuilds the released
layouts exactly.

The runs
--------

A clean checkout of 8f8c55c was made in a folder beside the project's
working tree, with an empty build folder, and ``make signoff`` started there.
It rebuilt every layout bit for bit: the final DEF of release 1.1 (MD5
``955163c5...``), the MBIST status ECO (``cc4a9960...``) and the skew ECO
(``02ea38e5...``, as in the stage's own run). The three configurations then
went to the sign-off command side by side, with the own checks beside them.

Three things went wrong, and each was mended in a later commit:

- The machine ran out of memory 20 minutes into the sign-off runs, with three
  runs, their own checks and a separate set of skewed shift simulations in
  memory, and the kernel stopped the runs of ``vsc_eco1`` and ``vsc_eco2``
  (exit 137). Only ``signoff/vsc.toml`` ran to its end.
- That run failed one item, ``constrained``::

      FAIL  constrained  39 of 40 items passed, 6053 s
              fail port_hold: 6 ports are timed against a clock for setup, with hold cut (give an
              asynchronous one a set_max_delay): ring_node_id[0], ring_node_id[1], ... and 1 more

  The shift modes timed the strap ``ring_node_id`` against ``core_clk``, and
  it reaches only the ring's registers, so the hold cut on D pins from another
  clock left it with no hold check. Commit 2cc5518 times it against
  ``ring_clk`` in the shift modes, as the ring's other inputs. The sign-off
  command's early run on the placed layout then passed ``constrained`` (40 of
  40), ``exceptions`` (3 of 3) and ``sdc`` (49 of 49).
- Three own checks of the skew ECO's layout failed for reasons of the checks
  themselves. ``check-chain-table`` traced the codec to a depth of 24 cells,
  and the chain tail now sits 86 buffers back (mended in f74d8e2, as the
  stage's run record did for the chain tracer). ``four-state`` looked for a
  synthesized netlist of the skew ECO, which keeps the first ECO's (59495e1).
  ``scan-timing`` was stopped by hand; its bench read ``scan_out`` a quarter
  period after the edge, which the skew ECO's delay at SS passes (701b7b0
  reads it at 0.45 of a period, before the falling edge that drives the next
  ``scan_in``). Each was run again on the same build at 2cc5518.

Sign-off of the skew ECO's configuration
----------------------------------------

``signoff run signoff/vsc_eco2.toml --record`` ran again on the same build at
2cc5518 and passed in 6,652 s::

    PASS  frozen       9 of 9 items passed, 435 s
    PASS  slack        111 of 111 items passed, 3436 s
    PASS  drc          3 of 3 items passed, 4698 s
    PASS  mutants      2 of 2 items passed, 5240 s
    PASS  exceptions   3 of 3 items passed, 6649 s
    PASS  constrained  40 of 40 items passed, 6652 s
    PASS  sdc          49 of 49 items passed, 6652 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vsc_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +15.0 ps, hold +7.9 ps (the shift modes at FF; +24.7 ps at
SS and +17.5 ps at TT), 28 exceptions over 54,669 endpoints, power 188.86 mW,
86 cells added and 87 nets rerouted. ``make ir-workload`` on its power gave
VDD 1.97% and VSS 1.80% aligned, 2.17% and 2.80% shifted 25 um.

Tolerance, timed
----------------

``make shift-skew`` gives each clock in turn a source latency, late and then
early, times both shift modes at SS and FF, and reports the largest skew at
which every check still passes, with the path that sets it. Each ordered pair
of pins is timed twice (one pin late against the other, and the other early
against it), and both must reach 1 ns. With ``SHIFT_AS_RELEASED=1``, which
reads the shift modes as release 1.2 had them, it failed all 32 items on the
layout of release 1.1, with the 5.2 ps of release 1.2::

    FAIL skew shift_comp fast core_clk after ring_clk: 5.2 ps (target 1000 ps)
    FAIL skew shift_comp fast core_clk after tck: 7.2 ps (target 1000 ps)

With the skew constraints, the only path short of 1 ns was the ring's chain
tail into ``scan_out[3]``, so the skew ECO was made for it. The largest skew
in ps, FF / SS, where a pin comes later than another:

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 18 20

   * - Pin that comes later
     - Release 1.2, its constraints
     - Release 1.1 layout, skew constraints
     - Skew ECO, skew constraints
     - Limited by, on the skew ECO
   * - ``core_clk`` after ``ring_clk``, bypass
     - 5.2 / -
     - 108.6 / 261.8
     - 1,066.5 / 2,183.6
     - hold at ``scan_out[3]``
   * - ``core_clk`` after ``ring_clk``, compressed
     - 5.2 / -
     - 225.9 / 510.4
     - 1,181.8 / 2,429.6
     - hold at ``scan_out[3]``
   * - ``ring_clk`` after ``core_clk``, compressed
     - 20.9 / -
     - 5,006.4 / 5,020.1
     - 4,486.3 / 2,722.4
     - setup at ``scan_out[3]`` (bypass 4,656.6 / 3,087.3)
   * - ``core_clk`` after ``tck``
     - 7.2 / -
     - 5,819.2 / 5,728.5
     - 5,819.1 / 5,729.7
     - setup at the TAP link's synchronizer inputs
   * - ``tck`` after ``core_clk``
     - 17.0 / -
     - 5,733.0 / 5,456.1
     - 5,732.7 / 5,455.5
     - setup at the MBIST link's synchronizer inputs

The first column is from the layout of release 1.1 with the constraints of
release 1.2 at FF only. ``ring_clk`` and ``tck`` share no path. The skew
ECO's figures are from ``make eco2-shift-skew`` in ``make signoff``.
``make shift-crossings`` on the skew ECO's layout at FF shows what is left
between clocks in the shift modes, every hold of a functional D pin now
unchecked and its setup kept::

    launch    capture   endpoint                holds    hold_ps setups   setup_ps
    core_clk  ring_clk  lockup latch                1     5006.4      1     4897.0
    core_clk  ring_clk  scan enable                 0          -    427     5327.2
    core_clk  ring_clk  scan flop D                 0          -    396     5529.5
    core_clk  tck       synchronizer                0          -     27     5819.1
    ring_clk  core_clk  other (vsc_top/scan_out[3])      1     1181.8      1     4486.3
    ring_clk  core_clk  scan flop D                 0          -    162     5813.3
    tck       core_clk  scan flop D                 0          -      5     5732.7

Hold slack of the shift modes in the sign-off command's timing of the release
1.1 layout, before and after the skew constraints:

.. list-table::
   :header-rows: 1

   * - Mode
     - Before, FF
     - After, FF / TT / SS
   * - ``shift_comp``
     - +5.2 ps
     - +8.0 / +17.4 / +25.9 ps
   * - ``shift_bypass``
     - +5.2 ps
     - +8.0 / +17.4 / +25.9 ps

The new worst hold in both shift modes at FF is a path within one clock. The
flow's own timing gives +7.1 ps at FF and +24.7 ps at SS for both shift modes
on the skew ECO's layout (``make eco2-timing``).

Skewed shift in the timing simulation
-------------------------------------

``make scan-timing-skew`` ran on the skew ECO's layout at 701b7b0, with the
routed netlist and SDF written from it, six runs at a time. Each run shifts
both modes through all 32 chains and checks ``scan_en``, ``test_mode``,
``test_bypass`` and the resets at every rising edge of each pin, and every
scan flop's SE pin (17,225 on ``core_clk``, 427 on ``ring_clk``, none on
``tck``) at its own clock's edges:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Pin moved by 1 ns
     - SS
     - FF
     - Checks of each run
   * - ``core_clk`` late, ``core_clk`` early
     - pass, pass
     - pass, pass
     - 77 of 77: 32 chains and 4 outputs compressed, 32 chains and 4 bypass
       chains, the shift conditions at each pin (5,593 edges each, no fault,
       no SE change), annotation, and the violation classes
   * - ``ring_clk`` late, ``ring_clk`` early
     - pass, pass
     - pass, pass
     - as above
   * - ``tck`` late, ``tck`` early
     - pass, pass
     - pass, pass
     - as above

All 12 runs passed, 924 items, in 3,738 s, each run 27 to 32 minutes. Every
run printed 0 violations::

    PASS ss_core_clk_late timing checks from 0 ps  0 violations (0 scan D from another clock, 0 TAP flop D, 0 unexplained; 0 at synchronizer first stages, 0 before 0 ps)

The kit's scan flop model checks D hold and setup whatever SE is, but no run
printed a violation. A run of the set at 8f8c55c failed at SS in every run on
``scan_out[3]``, because its bench read the outputs a quarter period after
the edge, before the skew ECO's delay at SS had passed, and counted the SE
pins still settling from time zero as changes. The bench now reads at 0.45
of a period and starts the shift conditions at the falling edge before the
first shift edge. A first attempt at three quarters of a period made the loop
miss every other edge, and every chain failed.

At-speed capture in the timing simulation
-----------------------------------------

``make capture-timing`` in ``make signoff`` on the skew ECO's layout passed
51 of 51 in 929 s: 17 patterns at SS and at FF, 16 with two ``core_clk``
pulses 740 ps apart and one with a single pulse, every one of the 17,652
scan flops after each load and capture and all 2,216 ``scan_out`` strobes of
each unload equal to the run without delays. The reference left no bit
unknown, so nothing was masked in any group (TAP handshake, other
synchronizer stages, SRAM wrappers), and no timing violation was printed.
Test mode forces SRAM read data to 0, and ``trst_n`` low holds the TAP at its
reset values. In runs of the same bench on the layout of release 1.1 while it was written
(commits a097c8d to 292631d), ``trst_n`` high left four flops of the MBIST end of
the TAP handshake unknown in 55 flop states and 55 strobes, all masked in the
TAP handshake group, and the pulses 400 ps apart at SS gave 16 failing
patterns with 308 to 985 differing strobes each, for example::

    FAIL ss_400ps pattern  0  2 pulses 400 ps  scan_out 2216 strobes, 0 masked, 324 differ  flops 17652, 0 masked, 360 differ

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Release 1.1 layout
     - Skew ECO's layout
   * - ``eco2-check-moves``, ``eco2-check-frozen``, ``eco2-equiv``
     -
     - pass (86 added, 0 moved; table as the stage; EQUIVALENT)
   * - ``eco2-shift-skew``
     -
     - pass, 32 of 32, at least 1,066.5 ps
   * - ``eco1-check-moves``, ``eco1-check-frozen``, ``eco1-equiv``,
       ``mbist-status-timing`` on the first ECO's layout
     - pass
     -
   * - ``mbist-status-timing``
     - not run (release 1.1 fails it)
     - pass, 14 of 14
   * - ``check-chain-table``
     - in CI
     - pass when run again at 2cc5518 (7 of 7); failed at 8f8c55c on the
       check's own trace depth
   * - ``four-state``
     - pass
     - pass when run again at 2cc5518 (26 of 26); at 8f8c55c it had no
       synthesized netlist to read
   * - ``scan-timing``
     - pass
     - pass when run again at 2cc5518: 77 of 77 at SS, and 77 of 77 at FF
       with the simulator's time limit raised from 600 to 2,400 s, which the
       loaded machine's FF run had passed
   * - ``capture-timing``
     - not run
     - pass, 51 of 51
   * - ``check-views``, ``check-view-references``
     - pass, worst reference difference 2.66 ps
     - ``check-views`` pass; ``check-view-references`` not run, since its
       views would be written again from the constraints of 2cc5518
   * - ``check-route``, ``modes-final``, ``worst-paths``, ``shift-crossings``,
       ``scan-enable-delay``, ``scan-shift``, ``mbist-netlist``,
       ``reset-timing``, ``mbist-timing``
     - pass
     - pass
   * - ``clock-report-final``
     - pass
     - pass; ``tck`` insertion 266.0 ps, spread 24.8 ps at SS
   * - ``scan-wirelength-final``
     - pass, 2.92%
     - pass, 2.91%
   * - ``ir-workload`` (target)
     - pass: 1.97% / 1.80% aligned, 2.17% / 2.80% shifted
     - pass: the same figures, on the power of the skew ECO's run
   * - ``ir-shifted`` (screen)
     - listed miss, VDD 3.14%, VSS 4.22%
     - listed miss, the same figures
   * - ``scan-wirelength`` (screen, placed design)
     - listed miss, 3.20%
     - shared with the release 1.1 layout
   * - ``equiv``, ``ir`` (placed design)
     - pass
     - shared, and replaced by ``eco2-equiv``

Not done
--------

- The whole runs of ``signoff/vsc.toml`` and ``signoff/vsc_eco1.toml`` with
  the constraints of 2cc5518, and the release run of
  ``signoff/vsc_eco2.toml``. Release 1.3 is therefore not cut.
- The record of ``signoff/vsc.toml`` in ``runs/signoff.csv`` keeps release
  1.1's figures. Its run at 8f8c55c widened the exceptions (28 for 26, 55,271
  excepted endpoints for 53,237) and moved the worst hold from 5.2 to 8.0 ps,
  which its next whole run with ``--record`` will write.
- No skew between the clock pins in capture, where only ``core_clk`` pulses.
