Release 1.1
===========

Release 1.1 is commit df005f4: the layout of run record *Integrated layout
for release 1.1: clock root and trunk with the scan link nets*, the shift-mode
measurements of *Shift modes: scan enable at the scan flops*, and the reset
release of *Reset release timing in the MBIST timing simulation*. The RTL is
the frozen RTL of commit 27cabad.

The runs
--------

A clean checkout of df005f4 was made in a folder beside the project's
working tree, where the lock check finds the locked limits, with an empty
build folder. ``make signoff`` built the layout at eight threads, the views
and the own checks, then ran the sign-off command with ``--record`` at four
jobs, in about 105 minutes. Once the GDS and the views stood,
``signoff run signoff/vsc.toml --release`` ran on the same build beside it,
in about 76 minutes. Its ``record`` check therefore compared the figures with the
``runs/signoff.csv`` of release 1.0, all within their tolerance; the whole
run then wrote the new figures into that file. The final DEF is the same file
(MD5 ``955163c5...``) as that of the working build of the integration run.

``make signoff``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  design       14 of 14 items passed, 38 s
    PASS  placement    4 of 4 items passed, 57 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  lvs          7 of 7 items passed, 416 s
    PASS  equiv        6 of 6 items passed, 448 s
    PASS  grid         7 of 7 items passed, 614 s
    PASS  rtl          6 of 6 items passed, 638 s
    PASS  coverage     6 of 6 items passed, 653 s
    PASS  crossings    26 of 26 items passed, 899 s
    PASS  macros       15 of 15 items passed, 1477 s
    PASS  power        5 of 5 items passed, 1622 s
    PASS  bench        17 of 17 items passed, 1890 s
    PASS  parasitics   3 of 3 items passed, 1924 s
    PASS  electrical   31 of 31 items passed, 1924 s
    PASS  slack        111 of 111 items passed, 1938 s
    PASS  corners      20 of 20 items passed, 1938 s
    PASS  ir           2 of 2 items passed, 2057 s
    PASS  gatesim      24 of 24 items passed, 3126 s
    PASS  routing      6 of 6 items passed, 3128 s
    PASS  drc          3 of 3 items passed, 3541 s
    PASS  mutants      2 of 2 items passed, 3964 s
    PASS  clocks       55 of 55 items passed, 4639 s
    PASS  constrained  40 of 40 items passed, 4639 s
    PASS  exceptions   3 of 3 items passed, 4639 s
    PASS  sdc          49 of 49 items passed, 4640 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS ir-workload

The release run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        111 of 111 items passed, 1799 s
    PASS  drc          3 of 3 items passed, 3369 s
    PASS  mutants      2 of 2 items passed, 3869 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS vsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of the whole run: setup +15.0 ps, hold +5.2 ps, power 188.9 mW
(cells 27.4 mW), drop VDD 2.01% and VSS 1.71% at the stated bump alignment,
754,671 um of signal wire, 90,475 cells after synthesis, coverage 100% of
lines and branches, mutants 29 of 30 (20 of 20 in control).

The verdict
-----------

The sign-off command passes in both runs. The block is still not signed off,
because two of the project's own checks miss (``build/signoff/own/summary.txt``
of the whole run):

.. list-table:: The project's own checks in ``make signoff`` (df005f4)
   :header-rows: 1

   * - Check
     - Result
   * - ``check-views``, ``check-route``, ``modes-final``, ``equiv``
     - pass
   * - ``clock-report-final``
     - pass: ``core_clk`` insertion 269.6 / 170.2 ps and spread 36.6 / 24.3 ps
       at SS / FF
   * - ``scan-wirelength``
     - listed miss: 3.20% at placement
   * - ``scan-wirelength-final``
     - pass: 2.92% routed
   * - ``scan-shift``, ``four-state``, ``mbist-netlist``, ``reset-timing``
     - pass: 73, 26, 12 and 8 passed
   * - ``mbist-timing``
     - pass: 52 passed at SS and FF; the release on the ``tck`` edge shows
       TLR, IDCODE and known outputs at both corners, with 3 hold notices at
       the TAP's reset synchronizer at SS, counted only
   * - ``scan-timing``
     - pass: 148 passed, both shift modes at SS and FF
   * - ``scan-enable-delay``, ``shift-crossings``
     - pass: ``scan_en`` settles 1.46 ns after the pin at SS; shift-mode hold
       between clocks at least 5.2 ps at FF
   * - ``ir`` (placed, estimated power)
     - VDD 2.62%, VSS 2.39%
   * - ``ir-shifted`` (estimated power)
     - listed miss: VDD 3.14%, VSS 4.22%
   * - ``worst-paths``
     - pass, as below
   * - ``ir-workload``
     - pass: VDD 1.97%, VSS 1.80% aligned; VDD 2.17%, VSS 2.80% shifted 25 um

The summary line reads ``16 passed, 2 missed (listed), 0 failed``.

Worst paths
-----------

``make worst-paths`` on the final layout (ps)::

    == func.setup.rpt (SS)
      slack stages   data wire% launch capture  startpoint -> endpoint (ps)
        8.4     21  670.8   0.8  261.4   226.0  u_arbiter.job_b[27]$_SDFF_PP0_ -> u_arbiter.job_a[10]$_SDFF_PP0_
       10.6     21  669.8   0.8  261.4   225.8  u_arbiter.job_b[27]$_SDFF_PP0_ -> u_arbiter.job_a[8]$_SDFF_PP0_
       12.1     22  653.2   0.9  261.4   226.4  u_arbiter.job_b[27]$_SDFF_PP0_ -> u_arbiter.g_reader[1].u_reader.slot[2]$_DFFE_PP_
       13.8     21  665.2   0.8  261.4   225.8  u_arbiter.job_b[27]$_SDFF_PP0_ -> u_arbiter.job_a[6]$_SDFF_PP0_
       13.8      8  226.7   2.3  667.7   217.4  axi_rvalid -> u_ckpt.r_data[7]$_DFFE_PP_
    == shift_comp.hold.rpt (FF)
      slack stages   data wire% launch capture  startpoint -> endpoint (ps)
        5.2      3   54.3   0.3  132.5   163.4  u_ring.cfg_ckpt_base[18]$_DFFE_PP_ -> u_ckpt.ckpt_base[12]$_SDFFE_PP0P_
        5.6      3   54.9   0.3  133.4   164.5  u_ring.cfg_ckpt_base[22]$_DFFE_PP_ -> u_ckpt.ckpt_base[16]$_SDFFE_PP0P_
        5.7      3   53.9   0.3  134.3   164.2  u_ring.cfg_ckpt_base[28]$_DFFE_PP_ -> u_ckpt.ckpt_base[22]$_SDFFE_PP0P_
        5.8      3   54.6   0.5  134.0   164.5  u_ring.cfg_ckpt_base[11]$_DFFE_PP_ -> u_ckpt.ckpt_base[5]$_SDFFE_PP0P_
        6.0      3   53.4   0.2  134.7   164.1  u_ring.cfg_ckpt_base[35]$_DFFE_PP_ -> u_ckpt.ckpt_base[29]$_SDFFE_PP0P_

The ``capture`` and ``mbist`` setup lists are the same as ``func``'s, and the
``shift_bypass`` hold list as ``shift_comp``'s.

- **Setup.** The worst path is now a 21-stage logic path inside the
  arbiter, from one job register into the other, with under 1% wire. The AXI
  read inputs into the checkpoint unit, the worst at 1.0, follow at +13.8 ps.
- **Hold in the shift modes.** The ring's configuration registers into the
  checkpoint unit's copies, functional D paths that no shift uses, sit at the
  5 ps that the shift rounds repair to. A case on the scan flops' SE pins
  does not take them out of the shift modes (run record *Shift modes: scan
  enable at the scan flops*).

The picture in ``runs/pictures/vsc_final.png`` is this layout, drawn by
``make pictures`` in the same build and scaled down.

Not run
-------

The hand-off views' comparison of the reference-pin arrivals with sign-off's
(run record *Hand-off views and their read-back*) was not repeated. No skew
between the three clock pins was simulated in the shift modes.
