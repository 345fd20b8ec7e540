Clock gate taps by predicted arrival
===================================

First attempt at the ``core_clk`` spread, judged at the tree stage only.

Cause
-----

On the routed layout of commit 75c3160 at SS, the 240 clock gates' clock
pins arrive from 155 to 212 ps, and every gated branch adds 70 to 114 ps
below its gate (median 76 ps, through the gate and the subtree that the
builder put under it for its 33 to 180 flops). A gated branch therefore ends where the tree builder hung its gate.
The medians of the gated branches of the 16 groups lie from 266 to 290 ps,
against 267 to 280 ps for the ungated flops, and the bank write gates of
``g_group[12]`` sit with the earliest flops.

Fix tried
---------

After the SRAM taps, each gate whose flops lie more than 4 ps off the median
arrival at the ungated flops was moved to a net of the ungated tree within
30 um. The net was picked by the arrival at its nearest load pin, so that the
gate's clock pin would arrive at the median less the gate's own branch delay.
Nets that drive flops were left out of the taps.

A first version let several gates take one net. In its second pass the
gates that had gone to ``clknet_leaf_9_core_clk`` ended 20 to 30 ps later than
predicted, because their pins and wires slowed that net. Each net then took
at most one gate a pass, in three passes.

Result
------

Tree stage, SS, estimated wires, derates off (late arrival at every pin).
Each cell gives the earliest pin, the range of the 16 groups' medians and the
latest pin, in ps.

.. list-table::
   :header-rows: 1

   * - Branch
     - Before (commit 75c3160)
     - Gate taps
   * - Ungated flops
     - 287 / 294 to 308 / 332
     - 287 / 297 to 309 / 340
   * - Encoder gates
     - 288 / 294 to 305 / 310
     - 288 / 294 to 305 / 310
   * - Bank write gates
     - 290 / 293 to 312 / 315
     - 294 / 297 to 321 / 324
   * - Bank read gates
     - 296 / 298 to 313 / 313
     - 292 / 293 to 317 / 317
   * - Packer partial-word gates
     - 291 / 295 to 313 / 315
     - 284 / 299 to 309 / 314
   * - Packer head gates
     - 289 / 292 to 311 / 313
     - 284 / 286 to 310 / 319
   * - Packer second-word gates
     - 291 / 291 to 310 / 314
     - 284 / 291 to 309 / 325
   * - SRAM clock pins
     - 284 / 284 to 309 / 320
     - 284 / 284 to 313 / 326
   * - Spread
     - 47.5 (284.2 to 331.8)
     - 56.2 (284.0 to 340.2)

The spread grew by 8.7 ps. Every moved gate added a pin and up to 30 um of
wire to an upper net of the tree, so the ungated flops below those nets came
later (latest 331.8 to 340.2 ps), and a gate that the prediction placed well
still missed by the load that the next gates added. The run was stopped at
the tree stage and not routed, and the FF corner and the worst pair were not
measured. The next attempt (run record *Branch taps by trial*) times every
move instead of predicting it.
