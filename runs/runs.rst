Runs
====

One row for each run that decided something. Slack is the worst at the slow
corner (setup) and the fast corner (hold), in picoseconds, from the flow's own
timing on extracted parasitics unless the row names the sign-off command.
Rows before the extraction fix (run record *Extracted timing and hold in the
shift modes*) are left out, because their routed timing had no wires.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 8 8 10 8 10 20

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Router DRC
     - Cells
     - Record
   * - trial synthesis, BINS 128, 96, 64
     - synthesis
     - about -290 at 128 (estimate)
     -
     -
     -
     -
     - 177,818 / 140,517 / 99,370
     - *Trial synthesis and the choice of BINS*
   * - first placement, BINS 64
     - placement
     - +16.7
     - 0
     - +4.2
     -
     -
     - 64% utilization
     - this table
   * - first full route
     - detailed route
     -
     -
     -
     - 0
     - 4,019 pins without access, then 3,316
     - 104,599
     - *Router violations at the SRAM pins*
   * - first clean route
     - GDS
     - +10.2
     - 0
     - +11.2
     - 0
     - 0
     - 103,234
     - *Router violations at the SRAM pins*
   * - shift-mode ECO rounds
     - GDS and views
     - +13.8
     - 0
     - +11.4; sign-off +4.1 in the shift modes
     - 0
     - 0
     - 104,258
     - *Extracted timing and hold in the shift modes*
   * - first whole sign-off run
     - sign-off
     - sign-off -2.1 (one reset-gated output)
     - -0.002 ns
     - sign-off met in func, capture, mbist
     - 0
     - 0
     - 104,229
     - *First whole sign-off run*
   * - M9 and M7 supply straps corrected
     - GDS
     - +2.7
     - 0
     - +11.8
     - 0
     - 0
     - 104,674
     - *First whole sign-off run*
   * - supply grid, shift-mode clocks, scan order (27cabad)
     - GDS; sign-off slack, ir, power, electrical
     - +18.8; sign-off 111 of 112 (stale row)
     - 0
     - +9.8
     - 0
     - 0
     - 104,999
     - *Supply grid, shift-mode clocks and scan order*
   * - whole sign-off, layout of 27cabad
     - sign-off
     - sign-off +19.8
     - 0
     - sign-off +7.4
     - 0
     - 0
     - 104,999
     - *Whole sign-off runs, shift-mode port clocks and SRAM clock taps*
   * - SRAM clock taps, shift port clocks (75c3160); whole sign-off
     - sign-off, SIGNOFF PASS
     - +16.8; sign-off +17.1
     - 0
     - +12.5; sign-off +4.6
     - 0
     - 0
     - 104,381
     - *Whole sign-off runs, shift-mode port clocks and SRAM clock taps*
   * - clock gate taps by predicted arrival
     - tree stage (stopped)
     -
     -
     -
     -
     -
     -
     - *Clock gate taps by predicted arrival*
   * - branch taps by trial (8071a96)
     - final stage
     - +2.5
     - 0
     - +11.1
     - not read
     - not checked
     - 104,739
     - *Branch taps by trial*
   * - skew report per corner, tdo clock (bb983c3)
     - final stage; check-route, modes-final
     - +16.1
     - 0
     - +10.3
     - not read
     - 0
     - 104,133
     - *Clock skew definition and the TAP's falling-edge register*
