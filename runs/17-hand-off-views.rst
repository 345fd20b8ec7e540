Hand-off views and their read-back
==================================

``make views`` was run on the final layout of commit 75c3160 (the layout of
run B in *Whole sign-off runs, shift-mode port clocks and SRAM clock taps*) at
three threads, followed by ``make check-views``. No layout stage ran again.

Causes and fixes
----------------

- **Constraints by mode.** The views held one SDC, the functional mode without
  input drivers, while integration needs every mode. Each mode's constraints
  are now read on the final layout with both sign-off corners' parasitics and
  written back by the timer, so the sourced files and the port-budget helper
  are resolved into plain commands. The timer names the slow library in every
  ``set_driving_cell``, which a fast-corner session cannot find, so that
  option is dropped and ``set_units`` is added.
- **Timing models.** Each corner's model is written in a session with that
  corner alone, from ``constraints/views.sdc`` (``func`` without input
  drivers). The models' clock-to-output of ``axi_awvalid`` at the smallest
  load reads 357, 264 and 212 ps at SS, TT and FF, so the fast model does not
  carry the slow clock-to-output.
- **Read-back.** ``scripts/check_views.py`` reads the GDS with KLayout, the
  abstract and the three models in one OpenROAD session, and the netlist with
  each corner's SPEF and each mode's SDC in OpenSTA sessions of their own. A
  view fails if it does not load, if its reader prints a warning or an error,
  if a loaded net has no parasitics, if an SDC reads another file or leaves an
  endpoint unconstrained, if its pins or their directions differ from the GDS
  labels and the netlist, if a GDS label lies off its pin in the abstract, or
  if an M7 obstruction enters a reserved channel.

::

    gds: 588 pins, outline 242.784 x 153.36 um
    func at slow: worst slack max 16.05
    func at slow: worst slack min 32.19
    shift_comp at fast: worst slack max 856.24
    shift_comp at fast: worst slack min 5.87
    lef: 1620 M7 obstructions checked against 20 reserved channels
    views: 14 checked, 586 signal pins, 0 failed

The slack lines are OpenSTA's on the views alone and only show that the
constraints time the netlist. They are not sign-off figures. Each SDC view
takes its port delays from one register chosen with SS and FF loaded together,
while sign-off picks one a corner. Read the same way, the project's own
``func`` constraints at SS alone give +18.93 ps of setup, because their
register of ``core_clk`` arrives 2.87 ps earlier at SS (586.69 against
589.56 ps at the input delay of ``prim_valid``). At FF the views' register is
0.81 ps earlier. Hold is the same in every mode (+32.19 ps at SS in ``func``,
``capture`` and ``mbist``, +5.87 ps at FF in both shift modes).

Bad inputs
----------

The check was run on a copy of the views with three faults: the pin
``scan_out[3]`` taken out of the abstract, an M7 obstruction added to the
abstract inside the channel at x = 12 um, and the typical SPEF cut after
66 MB. It failed on each, with exit status 1:

::

    FAIL typical: session ended early (exit 1): ['Error: 1670 /tmp/badviews/vsc_typical.spef line 2575068, syntax error']
    FAIL spef_typical: Error: 1670 /tmp/badviews/vsc_typical.spef line 2575068, syntax error
    FAIL spef_typical: does not load
    FAIL lef: pins differ from the GDS: only in the view [], only in the GDS ['scan_out[3]']
    FAIL lef: scan_out[3] has no shape on M5 at the GDS label (95.388, 153.318)
    FAIL lef: M7 obstruction (12.5, 40.0) to (13.5, 41.0) enters the channel at 12.0 um
    lef: 1621 M7 obstructions checked against 20 reserved channels
    views: 14 checked, 586 signal pins, 3 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Views
     - GDS, LEF, netlist, three SPEF and three Liberty files, one SDC
     - the same, with one SDC a mode
   * - Modes with an SDC view
     - 1 of 5 (``func`` without input drivers)
     - 5 of 5, each with its drivers
   * - Views read back by the open tools
     - none
     - 14, each with its pins against the GDS and the netlist
   * - ``make views check-views`` from an empty ``build/views``, three
       threads, other jobs loading the machine (load average 15 to 17)
     - views only, not timed
     - 5 min 0 s: views 2 min 44 s, read-back 2 min 16 s

Not checked
-----------

- An SDC cut between two commands still loads, and passes where no endpoint
  is left unconstrained.
- The timing models are not compared with the netlist's own timing, and
  sign-off does not judge a block's Liberty against its layout either.
- The SRAMs are empty cells in the GDS, because the kit has no layout for them.
- The views come from the layout of 75c3160. The supply grid is being
  reworked, so they must be built again from the closing layout.
