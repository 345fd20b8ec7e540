Integrated layout, worst paths and the whole run from a clean checkout
======================================================================

The scan order of run record *Scan order on the final places*, the supply
grid of *Supply grid: 3.4 um M9 with the SRAM straps as before* and the clock
taps of *Clock skew definition and the TAP's falling-edge register* were
built together for the first time, at eight threads from the floorplan. The
flow is repeatable: the clean checkout below gave a DEF identical to the
working build's.

Integration
-----------

Each change had kept setup near +16 ps alone. Together, the first ECO round
left +0.1 ps at SS, and the two shift-mode rounds took it to -1.1 ps
(``6_final.summary.txt``). The worst path in ``func`` ran from ``preempt_req``
into ``u_ckpt.ckpt_base[17]`` at -3.1 ps (``make worst-paths``). The shift
rounds had put 135 delay buffers right before the D pins of the checkpoint
unit's configuration registers, to hold the crossings from the ring's
registers in the shift modes, where all three clocks are one tester clock.
The same D pins end the functional path from ``preempt_req`` through the
register's enable, so every such buffer also slowed that path at SS.

- The shift rounds now put each delay buffer on the input of the driving gate
  that the missing path enters (``_148292_/A1`` of an ``AO32x1`` for
  ``ckpt_base[17]``), and keep the old place where the endpoint is driven by a
  register, a port or a one-input cell. The enable side keeps its delay.
- The first ECO round repairs setup to 5 ps instead of 0. Run B of run record
  *Whole sign-off runs, shift-mode port clocks and SRAM clock taps* read
  sign-off setup 0.3 ps better than the flow, and a path at +0.1 ps in the
  flow leaves no room for a smaller gap on another layout.

.. list-table:: The flow's own timing (ps) and cells
   :header-rows: 1

   * - Stage
     - Setup SS, before
     - Setup SS, after
     - Hold FF, after
   * - ``5_3_eco``
     - +0.1
     - +5.2
     - +10.9
   * - ``5_4_shift_comp`` (shift-mode constraints)
     - hold +4.5
     - hold +4.5
     - 
   * - ``6_final``
     - -1.1
     - +5.2
     - +10.9

The final layout holds 104,669 cells, 10,581 of them buffers, at 66% of the
core, with 9.6% SLVT.

The clock report on the integrated layout (``make clock-report-final``):

::

    clock     corner early_ps  late_ps spread_ps  target insert_ps  pair_ps  result
    core_clk  slow     282.4    316.7      34.4      40       300     57.4  FAIL
    core_clk  fast     171.7    192.6      20.9      40       300     36.1  pass
    ring_clk  slow     289.7    294.5       4.8      60       300     12.5  pass
    ring_clk  fast     162.8    166.2       3.4      60       300      8.0  pass
    tck       slow     274.9    298.5      23.6      60       300     31.3  pass
    tck       fast     139.2    168.4      29.1      60       300     34.0  pass

The spread meets its target at both corners, but ``core_clk`` insertion is
316.7 ps at SS against 300 ps. The scan order and the grid together, before
the clock-tap change, had already read 317.3 ps, against 294.3 ps for the
clock taps alone on the old grid and scan order, so the placement that the
new grid and scan order give lengthens the tree by about 22 ps. The cause
inside the tree was not traced and no attempt was made. The miss stands in
``signoff/pending``.

Worst paths
-----------

``make worst-paths`` on the final layout, each mode in a session of its own
with the routed SPEF (ps; *data* is the delay from the startpoint's clock pin
or port, *launch* the arrival at the startpoint, *capture* the capture clock's
arrival):

::

    == func.setup.rpt (SS)
      slack stages   data wire% launch capture  startpoint -> endpoint (ps)
        3.1      7  241.1   0.7  720.9   266.2  axi_rdata[81] -> u_ckpt.r_data[81]$_DFFE_PP_
        4.6      7  240.1   0.4  720.9   266.4  axi_rdata[96] -> u_ckpt.r_data[96]$_DFFE_PP_
        4.6      8  226.1   3.3  720.2   265.0  axi_rvalid -> u_ckpt.r_data[56]$_DFFE_PP_
        4.6      8  226.2   3.3  720.2   265.0  axi_rvalid -> u_ckpt.r_data[57]$_DFFE_PP_
        5.0      6  235.5   0.3  720.6   266.7  axi_rdata[88] -> u_ckpt.r_data[88]$_DFFE_PP_
    == shift_comp.hold.rpt (FF)
      slack stages   data wire% launch capture  startpoint -> endpoint (ps)
        4.7      4   66.8  16.3  163.5   193.4  core_rst_n -> u_core_reset_sync.stages[0]$_DFF_PN0_
        5.0      4   66.5   0.3  150.5   195.9  u_ring.cfg_ckpt_base[23]$_DFFE_PP_ -> u_ckpt.ckpt_base[17]$_SDFFE_PP0P_
        5.0      3   66.8   1.7  151.1   196.4  u_ring.cfg_bin_stride[14]$_DFFE_PP_ -> u_ckpt.bin_stride[8]$_SDFFE_PP0P_
        5.2      3   65.4   2.3  150.5   194.2  u_ring.cfg_bin_stride[25]$_DFFE_PP_ -> u_ckpt.bin_stride[19]$_SDFFE_PP0P_
        5.2      3   68.5   2.4  150.2   197.3  u_ring.cfg_bin_stride[20]$_DFFE_PP_ -> u_ckpt.bin_stride[14]$_SDFFE_PP0P_

The ``capture`` and ``mbist`` setup lists are the same five paths as
``func``, and the ``shift_bypass`` hold list is the same as ``shift_comp``'s.

- **Setup.** All five are AXI read inputs into the checkpoint unit's read
  data register. The port budget counts from the tree, so the input arrives
  at 720 ps, and the register captures at 266 ps into the next cycle. Of the
  241 ps of data delay on ``axi_rdata[81]``, 172 ps are five buffers that
  hold repair put there for the input's hold budget at FF. Wire is under 4%
  of every path. We would try holding these inputs with clock skew instead:
  a tap on an earlier tree net for the ``r_data`` flops would meet the hold
  budget with fewer buffers, and each buffer taken out gives back about
  30 ps at SS.
- **Hold in the shift modes.** The worst end is the removal check of the
  first ``core_clk`` reset synchronizer stage, then the ring configuration
  registers into the checkpoint unit's copies. All sit at the 5 ps that the
  shift rounds repair to, with three or four stages and almost no wire. A
  larger shift-mode target is the obvious next step; it costs only delay
  buffers on paths that have about 600 ps of setup slack in those modes.

The whole run and the release run
---------------------------------

From a clean checkout of commit fe120e1 with an empty build folder, ``make
signoff`` built the layout, the views and the own checks, then ran the
sign-off command with ``--record`` at four jobs, in 118 minutes. Before it
ended, a run of the slack, routing and power checks with ``--record`` renewed
those figures of ``runs/signoff.csv`` in commit 6990363, and on that commit
``signoff run signoff/vsc.toml --release`` ran on the same build. Both read
the checkout outside the shared folders, so the lock check had nothing to
compare (N/A); ``signoff lock`` passes in the working tree.

``make signoff``::

    PASS  size         2 of 2 items passed, 46 s
    PASS  placement    4 of 4 items passed, 64 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  design       14 of 14 items passed, 107 s
    PASS  grid         7 of 7 items passed, 147 s
    PASS  equiv        6 of 6 items passed, 543 s
    PASS  crossings    26 of 26 items passed, 645 s
    PASS  lvs          7 of 7 items passed, 693 s
    PASS  rtl          6 of 6 items passed, 725 s
    PASS  bench        17 of 17 items passed, 842 s
    PASS  power        5 of 5 items passed, 1742 s
    PASS  ir           2 of 2 items passed, 2059 s
    PASS  coverage     6 of 6 items passed, 2084 s
    PASS  macros       15 of 15 items passed, 2249 s
    PASS  parasitics   3 of 3 items passed, 2434 s
    PASS  electrical   31 of 31 items passed, 2436 s
    PASS  slack        111 of 111 items passed, 2445 s
    PASS  corners      20 of 20 items passed, 2446 s
    PASS  routing      6 of 6 items passed, 2448 s
    PASS  gatesim      24 of 24 items passed, 3225 s
    PASS  drc          3 of 3 items passed, 3522 s
    PASS  mutants      2 of 2 items passed, 4032 s
    PASS  exceptions   3 of 3 items passed, 5470 s
    PASS  clocks       55 of 55 items passed, 5470 s
    PASS  constrained  40 of 40 items passed, 5471 s
    PASS  sdc          49 of 49 items passed, 5471 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vsc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS ir-workload

The release run::

    PASS  ir           2 of 2 items passed, 1584 s
    PASS  slack        111 of 111 items passed, 2341 s
    PASS  drc          3 of 3 items passed, 3414 s
    PASS  mutants      2 of 2 items passed, 3870 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS vsc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures of the whole run: setup +6.8 ps, hold +2.5 ps, power 189.9 mW, drop
VDD 2.07% and VSS 1.69% at the stated bump alignment, 746,917 um of signal
wire, 90,475 cells after synthesis, coverage 100% of lines and branches,
mutants 29 of 30 (20 of 20 in control).

.. list-table:: The project's own checks in ``make signoff`` (fe120e1)
   :header-rows: 1

   * - Check
     - Result
   * - ``check-views``, ``check-route``, ``modes-final``, ``equiv``
     - pass
   * - ``clock-report-final``
     - listed miss: ``core_clk`` insertion 316.7 ps at SS against 300 ps;
       spread 34.4 / 20.9 ps at SS / FF
   * - ``scan-wirelength``, ``scan-wirelength-final``
     - listed miss: 3.82% at placement, 3.47% routed
   * - ``scan-shift``, ``four-state``, ``mbist-netlist``
     - pass: 73, 26 and 12 passed
   * - ``mbist-timing``
     - failed at SS: 47 hold checks at the TAP's asynchronous-reset flops at
       the bench's reset release; FF passes, and MBIST passes and finds the
       fault at both corners (30 passed, 2 failed). The row in
       ``signoff/pending`` was added after the run.
   * - ``scan-timing``
     - pass: 148 passed, both shift modes at SS and FF
   * - ``ir`` (placed, estimated power)
     - VDD 2.66%, VSS 2.27%
   * - ``ir-shifted`` (estimated power)
     - listed miss: VDD 3.37%, VSS 4.42%
   * - ``worst-paths``
     - pass, as above
   * - ``ir-workload``
     - pass: VDD 1.99%, VSS 1.81% aligned; VDD 2.18%, VSS 2.80% shifted 25 um

The own-check summary file stayed empty in this run, because only the last
command of the step runner was piped into it; the make log holds the lines
above, and a67582c groups the runner.
