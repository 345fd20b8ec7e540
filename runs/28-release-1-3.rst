Release 1.3
===========

Release 1.3 is commit 03916c4. Its database is the skew ECO's layout in
``build/eco2/flow`` (``6_final.odb``, ``.def``, ``.gds``, ``.v`` and
``.spef``) with its views in ``build/eco2/views``: the ECO layout of release
1.2 with 86 delay cells on the branch from the ring's chain tail into the scan
codec (run record *Hold delay for clock-pin skew in shift, on the ECO layout of
release 1.2*). ``rtl/`` is still the frozen RTL, and the same ``make``
rebuilds the layouts of releases 1.1 and 1.2 first.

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

A clean checkout of db23d72 was made in a folder beside the project's working
tree, with an empty build folder, and ``make signoff`` ran there from 05:29
to 09:06 UTC (3 h 37 min). It rebuilt every layout bit for bit: the final DEF of
release 1.1 (MD5 ``955163c5...``), the MBIST status ECO (``cc4a9960...``) and
the skew ECO (``02ea38e5...``), as in the runs of the first attempt below. The
commits after db23d72 change only the own checks (the trace of the flops off
the chains, the shift bench's mode change), ``make``'s lists of own checks and
the documents. None of them touches the RTL, the testbench, the constraints,
the layout scripts or the sign-off configurations, so the sign-off runs stand
for the release commit. The own checks that changed ran again on the same
build at ec57d5f, as listed under Own checks.

The first attempt, on a clean checkout of 8f8c55c in the previous round of
this release, ran the three configurations side by side with their own
checks and a separate set of skewed shift simulations. The machine ran out of
memory 20 minutes into the sign-off runs and the kernel stopped the runs of
``vsc_eco1`` and ``vsc_eco2`` (exit 137). The run of ``signoff/vsc.toml``
that finished failed one item::

    FAIL  constrained  39 of 40 items passed, 6053 s
            fail port_hold: 6 ports are timed against a clock for setup, with hold cut (give an
            asynchronous one a set_max_delay): ring_node_id[0], ring_node_id[1], ... and 1 more

The shift modes had timed the strap ``ring_node_id`` against ``core_clk``,
and it reaches only the ring's registers, so the hold cut on D pins from
another clock left it with no hold check. Commit 2cc5518 times it against
``ring_clk`` in the shift modes, as the ring's other inputs.

Schedule and memory
-------------------

``make signoff`` now runs two whole sign-off runs at a time, each at four
jobs, and one stream of own checks beside them. The first stream runs
``vsc_eco2`` with ``--record``, the checks that read its reports, and then
``vsc_eco2`` with ``--release``. The second runs ``vsc`` with ``--record``,
the checks on its reports, and then ``vsc_eco1`` with ``--record``.
``scripts/measure_run.py`` runs each of them and keeps its wall time, the
peak of the summed proportional set size of its process tree, and the peak
of the machine's used memory while it ran (MemTotal less MemAvailable, with
whatever else the machine ran). It also reads the kernel's count of
out-of-memory kills before and after.

.. list-table:: ``build/signoff/schedule.tsv`` of the run at db23d72
   :header-rows: 1
   :widths: 10 40 14 18 18

   * - Stream
     - Run
     - Wall time
     - Peak of its processes
     - Peak of the machine
   * - 1
     - ``vsc_eco2`` with ``--record``
     - 6,613 s
     - 25.9 GB
     - 45.2 GB
   * - 1
     - ``ir-workload``, ``check-view-references`` on its reports
     - 162 s
     - 11.4 GB
     - 28.8 GB
   * - 1
     - ``vsc_eco2`` with ``--release``
     - 5,481 s
     - 25.2 GB
     - 41.9 GB
   * - 2
     - ``vsc`` with ``--record``
     - 6,318 s
     - 22.0 GB
     - 45.1 GB
   * - 2
     - ``ir-workload``, ``check-view-references`` on its reports
     - 147 s
     - 11.6 GB
     - 25.3 GB
   * - 2
     - ``vsc_eco1`` with ``--record``
     - 5,714 s
     - 22.5 GB
     - 41.8 GB
   * - 3
     - own checks, skew ECO's layout (22 targets)
     - 3,379 s
     - 5.0 GB
     - 45.2 GB
   * - 3
     - own checks, release 1.1 layout (18 targets)
     - 1,696 s
     - 4.8 GB
     - 41.5 GB
   * - 3
     - own checks, first ECO's layout (4 targets)
     - 305 s
     - 2.0 GB
     - 32.5 GB

The layouts, ECOs and views took the first 13 minutes, and the last run
ended at 09:06. ``/usr/bin/time -v`` around ``make signoff`` gave an elapsed
time of 3:37:21 and a largest single process of 13.0 GB, the sign-off
command's own.

No process was stopped for memory in any run. Each sign-off run peaked at 22
to 26 GB, mostly the sign-off command's own process (about 11 GB) and up to
four timing sessions of 3.5 GB each. The peaks that ran at once therefore sum
to 52.9 GB in the first pair (25.9 and 22.0 GB, and 5.0 GB of own checks) and
to 47.7 GB in the second, above the 40 GB that the machine's 47 GB leave as a
margin. The machine's used memory reached 45.2 GB in the first pair, with
about 4 GB of other simulations on the machine for part of it, and 41.9 GB in
the second with nothing else.

One run at a time with the own checks beside it would stay under 31 GB. At
the 5,481 to 6,613 s that the runs took side by side, though, the four runs
would take 6.7 hours one after another, and the handed-over configuration's
two runs with that of ``vsc.toml`` alone 5.1 hours. A run alone was not
timed. So no measured schedule meets both the 40 GB and the four and a half
hours. We keep two at a time, which finished in 3 h 37 min without a kill,
and list the memory margin as open. A run that the kernel
stops still fails ``make signoff`` with its label and the signal, which was
seen once on a stand-in command killed with SIGKILL::

    FAIL: vsc_eco1 was stopped by SIGKILL (a kill from outside); its verdict is missing

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 18 20

   * - Configuration
     - Layout
     - Sign-off command
     - Run
     - Own checks (``STATUS`` lines)
   * - ``signoff/vsc_eco2.toml``
     - skew ECO, handed over
     - SIGNOFF PASS, 29 passed
     - with ``--record``, 6,613 s
     - all pass but the listed screen ``ir-shifted``
   * - ``signoff/vsc_eco2.toml``
     - skew ECO, handed over
     - SIGNOFF PASS, 30 passed
     - with ``--release``, 5,481 s
     - as above
   * - ``signoff/vsc.toml``
     - release 1.1
     - SIGNOFF PASS, 28 passed
     - with ``--record``, 6,318 s
     - all pass but the listed screens ``scan-wirelength`` and ``ir-shifted``
   * - ``signoff/vsc_eco1.toml``
     - MBIST status ECO, release 1.2
     - SIGNOFF PASS, 29 passed
     - with ``--record``, 5,714 s
     - its stage checks pass (4 of 4)

The handed-over configuration's run with ``--record``::

    PASS  frozen       9 of 9 items passed, 480 s
    PASS  slack        111 of 111 items passed, 3683 s
    PASS  drc          3 of 3 items passed, 4445 s
    PASS  mutants      2 of 2 items passed, 4923 s
    PASS  exceptions   3 of 3 items passed, 6593 s
    PASS  constrained  40 of 40 items passed, 6595 s
    PASS  sdc          49 of 49 items passed, 6596 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vsc_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run on the same build, after the figures were written, with the
release bars and the record compared::

    PASS  frozen       9 of 9 items passed, 356 s
    PASS  slack        111 of 111 items passed, 2616 s
    PASS  exceptions   3 of 3 items passed, 5458 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS vsc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures, written to ``runs/signoff.csv``: setup +15.0 ps, hold +7.9 ps
(the shift modes at FF), 28 exceptions over 54,669 endpoints, power
188.86 mW, 90,296 cells from synthesis (the first ECO's netlist), 755,270 um
of wire. ``vsc.toml`` on the release 1.1 layout gave setup +15.0 ps, hold
+8.0 ps, 28 exceptions over 54,639 endpoints and the same power, and ``vsc_eco1.toml`` on the layout of release 1.2 gave
setup +15.0 ps, hold +7.6 ps, 28 exceptions over 54,669 endpoints and
188.86 mW. ``runs/signoff.csv`` holds all three runs' figures from these
runs. The records of ``vsc`` and ``vsc_eco1`` moved from 26 exceptions and a
hold of +5.2 ps (releases 1.1 and 1.2) to 28 and +8.0 and +7.6 ps, from the
skew constraints; ``vsc_eco2``'s figures equal its record of the first
attempt.

Worst paths of the handed-over layout
-------------------------------------

In the sign-off command's timing of the skew ECO's layout, the worst setup
path is at SS in every at-speed mode, from the input ``axi_rvalid`` into the
checkpoint reader's data register (``timing/func/SS/setup.rpt``, cut)::

    Startpoint: axi_rvalid (input port clocked by core_clk)
    Endpoint: u_ckpt.r_data[7]$_DFFE_PP_
    Path Group: core_clk
    Path Type: max
                    0.0268    0.0015    0.2651 ^ g_group[9]...u_packer.head_word[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.4000    0.6651 ^ input external delay
         1    0.9131    0.0143    0.0021    0.6672 ^ axi_rvalid (in)
         6    9.9738    0.0261    0.0298    0.7195 v _096496_/Y (OR2x6_ASAP7_75t_SL)
        30   16.7964    0.0357    0.0334    0.8216 ^ rebuffer16923/Y (BUFx6f_ASAP7_75t_SL)
                        0.0108    0.0000    0.8915 ^ u_ckpt.r_data[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                            0.8915   data arrival time
                                  0.0323    0.9562 ^ u_ckpt.r_data[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0220    0.9342   clock uncertainty
                                 -0.0278    0.9064   library setup time
                                            0.0150   slack (MET)

The input's budget is referred to a register of the GPU's side by a reference
pin, so it starts at that flop's clock arrival (265 ps). The worst hold path
is in both shift modes at FF, from ``scan_en`` to the SE pin of a bank's write
register behind its clock gate (``timing/shift_comp/FF/hold.rpt``, cut)::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: g_group[12].u_group.u_bank.write_word[23]$_DFF_P_
    Path Group: core_clk
    Path Type: min
                        0.0200    0.0009    0.1406 ^ u_arbiter.g_reader[1].u_reader.buffer[6][32]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0000    0.1406 v input external delay
         1    0.7999    0.0068    0.0007    0.1413 v scan_en (in)
        12   19.7174    0.0363    0.0236    0.1732 v rebuffer5001/Y (BUFx4_ASAP7_75t_R)
                        0.0451    0.0088    0.1820 v g_group[12].u_group.u_bank.write_word[23]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
                                            0.1820   data arrival time
                        0.0222    0.0035    0.1602 ^ g_group[12].u_group.u_bank.write_word[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0100    0.1702   clock uncertainty
                                  0.0039    0.1741   library hold time
                                            0.0079   slack (MET)

This path is within ``core_clk`` and keeps its check. Setup in the shift modes
has 4,445 ps to spare at SS.

Hold slack of the shift modes
-----------------------------

The shift modes' hold before the skew constraints (release 1.2's constraints)
and after them:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mode and timing
     - Before, FF / SS
     - After, FF / TT / SS
     - Run
   * - ``shift_comp``, sign-off, release 1.1 layout
     - +5.2 ps / -
     - +8.0 / +17.6 / +25.9 ps
     - before: whole run on df005f4; after: ``vsc.toml`` above
   * - ``shift_bypass``, sign-off, release 1.1 layout
     - +5.2 ps / -
     - +8.0 / +17.6 / +25.9 ps
     - as above
   * - ``shift_comp``, sign-off, skew ECO
     - -
     - +7.9 / +17.7 / +25.9 ps
     - ``vsc_eco2.toml`` above
   * - ``shift_bypass``, sign-off, skew ECO
     - -
     - +7.9 / +17.7 / +25.9 ps
     - as above
   * - both shift modes, the flow's own timing, skew ECO
     - +5.2 / +19.8 ps
     - +7.1 / - / +24.7 ps
     - ``scripts/layout_slack.tcl`` at 5c68a87, before with
       ``::shift_as_released`` set

No sign-off run of the skew ECO's layout was made with release 1.2's
constraints. The flow's own timing loads both corners in one session, so its
FF figure is a screen and not sign-off's.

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

Proof of the hold cut on the flops off the chains
-------------------------------------------------

The cut from every other clock to the D pins of every edge-triggered flop
covers the flops that are not on the chains. ``make shift-cut-trace``
(``scripts/shift_cut_trace.tcl``) takes them from the netlist's flop table and
traces their fan-out through the logic in each shift mode, with the mode's
constants (``test_mode`` 1, ``test_bypass`` the mode's, and ``scan_en`` and
the three resets 1). It fails if any of them reaches a scan flop's SI or SE
pin, a clock gate's ENA or SE pin, the lockup latch's D, a codec input in the
fan-out of ``test_mode`` or ``test_bypass``, or a ``scan_out`` port. A trace
was done, not a bench assertion.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Layout
     - Flops traced (``core_clk`` / ``ring_clk`` / ``tck``)
     - Result
     - Commit
   * - release 1.1
     - 90 (2 / 2 / 86)
     - 12 passed, 0 failed
     - ec57d5f
   * - skew ECO
     - 95 (2 / 2 / 91)
     - 12 passed, 0 failed
     - ec57d5f

The two flops on each of ``core_clk`` and ``ring_clk`` are the reset
synchronizers. On ``tck`` they are the TAP's registers (70, and 75 with the
first ECO's patch), its reset synchronizer and the seven status and handshake
synchronizers of two stages each. No flop reached a target. The TAP's flops
reach other plain flops, ``tap_tdo`` and the D pins of four scan flops, the
first stages of the MBIST controller's start and handshake synchronizers,
which do not take D in shift. The result rests on ``test_mode`` being high:
without the constants, the second stage of the core reset synchronizer
reaches 80 clock gate enables through the reset multiplexer. The shift bench
asserts ``test_mode`` high at every edge of a shift.

With ``SHIFT_CUT_BAD=1`` the trace adds an XOR of a TAP register's output
into the SI net of a core scan flop. Both modes failed on both layouts on the
working build at f2edd6d, and again on the release 1.1 layout of the release
build at ec57d5f (10 passed, 2 failed)::

    FAIL shift_comp tck: 86 plain flops traced, 1 reaching 1 target pin, reached 1 output port, 557 plain flop D, 4 scan flop D, 1 scan flop SI (target)
      u_tap.data_shift[0]$_DFFE_PN0P_ reaches scan flop SI banks_empty$_SDFF_PP0_/SI: u_tap.data_shift[0]$_DFFE_PN0P_/QN -> shift_cut_bad/B -> shift_cut_bad/Y -> banks_empty$_SDFF_PP0_/SI

Mode change with the clocks stopped
-----------------------------------

The shift bench now stops the tester clock low after the compressed load's
last falling edge, raises ``test_bypass`` 10 ns after the last edge at any
clock pin (the pins' own delays included), and starts the clock again 10 ns
later, as *Alkmaar-VSC test access*, Scan, now states. It asserts that at each
change of ``test_bypass`` all three pins are low and have had no edge for
10 ns, and that none has an edge in the 10 ns after it. With
``SHIFT_MODE_CHANGE_RUNNING=1``, which changes the mode at a falling edge with
the clocks running, ``make scan-shift`` on the release 1.1 layout failed that check alone (76
passed, 1 failed), at eb96192 on a working build and again at ec57d5f on the
release build::

      test_bypass changed at 16630.000 ns, core_clk edge 5.000 ns before
      test_bypass changed at 16630.000 ns, tck edge 5.000 ns before
    FAIL test_bypass with core_clk, ring_clk and tck still  1 changes, 12 faults, 10 ns before and after

On the release build at ec57d5f, with the new bench:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Release 1.1 layout
     - Skew ECO's layout
   * - ``make scan-shift``
     - 77 passed, 0 failed
     - 77 passed, 0 failed
   * - ``make scan-timing`` (SS and FF)
     - not run again (154 of 154 at db23d72, old bench)
     - 156 passed, 0 failed, no timing violation (894 s)
   * - ``make scan-timing-skew-sample`` (``ring_clk`` early, FF)
     - 78 passed, 0 failed, no timing violation (1,422 s)
     - 78 passed, 0 failed, no timing violation (1,349 s)

Every run passed the new check with one change and no fault. A working build
with the same layouts gave the same results at eb96192 and 0882340
(``scan-timing`` 156 of 156, the skewed run 78 of 78). The first skewed run
there was stopped from outside after 1,418 s, to free memory for the sign-off
runs, and was made again.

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

The own checks of ``make signoff`` ran at db23d72 on the release build, and
those that changed ran again on the same build at ec57d5f:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Release 1.1 layout
     - Skew ECO's layout
   * - ``eco2-check-moves``, ``eco2-check-frozen``, ``eco2-equiv``
     -
     - pass at db23d72 (86 added, 0 moved; table as the stage; EQUIVALENT)
   * - ``eco2-shift-skew``
     -
     - pass at db23d72, 32 of 32, at least 1,066.5 ps
   * - ``eco1-check-moves``, ``eco1-check-frozen``, ``eco1-equiv``,
       ``mbist-status-timing`` on the first ECO's layout
     - pass at db23d72 (14 of 14 status reads)
     -
   * - ``mbist-status-timing``
     - not run (release 1.1 fails it)
     - pass at db23d72, 14 of 14
   * - ``check-chain-table``
     - in CI
     - pass at db23d72, 7 of 7
   * - ``shift-cut-trace``
     - pass at ec57d5f, 12 of 12
     - pass at ec57d5f, 12 of 12
   * - ``scan-shift``
     - pass at db23d72 (76 of 76) and at ec57d5f (77 of 77)
     - pass at db23d72 (76 of 76) and at ec57d5f (77 of 77)
   * - ``scan-timing``
     - pass at db23d72, 154 of 154
     - pass at db23d72 (154 of 154) and at ec57d5f (156 of 156)
   * - ``capture-timing``
     - not run
     - pass at db23d72, 51 of 51, and at ec57d5f, 51 of 51 (finished
       after the release commit was made)
   * - ``check-views``, ``check-route``, ``modes-final``, ``worst-paths``,
       ``shift-crossings``, ``scan-enable-delay``, ``four-state``,
       ``mbist-netlist``, ``reset-timing``, ``mbist-timing``
     - pass at db23d72
     - pass at db23d72
   * - ``check-view-references``
     - pass at db23d72
     - pass at db23d72, on views written from the constraints of 2cc5518
   * - ``clock-report-final``
     - pass at db23d72
     - pass at db23d72; ``tck`` insertion 266.0 ps, spread 24.8 ps at SS
   * - ``scan-wirelength-final`` (target)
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
     - pass at db23d72
     - shared, and replaced by ``eco2-equiv``


Not done
--------

- The sum of the memory peaks of the two sign-off runs that go side by side
  is above 40 GB (see Schedule and memory).
- No sign-off run of the skew ECO's layout under release 1.2's constraints,
  so its hold before the skew constraints is the flow's own figure.
- No skew between the clock pins in capture, where only ``core_clk`` pulses.
- The whole set of skewed shift runs was made at 701b7b0, before the bench's
  mode change; with the new bench one run of the twelve was made (above).
