Reset release timing in the MBIST timing simulation
===================================================

On the integrated layout (commit fe120e1) ``make mbist-timing`` failed at SS.
MBIST passed and found the fault in macro 7 at both corners, but the SS runs
reported 47 removal violations at the TAP's asynchronous-reset flops at
70.3 ns, where the testbench released ``trst_n``, ``core_rst_n`` and
``ring_rst_n`` together on a rising edge of ``tck``. The same testbench had
passed on the layout of 75c3160. The kit's flop model writes its removal check
as a ``$hold`` of the reset pin against the clock, which the SDF's REMOVAL
entry annotates, so the report names it ``$hold``::

    FAIL ss_clean timing checks from 70000 ps  47 violations (10 at synchronizer first stages, 2466 before 70000 ps)
      $hold at 70304 ps  vsc_mbist_netlist_tb.u_dut.u_tap.data_shift[10]$_DFFE_PN0P_ (DFFASRHQNx1_ASAP7_75t_R)
    PASS ff_clean timing checks from 70000 ps  0 violations (4 at synchronizer first stages, 110 before 70000 ps)
    30 passed, 2 failed

Cause
-----

The release was placed on a clock edge with no stated timing, so it sat in a
race between the reset net and the clock tree. On this layout ``trst_n``
reaches the last TAP flop (``u_tap.data_shift[17]``) through its input buffer
and seven buffers that repair inserted, and the TAP flops 291.5 to 308.3 ps
after the port at SS. ``tck`` reaches their clock pins through five
``tck_delay_*`` buffers ahead of its tree (288.3 to 298.3 ps). The two
arrive within 20 ps of each other, inside the 44 ps removal limit. At FF the
reset arrives 3.3 ps clear of the window, so FF passed. The 47 violations at
SS are removal checks at all 46 rising-edge TAP flops, with two at the first
stage of the TAP's reset synchronizer.

Fix
---

We now state the release of each reset against its own clock, from the SDF of
the layout, in *Alkmaar-VSC test access*, section Reset release. The new
``make reset-timing`` traces every flop with an asynchronous set or reset pin
back to its reset and clock ports, sums the SDF delays at each corner, takes
the REMOVAL and RECOVERY entries, and prints the window around the clock edge
at the port in which a release is taken unreliably. It also checks the stated
releases against every window. On this layout, at commit 7c3bb2a::

    reset       clock     edge  corner flops     reset delay     clock delay  removal  recovery    early     late
    core_rst_n  core_clk  rise  ss         2   128.0-135.7     278.7-296.2       38.7     -17.1    160.4    206.7
    ring_rst_n  ring_clk  rise  ss         2   105.0-108.6     281.1-290.7       35.9     -26.8    199.3    221.6
    trst_n      tck       rise  ff        46   147.7-157.7     161.9-168.1       24.5       1.4      3.3     43.9
    trst_n      tck       rise  ss        46   291.5-308.3     288.3-298.3       44.4       4.3    -23.8     50.8
    trst_n      tck       fall  ss         1   287.8-298.6     269.3-274.9       43.6     -29.4      0.1     30.7
    PASS ss core_rst_n released 530 ps after core_clk rises: 323.3 ps after the window of the rise edge, 370.4 ps before the next one
    PASS ff core_rst_n released 530 ps after core_clk rises: 394.8 ps after the window of the rise edge, 320.0 ps before the next one
    8 passed, 0 failed

The windows agree with the simulation at the three releases of ``trst_n``
that we ran. At 5 ns after the rising edge the release is clear of both, on the
edge it is inside the SS window and 3.3 ps outside the FF one, and at 20 ps
after the edge it is inside both (see Bad inputs).

The testbench releases ``trst_n`` 5 ns after a rising edge of ``tck``,
``core_rst_n`` 530 ps after a rising edge of ``core_clk`` and ``ring_rst_n``
2.5 ns after a rising edge of ``ring_clk``. The offsets are make variables that
both targets read. TMS and TDI already changed on the falling edge of
``tck``, so that part of the sequence is unchanged.

The release on the rising ``tck`` edge stays in as a third run at each corner
(``ss_edge``, ``ff_edge``). It gives five TCK with TMS high and then checks
that the TAP is in Test-Logic-Reset with its registers at their reset values,
that no control output was unknown from the release, and that IDCODE reads
correctly. Its violations are counted and listed on a ``NOTE`` line and do not
fail the target. Both runs gave the expected state, so no new row was added to
``signoff/pending``.

Results
-------

``make mbist-timing`` at commit 7c3bb2a, on the same layout and SDF::

    ss_clean core_rst_n released at 71200 ps, 530 ps after core_clk rises
    ss_clean ring_rst_n released at 75000 ps, 2500 ps after ring_clk rises
    ss_clean trst_n released at 95000 ps, 5000 ps after tck rises
    PASS ss_clean MBIST fail bits 00000, 00000 expected (no fault)
    PASS ss_clean timing checks from 70000 ps  0 violations (8 at synchronizer first stages, 2466 before 70000 ps)
    PASS ss_fault_7 MBIST fail bits 00080, 00080 expected (fault in macro 7)
    PASS ss_edge TAP state after 5 TCK with TMS high  0000, 0000 (Test-Logic-Reset) expected
    PASS ss_edge 13 control outputs known in 149 core cycles from the release  0 unknown
    NOTE ss_edge timing checks from 70000 ps  47 violations, counted only (47 $hold; 2 at synchronizer first stages, 2466 before 70000 ps)
    NOTE ff_edge timing checks from 70000 ps  0 violations, counted only (none; 0 at synchronizer first stages, 110 before 70000 ps)
    mbist-timing: 68 s, SDF delays at a 0.74 ns core clock
    52 passed, 0 failed

.. list-table:: Timing violations from 70 ns on, per run
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Release
     - Before (b50d610), SS / FF
     - After (7c3bb2a), SS / FF
   * - ``clean``
     - stated (before: on the ``tck`` edge)
     - 47 failed / 0
     - 0 / 0
   * - ``fault_7``
     - stated (before: on the ``tck`` edge)
     - 47 failed / 0
     - 0 / 0
   * - ``edge``
     - on the ``tck`` edge
     - no such run
     - 47 counted / 0 counted
   * - Synchronizer first stages (not counted)
     -
     - 10, 10 / 4, 4
     - 8, 8, 2 / 4, 4, 0
   * - Target
     -
     - 30 passed, 2 failed
     - 52 passed, 0 failed

The ``mbist-timing`` row is removed from ``signoff/pending``. ``make
mbist-netlist`` and ``make mbist-cycles`` still pass with the new sequence (12
and 2 passed). The TAP end of the MBIST handshake now leaves reset 8 TCK after
``trst_n`` rises instead of 7, because the first edge that sees the release
comes 15 ns after it.

Bad inputs
----------

Each new check was seen to fail once:

- ``make mbist-timing TRST_RELEASE_PS=20`` put the release inside the window.
  The ``clean`` and ``fault_7`` runs failed their timing checks, with 46
  violations at SS and 47 at FF, all at TAP flops (48 passed, 4 failed).
- ``make reset-timing TRST_RELEASE_PS=20`` failed at both corners::

      FAIL ff trst_n released 20 ps after tck rises: -23.9 ps after the window of the rise edge, 19983.3 ps before the next one
      FAIL ss trst_n released 20 ps after tck rises: -30.8 ps after the window of the rise edge, 19956.2 ps before the next one

- ``make mbist-timing EDGE_EXPECT_INSTRUCTION=0000`` gave the ``edge`` runs a
  wrong reset value to expect::

      FAIL ss_edge instruction register  0001, 0000 expected
      FAIL ff_edge instruction register  0001, 0000 expected

- An ``edge`` run at FF, started by hand with a copy of the register map that
  reads each QN without inversion and with ``prim_ready`` forced unknown from
  100 to 110 ns, failed the seven register checks and the control output
  check. A second run with ``tap_tdo`` forced low from 185 ns failed only the
  IDCODE read.
- ``scripts/tap_registers.py`` on a netlist copy without the flop of
  ``u_tap.state[2]`` failed and wrote no map. The count mode of the timing
  check summary failed on a missing violation report.

The hand-made inputs were kept in the build folder only.

Not checked
-----------

- The simulator reports a violation without corrupting the flop, so the
  ``edge`` runs show one outcome of the race only. That a release inside the
  window changes no TAP state while TMS is high is read from the RTL, not
  shown.
- Releases at other phases of ``core_clk`` and ``ring_clk``, and skew between
  the tester's clock and reset ports, are not simulated.
- The windows carry no on-chip variation derate, as for the rest of the timing
  simulation, and the release on the ``tck`` edge passes at FF by 3.3 ps only.
  The stated releases keep at least 320 ps.
