Timing simulation of the test modes
===================================

The netlist simulations of MBIST and scan shift ran without delays, so they
showed the test modes' function on the routed netlist but not their timing.
We now run the same two testbenches on the routed netlist with SDF from the
extracted layout, at SS and at FF, on the layout of commit 75c3160 (built at
18:22; the layout scripts and constraints have not changed since).

- ``make mbist-timing`` starts MBIST through the TAP at a 740 ps core clock
  and reads busy, done and the fail bit of each of the 20 macros through the
  TAP, once without a fault and once with a stuck cell bit injected in macro 7.
- ``make scan-timing`` shifts every chain in the compressed and the bypass
  mode at 10 ns, with one tester clock on all three clock ports, and checks
  each chain's tail and each scan output.

Delays
------

The router's timer writes one SDF per corner from the layout's DEF, the
corner's cell Liberty, the SRAMs' Liberty and the routed SPEF. The kit has one
set of extraction rules, so both corners read the same parasitics. No clock
is defined, so the clock trees are timed from their own slews, and the port
drivers and loads are those of the flow's constraints. SS runs take the SDF
maximum and FF runs the minimum. Each file holds 1.9 million cell delays,
338,809 interconnect delays and 754,241 timing checks, and the simulator
applied all of them at both corners (``tools/README.rst`` gives the details).

Two points needed care:

- The kit's Verilog has RVT cells only, and the zero-delay runs wrap an RVT
  cell for each LVT and SLVT name. For the timed runs,
  ``scripts/timing_cells.tcl`` writes a full copy of the RVT model under each
  name instead, so that each instance's own specify block takes its SDF entry.
- The SRAM models have no specify block and are timed at their pins from the
  SRAMs' Liberty. That view is typical only, so the SRAM delays and checks
  (clock to read data 218 ps) are the same at both corners and are estimates.

Violations are reported, not turned into unknowns. A run fails on any cell,
delay or check that is not annotated, and on any violation after the reset is
released (70 ns into the MBIST run, from the start in the scan run), except
at the first stage of a synchronizer, which samples another clock's signal
by design.

Results
-------

::

    PASS ss_clean MBIST done within 2660 ns of start (8192 core cycles allowed)  status 000002
    PASS ss_clean MBIST fail bits 00000, 00000 expected (no fault)
    PASS ss_clean SDF annotated  104402 of 104402 cells, 1898755 of 1898755 paths, 338809 of 338809 interconnects, 754241 of 754241 checks, 0 parse errors
    PASS ss_clean timing checks from 70000 ps  0 violations (12 at synchronizer first stages, 3044 before 70000 ps)
    PASS ff_fault_7 MBIST fail bits 00080, 00080 expected (fault in macro 7)
    PASS ff_fault_7 timing checks from 70000 ps  0 violations (4 at synchronizer first stages, 263 before 70000 ps)
    mbist-timing: 48 s, SDF delays at a 0.74 ns core clock
    32 passed, 0 failed

    PASS ff_shift compressed chain 31  scan_in 1^2^3  scan_out[3]  length 554 parity 0  1109 bits, 0 errors, 537 ones, 548 changes
    PASS ff_shift bypass chain 31  from scan_in[3] through 4418 flops, inverted 0  1109 bits, 0 errors
    PASS ff_shift bypass scan_in[3] to scan_out[3]  4418 flops, inverted 0  1109 bits, 0 errors
    PASS ff_shift SDF annotated  104402 of 104402 cells, 1901641 of 1901641 paths, 338809 of 338809 interconnects, 754241 of 754241 checks, 0 parse errors
    PASS ff_shift timing checks from 0 ps  0 violations (0 at synchronizer first stages, 0 before 0 ps)
    scan-timing: 900 s, SDF delays, 10 ns shift clock
    148 passed, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 34 12 30 24

   * - Run
     - Corner
     - Result
     - Violations counted
   * - MBIST at 740 ps, no fault
     - SS, FF
     - pass, 20 fail bits clear
     - 0, 0
   * - MBIST at 740 ps, fault in macro 7
     - SS, FF
     - pass, fail bit 7 alone set
     - 0, 0
   * - Scan shift, compressed, 32 chains and 4 outputs
     - SS, FF
     - pass, 0 errors in 1,109 to 1,111 bits a chain
     - 0, 0
   * - Scan shift, bypass, 32 chains and 4 outputs
     - SS, FF
     - pass, 0 errors, 4,407 to 4,418 flops an output
     - (same runs)

Chain 31, the one chain that crosses from ``core_clk`` to ``ring_clk``
through its lockup latch, shifts without error and without a hold violation
at FF.

The synchronizer violations are all at first stages in the ring's links
(``u_ring.u_status_return_sync``, ``u_ring.u_core_link``). The violations
before reset come from the unknown start state at the first clock edges (461
to 661 ps at SS), mostly at flops of the encoder groups.

Bad inputs
----------

Each check was run once on a bad input and failed:

::

    $ make mbist-timing MBIST_STUCK_PASS=7
    bad input: initial force u_dut.\u_mbist.fail[7]$_SDFFE_PP0P_ .D = 1'b0;
    FAIL ss_fault_7 MBIST fail bits 00000, 00080 expected (fault in macro 7)
    FAIL ff_fault_7 MBIST fail bits 00000, 00080 expected (fault in macro 7)
    30 passed, 2 failed

    $ make mbist-timing MBIST_PERIOD_NS=0.45 TIMING_CORNERS=slow
    FAIL ss_clean timing checks from 70000 ps  16450 violations (6 at synchronizer first stages, 3544 before 70000 ps)
      $setup at 71029 ps  vsc_mbist_netlist_tb.u_dut.g_group[14].u_group.g_bin[2].g_used.u_packer.u_partial_gate.u_cell (ICGx1_ASAP7_75t_R)
    FAIL ss_clean simulation did not finish (see build/dft/6_final/mbist_ss_clean.log)
    6 passed, 4 failed

::

    $ make scan-timing SCAN_CUT_CHAIN=31 TIMING_CORNERS=fast
    bad input: initial force u_dut.\u_ring.ring_out_data[43]$_DFFE_PP_ .SI = 1'b0;
    FAIL ff_shift compressed chain 31  scan_in 1^2^3  scan_out[3]  length 554 parity 0  1109 bits, 572 errors, 537 ones, 548 changes
    FAIL ff_shift compressed scan_out[3]  chains 24 to 31  1109 bits, 572 errors
    FAIL ff_shift bypass chain 31  from scan_in[3] through 4418 flops, inverted 0  1109 bits, 554 errors
    FAIL ff_shift bypass scan_in[3] to scan_out[3]  4418 flops, inverted 0  1109 bits, 554 errors
    70 passed, 4 failed

The 450 ps run shows that the delays act: the clock gates' enables miss
setup from the first cycles after reset. Without a cap on the report, the
same run wrote 43 million violations in 14 minutes and MBIST never reported
done, so a run now stops at 20,000 report rows and fails in seconds.

Run times
---------

With three threads, ``make mbist-timing`` took 51 s for its four runs, and
81 s when it also wrote the two SDF files (5 s each), and ``make scan-timing`` took 15 minutes
(SS 8.5 minutes, FF 6.5 minutes). Both fit in ``make signoff``, which now runs them.

Not checked
-----------

- The SDF carries no on-chip variation derate, and the simulator's negative
  limits are approximate (its summary counts 17,652 infeasible checks, and
  86,198 check offsets at SS looser than their own limit because one delayed signal
  serves several checks). Setup and hold margins stay with the sign-off
  timer, and these runs show that the test modes work with the layout's
  delays. Both kinds of check do act: the start state gives 2,884 setup and
  172 hold violations before reset at SS, and 261 and 6 at FF.
- The SRAM delays rest on the typical-only Liberty at both corners.
- A violation does not corrupt state, so a failure that depends on a corrupted
  flop is seen only through the violation count, not through the test's
  function.
- The tester clock reaches the three clock ports with no skew between them,
  scan inputs change mid-cycle and tails are read 2.5 ns after the edge, so
  the 4 ns scan port budget is not exercised. At-speed capture is not
  simulated.
- The MBIST fault is placed in one macro only (macro 7).
