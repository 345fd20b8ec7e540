The MBIST status ECO on the routed layout of release 1.1
=========================================================

The patch in ``eco/`` adds five registers to ``vsc_tap`` and changes what the
capture multiplexer takes for busy, done and the fail bits. ``make eco1`` puts
it into the routed database of release 1.1 (commit df005f4, final DEF MD5
``955163c5...``) and writes the result to ``build/eco1/flow``. The runs below
were made on the working build at commits e1a6e92 to e31c373, at eight
threads for the stage and four for the checks. The patch is that of 0f84990,
which design review E3 left unchanged.

The stage
---------

The patched copy is synthesized with the released netlist's script (15 s).
``scripts/eco_cones.py`` then simulates both netlists over 4,096 random states
with ``scan_en`` at 0 and compares 21,370 register, clock-gate, macro and
output pins. Run on the frozen RTL's synthesis, it finds no difference. On
the patched one it gives::

    registers added 5: u_tap.done_checked$_SDFF_PP0_ u_tap.done_confirmed$_SDFF_PP0_
      u_tap.start_pending$_SDFFE_PP0P_ u_tap.status_filling$_SDFF_PP0_ u_tap.status_known$_SDFF_PP0_
    register pins changed 23: u_tap.data_shift[0]$_DFFE_PN0P_/D ... u_tap.start_toggle$_SDFFE_PP0P_/D
    outputs changed 0:
    pins compared 21370: same by 4096 random values 21347
    cells to add 58, of them registers 5; routed nets reused 76; cells swept 41

The 22 ``data_shift`` pins are the bits that MBIST_STATUS captures, and
``start_toggle`` takes the start gated by ``busy_shown``. ``flow/eco_rtl.tcl``
then edits the released database (22 s)::

    eco: u_tap.done_checked$_SDFF_PP0_ clocked from clknet_leaf_8_tck of u_tap.fail_held[16]$_SDFFE_PP0P_, 1.08 um away
    eco: u_tap.done_confirmed$_SDFF_PP0_ clocked from clknet_leaf_7_tck of u_tap.start_toggle$_SDFFE_PP0P_, 0.324 um away
    eco: u_tap.start_pending$_SDFFE_PP0P_ clocked from clknet_leaf_9_tck of u_tap.u_status_sync.later_stages[0][1]$_SDFF_PP0_, 0.702 um away
    eco: u_tap.status_filling$_SDFF_PP0_ clocked from clknet_leaf_9_tck of u_tap.u_status_sync.later_stages[0][1]$_SDFF_PP0_, 0.648 um away
    eco: u_tap.status_known$_SDFF_PP0_ clocked from clknet_leaf_8_tck of u_tap.u_tap_link.u_live_sync.first_stage$_SDFF_PP0_, 1.458 um away
    eco: 58 added, 41 removed, 0 moved, 149 nets rerouted

The 53 new gates are mostly inverters and AO/OA cells of the capture cones,
all RVT as the patched synthesis chose them. The 41 swept cells include one
repair inverter (``rebuffer11250``). The incremental detailed route ended
with 0 violations after three passes (64, 21, 4), and the router's check of
the whole database found none. All fill is taken out and placed again:
378,150 fill cells before, 378,073 after. The flow's own timing on extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO
   * - Setup, SS / FF (ps)
     - +8.4 / +158.4
     - +8.4 / +158.4
   * - Hold, SS / FF (ps)
     - +27.1 / +11.4
     - +27.2 / +11.4
   * - Cells (route check)
     - 104,362
     - 104,375
   * - Routed wirelength (um)
     - 754,671
     - 755,171
   * - Scan path, routed
     - 2.92%
     - 2.92%

The worst hold paths through the new cells are the two new pairs on ``tck``
(``status_filling`` to ``status_known`` +29.2 ps, ``done_checked`` to
``done_confirmed`` +30.8 ps).

Checks of the stage
-------------------

- ``make eco1-check-moves`` compares the components of both DEF files:
  ``cells added 58, removed 41 (swept by the plan 41), moved or changed 0``.
  On a copy of the ECO's DEF with ``u_tap.state[2]`` moved by one site
  (54 nm) it failed with ``FAIL moved: u_tap.state[2]$_DFF_PN0_
  DFFASRHQNx1_ASAP7_75t_R PLACED 132786 71280 N -> ... PLACED 132840 71280 N``.
- ``make eco1-check-frozen`` regenerates the [frozen] table of
  ``signoff/vsc_eco1.toml`` from the plan and compares it with the committed
  file. With one swept cell renamed in the committed copy it failed.
- ``make eco1-equiv`` proves the ECO's routed netlist equal to the patched
  RTL: ``Verdict: EQUIVALENT (exit 0)`` in 23 s at four threads. The hints
  are the patched synthesis's stages. With those of the frozen RTL the
  checker found no relation between the registers, because the reference's
  internal names follow the RTL that it is written from (``tools/README.rst``,
  Equivalence). A copy of the netlist with ``eco1_cell_25``, an inverter in
  the MBIST_STATUS capture cone, made a buffer gave ``Verdict:
  NOT-EQUIVALENT (exit 1)`` with the difference at ``tap_tdo``.
- ``make eco1-status-timing`` reads MBIST_STATUS in every TCK from U + 92 to
  U + 104 around done, with a fault in macro 7, on the routed netlist with
  SDF at SS and FF: 14 passed, done reaches the TAP at U + 96 and is shown
  from U + 100 with fail bits 00080 after three captures of busy 0 and done 0.
  The same case on the layout of release 1.1 fails at both corners:
  ``FAIL capture at U + 97 status 000002, done with fail bits 00080
  expected``.

The stage's own comparison is random simulation and no proof. An earlier
version of it, with the patch of 91155ab, wired the D pins of
``data_shift[14]`` and ``[15]`` to the wrong term and passed its own
comparison; the equivalence proof of that netlist gave no answer. The proof
is therefore part of every run of the stage.

Sign-off of the ECO's layout
----------------------------

``signoff run signoff/vsc_eco1.toml -j 4`` on the ECO's layout (about 90
minutes, beside other jobs) passed every check but ``record``, which had no
row for the new configuration yet::

    PASS  frozen       7 of 7 items passed, 335 s
            note: clock_tree: frozen.except allows 5 changes
            note: placement: frozen.except allows 41 changes
    PASS  equiv        6 of 6 items passed, 759 s
    PASS  slack        111 of 111 items passed, 2694 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL vsc_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its figures are those of release 1.1: setup +15.0 ps, hold +5.2 ps, power
188.86 mW. It counts 58 cells added, 41 removed, 0 moved or resized and 212
nets rerouted. The bounds in ``signoff/vsc_eco1.toml`` are set a fifth above
these (70, 50, 0 and 255). On its power table ``make ir-workload`` on the
ECO's layout gives VDD 1.97% and VSS 1.80% at aligned bumps and 2.17% and
2.80% shifted, the figures of release 1.1. ``make ir-shifted`` gives VSS
4.22%, the listed miss of release 1.1. The ECO's views read back with 0
failures (``views: 14 checked, 586 signal pins, 0 failed``), and their
reference arrivals agree with that run's timing::

    view references: 15 of 15 mode and corner pairs, 17310 delays, tolerance 5 ps, worst 1.13 ps, 0 failed

Not done here
-------------

- The minor faults of design review E3 stay in the patch.
- The stage handles added registers and changed register pins. A patch that
  removes a register or changes an output stops it.
- The whole run with both configurations from a clean checkout is run
  record *Release 1.2*.
