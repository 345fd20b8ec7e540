=============================
Alkmaar-VSC test access
=============================

Alkmaar-VSC is tested through three structures: 32 scan chains behind an XOR
spreader and compactor with a bypass, a March C- memory BIST on all 20 SRAMs,
and an IEEE 1149.1 TAP that starts the BIST and reads its results. These notes
give what a pattern writer needs from the routed netlist, and record the
netlist simulations that we run on it. The port timing and the rules that the
testbench checks are in *Alkmaar-VSC interface*, sections Scan, TAP and MBIST.

Scan
====

Every flop except the reset synchronizers and the TAP is an ``SDFH`` scan flop.
The scan flop has only a QN output, so each flop inverts the bit that it passes
on. The chain tables below give the resulting inversion of every chain and
every flop, counting any inverter that the flow puts on a link.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 14 42

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``test_bypass``
     - Use
   * - Compressed shift
     - 1
     - 1
     - 0
     - Load and unload through the spreader and compactor
   * - Bypass shift
     - 1
     - 1
     - 1
     - Four concatenated chains, for diagnosis
   * - Capture
     - 1
     - 0
     - 0
     - At-speed capture on the core clock

In the shift modes ``core_clk``, ``ring_clk`` and ``tck`` must come from one
tester clock at up to 100 MHz. We time the shift modes with the scan ports
against that clock as follows:

* the tester changes ``scan_in`` and the other inputs between the rising edge
  and 4 ns after it
* ``scan_out`` changes after the rising edge and is valid 4 ns before the next
  one, so at 10 ns it is strobed from 6 ns after the edge
* ``scan_en``, ``test_mode`` and ``test_bypass`` are constants of each mode and
  must change only while the clocks are stopped

For a change of ``test_bypass`` the three clock pins must be low, with no edge
at any of them for at least one shift period (10 ns) before and after it.

Test mode bypasses the reset synchronizers, so ``core_rst_n`` and
``ring_rst_n`` act on the flops directly as synchronous resets. Test mode also
forces SRAM read data to 0, so no unknown value from a macro reaches a scan
flop or ``scan_out``. The macros are therefore not tested by scan, only by
MBIST. Our shift simulations hold the three reset ports high.

The TAP's flops are not on the chains. With ``trst_n`` held low in test mode
every TAP flop sits at its reset value from the first ``tck`` edge, because the
TAP's reset synchronizer then passes ``trst_n`` straight through. The TAP then
presents known values to the core end of the MBIST handshake at capture, as
``make capture-timing`` shows.

Spreader
--------

The codec drives the head of chain ``c`` with ``chain_si[c]`` and takes its
tail as ``chain_so[c]``. In compressed shift chain ``8j + i`` is loaded from
row ``i`` of the spreader, for ``j`` = 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Row ``i``
     - Chains
     - ``chain_si[8j + i]``
   * - 0
     - 0, 8, 16, 24
     - ``scan_in[0]``
   * - 1
     - 1, 9, 17, 25
     - ``scan_in[1]``
   * - 2
     - 2, 10, 18, 26
     - ``scan_in[2]``
   * - 3
     - 3, 11, 19, 27
     - ``scan_in[3]``
   * - 4
     - 4, 12, 20, 28
     - ``scan_in[0] ^ scan_in[1] ^ scan_in[2]``
   * - 5
     - 5, 13, 21, 29
     - ``scan_in[0] ^ scan_in[1] ^ scan_in[3]``
   * - 6
     - 6, 14, 22, 30
     - ``scan_in[0] ^ scan_in[2] ^ scan_in[3]``
   * - 7
     - 7, 15, 23, 31
     - ``scan_in[1] ^ scan_in[2] ^ scan_in[3]``

The eight rows are the eight odd subsets of the four inputs, so the four chains
of a row load the same bits. This is the compatible-group scheme of *An
Innovative Test Data Compression Method Using Scan Chain Compaction*. ATPG must
treat the four chains of a row as one group, in which the flops at the same
position from the head take the same bit before their load inversions.

Compactor
---------

In compressed shift

``scan_out[j] = chain_so[8j] ^ chain_so[8j+1] ^ ... ^ chain_so[8j+7]``

so each output folds one chain of every spreader row, and an error in any one
chain always reaches its output. With ``test_mode`` low ``scan_out`` is 0.

Bypass
------

With ``test_bypass`` high the codec joins the chains of each output in
numerical order:

* ``chain_si[8j] = scan_in[j]``
* ``chain_si[8j + i] = chain_so[8j + i - 1]`` for ``i`` = 1 to 7
* ``scan_out[j] = chain_so[8j + 7]``

The codec adds no inversion and no flop. The length of each bypass chain is the
sum of its eight chains, given with its inversion in the table Bypass chains
below.

Chains
------

The chains are stitched after placement in placement order. Where a chain
changes clock, a lockup latch (``DLLx1``) clocked by the launching clock sits
between the two segments. It is transparent while that clock is low, so it
holds the bit for half a cycle and adds no shift cycle. The tables below are
generated from the routed netlist and give, for each chain:

* the spreader row that loads it, its output and its place in the bypass
  (Bypass offset is the number of flops between ``scan_in[j]`` and the chain's
  head in bypass shift)
* its length and its inversion (1 when a bit leaves ``chain_so`` inverted with
  respect to how it entered at ``chain_si``)
* each clock segment by flop position, counted from 0 at the head
* each lockup latch with its clock and the positions on either side

.. include:: scan_chains.rst

The order of every flop is in ``scan_chains.csv`` beside this document,
generated with these tables. Its first line is a comment that names the
generator, and its columns are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Column
     - Content
   * - ``chain``
     - Chain number, as in the codec
   * - ``position``
     - Flop position, 0 at ``chain_si`` and length - 1 at ``chain_so``, empty for a lockup latch
   * - ``element``
     - ``flop`` or ``lockup``, in shift order
   * - ``instance``
     - Instance name in the routed netlist (the register's name with the suffix that synthesis adds)
   * - ``clock``
     - Clock port that reaches the element's clock pin
   * - ``load_inversion``
     - 1 when the value held is the inverse of the bit that entered at ``chain_si``
   * - ``unload_inversion``
     - 1 when the bit that reaches ``chain_so`` is the inverse of the value held

The value held by a flop is the value of the register bit in its name, because
synthesis kept every register in its own polarity and the routed netlist is
proven equal to the RTL. ``make chain-table`` writes both files from the routed
netlist (``6_final.v``), and ``make check-chain-table``, which runs in
``make test``, walks the netlist along the order table and fails on any
difference (see `Netlist checks`_).

Load, unload and capture
------------------------

A compressed load takes ``N`` shift cycles, where ``N`` is the length of the
longest chain. The shift cycles are counted from 1 at the first rising edge
with ``scan_en`` high.

* Flop ``p`` of chain ``c`` takes ``chain_si[c]`` of shift cycle ``N - p``,
  inverted when its ``load_inversion`` is 1. A chain shorter than ``N`` passes
  the bits of the first ``N - L`` cycles through to its tail, where ``L`` is
  its length.
* ``scan_out`` is strobed before each rising edge. Strobe ``s`` is taken before
  shift cycle ``s``, so strobe 1 shows the captured state.
* At strobe ``s`` chain ``c`` presents the captured value of flop ``L - s``,
  inverted when that flop's ``unload_inversion`` is 1. For ``s`` greater than
  ``L`` it presents ``chain_si[c]`` of shift cycle ``s - L`` of the new load,
  inverted when the chain's inversion is 1. ``scan_out[j]`` is the XOR of its
  eight chains, so the expected response includes these load bits.
* Unload overlaps the next load. The first load after power-up unloads unknown
  state and is not strobed.

A bypass load takes as many shift cycles as the longest bypass chain. In
bypass, flop ``p`` of chain ``c`` sits at position Bypass offset + ``p`` of the
bypass chain of ``scan_in[c / 8]``. Its load inversion is its own
``load_inversion`` XOR the inversions of the chains ahead of it in that bypass
chain, and its unload inversion is its own ``unload_inversion`` XOR the
inversions of the chains after it. The same rules as above then apply with the
bypass chain's length.

For capture, with the clocks stopped after the last shift edge:

#. ``scan_en`` falls, and is given one shift period (10 ns) before the next
   clock edge. Its buffer tree (1,217 buffers and inverters, up to 16 in
   series) reaches the last of its 19,394 loads, the SE pins of the scan
   flops and clock gates, 1,485 ps after the pin at SS and 750 ps at FF
   (``make scan-enable-delay`` in ``make signoff`` on a clean checkout of
   928e82e). The tester's wait between the last shift edge and the first
   capture pulse must therefore be at least 1,485 ps plus the tester's own
   skew between ``scan_en`` and the clock pins. The 10 ns period leaves
   8.5 ns of that for the tester.
#. Capture pulses are applied with ``scan_in`` held. A stuck-at pattern takes
   one pulse. A transition pattern takes two ``core_clk`` pulses 740 ps apart,
   the period at which the capture mode is timed. ``ring_clk`` and ``tck`` are
   timed at 5 ns and 20 ns in that mode.
#. ``scan_en`` rises, again one shift period before the first shift edge,
   with the same 1,485 ps of settling inside it.

Paths between clock domains are timed only as asynchronous crossings, so a
capture window pulses one clock domain. ``scan_out`` is not strobed during
capture.

.. list-table:: Sequences
   :header-rows: 1
   :widths: 30 30 40

   * - Sequence
     - Clocks
     - Cycles
   * - Compressed load and unload
     - all three from the tester clock, 10 ns
     - Compressed in the table Shift cycles
   * - Bypass load and unload
     - all three from the tester clock, 10 ns
     - Bypass in the table Shift cycles
   * - Capture, stuck-at
     - one domain
     - 1 pulse, with 10 ns of ``scan_en`` settling before and after
   * - Capture, transition
     - ``core_clk``
     - 2 pulses 740 ps apart, with 10 ns of ``scan_en`` settling before and after
   * - MBIST run read through the TAP
     - ``tck`` 20 ns, ``core_clk`` 740 ps
     - 145 TCK, see `MBIST`_

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads
``0101``, so Shift-IR presents 1, 0, 1, 0 on ``tap_tdo``. After ``trst_n`` or
Test-Logic-Reset the instruction is IDCODE. Instructions and data registers
shift least significant bit first, with ``tap_tdi`` entering at the top bit.
``tap_tdo`` changes on the falling edge of ``tck`` and is low outside Shift-IR
and Shift-DR, because the block has no output enable. The TAP has no
boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not provided and code
``0000`` selects BYPASS.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 22 38

   * - Instruction
     - Code
     - DR bits
     - Captured
     - Update-DR
   * - IDCODE
     - ``0001``
     - 32
     - ``0x10A7C001``
     - No action
   * - MBIST_START
     - ``1000``
     - 1
     - 0
     - Starts MBIST when the bit is 1
   * - MBIST_STATUS
     - ``1001``
     - 24
     - Status, see `MBIST`_
     - No action, shifted-in bits are ignored
   * - BYPASS
     - ``1111`` and every other code
     - 1
     - 0
     - No action

.. list-table:: IDCODE
   :header-rows: 1
   :widths: 15 35 50

   * - Bits
     - Field
     - Value
   * - 31:28
     - Version
     - ``0x1``
   * - 27:12
     - Part number
     - ``0x0A7C``
   * - 11:1
     - Manufacturer identity
     - ``0x000``, no code assigned
   * - 0
     - Fixed by IEEE 1149.1
     - 1

The IDCODE is fixed at hardening, so both instances in the GPU report the same
value. On a shared TAP chain they are told apart by their place in the chain
(*Alkmaar-VSC integration notes*, section Test).

From Run-Test/Idle back to Run-Test/Idle, an instruction scan takes 10 TCK
(TMS 1, 1, 0, 0, then 0, 0, 0, 1 while the four bits shift, then 1, 0) and a
data scan of ``n`` bits takes ``n + 5`` TCK (TMS 1, 0, 0, then ``n`` bits with
TMS 1 on the last, then 1, 0). Entering Test-Logic-Reset through ``tap_tms``
resets the controller and the instruction only, and does not stop a running
MBIST.

MBIST
=====

MBIST runs March C- on all 20 macros in parallel, at the core clock, one
operation per cycle on every macro:

``up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0)``

The march runs over addresses 0 to 127, first with a solid background and then
with a checkerboard, in which bit ``b`` of word ``a`` is the marched value XOR
the parity of ``a + b``. The two-port macros are written through the write port
and read through the read port. The 64-word staging macros take part only in
addresses 0 to 63 and are idle in the upper half. A run is therefore
2 x (128 + 4 x 256 + 128) = 2,560 operation cycles, and done rises 2,562 core
cycles after the start edge, as ``make mbist-cycles`` counts (see `Results`_).
A run overwrites every macro.

MBIST_STATUS holds busy, done and refused in bits 0 to 2, 0 in bit 3, and the
fail bit of each macro in bits 4 to 23. A macro passes when done is 1 and its
fail bit is 0.

.. list-table:: MBIST_STATUS
   :header-rows: 1
   :widths: 10 12 34 22 22

   * - Bit
     - Field
     - Macro instance
     - Kit cell
     - Memory
   * - 0
     - busy
     - 
     - 
     - MBIST is running
   * - 1
     - done
     - 
     - 
     - The last run has finished
   * - 2
     - refused
     - 
     - 
     - The last start was refused (pass, checkpoint or resume open)
   * - 3
     - 0
     - 
     - 
     - 
   * - 4
     - fail 0
     - ``g_group[0].u_group.u_bank.u_sram.u_macro``
     - ``fakeregfile_128x64``
     - Bank SRAM 0
   * - 5
     - fail 1
     - ``g_group[1].u_group.u_bank.u_sram.u_macro``
     - ``fakeregfile_128x64``
     - Bank SRAM 1
   * - 6
     - fail 2
     - ``g_group[2].u_group.u_bank.u_sram.u_macro``
     - ``fakeregfile_128x64``
     - Bank SRAM 2
   * - 7
     - fail 3
     - ``g_group[3].u_group.u_bank.u_sram.u_macro``
     - ``fakeregfile_128x64``
     - Bank SRAM 3
   * - 8
     - fail 4
     - ``g_group[4].u_group.u_bank.u_sram.u_macro``
     - ``fakeregfile_128x64``
     - Bank SRAM 4
   * - 9
     - fail 5
     - ``g_group[5].u_group.u_bank.u_sram.u_macro``
     - ``fakeregfile_128x64``
     - Bank SRAM 5
   * - 10
     - fail 6
     - ``g_group[6].u_group.u_bank.u_sram.u_macro``
     - ``fakeregfile_128x64``
     - Bank SRAM 6
   * - 11
     - fail 7
     - ``g_group[7].u_group.u_bank.u_sram.u_macro``
     - ``fakeregfile_128x64``
     - Bank SRAM 7
   * - 12
     - fail 8
     - ``g_group[8].u_group.u_bank.u_sram.u_macro``
     - ``fakeregfile_128x64``
     - Bank SRAM 8
   * - 13
     - fail 9
     - ``g_group[9].u_group.u_bank.u_sram.u_macro``
     - ``fakeregfile_128x64``
     - Bank SRAM 9
   * - 14
     - fail 10
     - ``g_group[10].u_group.u_bank.u_sram.u_macro``
     - ``fakeregfile_128x64``
     - Bank SRAM 10
   * - 15
     - fail 11
     - ``g_group[11].u_group.u_bank.u_sram.u_macro``
     - ``fakeregfile_128x64``
     - Bank SRAM 11
   * - 16
     - fail 12
     - ``g_group[12].u_group.u_bank.u_sram.u_macro``
     - ``fakeregfile_128x64``
     - Bank SRAM 12
   * - 17
     - fail 13
     - ``g_group[13].u_group.u_bank.u_sram.u_macro``
     - ``fakeregfile_128x64``
     - Bank SRAM 13
   * - 18
     - fail 14
     - ``g_group[14].u_group.u_bank.u_sram.u_macro``
     - ``fakeregfile_128x64``
     - Bank SRAM 14
   * - 19
     - fail 15
     - ``g_group[15].u_group.u_bank.u_sram.u_macro``
     - ``fakeregfile_128x64``
     - Bank SRAM 15
   * - 20
     - fail 16
     - ``u_arbiter.u_live.g_128x64.u_macro``
     - ``fakeram7_128x64``
     - Live offset table
   * - 21
     - fail 17
     - ``u_arbiter.u_snapshot.g_128x64.u_macro``
     - ``fakeram7_128x64``
     - Snapshot offset table
   * - 22
     - fail 18
     - ``u_ckpt.g_stage[0].u_stage.g_64x256.u_macro``
     - ``fakeram7_64x256``
     - Staging SRAM for encoder states
   * - 23
     - fail 19
     - ``u_ckpt.g_stage[1].u_stage.g_64x256.u_macro``
     - ``fakeram7_64x256``
     - Staging SRAM for offsets

A start clears done, refused and every fail bit. It is refused while a pass is
open or a preemption or resume is in progress, from the core edge after the
one that accepts START, RESUME or the preemption (*Alkmaar-VSC interface*,
section Where requests meet), and ignored while MBIST runs. While busy is set
``prim_ready`` stays low and the ring refuses START and RESUME. The start and
the results cross between ``tck`` and ``core_clk`` through synchronizers, so
the counts in TCK below hold for a 20 ns ``tck`` and a 740 ps ``core_clk``
(the ``mbist`` mode), with ``test_mode`` and ``scan_en`` low.

.. list-table:: MBIST run read through the TAP
   :header-rows: 1
   :widths: 6 44 30 20

   * - Step
     - Action
     - TMS and TDI
     - TCK
   * - 1
     - ``trst_n``, ``core_rst_n`` and ``ring_rst_n`` low, then released as `Reset release`_ gives, with every clock running
     - TMS 1
     -
   * - 2
     - Wait in Test-Logic-Reset or Run-Test/Idle until both ends of the MBIST handshake are out of reset (8 TCK in our run). MBIST_STATUS reads busy 1 until then, so a program can instead read it until it shows busy 0.
     - TMS 0
     - 10 or more
   * - 3
     - Instruction scan of MBIST_START
     - TDI 0, 0, 0, 1
     - 10
   * - 4
     - Data scan of one bit. The edge that leaves Update-DR starts the run.
     - TDI 1
     - 6
   * - 5
     - Run-Test/Idle while MBIST runs
     - TMS 0
     - 90 or more
   * - 6
     - Instruction scan of MBIST_STATUS
     - TDI 1, 0, 0, 1
     - 10
   * - 7
     - Data scan of 24 bits. Expect busy 0, done 1, refused 0, then the fail bits.
     - TDI don't care
     - 29

Steps 3 to 7 take 145 TCK, or 2.9 us at 20 ns. In the run of ``make
mbist-cycles`` (see `Results`_) the core started 5 core edges after the
Update-DR edge U, done reached the TAP 96 TCK after it and the TAP took the
fail bits one TCK later. Done and the fail bits enter MBIST_STATUS together
three TCK after done reaches the TAP, so the first capture that shows done is
at U + 100 (see `Status read around done`_), and step 5 keeps the Capture-DR
of step 7 at least 103 TCK after U. A polling program takes the fail bits from
the first read that shows done. The TAP also hides the previous result from a
start until the controller has answered, shows busy 1 while the handshake is
held after a reset and until its synchronizers have refilled, and drops a
start given while busy is shown (*Alkmaar-VSC interface*, section MBIST,
MBIST_STATUS timing). A start given before step 2 has finished is lost.

Releases 1.0 and 1.1 take the fail bits into MBIST_STATUS one TCK after done,
so a Capture-DR in that TCK shows done with every fail bit 0. The probe of
``make mbist-cycles`` on their RTL (commit 7c3bb2a), with a fault in macro 7,
saw that TCK, in which fail bit 7 was still 0. In those releases busy also
reads 0 while the handshake is held, so step 2 must wait. A test program for
releases 1.0 and 1.1 that polls MBIST_STATUS must read it once more after the
first read that shows done, and take the fail bits from that second read.
Step 5 keeps step 7 clear of that TCK as well.

Reset release
=============

The three resets are asserted asynchronously and released on their own
clocks. ``core_rst_n`` and ``ring_rst_n`` reach only the two flops of their
domain's reset synchronizer. ``trst_n`` reaches 46 TAP flops on the rising edge
of ``tck`` (the state, instruction and shift registers and the TAP's reset
synchronizer) and the TDO register on the falling edge. Every other flop takes
a synchronous reset from its domain's reset synchronizer.

A release that reaches one of these flops inside its recovery and removal
window around a clock edge may or may not be taken by that edge. We state the
release of each reset against its own clock at the block's ports so that it
stays clear of that window at both corners:

.. list-table:: Stated release, in the ``mbist`` mode
   :header-rows: 1
   :widths: 16 18 22 44

   * - Reset
     - After a rising edge of
     - Release at the port
     - Keep-out around the clock edge at the port, SS and FF together
   * - ``trst_n``
     - ``tck``
     - 5 ns, with TMS high
     - -55.0 ps to +109.1 ps of a rising edge, +32.8 ps to +82.7 ps of a falling edge
   * - ``core_rst_n``
     - ``core_clk``
     - 530 ps
     - +85.1 ps to +157.7 ps of a rising edge
   * - ``ring_rst_n``
     - ``ring_clk``
     - 2.5 ns
     - +89.3 ps to +165.8 ps of a rising edge

The release of ``core_rst_n`` keeps at least 295 ps to the keep-out on either
side at both corners, and the other two keep more than 2 ns. The keep-out
windows come from the SDF of each corner, as the table below gives them.
Where the tester cannot place a reset against its clock, for example because
``core_clk`` comes from a source that is not locked to the tester, the
synchronizer takes the release one cycle early or late, which step 2 of the
MBIST run absorbs.

A release of ``trst_n`` inside the window is harmless while TMS is high. In
Test-Logic-Reset with TMS high, every TAP flop that ``trst_n`` resets loads its
own reset value at the next edge, so the edge that takes the release changes
no state. Only the TAP's reset synchronizer may leave reset one TCK earlier.
This is read from the RTL. A simulated release on the rising edge falls inside
the window at both corners (see below) and shows the same outcome, but the
simulator reports a violation without corrupting the flop, so it does not
model a flop that resolves late.

``make reset-timing`` traces every flop with an asynchronous set or reset pin
in the routed netlist back to its reset port and its clock port, through
buffers, inverters and clock gates, and sums the SDF delays of each corner
(the minimum and maximum of each entry). It then takes the REMOVAL and
RECOVERY entries of the flop's reset pin against its clock pin. A release at
the port at time ``t`` from the clock edge at the port falls inside a flop's
window when

``clock delay - reset delay - recovery < t < clock delay - reset delay + removal``

and the table gives the union over the flops of each row as *early* and
*late*. The target also checks each stated release against every row at both
corners, and fails when one falls inside a window. The periods are those of
the ``mbist`` mode (``core_clk`` 740 ps, ``ring_clk`` 5 ns, ``tck`` 20 ns).

.. list-table:: Recovery and removal at the reset flops, ps (``make reset-timing`` in ``make signoff`` on a clean checkout of 928e82e)
   :header-rows: 1
   :widths: 12 10 8 7 7 12 12 8 8 8 8

   * - Reset
     - Clock
     - Edge
     - Corner
     - Flops
     - Reset delay
     - Clock delay
     - Removal
     - Recovery
     - Early
     - Late
   * - ``trst_n``
     - ``tck``
     - rise
     - SS
     - 46
     - 187.7 to 300.5
     - 241.9 to 252.1
     - 46.9
     - 5.7
     - -55.0
     - 109.1
   * - ``trst_n``
     - ``tck``
     - rise
     - FF
     - 46
     - 95.0 to 151.1
     - 136.3 to 142.2
     - 24.8
     - 0.0
     - -6.1
     - 70.0
   * - ``trst_n``
     - ``tck``
     - fall
     - SS
     - 1
     - 186.8 to 193.4
     - 221.5 to 226.6
     - 42.9
     - -28.9
     - 57.1
     - 82.7
   * - ``trst_n``
     - ``tck``
     - fall
     - FF
     - 1
     - 94.1 to 96.8
     - 111.7 to 114.7
     - 23.4
     - -18.0
     - 32.8
     - 44.0
   * - ``core_rst_n``
     - ``core_clk``
     - rise
     - SS
     - 2
     - 120.1 to 148.0
     - 235.2 to 248.4
     - 40.0
     - -17.2
     - 118.5
     - 157.7
   * - ``core_rst_n``
     - ``core_clk``
     - rise
     - FF
     - 2
     - 63.6 to 77.2
     - 148.5 to 155.1
     - 22.5
     - -10.0
     - 85.1
     - 109.5
   * - ``ring_rst_n``
     - ``ring_clk``
     - rise
     - SS
     - 2
     - 111.5 to 116.5
     - 234.7 to 242.1
     - 35.2
     - -26.2
     - 144.4
     - 165.8
   * - ``ring_rst_n``
     - ``ring_clk``
     - rise
     - FF
     - 2
     - 58.6 to 60.7
     - 138.5 to 142.5
     - 20.5
     - -11.6
     - 89.3
     - 104.4

Removal and recovery are the largest of the row's flops. At SS the reset
reaches the rising-edge TAP flops 187.7 to 300.5 ps after the port and their
clock 241.9 to 252.1 ps after it. A release of ``trst_n`` on a rising edge of
``tck`` therefore falls inside the window at both corners, 55.0 ps after its
start at SS and 6.1 ps after it at FF, so the edge may or may not take it.
The stated release 5 ns after the edge clears every window by at least
4.89 ns.

Netlist checks
==============

The make targets below check the test structures. Each prints one line per check,
ends with a count of passed and failed checks, and fails when a check fails or
cannot run (no netlist, a tool error, or a time-out of ``NETLIST_TIMEOUT``,
600 s). The three simulations of the layout take the newest layout in
``build/flow`` unless ``NETLIST=path`` names one (``6_final``, ``5_3_eco``,
``5_2_route``, then ``3_place``), write its netlist from the DEF, and say which
one they used.

* ``make scan-shift`` traces every chain in the netlist from SI to QN through
  buffers, inverters and lockup latches, and orders the chains by the codec's
  numbering from the cones of the chain heads and of ``scan_out``. It fails if
  the order differs from the flow's chain list, if the chains are not 32 and
  balanced within 4 flops, if a clock change has no lockup latch, or if a
  chain ends on a synchronizer's first stage. It then
  shifts random data in both shift modes and checks every chain tail and every
  ``scan_out`` bit against the traced lengths and inversions. In compressed
  mode each chain's own stream must also contain both values and transitions,
  so that a stuck, shifted or inverted chain shows at its output.
* ``make check-chain-table`` reads the order table and the chain tables of
  this document and walks the routed netlist (``6_final.v``) along them. Every
  element must be the listed kind of cell on the listed clock, feed exactly the
  next element with the listed inversions, and the last must feed no other.
  Every scan flop must be listed once. The head of each chain must see its
  spreader inputs and, in bypass, its predecessor's tail, and each
  ``scan_out`` the tails of its eight chains. The chain, bypass and shift cycle
  tables are then formed again from the checked order and compared line by
  line.
* ``make four-state`` starts the synthesized netlist and the newest layout
  netlist from unknown state, with every input known, applies the three
  resets for 100 ns, and then samples every control
  output (``prim_ready``, ``preempt_ack``, the AXI valid and ready outputs,
  ``ring_out_valid``, ``tap_tdo`` and ``scan_out`` with ``test_mode`` low) on
  each core clock edge for 2 us.
* ``make mbist-netlist`` runs MBIST at the 740 ps core clock, with a 5 ns ring
  clock and a 20 ns ``tck``, reads IDCODE, starts MBIST and reads its status
  through the TAP. It expects busy on the first status read, then done with no
  fail bits. A second run injects a stuck bit in macro ``MBIST_FAULT_MACRO`` (7)
  through the fault package of the SRAM models and expects exactly that fail
  bit.
* ``make mbist-cycles`` runs the same testbench, both runs, on the RTL, with
  probes on the MBIST controller and the TAP that count the cycles of the run
  and print them as ``FIGURE`` lines. A run passes when the testbench passes
  and all eight counts were taken.

The simulations run in the four-state simulator (``SIM`` in ``tools/tools.mk``),
so an unknown value at a chain tail, at ``scan_out`` or in the MBIST status also
fails a check. The cell models are the kit's Verilog, read in place. The kit
has models for its RVT cells only, so ``scripts/vt_cells.tcl`` writes, into the
build folder, a module for every LVT and SLVT cell that the netlist uses, which
instantiates the RVT cell of the same function. The SRAMs use the project's
models in ``tb/models``. These simulations have zero delay, so the MBIST run
is a functional check of the routed netlist at the clock period. The timed run
follows.

Timing simulation
-----------------

``make mbist-timing`` runs the MBIST testbench on the routed netlist with SDF
from the extracted layout, at SS (the SDF maximum) and at FF (the minimum),
with a 740 ps core clock. A run fails on any cell, delay, interconnect or
check that is not annotated, and on any timing violation from 70 ns on, except
at the first stage of a data synchronizer. Three runs are made at each
corner:

* ``clean`` and ``fault_7`` release the resets as stated in `Reset release`_,
  then make the same checks as ``mbist-netlist``, without a fault and with
  one in macro 7.
* ``edge`` releases all three resets at 70 ns, on a rising edge of ``tck``,
  and gives five TCK with TMS high. It then expects Test-Logic-Reset, IDCODE
  in the instruction register, 0 in the instruction and data shift registers
  and in the TDO register, 11 in the TAP's reset synchronizer, and 0 in the
  registers that the MBIST handshake holds (start toggle, done seen, fail bits
  and the status synchronizer). No control output may be unknown at any
  ``core_clk`` falling edge from the release, and IDCODE must then read
  correctly. The violations of this run are counted and listed, but do not
  fail it. Whether the release falls inside the window of the TAP flops
  depends on the layout (see `Reset release`_).

The TAP registers are read by hierarchical reference in the netlist, through
a map that ``scripts/tap_registers.py`` writes from it. Every register bit is
the inverse of its flop's QN, because synthesis kept each register in its own
polarity. ``make reset-timing`` is described in `Reset release`_.

Status read around done
-----------------------

``make mbist-status-timing`` reads MBIST_STATUS through the TAP in each TCK
around the end of a run, on the routed netlist with the SDF of
``mbist-timing`` at SS and at FF and a 740 ps core clock. After the stated
reset release it makes one MBIST run with the stuck bit in macro
``MBIST_FAULT_MACRO`` (7) for each TCK from U + 92 to U + 104
(``STATUS_FIRST_TCK`` and ``STATUS_LAST_TCK``). U is the ``tck`` edge that
leaves Update-DR of MBIST_START, and run ``n`` makes its one Capture-DR at
U + ``n``. The TCK at which done reaches the TAP is read from the done output
of the TAP's status synchronizer, through the register map of
``mbist-timing``. A corner passes when the annotation and timing checks of
``mbist-timing`` pass and:

* every capture reads busy only (``000001``), 0, or done with exactly the
  run's fail bits (``000802``),
* once a capture shows done, every later capture shows it,
* two to four captures before the first done read busy 0 and done 0, with no
  busy after them, as *Alkmaar-VSC interface*, section MBIST, MBIST_STATUS
  timing, gives,
* the captures begin before the TCK at which done reaches the TAP and go on to
  at least seven TCK after it.

``make mbist-status-race`` runs eleven cases of the same race and of the other
MBIST_STATUS rules on the RTL, at the 740 ps and 40 ns core clocks.

.. list-table:: ``make mbist-status-timing`` in ``make signoff`` on a clean checkout of 928e82e
   :header-rows: 1
   :widths: 12 58 30

   * - Corner
     - Captures
     - Result
   * - SS
     - busy to U + 96, busy 0 and done 0 at U + 97 to U + 99, done with
       ``00080`` from U + 100
     - 7 passed, 0 failed
   * - FF
     - the same
     - 7 passed, 0 failed

At both corners done reached the TAP at U + 96, and no timing violation was
reported outside the first stages of the synchronizers.

The case fails on releases 1.0 and 1.1, whose TAP takes the fail bits one TCK
after done (see `MBIST`_). On the layout of release 1.1 both corners read busy
to U + 96, done with fail bits ``00000`` at U + 97 and done with ``00080``
from U + 98, and the target gave 10 passed, 6 failed. On an ECO layout of
release 1.1 with an earlier revision of the status logic, with the captures
cut to U + 97 to U + 101 at SS, the window check failed and the others
passed. Both were recorded at commit b6a5ff1.

Shift with skew between the clock pins
--------------------------------------

In both shift modes each clock pin may arrive up to 1 ns late or early against
the other two, at SS and FF. The path that binds is the tail of chain 31,
``u_ring.ring_out_data[47]`` on ``ring_clk``, which the codec takes to
``scan_out[3]`` on ``core_clk``, through the compactor (``u_scan_codec/_098_``)
and the bypass multiplexer (``u_scan_codec/_115_``). Its hold slack bounds how
late ``core_clk`` may come. The flow stage ``5_6_shift_skew`` therefore puts a
delay chain of 90 ``BUFx2_ASAP7_75t_R`` cells (``u_scan_codec/shift_skew_*``)
before those two codec pins, moves no other cell, and routes the branch and
the new nets again (91 nets). The tail's output net feeds the two codec pins
and an inverter (``_101448_``) towards the ``ring_out_data[47]`` port. The
stage moves the two codec pins alone to the end of the chain, so the inverter,
the tail's functional load, stays on the tail's own net with no added delay.
A cell that an insertion pushes aside is put back before legalization, which
then moves the new cell instead. The delay cells then take their sites in the
order of a short path from the tail to the codec, because the chain's wire
counts in the scan path. The stage's report on the tail path in bypass shift,
the shorter of the two shift paths, from ``make signoff`` on a clean checkout
of 928e82e:

.. list-table:: Tail of chain 31 to ``scan_out[3]``, bypass shift, ps (stage ``5_6_shift_skew``)
   :header-rows: 1
   :widths: 40 30 30

   * - Slack
     - Before the stage
     - After the stage
   * - Hold, FF / SS
     - 74.0 / 183.5
     - 1,047.5 / 2,119.8
   * - Setup, SS / FF
     - 5,663.0 / 5,825.9
     - 3,130.2 / 4,675.0
   * - Setup with ``ring_clk`` 1 ns late, SS / FF
     -
     - 2,130.2 / 3,675.0

``make shift-skew`` moves each clock pin in turn late and early against the
others in both shift modes at SS and FF, and finds the largest skew at which
every check still passes. In ``make signoff`` on a clean checkout of 928e82e
it passed 32 of 32 against the 1 ns target:

.. list-table:: Largest skew, ps (``make shift-skew``)
   :header-rows: 1
   :widths: 28 16 16 40

   * - Pair and direction
     - Compressed, SS / FF
     - Bypass, SS / FF
     - Limited by
   * - ``core_clk`` late of ``ring_clk``
     - 2,673.3 / 1,300.8
     - 2,120.6 / 1,043.8
     - hold at ``scan_out[3]``
   * - ``core_clk`` early of ``ring_clk``
     - 2,405.2 / 4,344.3
     - 3,132.3 / 4,679.6
     - setup at ``scan_out[3]``
   * - ``core_clk`` late of ``tck``
     - 5,772.9 / 5,848.7
     - 5,772.9 / 5,848.7
     - setup at the TAP link's synchronizer input
   * - ``core_clk`` early of ``tck``
     - 5,579.2 / 5,794.1
     - 5,579.2 / 5,794.1
     - setup at the MBIST link's synchronizer input

The report has no row for ``ring_clk`` against ``tck``. The least margin is
43.8 ps over the target, on the tail path in bypass shift at FF, for which
the stage's own report gave 1,047.5 ps of hold slack.

``make scan-timing-skew`` runs the shift bench of ``scan-timing`` with the
tester clock reaching each clock pin through its own delay: each pin in turn
1 ns late, then 1 ns early (the other two late), at SS and FF, so 12 runs,
six at a time unless ``SKEW_JOBS`` says otherwise. The tester drives
``scan_in`` and strobes ``scan_out`` on its own clock. Each run shifts two
compressed loads and a bypass load 64 flops longer than the longest bypass
chain, so every compared bit has passed through every flop of its chain, and
all bits must match. At every rising
edge of each clock pin during a shift, ``scan_en``, ``test_mode`` and the
three resets must be high and ``test_bypass`` must be the mode's. Every scan
flop's SE pin, listed by clock from the netlist by
``scripts/scan_flop_table.tcl``, must be high at its own clock's edges and
must not change during a shift. This assertion is the proof of the shift
modes' hold exceptions on functional D pins and on ``scan_en``.

Between the compressed and the bypass load the tester clock stops low after a
falling edge. ``test_bypass`` rises 10 ns after the last edge at any clock
pin, the pin delays included, and the clock starts again with a rising edge
10 ns after that. The bench asserts that at every change of ``test_bypass``
all three clock pins are low and have had no edge for 10 ns, and that none of
them has an edge in the 10 ns after it. The check fails if no change is seen.
With ``SHIFT_MODE_CHANGE_RUNNING=1`` the bench changes ``test_bypass`` at a
falling edge with the clocks running, and ``make scan-shift`` on the layout of
release 1.1 then failed this check alone, with 76 passed and 1 failed, at
commit eb96192 and again at ec57d5f.

The kit's scan flop model checks D setup and hold whatever SE is. Each run
sorts the violations that the models print by the flop table: D of a scan
flop from another clock, D of a TAP flop, a synchronizer first stage, or
anything else, which fails the run. The simulator's report does not name
the data pin, so a violation on a scan flop whose D has another clock behind
it is counted in the first class. The chain comparison shows every flop's
output to be the SI value, since every scan flop reaches the unload.

``make scan-timing-skew-sample`` makes the run with ``ring_clk`` early at FF
alone, which is the way that the ring's chain tail into ``scan_out[3]``
binds. CI runs it. ``make signoff`` runs neither it nor the whole set, which
ran outside it:

.. list-table:: Skewed shift
   :header-rows: 1
   :widths: 34 16 50

   * - Target
     - Run
     - Result
   * - ``scan-timing-skew-sample``
     - CI on a clean checkout of 928e82e
     - 78 passed, 0 failed, no timing violation (1,438 s)
   * - ``scan-timing-skew``
     - clean checkout of 6aef2a9, ``SKEW_JOBS=4``
     - 12 runs of 78 checks, 933 passed and 3 failed, no timing violation (4,891 s)

The three failed runs are those at SS in which ``ring_clk`` reaches its pin
1 ns after the tester clock: ``core_clk`` early, ``ring_clk`` late, and
``tck`` early, in which ``core_clk`` is as late as ``ring_clk``. Each failed
the compressed ``scan_out[3]`` check alone, with 143 errors in 602 bits,
while every chain tail, chain 31 included, and every bypass output matched.
The bench strobes ``scan_out`` 4.5 ns after the tester's rising edge, earlier
than the 6 ns that the port timing in `Scan`_ gives. The compressed path from
the tail of chain 31 is the slower of the two into ``scan_out[3]``. With
``ring_clk`` late at SS, ``make shift-skew`` allows 2,405.2 ps of skew on it
against 3,132.3 ps in bypass. A timing report of that path in
``shift_comp`` at SS, run by hand on the final layout, puts its arrival at
``scan_out[3]`` 3.80 ns after the edge, so 4.80 ns with ``ring_clk`` 1 ns
late. In a copy of the bench that strobes at 4.9 ns, still before ``scan_in``
changes, the run with ``ring_clk`` late at SS passed 78 of 78 on the same
layout (1,452 s), so the early strobe alone makes the three runs fail.

With ``scan_en`` dropped for one cycle of the compressed shift
(``SKEW_DROP_PORT=scan_en``) the shift conditions failed at all three clocks,
and with ``SCAN_CUT_CHAIN=31`` chain 31 and ``scan_out[3]`` failed in both
modes (recorded at commit d697be7).

Plain flops under the shift hold cut
------------------------------------

The shift constraints cut hold from every other clock to the D pin of every
edge-triggered flop of each clock. A scan flop takes SI while ``scan_en`` is
high, so its D carries no shift data. The flops off the chains have no SI, and
for them the cut is safe only if nothing that they hold reaches the shift data
or the test controls during a shift. ``make shift-cut-trace`` shows this by a
trace of their fan-out in the routed netlist, once in each shift mode.

The flops are those of kind plain in the flop table of
``scripts/scan_flop_table.tcl``. The check fails unless they are exactly the
flops other than scan flops whose D pins the cut covers, each on the same
clock.

.. list-table:: Plain flops under the cut (``make shift-cut-trace`` in ``make signoff`` on a clean checkout of 928e82e)
   :header-rows: 1
   :widths: 16 66 18

   * - Clock
     - Kind
     - Flops
   * - ``core_clk``
     - Reset synchronizer (``u_core_reset_sync``)
     - 2
   * - ``ring_clk``
     - Reset synchronizer (``u_ring.u_ring_reset_sync``)
     - 2
   * - ``tck``
     - TAP register
     - 75
   * - ``tck``
     - TAP reset synchronizer (``u_tap.u_reset_sync``)
     - 2
   * - ``tck``
     - First stage of the TAP's status and handshake synchronizers
     - 7
   * - ``tck``
     - Later stage of the same synchronizers
     - 7
   * - All
     -
     - 95

The TAP registers include the five of the MBIST status logic
(``done_checked``, ``done_confirmed``, ``start_pending``, ``status_filling``
and ``status_known``), which releases 1.0 and 1.1 lack.

The trace reads each shift mode's own constraints, which set ``test_mode`` to
1 and ``test_bypass`` to 0 in compressed and 1 in bypass shift. It also sets
``scan_en``, ``core_rst_n``, ``ring_rst_n`` and ``trst_n`` to 1, as the tester
holds them through a shift. The mode's constraints leave ``scan_en`` free for
the clock gate's timing arcs. The timer propagates these constants through
the cells' Liberty functions. From each flop's outputs the trace follows a cell arc only
where the timer still sees it sensitized, so a gate input held at its
controlling value blocks it. It stops at every pin of a flop, latch, clock gate
or SRAM and at the output ports. Any of these targets fails the check:

.. list-table:: Targets
   :header-rows: 1
   :widths: 70 30

   * - Target
     - Pins
   * - SI of a scan flop
     - 19,154
   * - SE of a scan flop
     - 19,154
   * - ENA and SE of a clock gate
     - 240 each
   * - D of a lockup latch
     - 1
   * - Codec inputs in the fan-out of ``test_mode`` and ``test_bypass``
     - 8 and 43
   * - ``scan_out``
     - 4

The codec inputs are found by a walk from the two ports through every cell but
the codec's, without the constants. A target class with no pin also fails, as
does an SE pin that the timer does not see at 1 or a codec input that it does
not see as constant. The D pin of a scan flop may be reached, and so may the D
pin of another plain flop, because that flop is traced too.

In ``make signoff`` on a clean checkout of 928e82e the trace passed 12 of 12
checks in 115 s, including writing the flop table. No plain flop reached a
target in either mode. The TAP's flops reached 656 D pins of other plain
flops, ``tap_tdo``, and four D pins of scan flops, which are the first stages
of the MBIST controller's start and handshake synchronizers. The first stage
of each reset synchronizer reached only its second stage, and the second
stage reached nothing, because ``test_mode`` selects the reset port at the
synchronizer's output. Every one of the 19,394 SE pins was seen at 1 and all
51 codec inputs as constant.

The result rests on the constants. With them left out, in a copy of the
script run by hand on the layout of release 1.1 (recorded at commit 9663141),
the second stage of ``u_core_reset_sync`` reached the ENA pins of 80 clock
gates through that multiplexer. The cut on that flop therefore holds only
while ``test_mode`` is high, which the tester must keep through a shift (see
`Scan`_) and the skewed shift bench asserts at every rising clock edge.

With ``SHIFT_CUT_BAD=1`` the trace first puts an XOR of the QN of
``u_tap.data_shift[0]`` into the SI net of the core scan flop ``banks_empty``.
On the layouts of release 1.1 and of the skew ECO of release 1.3, at commit
f2edd6d, and on the layout of release 1.1 again at ec57d5f, each mode then
failed, with 10 passed, 2 failed in all, and named the path (release 1.1)::

    FAIL shift_comp tck: 86 plain flops traced, 1 reaching 1 target pin, reached 1 output port, 557 plain flop D, 4 scan flop D, 1 scan flop SI (target)
      u_tap.data_shift[0]$_DFFE_PN0P_ reaches scan flop SI banks_empty$_SDFF_PP0_/SI: u_tap.data_shift[0]$_DFFE_PN0P_/QN -> shift_cut_bad/B -> shift_cut_bad/Y -> banks_empty$_SDFF_PP0_/SI

A copy of the script run by hand on release 1.1 (recorded at commit
9663141), with the same XOR in front of the codec's inverter of
``test_bypass``, failed the constants check (54 of 55 codec inputs constant)
and found that codec input and ``scan_out[1]``.

The trace stops at flops and latches. A value that passes through another
plain flop is covered by that flop's own trace, and a scan flop does not take
its D in shift. A clock or asynchronous reset pin reached from a plain flop is
counted without failing the check, and none was reached.

At-speed capture
----------------

``make capture-timing`` loads the chains by compressed shift with random
``scan_in`` at 10 ns, lets ``scan_en`` fall 10 ns before the first capture
pulse, gives two ``core_clk`` pulses 740 ps apart with ``ring_clk`` and
``tck`` held low (one pulse in the last pattern), raises ``scan_en`` 10 ns
before the next shift edge and unloads while loading the next pattern: 17
patterns, 16 of them with two pulses. It runs on the routed netlist with SDF
at SS and at FF, and the same netlist and sequence without SDF is the
reference. Every scan flop's state after each load and each capture, read by
hierarchical reference, and every ``scan_out`` strobe are compared with the
reference. A value that the reference leaves unknown is masked and counted
by group (TAP handshake, other synchronizer stages, SRAM wrappers), and an
unknown outside these groups fails. ``trst_n`` is held low, as `Scan`_
describes. With ``trst_n`` high (``CAPTURE_OPTIONS=+trst_high``) four flops
of the MBIST end of the TAP handshake were unknown in runs on the layout of
release 1.1, because the TAP's live and request flops are off the chains and
never reset.

With the pulses 400 ps apart (``CAPTURE_PULSE_PS=400``) at SS, 16 of the 17
patterns differed from the reference in 308 to 985 strobes each, and the
single-pulse pattern matched. At any spacing other than 740 ps the timing
violations are counted only. Both bad inputs ran on the layout of release 1.1
while the bench was written (commits a097c8d to 292631d).

In ``make signoff`` on a clean checkout of 928e82e the target passed 51 of 51
at SS and FF. All 19,154 scan flops after each load and each capture, and all
2,404 ``scan_out`` strobes of each unload, were equal to the reference. The
reference left no bit unknown, so nothing was masked in any group, and no
timing violation was printed.

Results
-------

The layout checks below ran in ``make signoff`` on a clean checkout of
928e82e (release 1.5), on its routed layout ``6_final``, beside the sign-off
command's own run. The layout simulations read the netlist written from
``build/flow/6_final.def``, the chain table check reads the flow's
``6_final.v``, and ``four-state`` also reads the synthesized netlist
``build/synth/vsc.v``. ``make mbist-cycles`` and ``make mbist-status-race``
read the RTL, the first at commit 928e82e outside ``make signoff``. The time
is the wall time of each step.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 10 10

   * - Target
     - Netlist
     - Checks
     - Result
     - Time
   * - ``scan-shift``
     - ``6_final``
     - Chain trace against the chain list, 32 chains and 4 outputs in compressed shift, 32 chains and 4 bypass chains, the shift conditions at each clock pin, the mode change with the clocks stopped
     - 77 passed, 0 failed
     - 33 s
   * - ``check-chain-table``
     - ``6_final``
     - Header, rows, elements, clocks, links, codec, summary tables
     - 7 passed, 0 failed
     - 9 s
   * - ``four-state``
     - synthesized and ``6_final``
     - 13 control outputs each
     - 26 passed, 0 failed
     - 7 s
   * - ``mbist-netlist``
     - ``6_final``
     - IDCODE, start, busy, done within 2,660 ns, not refused, fail bits, without and with a fault in macro 7
     - 12 passed, 0 failed
     - 7 s
   * - ``mbist-cycles``
     - RTL
     - The same two runs, with the counts below
     - 2 passed, 0 failed
     - 1 s
   * - ``mbist-status-race``
     - RTL
     - Eleven MBIST_STATUS cases at the 740 ps and 40 ns core clocks
     - 11 passed, 0 failed
     - 40 s
   * - ``mbist-timing``
     - ``6_final`` with SDF at SS and FF
     - The ``mbist-netlist`` checks with the stated release, without and with a fault in macro 7, and the release on the ``tck`` edge, each with annotation and timing checks
     - 52 passed, 0 failed
     - 75 s
   * - ``mbist-status-timing``
     - ``6_final`` with SDF at SS and FF
     - MBIST_STATUS captured at each TCK from U + 92 to U + 104, see `Status read around done`_
     - 14 passed, 0 failed
     - 273 s
   * - ``reset-timing``
     - ``6_final`` with SDF at SS and FF
     - Windows of the 51 flops with an asynchronous reset, the three stated releases against each window at each corner
     - 8 passed, 0 failed
     - 23 s
   * - ``scan-timing``
     - ``6_final`` with SDF at SS and FF
     - Compressed and bypass shift of every chain at 10 ns, the shift conditions and the mode change, with annotation and timing checks
     - 156 passed, 0 failed
     - 1,045 s
   * - ``scan-enable-delay``
     - ``6_final`` with parasitics
     - Delay of ``scan_en`` to every SE pin at SS and FF, see `Load, unload and capture`_
     - pass
     - 18 s
   * - ``shift-skew-stage``
     - ``5_6_shift_skew``
     - The stage's changes and the tail path's slack, see `Shift with skew between the clock pins`_
     - pass
     - 4 s
   * - ``shift-skew``
     - ``6_final`` with parasitics
     - Largest skew of each clock pin, late and early, in both shift modes at SS and FF
     - 32 passed, 0 failed
     - 37 s
   * - ``shift-cut-trace``
     - ``6_final``
     - Flop table, targets, constants and the trace of each clock's plain flops, in both shift modes
     - 12 passed, 0 failed
     - 115 s
   * - ``capture-timing``
     - ``6_final`` with SDF at SS and FF
     - 17 patterns, the flop states after each load and capture and every strobe against the run without delays, with annotation and timing checks
     - 51 passed, 0 failed
     - 867 s

In ``mbist-timing`` the violations of the runs with the release on the
``tck`` edge are counted, not failed:

.. list-table:: Timing violations from 70 ns on, ``make mbist-timing`` in ``make signoff`` on a clean checkout of 928e82e
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - SS
     - FF
   * - ``clean``, ``fault_7`` (stated release)
     - 0, 0
     - 0, 0
   * - ``edge`` (release on the ``tck`` edge)
     - 19, counted only
     - 39, counted only
   * - First stages of data synchronizers, not counted
     - 8, 8, 4
     - 2, 2, 0

Every check of the ``edge`` runs passed at both corners: the TAP was in
Test-Logic-Reset with every listed register at its reset value, no control
output was unknown in the 149 ``core_clk`` cycles from the release, and IDCODE
read ``0x10A7C001``. The release on the edge falls inside the window of the
rising-edge TAP flops at both corners (see `Reset release`_). Every counted
violation of the ``edge`` runs was a hold check at a TAP flop within 300 ps of
the release, at SS in the data shift register (10), the instruction shift
register (4), the instruction register (3) and the state register (2), and at
FF in the same registers (32, 1, 2 and 4). None was at the TAP's reset
synchronizer. On the layout of release 1.1 (``make signoff`` of commit
df005f4) the same runs gave 3 hold violations at SS, at the two stages of that
synchronizer (``u_tap.u_reset_sync``), and passed the same checks.

.. list-table:: MBIST counts from ``make mbist-cycles`` at commit 928e82e
   :header-rows: 1
   :widths: 60 40

   * - Interval
     - Count
   * - Release of ``trst_n`` to the TAP end of the handshake out of reset
     - 8 TCK
   * - Update-DR of MBIST_START to the start edge
     - 5 core edges (4.3 core periods)
   * - Operation cycles
     - 2,560
   * - Start edge to done
     - 2,562 core cycles (1,896 ns)
   * - Update-DR to done seen at the TAP
     - 96 TCK
   * - Update-DR to the fail bits taken by the TAP
     - 97 TCK
   * - TCK cycles with done seen and the fail bits not yet taken, with the fault in macro 7
     - 1

The counts are the same as at commit 7c3bb2a, on the RTL of releases 1.0 and
1.1. The TCK with done seen and the fail bits not yet taken now stays inside
the TAP and does not reach MBIST_STATUS, which shows done three TCK later.

Each check was seen to fail on a bad input, on the layout and RTL of its time,
and the table gives the commit that recorded it. The bad netlists of the
first three targets were edited copies of a ``5_2_route`` netlist of an
earlier flow run, checked against that run's chain list, and the bad chain
tables edited copies of the generated ones. All were kept in the build folder
only. The bad inputs of the later targets are given with their descriptions
above.

.. list-table::
   :header-rows: 1
   :widths: 16 36 36 12

   * - Target
     - Bad input
     - Outcome
     - Recorded at
   * - ``scan-shift``
     - SI of flop 100 of chain 3 swapped with SI of flop 300 of chain 20
     - Chain list and balance checks failed (chains of 351 and 752 flops), two chains took one codec number, and the shift was not simulated
     - 61495e6
   * - ``scan-shift``
     - ``scan_out[1]`` tied to 0
     - 8 chains reached no output, the trace failed, and the shift was not simulated
     - 61495e6
   * - ``scan-shift``
     - Last XNOR of the ``scan_out[1]`` compactor tree replaced by an XOR
     - The trace passed and ``scan_out[1]`` failed on all 1,105 bits in compressed shift
     - 61495e6
   * - ``check-chain-table``
     - Order table with flops 10 and 11 of chain 5 swapped
     - Links failed with 3 differences, 6 passed, 1 failed
     - 7778312
   * - ``check-chain-table``
     - Order table without the lockup latch of chain 31
     - Links and summary failed, 5 passed, 2 failed
     - 7778312
   * - ``check-chain-table``
     - Chain table with the length of chain 17 changed from 550 to 551
     - Summary failed with 1 difference, 6 passed, 1 failed
     - 7778312
   * - ``check-chain-table``
     - Order table missing
     - Failed without checking, 0 passed, 1 failed
     - 7778312
   * - ``mbist-cycles``
     - Copy of the MBIST controller that never starts
     - Done never came, 3 of 8 counts were negative, both runs failed
     - 7778312
   * - ``mbist-cycles``
     - Time-out of 0.3 s
     - No counts, both runs failed
     - 7778312
   * - ``four-state``
     - ``core_rst_n`` disconnected inside the netlist
     - The 7 core outputs were unknown from the end of reset
     - 61495e6
   * - ``mbist-netlist``
     - D of the MBIST fail register of macro 7 tied high
     - The clean run read fail bit 7 and failed
     - 61495e6
   * - ``mbist-netlist``
     - Stuck bit in macro 7 (the second run of every call)
     - Exactly fail bit 7
     - every run
   * - ``mbist-timing``
     - ``trst_n`` released 20 ps after a rising edge of ``tck`` (``TRST_RELEASE_PS=20``)
     - The timing checks of the ``clean`` and ``fault_7`` runs failed, with 46 violations at SS and 47 at FF, all at the TAP flops
     - 9993490
   * - ``reset-timing``
     - The same release
     - Failed at both corners, 30.8 ps (SS) and 23.9 ps (FF) inside the window of the rising edge
     - 9993490
   * - ``mbist-timing``
     - IDCODE expected in reset as ``0000`` in the ``edge`` runs (``EDGE_EXPECT_INSTRUCTION=0000``)
     - The instruction register check failed at SS and FF
     - 9993490
   * - ``mbist-timing``, ``edge`` at FF, run by hand
     - Copy of the register map that reads QN without inversion, and ``prim_ready`` forced unknown from 100 to 110 ns
     - The seven register checks and the control output check failed (13 unknown samples, the first at 100.64 ns)
     - 9993490
   * - ``mbist-timing``, ``edge`` at FF, run by hand
     - ``tap_tdo`` forced low from 185 ns
     - IDCODE after the release failed
     - 9993490
   * - ``scripts/tap_registers.py``, which ``mbist-timing`` runs first
     - Netlist copy without the flop of ``u_tap.state[2]``
     - Failed, naming the missing bit, and wrote no map
     - 9993490

Not checked here
----------------

* On-chip variation in the timing simulations. Shift, capture and MBIST run
  with the layout's delays without a derate and with the typical-only SRAM
  delays at both corners, so setup and hold margins rest on sign-off timing.
  The capture patterns are random, so a pass does not show that the longest
  paths (``make worst-paths``) were exercised.
* A TAP flop that resolves late after a release of ``trst_n`` inside its
  window. The simulator reports the violation and keeps the flop's value, so
  the ``edge`` runs show one outcome of the race. That the race changes no
  state with TMS high is read from the RTL.
* Compressed shift at SS with ``ring_clk`` 1 ns late against the tester
  clock. The skewed shift simulation fails there at ``scan_out[3]`` with its
  strobe at 4.5 ns, so the stated skew rests in that case on the timing of
  ``make shift-skew`` alone (see `Shift with skew between the clock pins`_).
* Releases of ``core_rst_n`` and ``ring_rst_n`` at other phases of their
  clocks, and any skew between the tester's clock and reset ports. The
  simulations drive the ports with no skew.
* ATPG patterns. The shift and capture checks use random data only, with
  the three reset ports high in shift.
* The settling time of ``scan_en`` between shift and capture is measured
  (``make scan-enable-delay``) but timed in no mode. The capture simulation
  gives it the documented 10 ns, so a shorter wait is not simulated.
* The delay of ``test_bypass`` to the codec is not measured, so the 10 ns
  around its change rests on the shift period and not on a figure from the
  layout. The shift bench changes it once, from compressed to bypass, and
  asserts the shift conditions only while a shift runs.
* A skew between the clock pins in capture. Only ``core_clk`` pulses there,
  and the ring and TAP clocks are held.
* The TAP's flops and the reset synchronizers, which are not on chains. The
  TAP is covered by the IDCODE and MBIST reads. That their D hold, cut in the
  shift modes, cannot disturb a shift rests on the netlist trace of
  ``make shift-cut-trace`` and not on a simulation.
* MBIST_STATUS on the netlist away from the end of one run at 740 ps. The
  cases with a 40 ns core clock, resets in mid-run, refused starts and starts
  given while busy is shown run on the RTL only (``make mbist-status-race``).
