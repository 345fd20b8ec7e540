==========================
Alkmaar-VSC specification
==========================

Alkmaar-VSC is the visibility-stream encoder and checkpoint unit of the binning
pass. It takes one primitive per cycle from the bin tester, codes each bin's
coverage as alternating runs of covered and uncovered primitives, and writes one
stream per bin to the GPU L2 over a 128-bit AXI4 write master. On a preemption
it stops at a primitive boundary, writes every bin's encoder state and offset
to memory, and can later resume from that record so that the streams come out
exactly as if the pass had not been interrupted.

The GPU carries two instances, one per geometry front end. The block is
hardened flat in ASAP7 as the level ``vsc`` with top module ``vsc_top``, and is
handed over as one GDS with its LEF abstract and timing model. What is seen at
the ports and in the registers is specified in *Alkmaar-VSC interface*. This
document gives the design behind it, its sizes and margins, the floorplan and
clocking, and the test structures. The microarchitecture of the core and the
results of the protocol models are kept in their own documents beside this one,
*Microarchitecture* and *Protocol model*.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 24 20 8 48

   * - Unit
     - Module
     - Count
     - Job
   * - Input stage
     - ``vsc_input``
     - 1
     - Two-entry skid buffer, index check, flow control and the stop point for preemption
   * - Rectangle expander
     - ``vsc_expand``
     - 1
     - Clips the rectangle to the pass window and broadcasts the coverage vector
   * - Run encoder, packer
     - ``vsc_encoder``, ``vsc_packer``
     - BINS
     - Run state, codes, 32-bit partial word and output word queue
   * - Bank writer
     - ``vsc_bank``
     - 16
     - Writes its bins' words into its two-port SRAM and serves line reads
   * - Burst arbiter
     - ``vsc_arbiter``
     - 1
     - Picks full lines, drives the AXI writes, keeps the live and snapshot offset tables, writes sync and final records
   * - Checkpoint unit
     - ``vsc_ckpt``
     - 1
     - Preemption handshake, drain, state gather, record write and resume
   * - Ring node
     - ``vsc_ring``
     - 1
     - Ring protocol, configuration and status registers, command and status crossings
   * - TAP
     - ``vsc_tap``
     - 1
     - IEEE 1149.1 controller with IDCODE, BYPASS and the MBIST registers
   * - MBIST controller
     - ``vsc_mbist``
     - 1
     - March C- on all 20 macros in parallel at core speed
   * - Scan codec
     - ``vsc_scan_codec``
     - 1
     - XOR spreader, XOR compactor and the bypass that concatenates the chains
   * - Wrappers
     - ``vsc_sram_2p``, ``vsc_sram_1p``, ``vsc_sync``, ``vsc_reset_sync``, ``vsc_clock_gate``
     -
     - SRAMs with their MBIST access and test-mode output masking, synchronizers, clock gates

The parameter ``BINS`` sets the number of bins in a pass, 64 to 128 in steps of
16. Trial synthesis set it to 64, because every allowed size gave more than
80,000 cells (see the run record *Trial synthesis and the choice of BINS*). The bins
form a grid of 16 columns and ``BINS/16`` rows. Bin ``(c, r)`` is kept in bank
``(c mod 4) + 4*((r + c div 4) mod 4)``, so any 4 by 4 window of bins touches
each bank once, and every bank holds exactly ``BINS/16`` bins at every allowed
size.

Pipeline
========

The pipeline after the input stage has a fixed latency and never stalls. We
count edges from the transfer edge E0.

* E0: the primitive is captured in the input stage.
* E1: the expander compares the rectangle with the window and registers a
  column mask and a row mask.
* E2: the coverage vector (column AND row) is registered at the expander.
* E3: each bank group registers its own coverage bits and the shared flags.
  This is the broadcast stage and the only long wire in the pipeline.
* E4: each encoder updates its run and registers a code when a run ends.
* E5: the packer has inserted the code in the partial word.

That is 5 of the 6 cycles that the requirements allow. We keep the spare cycle
for a second broadcast register in case placement needs one. Sync and
checkpoint depend on the fixed latency, because six cycles after the input
stops, every bin is at the same primitive index without any handshake from the
banks.

A complete word leaves the packer for its queue. The bank writer moves one word
per cycle from its bins' queues into the SRAM, which holds two 64-byte lines
per bin. When a bin's words reach the end of a line, the arbiter reads the line
out with one of its three read engines and issues it on AXI. The live table holds
each bin's word offset in memory and is updated as lines are issued.

At a sync primitive the pad word, or the last word before the sync, carries a
sync mark through the queue. When the bank writes it, the bank reports the bin
and its count of words not yet issued, and the arbiter writes live offset plus
that count into the snapshot table in one step that no line issue for that bin
can split. When all bins are in, the arbiter writes the sync record from the
snapshot table. The snapshot table holds one sync point at a time, so the input
stage holds a sync or end-of-pass primitive until the previous record has been
read out. The final record is built from the live table after the drain.

Sizes and margins
=================

Code rate
---------

A run of length ``L >= 1`` costs ``4 + floor(log2 L)`` bits, which is at most
``4L``. Between sync points a bin therefore writes at most 4 bits per
primitive, one word per 8 primitives on average.

A single code is at most 16 bits (class 12). After a word has been completed by
such a code at most 15 bits are left, and the next word needs 17 more bits, at
least five 4-bit codes. A bin therefore completes at most one word per 5
primitives in a burst.

A sync or end-of-pass primitive breaks these bounds. It can close two runs (the
old run when its own coverage differs, then its own run of one), add class 14
at the end of a pass, and pad. With 31 bits in the partial word that is at most
``31 + 16 + 4 + 4 = 55`` bits, so one bin completes at most two words in one
cycle and a bank at 128 bins can receive 16 words in one cycle. Each interval
also starts with an uncovered run, which costs 4 extra bits (class 13) when the
first primitive is covered. Over an interval of 1,024 primitives a bin writes
at most ``4*1024 + 4`` bits plus padding, that is 129 words.

Queue depth and stop margin
---------------------------

The input stage decides each cycle from registered stop flags whether to issue.
We assume 7 primitives in flight whose words are not yet counted in the queues:
the six in E0 to E5 and the one issued while the stop is registered.

Only the first run closed in that window can have started before it, and it
costs at most 16 bits, 12 more than the 4 bits per primitive that bounds every
other run. Without a sync the last run of the window stays open, so the 7
primitives add at most ``12 + 4*7 = 40`` bits to a bin.

Each packer has an output queue of **two words** and raises its stop when the
queue holds two words, or holds one word with 16 or more bits in the partial
word. That is enough:

* with an empty queue the bin reaches at most ``31 + 40 = 71`` bits, two words
* with one word queued and less than 16 bits it reaches at most
  ``15 + 40 = 55`` bits, one more word

A sync or end-of-pass primitive is handled apart, because it can complete two
words in every bin. It is issued only when no primitive has been issued for six
cycles, every queue is empty, and the previous sync record is finished. Alone it
adds at most ``31 + 16 + 4 + 4 = 55`` bits, two words, to an empty queue. After
it the input waits another six cycles, so that the stop flags include its
words. Only one sync is therefore ever in flight.

A bin whose two SRAM lines are full stops emptying its queue, so the SRAM room
acts through the same stop. The queues cost ``128 * 2 * 33 = 8,448`` flops at
128 bins (32 data bits and the sync mark). Every queue carries an overflow
assertion.

Each sync costs two waits of six cycles plus the bank writes that empty the
queues, at most ``2*BINS/16`` in a bank. In the worst case, with every queue
full, that is about 44 cycles per 1,024 primitives at 128 bins (4%). The
workload run measures the real cost.

Throughput
----------

There are two bounds, and the requirements state only the first.

* Bank path. A bank stores one word per cycle. At 4 bits per bin per primitive
  8 bins fill one word per cycle, so at 128 bins the input takes one primitive
  per cycle wherever no bank fills faster. A bank's bins lie one in each 4 by 4
  window of the grid, so a bank fills one word per cycle only when rectangles
  span at least 13 columns and every row, 104 of the 128 bins. The W channel
  then limits the block to about 0.3 primitives per cycle, so the bank path
  never sets the throughput.
* AXI port. The 128-bit W channel drains four words per cycle for the whole
  block. When primitives alternate between one that covers the whole window and
  one that covers nothing, every bin closes a run of 1 (4 bits) per primitive.
  At 128 bins that is 512 bits per primitive against 128 bits per cycle, about
  0.25 primitives per cycle.

For 0.9 primitives per cycle the W channel can carry at most
``128 / 0.9 = 142`` bits per primitive with every beat used. We hold the
workload to about **134 bits per primitive**, sync records included, which keeps
about 6% of the beats for gaps between bursts and beats whose words are partly
enabled. A bank read port gives half a beat per cycle, so two read engines on
two banks would fill the W channel with nothing to spare. The arbiter runs
three, each holding up to two lines, and the banks offer their lines round
their slots, so that with whole lines the W channel carries a beat on at least
0.94 of the cycles. The block keeps at most 255 write bursts outstanding, which
is 1,020 beats, so this holds while the L2 port returns each write response
within about 1,000 core cycles (740 ns) of the burst's last beat. With slower
responses the count fills and the W channel waits for them. The testbench run ``test=w_occupancy`` checks that figure
and one primitive per cycle at 120 bits per primitive.

The statement in the requirements that the block takes one primitive per cycle
while no bank fills more than one word per cycle therefore holds for the bank
path, within the AXI bound.

Sustained workload
------------------

The sustained workload is defined by the reference model. Its case generator
draws one pass of 4,096 primitives over a screen the size of the pass window,
as small meshes of a mean of 4 primitives whose rectangles are 1 to 8 bins on a
side, with 0.4% large rectangles, a sync on every 1,024th primitive and end of
pass on the last. The model reports its bits per primitive, streams and records
together. The testbench runs it as ``test=workload`` and prints the throughput,
the bits per primitive and the W beat occupancy. The generator draws as
follows, from Python's ``random.Random(1)``, mesh after mesh until 4,096
rectangles are drawn. A mesh draws its centre (x first), radius and size in
that order, and each primitive then draws the large-rectangle test, width,
height and its two steps (x first).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Draw
   * - Mesh centre
     - Uniform over the pass window (16 by ``BINS/16`` bins)
   * - Mesh radius
     - Log-uniform between 0.5 and 6 bins
   * - Primitives in a mesh
     - 1 plus the integer part of an exponential draw of mean 4
   * - Position of each primitive
     - A random walk from the centre, each step Gaussian with a standard
       deviation of 0.4 bin in x and in y, clamped to the centre plus or minus
       the radius in each axis
   * - Width and height
     - Each drawn alone from 1, 2, 3, 4, 6 and 8 bins with weights 25, 25, 20,
       12, 10 and 8%. With a probability of 0.4% per primitive (drawn first),
       both are instead uniform integers from 8 to 48 bins
   * - Rectangle
     - ``x_min = floor(x - width/2)``, ``x_max = x_min + width - 1``, and the
       same in y, clipped to screen columns 0 to 255 and rows 0 to 127 but not
       to the window

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - Value
     - Source
   * - Bits per primitive, streams and records
     - 45.77
     - reference model, ``make cases`` at 64 bins
   * - ``throughput_ppc``, at least 0.9
     - 0.9884
     - ``test=workload``, Verilator, commit c17cc5c
   * - W beat occupancy
     - 0.3876
     - ``test=workload``, Verilator, commit c17cc5c

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 20 8 12 34

   * - Memory
     - Kit cell
     - Count
     - Size (um)
     - Use
   * - Bank SRAM, two-port 128x64
     - ``fakeregfile_128x64``
     - 16
     - 8.36 x 33.6
     - Two 64-byte lines for each of up to 8 bins
   * - Live offset table, 128x64
     - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6
     - Each bin's word offset in memory
   * - Snapshot table, 128x64
     - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6
     - Each bin's offset at the latest sync point
   * - Staging SRAM, 64x256
     - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8
     - Checkpoint record, encoder states in one and offsets in the other

The kit ships no usable simulation model for these cells, so we write our own
with the kit's pin names and name them in the sign-off configuration. Their
Liberty is typical only, so every SRAM timing arc carries a 10% derate, and
every figure that rests on them is an estimate.

Stage timing budget
-------------------

The budget is at the SS corner (0.63 V, 100 C) for the 740 ps core period, with
22 ps setup uncertainty and a 5% derate on the data path. The scan flop
(``SDFHx1``, RVT) has a clock-to-output of about 110 ps and a setup of about
40 ps in the kit's SS Liberty at 20 to 40 ps slew and a few fF of load. The
SRAMs have a clock-to-output of 218 ps and a setup of 50 ps, typical, taken as
240 ps and 55 ps with the 10% derate. Port delays are set against the mean
clock arrival at the registers, so the insertion delay of the clock tree does
not enter the port budgets, but its skew does.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Left for logic and wire (ps)
   * - Flop to flop
     - ``(740 - 22 - 40) / 1.05 - 110 = 536``
   * - SRAM output to flop
     - ``(740 - 22 - 40) / 1.05 - 240 = 406``
   * - Flop to SRAM input
     - ``(740 - 22 - 55) / 1.05 - 110 = 521``
   * - Primitive link or ``preempt_req`` to flop (300 ps outside)
     - ``(740 - 300 - 22 - 40) / 1.05 = 360``
   * - Flop to ``prim_ready`` or ``preempt_ack``
     - ``(740 - 300 - 22) / 1.05 - 110 = 288``
   * - AXI input to flop (400 ps outside)
     - ``(740 - 400 - 22 - 40) / 1.05 = 265``
   * - Flop to AXI output
     - ``(740 - 400 - 22) / 1.05 - 110 = 193``

Three stages are the tight ones.

* The broadcast (E3) spends its whole 536 ps on wire and buffers from the west
  band to the farthest bank group, about 200 um, and has no logic.
* The packer inserts a code of up to 16 bits at the fill position and advances
  the fill in one cycle, because the next code depends on the new fill. This
  loop cannot be pipelined and must fit in 536 ps.
* AXI outputs leave a flop at the east edge through at most one 2:1 multiplexer
  in the 193 ps, so every outgoing channel has a two-entry output buffer in
  which ``*ready`` drives only the select flop and the two full flags. For the
  same reason ``prim_ready`` is registered and the input stage is a skid
  buffer.

The ring (5 ns, 1.8 ns outside) and TAP (20 ns, 10 ns outside) ports have ample
margin. ``tap_tdo`` is launched on the falling edge of ``tck``, and we read its
10 ns budget as TCK falling to TDO valid within 10 ns, because against the next
rising edge no flop could meet it. The constraints state that reading beside
the output delay, and it stays an open question for the requirements' owner.

Floorplan
=========

Die and core
------------

The core is a 1.6:1 rectangle sized for 62% utilization, counting macros and
cells. The floorplan stage derives it from the synthesized netlist at
``BINS`` = 64, with each flop counted at the area of the scan flop that
replaces it. The macros take ``16 * 280.9 + 2 * 361.2 + 2 * 1556.1 = 8,329
um2`` by their abstracts.

.. list-table:: Outline of release 1.5, from its synthesis
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Standard cells after synthesis
     - 95,538, of them 19,249 registers
   * - Cells, flops at the area of their scan flops
     - 14,751 um2
   * - Macros
     - 8,329 um2
   * - Cells and macros
     - 23,080 um2
   * - Core area at 62%
     - 37,226 um2
   * - Core height, ``sqrt(37,226 / 1.6)`` rounded to the 2.16 um macro grid
     - 71 x 2.16 = 153.36 um
   * - Core width, 1.6 x height rounded to the 0.054 um site
     - 4,544 sites = 245.376 um
   * - Core
     - 245.376 x 153.36 um = 37,631 um2 (61.3%)
   * - Die, core plus 2.16 um (eight rows) on every side
     - 249.696 x 157.68 um = 39,372 um2

The frozen RTL of releases 1.0 to 1.3 gave 90,475 cells and a die of 242.784
x 153.36 um (37,233 um2). The mends of release 1.4 added about 1,500 registers,
most of them in the third read engine and the deeper engine buffers, and the
die grew by 5.7% with them, because the outline follows the netlist at 62%.
The specification allows a die of at most 39,400 um2, and the floorplan stage
never sizes the die past it. The 2.16 um grid keeps the macros' M4 pins on tracks (see Placement).
Placement adds taps, tie cells, buffers and the clock trees, and the routed
block holds about 110,300 standard cells at 66% of the core.

The planned size was about 80,000 cells at 128 bins, from an estimate of 450
to 570 cells a bin. The first synthesis at three sizes (run record *Trial
synthesis and the choice of BINS*) found 917 cells a bin, and 99,370 cells at
``BINS`` = 64 with every unit kept as a module and before the TAP, the MBIST
controller and the scan codec were connected. ``BINS`` = 64 is the smallest
size that the requirements accept, so the block stays above the planned size.
The frozen RTL with the test units gives 93,702 cells with every unit kept
(``make units``) and 90,475 in the flat synthesis that the layout is built
from, which optimizes across the unit boundaries. The RTL of release 1.5
gives 95,538 in the flat synthesis. The 6,300 cells between the
first count and today's count with units kept were not traced to a change.
At 64 bins the core still holds two rows of bank SRAMs (33.6 um each) but not a stack of four.

Placement
---------

Data flows from west to east.

* **West band**: input stage, expander and the root of the broadcast, next to
  the ``prim_*`` and ``preempt_*`` pins.
* **Bank grid**: 16 bank groups in 8 columns and 2 rows. Each group's SRAM
  stands upright, the rows centred at about a quarter and three quarters of the
  core height, with the pins towards the group's own encoders. East-west wires
  run in the channel between the rows and cross the macros on M6.
* **East band**: arbiter, checkpoint unit, the two offset tables and the two
  staging SRAMs. Along the east edge a strip that no macro enters holds the AXI
  output buffers.
* **North strip**: ring node, TAP, MBIST controller and scan codec under their
  pins.

Macros keep orientation R0 or MY, so that their M4 supply pins stay
horizontal, sit on the manufacturing grid, and touch the core edge where they
meet it. Pin channels leave room for hold buffers. The floorplan script places
macros and pins by query from this plan, and a CI script checks utilization,
keep-outs, pin sides, macro orientation and routing layers against it.

.. list-table::
   :header-rows: 1
   :widths: 15 45 15 25

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - ``prim_*``, ``preempt_*``
     - 68
     - M4
   * - East
     - ``axi_*``
     - 394
     - M4
   * - North
     - ring with its clock, reset and node strap, TAP, scan, test control, ``core_clk``, ``core_rst_n``
     - 124
     - M5

At the minimum pin spacing of 0.192 um (four M4 tracks) the 394 AXI pins take
about 76 um, half of the east edge, so pin count does not size the die.

RTL freeze
----------

The RTL was frozen at commit 27cabad for releases 1.0 to 1.3. Release 1.4
changed it for three faults and release 1.5 for one more, each with a failing
test (run records *Release 1.4* and *Release 1.5*). The floorplan of release
1.5 has a die of 249.696 x 157.68 um and a core of 245.376 x 153.36 um, with
64% utilization of cells, taps and macros after placement. An RTL change needs
a reason from a report, a review or a failing test.

Routing
-------

Signals use M1 to M7. The GPU keeps a third of the M7 tracks over the block for
its own buses. We reserve them with routing blockages in vertical channels 4 um wide
every 12 um from the die origin, so that the LEF abstract shows them, and keep
our M7 straps and wires in the other two thirds.

Clocking and modes
==================

The three clocks are asynchronous to each other in functional use.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 48

   * - Mode
     - ``core_clk``
     - ``ring_clk``
     - ``tck``
     - Case analysis
   * - ``func``
     - 740 ps
     - 5 ns
     - 20 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift_comp``
     - 10 ns
     - 10 ns
     - 10 ns
     - ``test_mode`` 1, ``scan_en`` 1, ``test_bypass`` 0
   * - ``shift_bypass``
     - 10 ns
     - 10 ns
     - 10 ns
     - ``test_mode`` 1, ``scan_en`` 1, ``test_bypass`` 1
   * - ``capture``
     - 740 ps
     - 5 ns
     - 20 ns
     - ``test_mode`` 1, ``scan_en`` 0
   * - ``mbist``
     - 740 ps
     - 5 ns
     - 20 ns
     - ``test_mode`` 0, ``scan_en`` 0

In the shift modes all three clocks come from one tester clock and are timed
together, so hold between domains rests on the lockup latches. In the other
modes the clocks are asynchronous and every crossing is bounded by a
``set_max_delay`` of one core period. The TAP budgets apply in ``func``,
``capture`` and ``mbist``, and the scan port budgets (4 ns) in the shift modes
only. In ``capture`` the tester does not strobe ``scan_out``, which is the
reason given for its timing exception.

Clock gates are wrapped in ``vsc_clock_gate`` around the kit's ``ICGx1``. The
clock tree is built per domain from the north pins, and its skew and insertion
delay are measured by our own scripts.

Clock trees
-----------

The tree builder makes one tree per clock from its pin, of ``BUFx4``, ``BUFx8``
and ``BUFx12f`` in LVT with a ``BUFx16f`` root and a skew goal of 30 ps, with
the clock wires estimated on M5. Our targets hold at SS and at FF alike,
after routing on the extracted wires:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - Skew (ps)
     - Insertion delay (ps)
   * - ``core_clk``
     - 40
     - 300
   * - ``ring_clk``
     - 60
     - 300
   * - ``tck``
     - 60
     - 300

* **SRAMs.** Left on the tree, the builder would give the 20 SRAM clock pins a
  tree of their own, clocked well ahead of the flops. Their clock pins are
  therefore taken off before the tree is built. Each SRAM then gets a
  ``BUFx8`` beside its clock pins, fed from the tree net that brings the
  arrival at its clock pin nearest the median arrival at the ``core_clk``
  flops, at SS on estimated wires. The nets tried are those from its nearest
  leaf up to the root and every net of the ungated tree driven within 40 um.
* **Gated branches.** Each clock gate is a sink of the tree with its own
  subtree below it, and the builder balances the gated against the free
  branches. A gated branch ends where the builder hung its gate, and on the
  layout of commit 75c3160 the medians of the gated branches spread over
  24 ps at SS. Moving gates to other tree nets on estimated wires did not
  narrow the routed spread, because the gap between routed and estimated
  arrivals varies by 10 to 18 ps from branch to branch (run records *Clock
  gate taps by predicted arrival* and *Branch taps by trial*).
* **Port registers.** Port delays are set against the mean arrival at each
  clock's registers, read once the tree is built, so a port register's own
  distance from the mean enters its budget, as the stage timing budget above
  says.
* **Shift modes.** One tester clock drives all three clock pins, so the
  functional paths between domains are timed for hold. Delay buffers at the
  roots of ``ring_clk`` and ``tck`` bring the middle of their latency near that
  of ``core_clk`` at SS, at the count that comes nearest.
* **Falling-edge registers.** ``tdo`` is clocked through an inverter on the
  falling edge of ``tck`` and would end an inverter later than the other
  ``tck`` registers, past the insertion target. Its inverter takes the net,
  from its own up to the port, that brings it nearest the latest other
  register of the clock without passing it.
* **Repair.** Setup and hold are repaired at both corners after the tree,
  with the constraints read again, and at global routing. Hold repair keeps a
  10 ps setup margin and aims at 15 ps of hold slack.

We measure skew in two ways, each at one corner at a time
(``make clock-report`` on the tree stage, ``make clock-report-final`` after
routing):

* **Spread.** The latest minus the earliest rising arrival over every
  register and macro clock pin of the clock, with the on-chip-variation
  derates off. The timer's early and late arrivals at one pin differ even
  without derates (by up to 24 ps at SS on the layout of commit 75c3160), so
  the late arrival stands for every pin. A pin behind an inverter counts
  from the falling edge at the port. The skew targets above apply to the
  spread, and insertion delay is the latest arrival.
* **Worst pair.** The largest skew between the launch and the capture clock
  pin of one timing path, with the constraints' 5% derates and the common
  path's pessimism removed, taken both ways (launch later, and capture
  later), without uncertainty. The enable checks of the clock gates are left
  out, because a gate sits above its own registers in the tree. This figure
  carries no target, since setup and hold slack judge every pair, and it is
  reported beside the spread.

An earlier report took the earliest early arrival against the latest late
one. That counted the derate and the early-to-late difference at one pin as
skew, and read 52.7 ps at SS on the layout of commit 75c3160, where the
spread is 39.0 ps (run record *Clock skew definition and the TAP's
falling-edge register*).

The results after routing are in the run records; a miss stands in
``signoff/pending``.

Resets and crossings
--------------------

The three resets are active low, asserted asynchronously and released through
a two-flop synchronizer in each domain. No ASAP7 scan flop has an asynchronous
reset, so every internal flop takes a synchronous reset from its domain's
synchronizer. Only the reset synchronizers and the TAP use asynchronous-reset
flops, and they stay off the scan chains. In test mode the synchronizers pass
the reset port straight through.

Every handshake output is gated by the raw reset port of its domain, so no
transfer completes once a reset is asserted. ``core_rst_n`` is also the AXI
interface reset, and the L2 port must reset with it.

The ring and TAP reach the core only through wrappers. Ring configuration is
held stable and taken by the core on a toggle handshake with a START or RESUME
command, and status returns the same way. MBIST start and results cross between
``tck`` and ``core_clk`` through synchronizers. Each end of every such
handshake is held in reset while either domain is in reset, under three rules.

* The foreign reset is synchronized into the receiving clock for assertion as
  well as release, so every flop of one end clears on the same edge. An
  asynchronous assertion could clear the two flops of the toggle detector on
  different edges and invent a command.
* A toggle passes two more synchronizer stages than the foreign reset (four
  against two), so an end is always in reset before it can see the other end's
  toggle clear.
* After a reset each end waits until the other end reports, through a
  synchronizer, that it has cleared. Otherwise a short core reset could end
  while the ring toggle still holds its old value, and the core would replay
  the last command.

The stages of a data synchronizer stay consecutive in a scan chain, so that no
chain ends on a first stage.

The outcome of a reset of each domain alone is given in *Alkmaar-VSC
interface*, section Resets.

Power grid
==========

The GPU feeds the block from bumps on a 50 um grid, alternating VDD and VSS, so
each rail has one bump per 5,000 um2, about seven per rail over the die. The
integration notes fix the block's origin on that grid, with bump centres 25 um
from the origin in x and y. We model each bump as the M9 straps whose centres
lie under its 16 um pad, sign off with that alignment, and run our own analysis
at both that alignment and the worst shift (25 um in x and y).

* M1 and M2 rails along the cell rows
* M5 straps every 5.4 um and M6 straps every 2.7 um, with 0.12 um M5 straps
  every 1.08 um over each SRAM to reach its M4 supply pins
* three pairs of M7 straps (0.544 um) in each 8 um band of M7 that the block
  keeps, one in the middle of the band and one near each edge
* M8 straps of 2.0 um, the widest that the kit allows, and M9 straps of
  3.4 um, VDD and VSS alternating at the least spacing (1.0 um) over the whole
  block, so that any pad, wherever the bump grid falls, lands on one or two
  M9 straps of its own net

In ASAP7, M8 and M9 have about the sheet resistance of M5. With the bump grid
shifted, the nearest VSS bumps are 67 and 76 um from the SRAM in the
south-west corner, and most of the drop is the sideways spread through M8 and
M9 (run record *Supply grid: wide M8 and M9, a third M7 pair, wider SRAM
straps*). Every strap change, even on M8 and M9 alone, moved placement and
with it setup by several picoseconds, so the grid was judged on the placed
drop and then on the routed timing.

Power behind each figure
------------------------

The specification fixes the SRAM draw at 1.5 mW per two-port and 1.0 mW per
single-port macro, 28 mW in all. The sign-off command adds these figures to
each macro's Liberty power, which gives 161.5 mW of SRAM power (8.9 mW per
regfile). Both the SRAM models and the specification's figure are assumptions,
so every figure below that rests on them is an estimate. The 3% target per
rail is held on the sign-off command's power, the larger one. Percentages are
of the 0.7 V typical supply at which both analyses run.

.. list-table::
   :header-rows: 1
   :widths: 24 22 24 30

   * - Figure
     - Cells
     - SRAMs
     - Use
   * - sign-off ``power`` and ``ir``
     - workload activity, 28.1 mW
     - Liberty and the specification's draw, 161.5 mW
     - sign-off at aligned bumps, the target
   * - ``make ir-workload``
     - the sign-off power table
     - as sign-off
     - both alignments, the target
   * - ``make ir-workload IR_SRAM_POWER=specification``
     - the sign-off power table
     - the specification's draw alone, 28 mW
     - both alignments, an estimate beside the target figure
   * - ``make ir-shifted`` (CI)
     - 0.1 input activity, about 155 mW
     - Liberty and the specification's draw, 162 mW
     - shifted bumps, limit 3%, an estimate
   * - ``make ir`` (in ``make signoff``)
     - 0.1 input activity on the placed design, about 114 mW
     - as ``ir-shifted``
     - aligned bumps, no limit, an estimate
   * - ``make ir-place``
     - the sign-off power table, less the clock tree and repair buffers
     - as sign-off
     - both alignments on the placed design, to judge a grid change
   * - integration notes
     - 45 to 65 mW in all
     -
     - the early estimate behind the grid

Results on the final layout (run record *Supply grid: 3.4 um M9 with the
SRAM straps as before*), on that layout's own sign-off power table (cells
28.1 mW, SRAMs 161.5 mW):

.. list-table::
   :header-rows: 1

   * - Figure
     - Aligned, VDD / VSS
     - Shifted 25 um, VDD / VSS
   * - sign-off ``ir`` (``--only drc,ir,lvs``)
     - 2.01% / 1.67%
     -
   * - ``make ir-workload``
     - 1.97% / 1.80%
     - 2.19% / 2.80%
   * - ``make ir-workload``, SRAMs at the specification's draw (estimate)
     - 1.25% / 1.20%
     - 1.33% / 1.31%
   * - ``make ir-shifted`` (estimate)
     -
     - 3.40% / 4.42%
   * - ``make ir``, placed (estimate)
     - 2.37% / 2.02%
     -

The CI estimate misses only because of its power. It takes 155 mW of cell
power against 28 mW on the workload. On the same layout the workload's cells
with the same SRAM power give 2.80%, and the estimate's cells with the SRAMs
at the specification's draw give 2.61%. Our figures cover the block from
the bump down. The share of the limit left to the GPU's own grid is for the
integration to set.

Test
====

Scan
----

Every flop except the reset synchronizers and the TAP is a scan flop. The flow
stitches 32 chains after placement, in placement order, balanced within 4
flops, with a lockup latch wherever a chain changes clock. The routed block
of release 1.5 has 19,154 scan flops, so a chain holds 597 to 601 of them.

Four scan inputs reach the chains through an XOR spreader and four scan outputs
through an XOR compactor, as *An Innovative Test Data Compression Method Using
Scan Chain Compaction* describes. Four inputs give eight odd XOR combinations,
so four chains load the same bits (a compatible group in that paper's terms),
and ATPG must treat them as one. The matrices are in *Alkmaar-VSC interface*,
section Scan. ``test_bypass`` concatenates the chains into four chains of
eight for diagnosis, 4,784 to 4,795 flops each. At 100 MHz a compressed load
of 601 shifts takes 6.0 us and a bypass load of 4,795 shifts 48 us
(*Alkmaar-VSC test access*).

Test mode masks the SRAM outputs to 0 and bypasses the reset synchronizers, so
the compactor sees no unknown value.

Scan-path wirelength is held within 3% of the routed total. We take the scan
path as the wire that shift data crosses from the ``scan_in`` ports to the
``scan_out`` ports in either shift mode, as follows.

* A net whose loads, through buffers and inverters, all lie on the path counts
  whole. These are the scan port nets, the codec's own nets (spreader,
  compactor, bypass multiplexers and output gating), the nets from the codec to
  the chain heads, the lockup latch outputs and any net that repair buffered
  on them.
* Because the ASAP7 scan flop has only QN, nearly every link shares a net with
  the flop's functional fanout. Such a net counts, for each load on the path
  (the next SI pin, a lockup latch D pin or a codec pin), the Manhattan
  distance from its driver pin to that load, and nothing of the wire that
  serves the logic. That is the wire a dedicated scan output would need, and
  an upper bound on what the scan load adds to the net. The chain tails'
  links into the compactor and into the next chain's bypass multiplexer are
  counted this way.
* ``scan_en``, ``test_mode``, ``test_bypass`` and the clocks are controls,
  not path, and are left out. The script reports the ``scan_en`` tree beside
  the share.

The total is the wirelength of every signal net, clocks and scan included.
On the routed layout both the total and the whole nets are the routed wire.
At placement they are bounding boxes, which is an estimate only, and the
shared links are pin to pin at both stages. The script fails unless it traces
exactly 32 chains that start and end at the codec and together hold every scan
flop, so a cut chain fails rather than shortening the figure.

MBIST
-----

The MBIST controller runs March C- with a solid and a checkerboard background
on all 20 macros in parallel at 1.35 GHz, both ports of the two-port macros. A
128-word macro needs ``2 * 10 * 128 = 2,560`` operations, well inside the
interface's limit of 8,192 core cycles. The TAP starts it and reads busy, done,
refused and one fail bit per macro. Each SRAM wrapper compares its own read
data and keeps a sticky fail flag, so only the pass/fail bits cross to the TAP.
The SRAM simulation models take a fault from a testbench package, so that a
failure can be shown for every macro.

TAP
---

The TAP has a 4-bit instruction register with IDCODE (after reset), BYPASS,
MBIST_START and MBIST_STATUS. The IDCODE is fixed at hardening, because the
block is handed over as one GDS and used twice. The instructions and registers
are in *Alkmaar-VSC interface*, section TAP.

Verification
============

The reference model in ``model/`` defines the streams and records, and its
case generator writes the test inputs in ``tests/cases/``. The self-checking
testbench ``vsc_tb`` is written from *Alkmaar-VSC interface* and compares every
word written to memory with the model. Its tests are selected by
``+test=NAME``. One run can name several tests, separated by commas, which
then run in turn on the same block without a reset between them. The bench
list of ``design.json`` holds twelve runs, with ``alternating`` and
``w_occupancy``, ``sync_burst`` and ``sync_spacing``, ``checkpoint`` and
``late_transfer``, and ``axi`` and ``outstanding`` paired, because the
sign-off command takes at most twelve.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Test
     - Checks
   * - ``workload``
     - Sustained workload, prints throughput, bits per primitive and W beat occupancy
   * - ``latency``
     - Fixed latency from transfer to partial word, and two bins of one bank
       completing lines on the same primitive, written and issued round robin
       from the slot after the one served last
   * - ``alternating``
     - Full-window alternation, streams equal to the model, and 0.85 to 1.01 of the W channel bound
       ``128 / B`` (about 0.25 at 128 bins), counted from the first transfer to the last W beat of the pass
       because the banks let the input run a few hundred primitives ahead of the W channel
   * - ``sync_burst``
     - Two words per bin in one cycle at a sync and at end of pass
   * - ``sync_spacing``
     - Sync record offsets, sync and end of pass close together, checkpoints after a sync
   * - ``checkpoint``
     - Checkpoint and resume, another pass and MBIST between them, preemption at end of pass and with no pass,
       checkpoints at which the flush writes only the partial lines of the last primitive, and the case
       ``flush_order``
   * - ``core_reset``
     - Core reset alone in mid-traffic and the first access after it
   * - ``ring_reset``
     - Ring reset alone, commands during a core reset, short resets
   * - ``axi``
     - Ready held high and toggling at random, error responses
   * - ``ring_tap``
     - Ring access, IDCODE, BYPASS, TAP reset
   * - ``mbist``
     - MBIST pass, a fault in each macro, START during MBIST, MBIST with a pass open
   * - ``random``
     - Random traffic, back-pressure, syncs and preemptions
   * - ``outstanding``
     - Write responses about 6,000 cycles late, so that hundreds of bursts wait at a checkpoint and at the
       end of pass. The record, ``preempt_ack`` and ``pass_done`` must each follow every response.
   * - ``mbist_command_race``
     - START and RESUME written on the ring while an MBIST start is given, swept in 75 ps steps across
       five core cycles around the TCK edge of the start. Exactly one is accepted and the other refused.
   * - ``w_occupancy``
     - W beat occupancy at least 0.94 with whole lines, and at least 0.99 and 0.9 primitives per cycle at
       about 120 and 118 bits per primitive
   * - ``late_transfer``
     - Six checkpoints after a quiet link, each with the last primitive transferred at the second edge of the
       request and completing a word of a bin whose line already holds complete words. Each partial line is
       written once in the drain, with that word enabled

The preemption handshake, the checkpoint with its drain and record, the sync
records and the resume are model-checked in Murphi, one model of the messages
and one of the pipeline. A third model holds the ring and core ends of
the command and status handshake under resets of either domain. The models,
what they leave out, and what had to be decided are in *Protocol model*. The
reset handshake is proved only for one reset after both ends are up and a core
clock at least twice the ring clock. At equal clocks with a second core reset
during the restart the model shows a status snapshot taken twice. No functional
mode runs the clocks that close (the ratio is 6.8), so this stays a listed
weakness, covered at the real ratio by ``test=ring_reset`` and
``test=core_reset``.

The drain's flush is tested on its own by the case ``checkpoint_flush`` in
``test=checkpoint``. At each of its checkpoints the last primitive taken
completes the only words that the flush must write: one partial line in one
bank, for each bank in turn, then a partial line in every slot of one bank, one
in a bin of every bank, none at all, and last a completed line instead. At
every checkpoint of every run the testbench fails a record issued before every
earlier write has its response, a stream or sync record line issued after the
record began, and a word that the record counts but memory lacks at the
acknowledge. Each of the three checks was seen to fail on a bad input: a copy
of the design that writes partial lines with zero strobes, a copy that gathers
without waiting for responses (with the responses held back), and addresses
fed to the check directly.

From START or RESUME to its record, the memory model also fails a stream line
issued at or below the last line of its bin. With the input stage that let the
drain start while a primitive was transferred at the same edge, this check and
``late_transfer`` fail at every checkpoint of that test, at 64 and 128 bins.

The case ``flush_order`` checks the order in which a bank offers its lines. At
each of its checkpoints one bank has just issued a line of slot 1 and then
holds a partial line in every slot, so the flush finds all of them at once. Its
lines must reach AW round the slots from the one after the bank's last line
taken (slots 2, 3, 0 and 1 at 64 bins). The interface leaves the order of
writes between bins free, but the W channel occupancy stated under Throughput
rests on this order. The check was seen to fail on a copy of the design whose
banks keep slot 0 in turn, which flushes slot 0 first.

One mutant of the sign-off mutant check survives. It shortens the wait after
a flush (``flush_age != 2'd3`` in ``vsc_ckpt`` read as ``!= 2'd1``). The wait
keeps the idle flags from ending the flush before they show the requests that
the flush formed (*Core microarchitecture*, section Pass control and
checkpoint). A bank's idle flag also stays low while any of its bins has a word
not yet issued, so the flags cannot end a flush early even without the wait.
With the mutant ``test=checkpoint`` passes, and every checkpoint of
``checkpoint_flush`` is acknowledged after the same number of cycles except
the one with nothing to write, which ends two cycles sooner (291 cycles from
request to acknowledge instead of 293, in Verilator). In a copy of the design whose idle flags ignore unissued
words, the two-cycle wait alone passes ``test=checkpoint``, and with the
mutant added the partial lines of the bank with one in every slot are lost.
The interface states no checkpoint latency, so no run can tell the mutant
from the design, and it stays listed as a survivor.

Sign-off
========

The block is signed off by the sign-off command against the locked limits,
on the layout of ``signoff/vsc.toml``. Two requirements
are judged by our own checks instead, each on the requirement's own basis.
Beside each of them stands an early screen on an estimate, which can miss
while the target is met. A screen stays in the checks, and while it misses it
is a listed miss with its figure and cause. The block is signed off when the
sign-off command passes and both targets are met. A screen that misses does
not hold sign-off back. Any other own check that misses holds sign-off
back.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Requirement
     - Target, on its own basis
     - Early screen
   * - Scan-path nets at most 3% of routed wirelength
     - ``make scan-wirelength-final``, the share of the routed wirelength on
       the final layout
     - ``make scan-wirelength``, the share of the bounding-box estimate at
       placement
   * - Static IR drop within 3% per rail at the sustained workload
     - ``make ir-workload``, the drop per rail at the sign-off command's
       workload power, at the aligned and at the shifted bump grid
     - ``make ir-shifted``, the drop at the CI's estimated power (0.1 input
       activity), shifted bump grid

The status of a release is read from one ``make signoff`` run and says three
things apart: whether the sign-off command passes on every configuration,
whether both targets are met, and which own checks miss. The run prints them
last, on lines that start with ``STATUS``.
