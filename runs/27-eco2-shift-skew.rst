Hold delay for clock-pin skew in shift, on the ECO layout of release 1.2
=========================================================================

In both shift modes the three clock pins come from one tester clock, and the
block must take 1 ns of skew either way between any two of them at SS and FF.
With the shift modes' skew constraints, ``scripts/shift_skew.tcl`` on the ECO
layout of release 1.2 (``build/eco1/flow``, final DEF MD5 ``cc4a9960...``)
finds one path that limits: the tail of a ring-domain chain,
``u_ring.ring_out_data[46]``, through ``load_slew13383`` and the codec to
``scan_out[3]``, which is timed against ``core_clk`` with a minimum output
delay of 0. Its hold slack bounds how late ``core_clk`` may come::

    core_clk  late    ring_clk       108.5  ring_clk to core_clk hold at scan_out[3] (0.0 ps)

The runs below were made at commits 5e286c7 to f50bfd4, at four threads.

The stage
---------

``make eco2`` runs ``flow/eco_skew.tcl`` on the ECO layout and writes the
result to ``build/eco2/flow``. The script times bypass shift, the shorter of
the two paths, finds the first codec pin on the worst path from ``ring_clk``
to ``scan_out[3]``, and adds ``BUFx2_ASAP7_75t_R`` cells before every codec
load of that net, one at a time, until the hold slack at FF reaches 1,050 ps
with no wire on the new nets. The net (``net13383``) feeds the compactor
(``u_scan_codec/_098_``) and the bypass multiplexer (``u_scan_codec/_115_``)
and nothing else, so the chain serves both shift modes and the tail's
functional output keeps its wires. Every start cell is locked, fill is taken
out and placed again, and only the branch and the new nets are routed again
(33 s)::

    eco: tail u_ring.ring_out_data[46]$_DFFE_PP_/QN, hold slack 108.7 ps at fast
    eco: branch net13383 into u_scan_codec/_098_/B, u_scan_codec/_115_/B2
    eco: 86 delay cells, hold slack 1058.4 ps at fast before placement
    eco: 86 added, 0 removed, 0 moved, 87 nets rerouted

The incremental route ended with 0 violations, and the router's check of the
whole database found none. Fill went from 378,073 to 377,859 cells. The new
cells lie in free sites between x 86 and 108 um and y 105 and 119 um, near
the codec. The final DEF's MD5 is ``02ea38e5...``, the same in two runs of
the stage.

The tail path, on extracted parasitics, in bypass shift:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Before
     - After
   * - Hold, FF / SS
     - +108.7 / +265.3
     - +1,066.7 / +2,186.1
   * - Setup, SS / FF
     - +5,573.6 / +5,786.1
     - +3,086.1 / +4,655.5
   * - Setup with ``ring_clk`` 1 ns late, SS / FF
     -
     - +2,086.1 / +3,655.5

Skew tolerance
--------------

``scripts/shift_skew.tcl`` on both layouts (the largest skew in ps at which
every check passes, each clock in turn late and early):

.. list-table::
   :header-rows: 1

   * - Pair and direction
     - Mode, corner
     - Before
     - After
   * - ``core_clk`` late of ``ring_clk``
     - bypass FF / SS
     - 108.5 / 262.9
     - 1,066.5 / 2,183.6
   * - ``core_clk`` late of ``ring_clk``
     - compressed FF / SS
     - 225.8 / 511.4
     - 1,181.8 / 2,429.6
   * - ``ring_clk`` late of ``core_clk``
     - bypass FF / SS
     - >= 5,000
     - 4,656.6 / 3,087.3
   * - ``ring_clk`` late of ``core_clk``
     - compressed FF / SS
     - >= 5,000
     - 4,486.3 / 2,722.4
   * - ``tck`` against ``core_clk``, either way
     - both modes, both corners
     - >= 5,000
     - >= 5,000

The ``ring_clk`` late direction is now bound by the tail path's setup, which
the chain takes from, but stays well above 1 ns. No path links ``ring_clk``
and ``tck``.

Checks of the stage
-------------------

- ``make eco2-check-moves``: ``cells added 86, removed 0 (swept by the plan
  0), moved or changed 0``. On a copy of the ECO's DEF with
  ``load_slew13383`` moved by one site (``ECO2_MOVES_DEF``) it failed with
  ``FAIL moved: load_slew13383 BUFx3_ASAP7_75t_R PLACED 130680 147150 S ->
  BUFx3_ASAP7_75t_R PLACED 130734 147150 S``.
- ``make eco2-check-frozen`` regenerates the [frozen] table of
  ``signoff/vsc_eco2.toml`` from the stage's list of changes. With one added
  cell taken out of the committed copy it failed. The generator also stops
  on a list of changes that has a moved or removed cell.
- ``make eco2-equiv`` proves the ECO's routed netlist equivalent to the
  patched RTL in 25 to 32 s. The delay cells lie in the cone of
  ``scan_out``, which both sides drop, so the proof covers the rest of the
  netlist only. A copy of the netlist with the output buffer of
  ``ring_out_data[46]`` made an inverter was found not equivalent at that
  port. A copy with one AND2 gate made an OR2 ended after 656 s without a
  verdict, which fails as well.
- ``make LAYOUT_DIR=build/eco2/flow scan-shift`` first failed with ``FAIL:
  chain with head g_group\[0\].u_group.u_bank.read_data\[27\]$_SDFF_PP0_
  reaches scan outputs {}``, because the chain trace stopped after 24 cells
  and the tail now sits 86 buffers further back. Buffers and inverters no
  longer count towards that depth. The shift simulation then passes all 73
  checks on the ECO's layout, and still does on the start layout, so the
  chain carries the tail's data to ``scan_out[3]`` in both modes.
- ``make eco2-timing`` times every mode at both corners on both layouts. No
  worst slack changes, because every worst path lies away from the chain:

  .. list-table::
     :header-rows: 1

     * - Mode
       - Setup SS / FF (ps)
       - Hold SS / FF (ps)
     * - layout constraints, func, capture, mbist
       - +8.4 / +158.4
       - +27.2 / +11.4
     * - shift_comp, shift_bypass
       - +523.3 / +733.9
       - +24.7 / +7.1

  The table compares worst slack only, so a path that got worse without
  becoming the worst would not show. The paths through the branch are the
  tail path above.

Sign-off of the ECO's layout
----------------------------

``signoff/vsc_eco2.toml`` has the includes, design file and synthesized
netlist of the ECO of release 1.2, with ``build/eco2/flow`` as layout. Its
[frozen] table keeps the netlist and the logic besides placement, clock tree,
ports, pins and outline. A first table that kept placement alone and excepted
the added cells failed, because new cells change no start cell's place::

    FAIL  frozen       6 of 7 items passed, 192 s
            fail listed: 86 frozen.except names that match no change: u_scan_codec/eco2_skew_26766, ...

With the netlist kept, the check names the two codec gates whose input now
comes from the chain, and the table excepts those and the 86 cells. The runs
with ``--only``, each in its own folder::

    PASS  design       14 of 14 items passed, 69 s
    PASS  frozen       9 of 9 items passed, 251 s
            note: netlist: frozen.except allows 88 changes

The frozen check counts 86 cells added, 0 removed, 0 resized, 0 moved and 87
nets rerouted, the stage's figures, and the goals are set a fifth above
(103, 0, 0 and 104). The four ECO goals pass. The three locked goals of the
bench and the die area have no figure in a partial run.

Every timing check of the run with ``--only design,frozen,timing`` stopped
on the shift modes' constraints, in the sign-off command's timer::

    ERROR slack        0 of 1 items passed, 1321 s
            error run: openroad exited with 1: Error: constraints/shift_skew.sdc:5: trst_n already has an input
            delay with a reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier
            set_input_delay

``constraints/shift_ports.sdc`` already sets the input delay of ``trst_n``
and ``ring_rst_n`` from the mean arrival of a clock, and
``constraints/shift_skew.sdc`` sets it again. The layout's own timer only
warns and takes the second value. Until the constraints set each
of these delays once, sign-off timing of any layout in the shift modes cannot
run, so the ECO's sign-off timing is not judged here. Commit 7c939de puts the
two resets in their own clocks' port lists instead, and the whole sign-off
run of the ECO's layout is in run record *Release 1.3*.

Not done here
-------------

- The whole sign-off of ``signoff/vsc_eco2.toml`` was not run.
- The chain is 86 ``BUFx2_ASAP7_75t_R`` cells, the hold buffer of the flow's
  own shift rounds. The kit's hold buffers (``HB*xp67``) would need about a
  third as many by the kit's FF tables, but they are on the flow's list of
  cells not to use.
