Release 1.2
===========

Release 1.2 is commit 13cacd6. The database handed over is the ECO's layout
in ``build/eco1/flow`` (``6_final.odb``, ``.def``, ``.gds``, ``.v`` and
``.spef``) with its views in ``build/eco1/views``: the routed layout of
release 1.1 with the patch of ``eco/`` put in by the ECO stage (run record
*The MBIST status ECO on the routed layout of release 1.1*). ``rtl/`` is
still the frozen RTL of commit 27cabad, and the same ``make`` rebuilds the
layout of release 1.1 first.

The change
----------

MBIST_STATUS shows done and the fail bits only once done has held past the
edge that took the fail bits, hides them from a start until the core answers,
shows busy until the status synchronizers have refilled after a handshake
hold, and drops a start while busy is shown. The stage adds five flops and 53
gates in ``vsc_tap``, removes 41 cells that drove only the replaced capture
cones, moves no placed cell, and routes 149 nets again. Sign-off counts 212
nets whose wires changed.

- Registers added: ``u_tap.done_checked``, ``done_confirmed``,
  ``start_pending``, ``status_filling`` and ``status_known``, each on a leaf
  of the ``tck`` tree (``clknet_leaf_7_tck`` to ``clknet_leaf_9_tck``) and off
  the scan chains, as every TAP register is.
- Register pins changed: the D pins of ``u_tap.data_shift[0]``, ``[1]``,
  ``[4]`` to ``[23]`` and ``u_tap.start_toggle``.
- Cells removed: the 41 names in ``signoff/vsc_eco1_frozen.toml``.

The runs
--------

A clean checkout of 13cacd6 was made in a folder beside the project's working
tree, where the lock check finds the locked limits, with an empty build
folder. ``make signoff`` built the layout of release 1.1 at eight threads,
then the ECO and the views of both layouts. It ran both configurations with
the sign-off command side by side at four jobs each, with the own checks of
both layouts beside them, and ended with exit 0 after 6,959 s. The final DEF
of the release layout is the file of release 1.1 (MD5 ``955163c5...``), and
the ECO's plan and DEF (MD5 ``cc4a9960...``) are those of the working build.
Once the ECO's run had written its figures into ``runs/signoff.csv``,
``signoff run signoff/vsc_eco1.toml --release`` ran on the same build.

``make signoff``, the ECO's configuration::

    PASS  frozen       7 of 7 items passed, 352 s
    PASS  equiv        6 of 6 items passed, 371 s
    PASS  lvs          7 of 7 items passed, 484 s
    PASS  bench        17 of 17 items passed, 1622 s
    PASS  rtl          6 of 6 items passed, 1677 s
    PASS  power        5 of 5 items passed, 2260 s
    PASS  ir           2 of 2 items passed, 2790 s
    PASS  slack        111 of 111 items passed, 2984 s
    PASS  routing      6 of 6 items passed, 2994 s
    PASS  gatesim      24 of 24 items passed, 3732 s
    PASS  drc          3 of 3 items passed, 3978 s
    PASS  mutants      2 of 2 items passed, 4462 s
    PASS  sdc          49 of 49 items passed, 5805 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vsc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and its last lines::

    STATUS sign-off command, vsc: SIGNOFF PASS vsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    STATUS sign-off command, vsc_eco1: SIGNOFF PASS vsc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    STATUS requirement targets, own: all met (scan-wirelength-final ir-workload)
    STATUS own checks that miss, own: MISS (listed) scan-wirelength, MISS (listed) ir-shifted
    STATUS requirement targets, own_eco1: all met (scan-wirelength-final ir-workload)
    STATUS own checks that miss, own_eco1: MISS (listed) ir-shifted

The release layout's run compared its figures with those of release 1.1
(``record``, 23 of 23 within tolerance).

The release run, 6,123 s::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 413 s
    PASS  slack        111 of 111 items passed, 2945 s
    PASS  mutants      2 of 2 items passed, 4770 s
    PASS  sdc          49 of 49 items passed, 6104 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS vsc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks
----------

Every own check of the release layout ran on the ECO's layout too, except the
equivalence proof against the frozen RTL, which the ECO's proof against the
patched RTL replaces, and the two checks of the placed design, which both
layouts share. The ECO's layout also ran the stage's checks and the status
read in the timing simulation.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Release layout
     - ECO's layout
   * - ``eco1-check-moves``, ``eco1-check-frozen``, ``eco1-equiv``
     -
     - pass (0 moved; table as the plan; EQUIVALENT in 24 s)
   * - ``mbist-status-timing``
     - fails (run record of the ECO)
     - pass, 14 of 14 at SS and FF
   * - ``check-chain-table``
     - in CI only
     - pass, the tables of ``doc/`` unchanged
   * - ``check-views``, ``check-view-references``
     - pass, worst reference difference 2.66 ps
     - pass, worst 1.13 ps
   * - ``check-route``, ``modes-final``, ``worst-paths``
     - pass
     - pass
   * - ``clock-report-final``
     - pass; ``tck`` insertion 265.3 ps, spread 24.2 ps at SS
     - pass; ``tck`` insertion 266.0 ps, spread 24.8 ps at SS
   * - ``scan-wirelength-final``
     - pass, 2.92%
     - pass, 2.92%
   * - ``scan-shift``, ``four-state``, ``mbist-netlist``, ``reset-timing``,
       ``mbist-timing``, ``scan-timing``, ``scan-enable-delay``,
       ``shift-crossings``
     - pass
     - pass
   * - ``ir-workload`` (target)
     - pass: 1.97% / 1.80% aligned, 2.17% / 2.80% shifted
     - pass: the same figures
   * - ``ir-shifted`` (screen)
     - listed miss, VDD 3.14%, VSS 4.22%
     - listed miss, the same figures
   * - ``scan-wirelength`` (screen, placed design)
     - listed miss, 3.20%
     - shared with the release layout
   * - ``equiv``, ``ir`` (placed design)
     - pass
     - not run: replaced by ``eco1-equiv``, and shared

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, sign-off (ps)
     - +15.0
     - +15.0
   * - Hold, sign-off (ps)
     - +5.2
     - +5.2
   * - Setup SS / hold FF, the flow's timing (ps)
     - +8.4 / +11.4
     - +8.4 / +11.4
   * - Power, sign-off (mW)
     - 188.86
     - 188.86
   * - Static drop, sign-off, VDD / VSS
     - 2.01% / 1.71%
     - 2.01% / 1.71%
   * - Cells (final stage summary)
     - 104,327
     - 104,344
   * - Routed wirelength (um)
     - 754,671
     - 755,171

The worst setup paths at SS and hold paths at FF (``make worst-paths`` on the
ECO's layout) are those of release 1.1, none of them through the TAP::

    == build/eco1/flow/reports/worst/func.setup.rpt
      slack stages   data wire% launch capture  startpoint -> endpoint (ps)
        8.4     21  670.8   0.8  261.4   226.0  u_arbiter.job_b[27]$_SDFF_PP0_ -> u_arbiter.job_a[10]$_SDFF_PP0_
       10.6     21  669.8   0.8  261.4   225.8  u_arbiter.job_b[27]$_SDFF_PP0_ -> u_arbiter.job_a[8]$_SDFF_PP0_
    == build/eco1/flow/reports/worst/shift_comp.hold.rpt
        5.2      3   54.3   0.3  132.5   163.4  u_ring.cfg_ckpt_base[18]$_DFFE_PP_ -> u_ckpt.ckpt_base[12]$_SDFFE_PP0P_

The picture ``runs/pictures/vsc_eco1_final.png`` is the ECO's layout drawn by
``make eco1-picture``. At that scale it cannot be told from release 1.1.

Open
----

- Two screens miss and stay listed: the scan estimate at placement and the
  drop at the CI's estimated power.
- The three minor faults of design review E3 are in the released TAP.
- No spare cells were left for a later metal-only change.
