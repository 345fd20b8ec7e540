Branch taps by trial
====================

Second attempt at the ``core_clk`` spread, carried through routing (commit
8071a96, taken out again in the commit after it).

Fix tried
---------

After the SRAM taps, every branch whose flops lie more than 10 ps off the
median arrival at the ungated flops was moved: the clock gates, as in run
record *Clock gate taps by predicted arrival*, and now also the ungated leaf
buffers. The worst branch went first. For each, the four nets of the ungated
tree within 30 um whose nearest load pin came nearest the need were tried.
Each try was timed with the wires estimated again, and the branch kept the
net that brought the mean arrival at its own flops nearest the median. Nets
that drive flops were never taps, so no tap's driver moved, and a buffer
never took a net below itself. Two passes.

At the tree stage (SS, estimated wires) 33 branches moved, among them the
leaf of five ``g_group[15]`` flops that ends the routed range (26.9 ps late,
then 1.0 ps), and the ungated flops went from 287.5 to 330.7 ps to 293.1 to
320.0 ps. The gated branches and SRAMs were not measured at this stage.

Result
------

After routing, derates off, late arrival at every pin. Each cell gives the
earliest pin, the range of the 16 groups' medians and the latest pin, in ps.

.. list-table::
   :header-rows: 1

   * - Branch
     - SS before
     - SS branch taps
     - FF before
     - FF branch taps
   * - Ungated flops
     - 263 / 267 to 280 / 296
     - 265 / 274 to 288 / 290
     - 160 / 163 to 170 / 183
     - 162 / 166 to 179 / 182
   * - Encoder gates
     - 262 / 268 to 280 / 284
     - 261 / 268 to 282 / 284
     - 155 / 160 to 170 / 173
     - 155 / 159 to 171 / 175
   * - Bank write gates
     - 264 / 266 to 290 / 291
     - 257 / 259 to 284 / 289
     - 157 / 159 to 170 / 171
     - 153 / 155 to 169 / 170
   * - Bank read gates
     - 272 / 274 to 288 / 289
     - 276 / 277 to 290 / 295
     - 161 / 164 to 170 / 173
     - 162 / 163 to 173 / 177
   * - Packer partial-word gates
     - 265 / 269 to 290 / 291
     - 258 / 269 to 282 / 287
     - 157 / 161 to 169 / 174
     - 155 / 160 to 168 / 173
   * - Packer head gates
     - 263 / 266 to 288 / 290
     - 258 / 271 to 280 / 281
     - 157 / 159 to 168 / 173
     - 155 / 161 to 167 / 172
   * - Packer second-word gates
     - 265 / 267 to 287 / 291
     - 257 / 269 to 281 / 284
     - 159 / 159 to 168 / 173
     - 155 / 158 to 167 / 173
   * - SRAM clock pins
     - 257 / 257 to 286 / 290
     - 256 / 265 to 275 / 288
     - 158 / 158 to 172 / 175
     - 159 / 161 to 167 / 174
   * - Spread
     - 39.0
     - 39.4
     - 27.5
     - 29.0
   * - Worst pair (derated)
     - not kept
     - 65.6
     - 42.4
     - 46.3

The medians of the gated branches drew together (packer head gates from
266 to 288 ps to 271 to 280 ps), but the ends of the range did not move: the
``u_arbiter.u_snapshot`` SRAM stayed the earliest pin (256.0 ps) and a bank
read gate of ``g_group[5]`` took the late end (295.3 ps). On the layout of
75c3160 the routed arrival of a branch lies 20 to 40 ps below the estimated
one, and that difference spreads by 10 to 18 ps between branches of one kind
(gates, leaves or SRAMs), so a choice to within a few picoseconds on
estimated wires buys nothing after routing. The bank write gate and some
packer gates of ``g_group[12]`` came out at 257 to 261 ps.

Timing fell. The flow's setup at SS went from +16.8 to +2.5 ps at the final
stage (+2.9 at global routing), on the path from ``u_mbist.compare_odd`` to
``u_ckpt.g_stage[0].u_stage.mbist_fail``. The launch flop's leaf was not
moved, yet its clock came 17 ps later (270.6 to 287.4 ps), most likely from
branches moved onto the nets above it. Each try timed only the moved
branch's own flops, so such side effects went unseen. Hold at FF went from +12.5 to +11.1
ps, and the shift modes' hold from +5.0 to +5.1 ps.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timing)
     - Before
     - Branch taps
   * - Setup SS, final
     - +16.8 ps
     - +2.5 ps
   * - Hold FF, final
     - +12.5 ps
     - +11.1 ps
   * - Shift-mode hold, FF
     - +5.0 ps
     - +5.1 ps
   * - Cells / buffers
     - 104,381 / 9,867
     - 104,739 / 10,338

The branch taps were taken out again. What did not get checked: the tree
stage's full spread and the FF corner before routing, and the sign-off
command on this layout.
