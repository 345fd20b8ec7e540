Clock skew definition and the TAP's falling-edge register
=========================================================

The ``core_clk`` skew stood in ``signoff/pending`` at 52.7 ps at SS against
the plan's 40 ps (36.2 ps at FF), on the layout of commit 75c3160.

Cause
-----

The report took the earliest early arrival over the clock's pins against the
latest late arrival. On that layout the two differ at a single pin by 34 to
51 ps at SS with the constraints' 5% derates, and still by 9 to 24 ps with
the derates off, because the timer's early and late analyses reach a pin with
different delays even at one corner. Both counted as skew. The earliest early
arrival (243.2 ps, a packer flop behind a gate in ``g_group[12]``) and the
latest late one (295.9 ps, ungated flops of ``g_group[15]``) were never one
analysis.

Fix
---

The plan now defines skew at one corner a session (section *Clock trees*):

- **Spread**, which carries the targets: the latest minus the earliest late
  arrival over every register and macro clock pin, derates off. A pin behind
  an inverter counts from the port's falling edge.
- **Worst pair**, reported without a target: the timer's worst launch and
  capture pair, with the 5% derates and the common path's pessimism removed,
  uncertainty and the clock gates' enable checks left out, both ways. The
  timer's hold-side skew line subtracts the pessimism where it should credit
  it. On 75c3160 it read -112.5 ps, with the 10 ps hold uncertainty, for two
  flops under one gate that lie 1.6 ps apart once the 50.5 ps of pessimism
  on their common path is credited. The script therefore works both sides
  out again from the latencies and the pessimism that the report lists.

``make clock-report`` and ``make clock-report-final`` run the script once for
SS and once for FF and fail if either fails. Measured the same way by an
exploratory script on the layout of 75c3160, the ``core_clk`` spread is
39.0 ps at SS (256.9 to 295.9 ps) and 27.5 ps at FF.

The new report also counted the TAP's ``tdo`` register, which sits behind an
inverter on the falling edge of ``tck``, from that edge: 325.7 ps at SS on
75c3160, over the 300 ps insertion target, where the old report had shown
292.3 ps for ``tck``. The tree stage now moves its inverter to the net, from
its own up to the port, that brings it nearest the latest other ``tck``
register without passing it (353.3 to 297.9 ps on estimated wires, on
``clknet_0_tck``). Its paths start or end half a ``tck`` cycle away, and it is
on no scan chain.

The script was seen to fail on bad inputs:

::

    tree stage, SS (estimated wires):
    core_clk  slow     284.2    331.7      47.5      40       300     73.8  FAIL
    tck       slow     290.8    313.4      22.6      60       300     31.6  FAIL
    clock report: 2 failures at slow
    a skew report with one line added:
    Error: badparse.tcl, 8 clock report: no clock before '  12.00 hidden skew'
    no corner given:
    Error: clock_report.tcl, 33 clock report: set VIEW_CORNER to one corner
    placement, before the tree:
    FAIL: core_clk drives 6367 pins without a tree
    a parasitics file that does not exist:
    Error: clock_report.tcl, 43 cannot read file build/flow/none.spef.

Each exited 1.

Result
------

Layout of commit bb983c3, ``make clock-report-final`` (ps):

::

    clock     corner early_ps  late_ps spread_ps  target insert_ps  pair_ps  result
    core_clk  slow     255.3    294.3      39.0      40       300     60.0  pass
    core_clk  fast     156.9    181.4      24.5      40       300     39.2  pass
    ring_clk  slow     267.3    276.4       9.1      60       300     16.7  pass
    ring_clk  fast     145.8    151.5       5.7      60       300     11.7  pass
    tck       slow     274.1    295.0      21.0      60       300     29.4  pass
    tck       fast     139.4    166.8      27.4      60       300     33.0  pass

At SS the ``core_clk`` ends are the ``u_arbiter.u_snapshot`` SRAM (early) and
``g_group[15].u_group.group_coverage[3]`` (late). The worst pair at both corners is two
packer flops of ``g_group[15]``. Per branch, measured with the exploratory
script (earliest pin, range of the 16 groups' medians, latest pin, in ps):

.. list-table::
   :header-rows: 1

   * - Branch
     - SS, 75c3160
     - SS, bb983c3
     - FF, 75c3160
     - FF, bb983c3
   * - Ungated flops
     - 263 / 267 to 280 / 296
     - 262 / 267 to 277 / 294
     - 160 / 163 to 170 / 183
     - 159 / 162 to 172 / 181
   * - Encoder gates
     - 262 / 268 to 280 / 284
     - 264 / 270 to 279 / 281
     - 155 / 160 to 170 / 173
     - 157 / 159 to 169 / 170
   * - Bank write gates
     - 264 / 266 to 290 / 291
     - 266 / 268 to 288 / 289
     - 157 / 159 to 170 / 171
     - 158 / 159 to 172 / 173
   * - Bank read gates
     - 272 / 274 to 288 / 289
     - 274 / 276 to 287 / 287
     - 161 / 164 to 170 / 173
     - 160 / 162 to 169 / 171
   * - Packer partial-word gates
     - 265 / 269 to 290 / 291
     - 267 / 271 to 288 / 291
     - 157 / 161 to 169 / 174
     - 159 / 160 to 172 / 176
   * - Packer head gates
     - 263 / 266 to 288 / 290
     - 265 / 267 to 286 / 288
     - 157 / 159 to 168 / 173
     - 157 / 161 to 170 / 174
   * - Packer second-word gates
     - 265 / 267 to 287 / 291
     - 267 / 267 to 286 / 290
     - 159 / 159 to 168 / 173
     - 157 / 157 to 171 / 174
   * - SRAM clock pins
     - 257 / 257 to 286 / 290
     - 255 / 259 to 283 / 288
     - 158 / 158 to 172 / 175
     - 157 / 157 to 173 / 174
   * - Spread
     - 39.0
     - 39.0
     - 27.5
     - 24.5

.. list-table::
   :header-rows: 1

   * - Figure
     - 75c3160
     - bb983c3
   * - ``core_clk`` skew SS / FF, old reading
     - 52.7 / 36.2 ps
     -
   * - ``core_clk`` spread SS / FF
     - 39.0 / 27.5 ps
     - 39.0 / 24.5 ps
   * - ``core_clk`` worst pair SS / FF
     - not kept / 42.4 ps
     - 60.0 / 39.2 ps
   * - ``tck`` insertion SS
     - 325.7 ps (``tdo``)
     - 295.0 ps
   * - Flow's setup SS / hold FF
     - +16.8 / +12.5 ps
     - +16.1 / +10.3 ps
   * - Shift-mode hold, FF
     - +5.0 ps
     - +5.2 ps
   * - Cells / buffers
     - 104,381 / 9,867
     - 104,133 / 9,724
   * - SLVT share
     - 10.1%
     - 7.5%

On bb983c3, at four threads: ``make final`` passed (2 min 26 s from the tree
stage, 4 min 38 s from the floorplan), ``check-route`` passed (0 router
violations, 0 unrouted nets, setup +16.1 / +157.4 ps and hold +29.7 / +10.3
ps at SS / FF; 17 s), ``modes-final`` was clean in every mode (2 min 58 s) and
``clock-report-final`` passed (3 min 18 s).

The spread meets 40 ps at SS with 1.0 ps to spare. Two attempts to narrow it
failed (run records *Clock gate taps by predicted arrival* and *Branch taps
by trial*). Not checked: the sign-off command on this layout, and the worst
pair at SS on 75c3160, whose report was cut off before it was read.
