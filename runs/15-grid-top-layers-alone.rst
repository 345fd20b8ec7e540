Supply grid: M8 and M9 alone
============================

Both earlier grid changes met the shifted drop on the workload's power but
lost setup, because placement came out different (run records *Supply grid:
wide M8 and M9, a third M7 pair, wider SRAM straps* and *Supply grid: 3.4 um
M9 with the SRAM straps as before*). No signal uses M8 or M9, so this run
changes only those two layers and leaves M5 to M7 as on 75c3160. Before it,
the 0.216 um SRAM straps were tried once more with the 3.4 um M9 and judged
at placement. That placement was the same as in the first change (routability
estimate 716.7 mm, placed slack +6.9 ps, shifted VSS drop 2.67% placed), so
it was not routed.

Fix
---

- M9 3.4 um and M8 2.0 um, as in the run before.
- Two pairs of M7 straps per free band and 0.12 um SRAM straps, as on
  75c3160.

On the routed layout of 75c3160 this grid gave 2.90% shifted VSS drop.

Results
-------

Placement still moved. The routability estimate of global placement went from
708.8 to 713.0 mm of wire, and its worst 1% from 1.225 to 1.505 of the target,
although no signal layer changed, so the estimate appears to count the supply
straps above M7 too. We did not look further into it.

::

    ir VSS shift 25.0 um: worst drop 21.1 mV (3.02%) at clkbuf_leaf_26_core_clk (53.8380, 38.3400)
    FAIL: VSS drop above 3%
    pass: slow setup worst slack 6.4 ps, u_ckpt.r_data[126]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - 75c3160
     - 3.4 um M9, three M7 pairs
     - This run
   * - Placed slack, setup
     - +26.7 ps
     - +20.1 ps
     - +12.7 ps
   * - Workload, routed, VDD / VSS, aligned
     - 2.24% / 1.99%
     - 2.26% / 1.86%
     - 2.05% / 1.89%
   * - Workload, routed, VDD / VSS, shifted 25 um
     - 2.57% / 3.56%
     - 2.29% / 2.94%
     - 2.32% / 3.02%
   * - Estimate (``ir-shifted``), VDD / VSS
     - 3.74% / 5.34%
     - 3.40% / 4.42%
     - 3.73% / 4.66%
   * - Setup SS / hold FF, flow's own
     - +16.8 / +12.5 ps
     - +13.6 / +11.9 ps
     - +6.4 / +11.3 ps
   * - Standard cells, SLVT share
     - 104,416, 10.1%
     - 104,678, 9.9%
     - 104,369, 8.9%

Workload figures take the sign-off power table of 75c3160, matched by name
(1.05 mW of its buffers left out, 6,403 new instances drawing nothing).

Outcome
-------

This run misses the shifted drop and loses more setup, so the grid went back
to that of the run before, which is the final layout. The setup loss of all
three runs came with a different placement, and the worst path differs each
time (``u_ckpt.r_data[4]`` from an input port, ``u_arbiter.job_a[21]``,
``u_ckpt.r_data[126]``). No DRC was run on this layout.
