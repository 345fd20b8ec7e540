Router violations at the SRAM pins
==================================

The first detailed route of the full block stopped with DRT-0073: 4,019 SRAM
pins had no access point. The macros sat on the 0.27 um row grid, but their M4
pins lay between the 0.048 um M4 tracks. We put the core height and every
macro's y origin on a 2.16 um grid, where rows and M4 tracks coincide.

The second route finished in 65 s with 3,414 violations, 90% of them on M4 and
M5 at the bank SRAMs' pin edges. The SRAM grid's M5 straps, 0.3 um inside the
halo, lay over the pin columns, so the straps now start 0.6 um inside each macro
and stop short of the far edge. That left 3,316. Counted by pin column, the
violations followed each column's offset against the 0.144 um M3 and M5 track
period: one pair of SRAMs had 28, the others 59 to 917. Most were M4 spacing,
short and end-of-line faults between the wire that the router extends into the
pin and the macro's own supply bars. Every bank SRAM was then placed with its
west edge at the offset of the clean pair (0.090 um modulo 0.144 um).

.. list-table::
   :header-rows: 1

   * - Change
     - Router violations
   * - macros on the row grid only
     - route stopped, 4,019 pins without access
   * - macros and core height on a 2.16 um grid
     - 3,414
   * - SRAM straps kept off the pin columns
     - 3,316
   * - bank SRAMs at 0.090 um modulo 0.144 um
     - 16, all at the mirrored SRAMs' pin columns
   * - mirrored SRAMs at 0.126 um modulo 0.144 um
     - 0

For the mirrored SRAMs we tried four offsets on copies of the layout: 0.102 um
gave 2,020 violations, 0.082 um and 0.078 um left 12 to 14, and 0.126 um routed
clean. The offsets are flow settings (``bank_pin_offset`` and
``bank_mirror_pin_offset``), so every later run keeps them.
