Supply grid: 3.4 um M9 with the SRAM straps as before
=====================================================

The first grid change (run record *Supply grid: wide M8 and M9, a third M7
pair, wider SRAM straps*) met the shifted drop on the workload's power but
lost 8.9 ps of setup through a different placement. This run takes the M5
straps over the SRAMs back to 0.12 um, because they were the change that took
signal tracks beside the bank logic, and widens M9 instead, which no signal
uses.

Fix
---

- M9 straps 3.4 um every 8.8 um per net (one or two of each net under every
  16 um pad).
- M8 2.0 um and three M7 pairs per free band, as in the first change.
- SRAM M5 straps 0.12 um, as on 75c3160.

Before the run, we set this grid on the routed layout of 75c3160 and ran the
drop there (VSS 2.79% shifted), and then judged it on the placed design. The
placed routability estimate was 713.8 mm of wire (708.8 on 75c3160, 716.7 in
the first change) and the placed slack +20.1 ps (+26.7, +6.9).

Results
-------

Workload figures again take the sign-off power table of 75c3160, matched by
name on the new layout (0.92 mW of buffers left out, 7,621 new instances
drawing nothing).

::

    ir VDD shift 25.0 um: worst drop 16.0 mV (2.29%) at sram_clock_buffer_9 (74.6280, 53.7300)
    ir VSS shift 25.0 um: worst drop 20.6 mV (2.94%) at g_group\[0\].u_group.u_bank.u_sram.u_macro (24.7180, 38.1600)
    pass: slow setup worst slack 13.6 ps, u_arbiter.job_a[21]$_SDFF_PP0_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - 75c3160
     - First change
     - This run
   * - Workload, placed, VDD / VSS, shifted 25 um
     - 2.07% / 3.47%
     - 1.68% / 2.79%
     - 1.91% / 2.77%
   * - Workload, routed, VDD / VSS, aligned
     - 2.24% / 1.99%
     - 2.04% / 1.81%
     - 2.26% / 1.86%
   * - Workload, routed, VDD / VSS, shifted 25 um
     - 2.57% / 3.56%
     - 2.11% / 2.94%
     - 2.29% / 2.94%
   * - Workload, SRAMs at the specification's draw, VDD / VSS, shifted
     - 1.35% / 1.47%
     - 1.34% / 1.43%
     - 1.54% / 1.46%
   * - Estimate, routed, VDD / VSS, aligned
     - 3.30% / 2.85%
     -
     - 2.94% / 2.40%
   * - Estimate (``ir-shifted``), VDD / VSS
     - 3.74% / 5.34%
     - 3.28% / 4.38%
     - 3.40% / 4.42%
   * - Setup SS / hold FF, flow's own
     - +16.8 / +12.5 ps
     - +7.9 / +11.8 ps
     - +13.6 / +11.9 ps
   * - Standard cells, SLVT share
     - 104,416, 10.1%
     - 105,209, 11.2%
     - 104,678, 9.9%

Sign-off checks on this layout
------------------------------

This is the final layout (commit 3744502). The sign-off command ran
``--only drc,ir,lvs`` on it, which also wrote its power table. The kit's rule
deck passes on the 2 um M8 and 3.4 um M9 straps in the 80 windows that it
drew, and the other 320 windows were not checked. On that table
(cells 28.1 mW, SRAMs 161.5 mW) ``make ir-workload`` passes at both
alignments.

::

    PASS  lvs          7 of 7 items passed, 206 s
    PASS  ir           2 of 2 items passed, 1059 s
    PASS  drc          3 of 3 items passed, 1989 s
            note: the deck ran on 80 of the die's 400 windows; --seed draws others
            note: 180410 markers lie in 17 rules that stock blocks break too, and are not judged
    ir VDD shift 0.0 um: worst drop 13.8 mV (1.97%) at sram_clock_buffer_2 (74.6280, 129.3300)
    ir VSS shift 0.0 um: worst drop 12.6 mV (1.80%) at sram_clock_buffer_1 (53.8920, 129.0600)
    ir VDD shift 25.0 um: worst drop 15.3 mV (2.19%) at sram_clock_buffer_9 (74.6280, 53.7300)
    ir VSS shift 25.0 um: worst drop 19.6 mV (2.80%) at g_group\[0\].u_group.u_bank.u_sram.u_macro (24.7180, 38.1600)

.. list-table::
   :header-rows: 1

   * - Figure
     - 75c3160
     - This layout
   * - Sign-off drop, VDD / VSS
     - 2.19% / 1.84%
     - 2.01% / 1.67%
   * - Workload, own table, VDD / VSS, aligned
     - 2.24% / 1.99%
     - 1.97% / 1.80%
   * - Workload, own table, VDD / VSS, shifted 25 um
     - 2.57% / 3.56%
     - 2.19% / 2.80%
   * - Same, SRAMs at the specification's draw, shifted (estimate)
     - 1.35% / 1.47%
     - 1.33% / 1.31%

The project's checks on this layout: ``check-route`` (0 router violations,
0 unrouted nets, 20 legal macros, SLVT 9.9%) and ``modes-final`` (every mode
clean) pass, ``ir`` reports VDD 2.37% and VSS 2.02% on the placed estimate,
and ``ir-shifted`` misses as listed in ``signoff/pending``.

What failed
-----------

Setup is still 3.2 ps short of 75c3160. The worst path is a different one
(``u_arbiter.job_a[21]``), so the loss comes from the changed placement and
not from a path near the grid. With the SRAM straps narrow again, a scaled
analysis (M5 resistance times 0.7) lowered the shifted VSS drop from 2.94% to
2.84%, so the SRAM pin connection is now the next lever after M8 and M9. The
aligned VDD drop rose from 2.04% to 2.26%, at ``sram_clock_buffer_2``
between the SRAM columns, which was not analysed further. DRC covered a
fifth of the die, as above.
