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
   * - scan order by Or-opt either way round and 2-opt at both orders (not kept)
     - final route
     - +1.4
     - 0
     - +12.4
     -
     - 0
     - 105,107
     - *Scan-path measure and a tour heuristic for the chain order*
   * - scan order on the final places
     - final route
     - +17.7
     - 0
     - +11.6
     -
     - 0
     - 103,822
     - *Scan order on the final places*
   * - chain numbers for the codec (layout unchanged)
     - placement
     - +18.2 at placement
     - 0
     - +4.5 at placement
     -
     -
     -
     - *Chain numbers for the codec*
   * - hand-off views on the layout of 75c3160
     - views, read back by the open tools
     -
     -
     -
     -
     -
     - 104,381
     - *Hand-off views and their read-back*
   * - MBIST and scan shift with SDF at SS and FF (75c3160)
     - timing simulation, pass
     -
     -
     -
     -
     -
     - 104,402 SDF cells annotated
     - *Timing simulation of the test modes*
   * - supply grid: 3 um M9, 2 um M8, third M7 pair, 0.216 um SRAM straps
     - GDS; drop at both alignments
     - +7.9
     - 0
     - +11.8
     - 0
     - 0
     - 105,173
     - *Supply grid: wide M8 and M9, a third M7 pair, wider SRAM straps*
   * - supply grid: 3.4 um M9, 2 um M8, third M7 pair (final layout)
     - GDS; drop at both alignments
     - +13.6
     - 0
     - +11.9
     - 0
     - 0
     - 104,642
     - *Supply grid: 3.4 um M9 with the SRAM straps as before*
   * - supply grid: M8 and M9 alone
     - GDS; drop at both alignments
     - +6.4
     - 0
     - +11.3
     - 0
     - 0
     - 104,335
     - *Supply grid: M8 and M9 alone*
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
   * - integrated layout; whole run from a clean checkout, release run (fe120e1)
     - sign-off, SIGNOFF PASS (whole and release)
     - +5.2; sign-off +6.8
     - 0
     - +10.9; sign-off +2.5
     - 0
     - 0
     - 104,669
     - *Integrated layout, worst paths and the whole run from a clean checkout*
   * - reset release clear of the recovery and removal windows, MBIST with SDF (layout of fe120e1)
     - timing simulation, pass at SS and FF
     -
     -
     -
     -
     -
     - 104,690 SDF cells annotated
     - *Reset release timing in the MBIST timing simulation*
   * - ``core_clk`` root under its pin, SLVT trunk levels
     - final stage; check-route, clock-report-final, sign-off slack and electrical
     - +5.7; sign-off +4.0
     - 0
     - +9.2; sign-off +5.2
     - 0
     - 0
     - 104,505
     - *core_clk insertion delay: the root and the trunk*
   * - scan link nets in the last global placement (2764307)
     - final route
     - +6.2
     - 0
     - +11.6
     - 27 tracks at global route, as before
     - 0
     - 104,947
     - *Scan flops placed for their links*
   * - case on the scan flops' SE pins in the shift modes
     - final stage, built with and without the case
     - +8.4 both
     - 0
     - +11.4 both
     - 0
     - 0
     - 104,327 (same DEF)
     - *Shift modes: scan enable at the scan flops*
   * - ``core_clk`` root and trunk with the scan link nets
     - final stage; check-route, clock-report-final, scan wirelength, sign-off slack and electrical
     - +8.4; sign-off +15.0
     - 0
     - +11.4; sign-off +5.2
     - 0
     - 0
     - 104,327
     - *Integrated layout for release 1.1: clock root and trunk with the scan link nets*
   * - release 1.1, clean checkout of df005f4
     - whole sign-off run and release run
     - +8.4; sign-off +15.0
     - 0
     - +11.4; sign-off +5.2
     - 0
     - 0
     - 104,327
     - *Release 1.1*
   * - MBIST status ECO on the routed layout of release 1.1
     - ECO stage; proof, own checks, sign-off of the ECO
     - +8.4; sign-off +15.0
     - 0
     - +11.4; sign-off +5.2
     - 0
     - 0
     - 104,344 (58 added, 41 swept)
     - *The MBIST status ECO on the routed layout of release 1.1*
   * - release 1.2, clean checkout of 13cacd6
     - whole sign-off run of both layouts and release run of the ECO's
     - +8.4; sign-off +15.0
     - 0
     - +11.4; sign-off +5.2
     - 0
     - 0
     - 104,344
     - *Release 1.2*
   * - skew ECO on the ECO layout of release 1.2
     - ECO stage; proof, own checks, sign-off of frozen and goals
     - +8.4
     - 0
     - +11.4
     -
     - 0
     - 104,430 (86 added)
     - *Hold delay for clock-pin skew in shift, on the ECO layout of release 1.2*
   * - release 1.3, ``make signoff`` on a clean checkout of db23d72
     - whole sign-off runs of all three layouts with ``--record`` and the
       release run of the skew ECO's, all SIGNOFF PASS; own checks pass but
       the two listed screens
     - +8.4; sign-off +15.0
     - 0
     - +11.4; sign-off +7.9
     - 0
     - 0
     - 104,430
     - *Release 1.3*
   * - release 1.4, first layout at 62%, ``make signoff`` on a clean checkout
       of 6559efc
     - whole sign-off run with ``--record``: SIGNOFF FAIL on ``gatesim`` (a
       bench bound) and the goal ``die_area_um2`` (39,372 um2)
     - +4.9; sign-off +1.6
     - 0
     - +10.8; sign-off +8.7
     - 0
     - 0
     - 111,454
     - *Release 1.4*
   * - release 1.4 at 65% in the outline of 37,250 um2, ``make signoff`` on a clean checkout
       of ace810c
     - layout to GDS, own checks (the scan path misses), whole sign-off run: SIGNOFF PASS
     - +13.2
     - 0
     - +12.7
     - 0
     - 0
     - 110,539
     - *Release 1.4*
   * - release 1.4 at 62% in the outline of 39,400 um2, ``make signoff`` on a
       clean checkout of 0daf2c3
     - layout to GDS (the layout of 6559efc), own checks pass but the two
       listed screens, whole sign-off run and release run: SIGNOFF PASS in both
     - +4.9; sign-off +1.6
     - 0
     - +10.8; sign-off +8.7
     - 0
     - 0
     - 111,454
     - *Release 1.4*
   * - release 1.5, first layout of the mended RTL, clean build
     - the skew delay stage: a neighbour pushed aside by the insertion
       stops it; with it put back, routed scan path 3.002%
     - +9.8
     - 0
     - +11.1
     - 82 tracks on 74 gcell edges at global route
     - 0
     - 110,284
     - *Release 1.5*
   * - release 1.5, ``make signoff`` on a clean checkout of 928e82e
     - layout to GDS with the delay chain in path order (scan path 2.998%),
       own checks pass but the two listed screens, whole sign-off run and
       release run: SIGNOFF PASS in both
     - +9.8; sign-off +9.0
     - 0
     - +11.1; sign-off +7.2
     - 82 tracks on 74 gcell edges at global route
     - 0
     - 110,284
     - *Release 1.5*
