Trial synthesis and the choice of BINS
======================================

The first synthesis ran on the full RTL at three sizes, flat, at the slow
corner, with every register kept under its RTL name. The TAP, the MBIST
controller and the scan codec were not yet connected in ``vsc_top``, and their
own trial synthesis gave 279, 226 and 102 cells, so each total below is about
600 cells short of the complete block.

.. list-table:: Cells by unit after synthesis
   :header-rows: 1

   * - Unit
     - BINS = 128
     - BINS = 96
     - BINS = 64
   * - Encoders and packers
     - 117,425
     - 88,991
     - 57,207
   * - Bank writers
     - 41,240
     - 32,348
     - 23,524
   * - Burst arbiter and read engines
     - 8,717
     - 8,868
     - 8,753
   * - AXI output buffers
     - 1,668
     - 1,746
     - 1,652
   * - Checkpoint unit
     - 3,305
     - 3,382
     - 3,209
   * - Input stage and expander
     - 1,145
     - 1,073
     - 974
   * - Ring node
     - 1,620
     - 1,624
     - 1,627
   * - Wrappers
     - 398
     - 379
     - 368
   * - Top-level logic
     - 2,300
     - 2,106
     - 2,056
   * - Total
     - 177,818
     - 140,517
     - 99,370
   * - Registers
     - 29,174
     - 23,540
     - 17,898

A bin costs 917 cells (packer 631 with 97 flops, encoder 286), about twice the
estimate of 450 to 570 in the plan review. The packer's insert and its two-word
queue map to wide AND-OR multiplexers (28,000 ``AO32x1`` at 128 bins).

Decision
--------

No allowed size comes near 80,000 cells. We set ``BINS`` to 64, the smallest
size the requirements accept, which gives about 100,000 synthesized cells with
the test units. The block is therefore about 25% above the planned size. We
did not pad or cut any function to move the count. A smaller packer is the
only lever that would bring it nearer, and is listed as open.

At 128 bins the synthesis estimate missed the 740 ps clock by about 290 ps.
The worst paths were a 34-bit add in the record address, the index compare
fanning out to the input stage's stop logic, the arbiter's job compare, and the
single select flop of the W output buffer driving about 150 output
multiplexers. Those paths are shortened in the RTL that follows.
