Integrated layout for release 1.1: clock root and trunk with the scan link nets
===============================================================================

The ``core_clk`` root and trunk of run record *core_clk insertion delay: the
root and the trunk* and the scan link nets of run record *Scan flops
placed for their links* were each built on the layout of release 1.0 alone. This run built them together, from the floorplan of the
frozen netlist at eight threads, in a build folder of its own. A second build
with the shift-mode case of run record *Shift modes: scan enable at the scan
flops* gave the same final DEF, so the figures below hold for both.

Flow
----

- ``3_1_global``: ``link nets: 17652 at weight 8, SE to scan loads 29778 um
  before the placement and 15418 um after``.
- ``4_cts``: ``clock trunk: core_clk root at the pin, 15 trunk buffers in SL``;
  the tree stage read setup -1.9 ps at SS and hold +3.3 ps at FF before the
  routed repair.
- Global route: 969,851 um.
- The first ECO round found nothing to repair; ``5_4_shift_comp`` added four
  delay buffers and ``5_5_shift_bypass`` none.
- ``6_final``: setup +8.4 ps at SS and hold +11.4 ps at FF, 104,327 cells of
  which 10,178 buffers, 66% of the core.

Checks on the final layout
--------------------------

``make check-route``::

    pass: router DRC violations: 0
    pass: unrouted nets: 0
    pass: SLVT share: 10.2% of 104362 cells (limit 35%)
    pass: slow setup worst slack 8.4 ps, u_arbiter.job_a[10]$_SDFF_PP0_/D
    pass: fast hold worst slack 11.4 ps, g_group[15].u_group.g_bin[1].g_used.u_packer.head_mark$_DFF_P_/SI

``make clock-report-final`` passes at both corners::

    clock     corner early_ps  late_ps spread_ps  target insert_ps  pair_ps  result
    core_clk  slow     233.0    269.6      36.6      40       300     63.9  pass
    ring_clk  slow     254.7    259.4       4.7      60       300     13.6  pass
    tck       slow     241.2    265.3      24.2      60       300     31.7  pass
    core_clk  fast     145.8    170.2      24.3      40       300     41.8  pass
    ring_clk  fast     144.1    147.6       3.4      60       300      9.2  pass
    tck       fast     122.3    149.4      27.1      60       300     31.2  pass

The spread of 62.0 ps that the link nets alone gave on the builder's tree
(run record *Scan flops placed for their links*) does
not return with the root under its pin: the SRAM clock taps now come within
269 to 278 ps.

Scan path: 2.92% of the routed wirelength (``make scan-wirelength-final``,
pass) and 3.20% of the estimate at placement (``make scan-wirelength``, miss,
listed in ``signoff/pending``).

``signoff run signoff/vsc.toml --only slack,electrical -j 4``::

    PASS  electrical   31 of 31 items passed, 995 s
    PASS  slack        111 of 111 items passed, 997 s
    figures: period_ns=0.74 setup_slack_ns=0.014999 hold_slack_ns=0.005226

Not run on this build: the rest of the sign-off command, the equivalence
proof and the netlist simulations. The release run (run record *Release 1.1*)
runs all of them on a clean checkout.
