=========================
Alkmaar-VSC interface
=========================

Alkmaar-VSC (hardened level ``vsc``, top module ``vsc_top``) turns the bin
tester's primitive stream into one run-length coded visibility stream per bin
and writes the streams to the GPU L2 through an AXI4 write master. When the
front end is preempted it saves its whole state to memory and can later resume
from that record. It is controlled from the GPU register ring and tested through
scan, memory BIST and an IEEE 1149.1 TAP.

This document gives everything that can be seen at the ports and in the
registers. The testbench is written from it, so every rule that a check needs is
stated here once. Where two requests can meet on one address or resource, the
outcome is given, or the order is stated to be free.

Parameter and bins
==================

``BINS`` (64 to 128 in steps of 16, default 128) is the number of bins in one
pass. The bins form a grid of 16 columns (``c`` = 0 to 15) and ``BINS/16`` rows
(``r``), and bin number ``b = 16*r + c``. All per-bin addresses and record
entries below are indexed by ``b``.

Bin ``(c, r)`` is held in bank ``(c mod 4) + 4*((r + c div 4) mod 4)``, slot
``(c div 4) + 4*(r div 4)``. The bank matters at the ports only for MBIST macro
numbering and for the per-bank throughput bound.

Ports
=====

All inputs of one clock are sampled on its rising edge, except that
``tap_tdo`` changes on the falling edge of ``tck``. The AXI channels have no ID
signals (one ID) and no cache, protection, lock or QoS signals.

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 10 61

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.35 GHz (740 ps)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core and AXI interface reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 200 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring node reset, active low
   * - ``tck``
     - in
     - 1
     -
     - Test clock, 50 MHz
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``prim_valid``
     - in
     - 1
     - core
     - A primitive is offered on ``prim_data``
   * - ``prim_ready``
     - out
     - 1
     - core
     - The block takes the offered primitive at this edge (registered)
   * - ``prim_data``
     - in
     - 64
     - core
     - Primitive, see `Primitive link`_
   * - ``preempt_req``
     - in
     - 1
     - core
     - Preemption request, four-phase
   * - ``preempt_ack``
     - out
     - 1
     - core
     - Preemption acknowledge, four-phase
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - core
     - Write address handshake
   * - ``axi_awaddr``
     - out
     - 40
     - core
     - Write byte address, 64-byte aligned (bits [5:0] are 0)
   * - ``axi_awlen``
     - out
     - 8
     - core
     - Constant 3 (four beats)
   * - ``axi_awsize``
     - out
     - 3
     - core
     - Constant 4 (16 bytes per beat)
   * - ``axi_awburst``
     - out
     - 2
     - core
     - Constant 1 (INCR)
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - core
     - Write data handshake
   * - ``axi_wdata``
     - out
     - 128
     - core
     - Write data, little-endian
   * - ``axi_wstrb``
     - out
     - 16
     - core
     - Byte enables, always in groups of four (whole 32-bit words)
   * - ``axi_wlast``
     - out
     - 1
     - core
     - High on the fourth beat of every burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - core
     - Write response handshake
   * - ``axi_bresp``
     - in
     - 2
     - core
     - Write response
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - core
     - Read address handshake, used only by a resume
   * - ``axi_araddr``
     - out
     - 40
     - core
     - Read byte address, 64-byte aligned
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - out
     - 8, 3, 2
     - core
     - Constants 3, 4 and 1, as for writes
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - core
     - Read data handshake
   * - ``axi_rdata``
     - in
     - 128
     - core
     - Read data, little-endian
   * - ``axi_rresp``
     - in
     - 2
     - core
     - Read response
   * - ``axi_rlast``
     - in
     - 1
     - core
     - Last read beat
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - A ring packet arrives on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 48
     - ring
     - Ring packet, see `Register ring`_
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - A ring packet leaves on ``ring_out_data`` (registered)
   * - ``ring_out_data``
     - out
     - 48
     - ring
     - Ring packet, registered; its value is free while ``ring_out_valid`` is low
   * - ``ring_node_id``
     - in
     - 6
     - static
     - Ring node number, a strap that differs between the two instances
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1, 1
     - tck
     - TAP mode select and data in, sampled on the rising edge
   * - ``tap_tdo``
     - out
     - 1
     - tck
     - TAP data out, changes on the falling edge
   * - ``scan_in``
     - in
     - 4
     - shift
     - Scan inputs to the spreader or the bypass chains
   * - ``scan_out``
     - out
     - 4
     - shift
     - Scan outputs from the compactor or the bypass chains, 0 when ``test_mode`` is low
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode, see `Test mode`_
   * - ``test_bypass``
     - in
     - 1
     - static
     - Concatenates the chains for diagnosis

``scan_en``, ``test_mode`` and ``test_bypass`` are static within each timing
mode. In functional use all three are tied low.

Primitive link
==============

``prim_valid``, ``prim_ready`` and ``prim_data`` form a valid/ready link. A
primitive is transferred at a rising edge of ``core_clk`` at which both
``prim_valid`` and ``prim_ready`` are high. ``prim_data`` is sampled only at a
transfer. The block does not require ``prim_valid`` to stay high until the
transfer.

.. list-table::
   :header-rows: 1
   :widths: 15 12 73

   * - Field
     - Bits
     - Meaning
   * - ``end_of_pass``
     - 63
     - Last primitive of the pass
   * - ``sync``
     - 62
     - Sync point, all streams close after this primitive
   * - ``y_max``
     - 61:55
     - Last covered screen bin row
   * - ``y_min``
     - 54:48
     - First covered screen bin row
   * - ``x_max``
     - 47:40
     - Last covered screen bin column
   * - ``x_min``
     - 39:32
     - First covered screen bin column
   * - ``index``
     - 31:0
     - Primitive index

Coverage
--------

The pass window origin (``x0``, ``y0``) comes from the WINDOW register. Bin
``(c, r)`` has screen column ``x0 + c`` and screen row ``y0 + r``, computed
without wrap (a screen column above 255 or row above 127 exists in no
rectangle). A primitive covers bin ``(c, r)`` when
``x_min <= x0 + c <= x_max`` and ``y_min <= y0 + r <= y_max``. A rectangle with
``x_min > x_max`` or ``y_min > y_max`` covers no bin.

Index check
-----------

The block keeps the expected index, which is 0 after START, the saved next
index after RESUME, and advances by one (modulo 2^32) with every primitive that
is taken. A transferred primitive whose ``index`` equals the expected index is
taken. Any other transferred primitive is discarded together with its flags,
sets STATUS.index_error and leaves the expected index unchanged.

A primitive with both ``end_of_pass`` and ``sync`` set is handled as end of
pass only, and writes no sync record.

Flow control
------------

``prim_ready`` is low whenever no pass is open, during a resume, during a
checkpoint, while MBIST runs, and while the core is in reset. With a pass open
it can also be low for flow control:

* after a sync primitive, until its words are counted and every bank is back
  under its stop margin
* while a sync or end-of-pass primitive waits for the previous sync record to
  be written, or for the pipeline to settle with every queue empty
* while any bank could lack room for the words that the primitives in flight
  can still produce

``prim_ready`` is low in the cycle after an end-of-pass primitive is
transferred. If the primitive carries the expected index, it stays low until a
new pass opens, so no primitive of the next pass is transferred into a closing
pass. An end-of-pass primitive with a wrong index is discarded like any other
(see `Pass control`_), and the link opens again. Primitives transferred while
``prim_ready`` falls for any other reason are held in the two-entry input
buffer and are never lost.

Stream code
===========

Each bin's stream is a sequence of codes packed into 32-bit words. A code is a
4-bit class ``c`` followed by ``c`` payload bits.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Class
     - Meaning
     - Payload
   * - 0 to 12
     - Run of length ``L``, ``2^c <= L < 2^(c+1)``
     - ``c`` bits, ``L - 2^c`` (``L`` without its leading one)
   * - 13
     - Run of length zero
     - none
   * - 14
     - End of pass
     - none
   * - 15
     - Never written
     -

Codes are packed from bit 0 of a word upwards, class first, each field least
significant bit first. A code of class ``c`` is therefore the ``c + 4`` bit
integer ``c + 16*(L - 2^c)`` placed at the current fill position, and classes
13 and 14 are the 4-bit integers 13 and 14. A code that
does not fit in the rest of a word continues at bit 0 of the next word. Words
are stored little-endian.

Runs
----

Each bin keeps a run kind (covered or uncovered) and a run length. Every
primitive that is taken updates every bin in this order:

#. If the bin's coverage equals the run kind, the length grows by one.
   Otherwise the current run is closed (class 13 if its length is zero), the
   kind changes and the length becomes 1.
#. If the length has reached 8191, the run is closed (class 12) and a run of
   the other kind with length zero starts. This zero-length run costs a
   class 13 code only if it is closed before it grows.
#. A sync primitive then closes the current run (class 13 if its length is
   zero, which happens only after step 2), pads the partial word with zeros to
   the word boundary, and starts the next interval with an uncovered run of
   length zero. No pad word is added when the partial word is empty.
#. An end-of-pass primitive closes the current run in the same way, adds
   class 14 and pads.

A pass starts with an uncovered run of length zero, so a bin that is covered by
the first primitive of a pass or of an interval starts with class 13. Word
offsets ``w`` count 32-bit words from the start of the pass and continue across
sync points, checkpoints and resumes.

Example
-------

A bin sees, from the start of an interval, covered, covered, covered,
uncovered, and uncovered with the sync flag. It writes class 13, then class 1
with payload 1 (run of 3), then class 1 with payload 0 (run of 2), then pads.
The word is ``0x0000031D``.

Memory layout
=============

All addresses are 40-bit byte addresses and wrap modulo 2^40. The base registers
are 64-byte aligned and BIN_STRIDE is a multiple of 64 bytes, so every line
below is 64-byte aligned. The block does not check a stream against
BIN_STRIDE. Software must size the stride for the longest stream.

Streams
-------

Word ``w`` of bin ``b`` is stored at ``STREAM_BASE + b*BIN_STRIDE + 4*w``. Bits
of a word beyond the end of the stream's last code are zero (padding). Words
after the last word of the stream are never written.

Sync records and the final record
---------------------------------

Sync record ``k`` (``k`` = 0, 1, ...) is stored at
``SYNC_BASE + k*(64 + 4*BINS)`` and is written with every byte enabled. It is
``1 + BINS/16`` lines long.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Byte offset
     - Contents (32-bit words)
   * - 0
     - ``k``
   * - 4
     - Index of the sync primitive (of the end-of-pass primitive in the final record)
   * - 8
     - Flags, bit 0 set in the final record, other bits 0
   * - 12 to 60
     - 0
   * - ``64 + 4*b``
     - Word offset of bin ``b`` at the sync point

The offset of bin ``b`` is the number of words of its stream up to and
including its pad word, that is, the offset ``w`` at which the next interval
starts. The final record has the same layout, with ``k`` equal to the number of
sync records written before it, flag bit 0 set, and offsets equal to the stream
lengths in words.

Checkpoint record
-----------------

The checkpoint record is stored at ``CKPT_BASE`` and is ``1 + 3*BINS/16`` lines
long (1,600 bytes at 128 bins). It is written with every byte enabled, and each
checkpoint overwrites the previous one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Byte offset
     - Contents
   * - 0
     - Magic ``0x56534B50``
   * - 4
     - Next primitive index (follows the last primitive taken)
   * - 8
     - Sync count (sync records written so far in the pass)
   * - 12
     - 0
   * - 16
     - STREAM_BASE_LO
   * - 20
     - STREAM_BASE_HI
   * - 24
     - BIN_STRIDE
   * - 28
     - SYNC_BASE_LO
   * - 32
     - SYNC_BASE_HI
   * - 36
     - WINDOW
   * - 40 to 60
     - 0
   * - ``64 + 8*b``
     - Encoder state of bin ``b``, 64 bits, see below
   * - ``64 + 8*BINS + 4*b``
     - Live offset of bin ``b``, the number of its words already in memory

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Encoder state field
   * - 31:0
     - Partial word, bits at and above the fill are 0
   * - 36:32
     - Fill, bits used in the partial word (0 to 31)
   * - 49:37
     - Run length (0 to 8190)
   * - 50
     - Run kind, 1 = covered
   * - 63:51
     - 0

The state is that after the last primitive taken. Runs are not closed at a
checkpoint, so a stream with any number of checkpoints and resumes is equal,
word for word, to the stream of the same pass without them.

AXI master
==========

Every transfer is an INCR burst of four 16-byte beats covering one 64-byte
aligned line. The master uses one ID, so responses return in order.

Writes
------

* Every write enables exactly the words of its line that are not yet in
  memory. Beats with no enabled word are still sent, with ``axi_wstrb`` zero.
  The data of disabled bytes is free.
* Within one pass, including its checkpoints and resumes, every stream word,
  sync record word and final record word is written exactly once. Only the
  checkpoint record is rewritten.
* A stream line is written when the bin's words reach its end, or with
  strobes for the complete words when the banks are drained at a checkpoint or
  at the end of a pass. After a resume, the first write of each bin enables the
  words of its line from ``live offset mod 16``.
* The lines of one bin are written in increasing address order.
* The final record is issued after every stream line of the pass.
* At a checkpoint no AW transfer or W beat of the record leaves before the
  responses to all stream and sync record writes have been received.
* At most 255 write bursts are outstanding. A burst counts from the first
  cycle in which ``axi_awvalid`` is high for it until its write response is
  transferred, and ``axi_awvalid`` stays low for a further burst while 255 are
  counted.

The following are free, and a slave model must accept any of them:

* the order of writes between bins, and between stream lines and records
* the number of bursts outstanding, up to 255
* whether W beats of a burst come before, with or after its AW transfer, within
  AXI4 rules (write data is never interleaved)
* gaps between beats

Reads
-----

Reads are issued only by a resume. The record is read as ``1 + 3*BINS/16``
bursts at ``CKPT_BASE + 64*i``. The order of the AR transfers and the number
outstanding are free. The block takes exactly four beats per burst, whatever
``axi_rlast`` says.

Responses
---------

``axi_bready`` is high whenever the core is out of reset, and so is
``axi_rready``. A response of OKAY or EXOKAY is a success. A SLVERR or DECERR
response, or ``axi_rlast`` on a beat other than the fourth, sets
STATUS.axi_error. The block never retries. An erroneous write response still
counts as the response to its burst, so the pass, a checkpoint or an end of pass
carries on. A SLVERR or DECERR read response makes the resume fail: every
requested beat is still taken, then STATUS.resume_error is set and the pass
stays closed. A misplaced ``axi_rlast`` alone sets only STATUS.axi_error, and
the resume goes on with the data as received.

Pass control
============

After a core reset no pass is open and ``prim_ready`` is low. A pass is opened
only by a ring command.

* **START** is accepted when no pass is open, MBIST is not running, and
  ``preempt_req`` and ``preempt_ack`` are both low. It opens a pass with the
  configuration registers' values, expected index 0, sync count 0, every offset 0
  and every encoder in its start state (uncovered run of length 0, empty partial
  word).
* **RESUME** has the same acceptance rule. It reads the checkpoint record at
  ``CKPT_BASE`` and writes nothing. If the magic is wrong it sets
  STATUS.resume_error and the pass stays closed. The magic may be checked after
  the whole record has been read. A failed resume restores nothing, and
  SYNC_COUNT and NEXT_INDEX keep their values. Otherwise it restores the settings from the
  header, the encoder states and the offsets, and opens the input at the saved
  next index.
* A refused command sets STATUS.command_refused and changes nothing else.

STATUS.pass_open is set when START or RESUME is accepted. It stays set during
the resume reads, is cleared again by a failed resume, and is cleared when a
checkpoint closes the pass or the final record's write response has been
received.

When the end-of-pass primitive is taken, every bin closes its run, adds
class 14 and pads, the banks are drained, and the final record is written. When
its response has been received the pass is closed and STATUS.pass_done is set.

Preemption
==========

``preempt_req`` and ``preempt_ack`` form a four-phase handshake:

#. The requester raises ``preempt_req``.
#. The block finishes what the table below gives and raises ``preempt_ack``.
#. The requester lowers ``preempt_req``.
#. The block lowers ``preempt_ack``, at the latest two cycles later. The block
   is then idle, with no pass open, until START or RESUME.

The requester must hold ``preempt_req`` high until ``preempt_ack`` is high, and
must not raise it again before ``preempt_ack`` is low. The block acts on
``preempt_req`` high while ``preempt_ack`` is low.

A preemption is in progress from the edge at which the block acts on
``preempt_req`` (once a running resume or the set-up after START has finished)
until ``preempt_ack`` falls. An MBIST start in that time is refused, including
while ``preempt_ack`` is high with no pass open. STATUS.preempt_active shows
the same interval.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - State at the request
     - Outcome
   * - Pass open, end of pass not taken
     - ``prim_ready`` is low from the second core edge after the first edge
       that samples ``preempt_req`` high, so primitives can still be
       transferred at that edge and the next. Every primitive transferred
       (the input buffer and a held sync included) is issued, the
       pipeline empties, any open sync record is finished, the banks write
       every complete word, and all write responses are awaited. The
       checkpoint record is written, and ``preempt_ack`` rises after its last
       response. The pass is closed. checkpoint_written = 1,
       nothing_to_resume = 0.
   * - End of pass taken, final record not yet written
     - The final record is finished and pass_done is set. No checkpoint is
       written. ``preempt_ack`` rises after the final record's response.
       checkpoint_written = 0, nothing_to_resume = 1.
   * - No pass open (idle, after end of pass, during MBIST)
     - No record is written. ``preempt_ack`` rises. checkpoint_written = 0,
       nothing_to_resume = 1. A running MBIST is not affected.
   * - Resume in progress
     - Held until the resume has finished, then handled by the rows above
       (a failed resume has no pass open).

A pass opened by START with no primitive taken yet is checkpointed like any
other, with next index 0. checkpoint_written and nothing_to_resume keep their
values until the next preemption's ``preempt_ack`` rises or a core reset.
Software reads them before it sends RESUME.

Register ring
=============

The ring node runs on ``ring_clk``. Every packet that enters on ``ring_in``
leaves on ``ring_out`` exactly one ring cycle later, so the node never drops or
delays a packet while it is out of reset.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Packet field
   * - 47:42
     - Node number
   * - 41
     - Response, 0 for a request
   * - 40
     - Write, 0 for a read
   * - 39:32
     - Register address
   * - 31:0
     - Data

A request (response bit 0) whose node number equals ``ring_node_id`` is
answered in place. It leaves with the response bit set and the same node
number, write bit and address. Its data is the write data for a write and the
register value for a read. Every other packet, responses included, passes
unchanged. Unmapped addresses read 0 and ignore writes, and writes to read-only
registers are ignored. A read returns the value after every earlier packet, so
a read in the cycle after a write to the same register returns the written
value.

Registers
---------

All registers are 32 bits and reset to 0 with ``ring_rst_n``, except ID and the
status fields that mirror the core. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 62

   * - Addr
     - Name
     - Access
     - Contents
   * - 0x00
     - ID
     - RO
     - [31:16] ``0x5653``, [15:8] version ``0x01``, [7:0] ``BINS``
   * - 0x01
     - STREAM_BASE_LO
     - RW
     - [31:6] stream area base address bits [31:6]
   * - 0x02
     - STREAM_BASE_HI
     - RW
     - [7:0] stream area base address bits [39:32]
   * - 0x03
     - BIN_STRIDE
     - RW
     - [27:6] bytes between consecutive bins' stream areas
   * - 0x04
     - SYNC_BASE_LO
     - RW
     - [31:6] sync record area base address bits [31:6]
   * - 0x05
     - SYNC_BASE_HI
     - RW
     - [7:0] sync record area base address bits [39:32]
   * - 0x06
     - CKPT_BASE_LO
     - RW
     - [31:6] checkpoint record address bits [31:6]
   * - 0x07
     - CKPT_BASE_HI
     - RW
     - [7:0] checkpoint record address bits [39:32]
   * - 0x08
     - WINDOW
     - RW
     - [7:0] ``x0``, screen column of bin column 0, [14:8] ``y0``, screen row of bin row 0
   * - 0x10
     - COMMAND
     - WO
     - Write 1 for START, 2 for RESUME. A write of any other value is ignored
       and never sets command_dropped. Reads 0.
   * - 0x11
     - STATUS
     - RO, W1C
     - See `STATUS`_
   * - 0x12
     - SYNC_COUNT
     - RO
     - Sync records written in the current or last pass (the final record is not counted), restored by RESUME
   * - 0x13
     - NEXT_INDEX
     - RO
     - Next expected primitive index, restored by RESUME

The configuration registers (0x01 to 0x08) are copied for the core when a
COMMAND write is taken, and START uses that copy. A later register write does
not change a command that is already pending or a pass that is running. A ring
reset clears the registers but leaves a running pass with the values it took.
RESUME takes ``CKPT_BASE`` from the copy and every other setting from the
record.

A COMMAND write of 1 or 2 is taken only when no command is pending and the
command handshake to the core is out of reset. Otherwise it is dropped and sets
STATUS.command_dropped.

STATUS
------

Sticky bits (W1C) are cleared by writing 1 and are unchanged by writing 0. When
an event and a clearing write meet in one cycle, the bit is set. The other bits
and the two counters mirror the core and are read-only. They lag the core by at
most 16 ring cycles. The sticky bits that the core sets (command_refused,
axi_error, index_error, pass_done, resume_error) also show at most 16 ring
cycles after the core event.

.. list-table::
   :header-rows: 1
   :widths: 6 22 10 62

   * - Bit
     - Name
     - Type
     - Set when
   * - 0
     - pass_open
     - RO
     - A pass is open (see `Pass control`_)
   * - 1
     - command_pending
     - RO
     - A command has been written and the core has not yet accepted or refused it
   * - 2
     - checkpoint_written
     - RO
     - The last preemption wrote a checkpoint record
   * - 3
     - nothing_to_resume
     - RO
     - The last preemption wrote no checkpoint record
   * - 4
     - command_dropped
     - W1C
     - A command was dropped by a reset or written while it could not be taken
   * - 5
     - command_refused
     - W1C
     - The core refused a command
   * - 6
     - axi_error
     - W1C
     - SLVERR or DECERR on B or R, or ``axi_rlast`` on a beat other than the fourth
   * - 7
     - index_error
     - W1C
     - A primitive was discarded by the index check
   * - 8
     - mbist_busy
     - RO
     - MBIST is running
   * - 9
     - pass_done
     - W1C
     - A final record has been written
   * - 10
     - resume_error
     - W1C
     - A resume failed (wrong magic or a read error), the pass stays closed
   * - 11
     - preempt_active
     - RO
     - A preemption is in progress (see `Preemption`_)

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It has no
boundary-scan register. Capture-IR loads ``0101``. After a TAP reset the
instruction is IDCODE. Data registers shift least significant bit first.
``tap_tdo`` changes on the falling edge of ``tck`` and is low outside the
Shift-IR and Shift-DR states, because the block has no output enable.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Instruction
     - Code
     - DR bits
     - Data register
   * - IDCODE
     - ``0001``
     - 32
     - ``0x10A7C001``, fixed at hardening, the same in both instances
   * - MBIST_START
     - ``1000``
     - 1
     - Captures 0. Update-DR with a 1 requests an MBIST start.
   * - MBIST_STATUS
     - ``1001``
     - 24
     - Capture only, shifted-in bits are ignored. [0] busy, [1] done, [2] refused, [3] 0, [23:4] fail bit per macro 0 to 19
   * - BYPASS
     - ``1111`` and every other code
     - 1
     - Bypass register, captures 0

Entering Test-Logic-Reset through ``tap_tms`` resets the controller and the
instruction only. It does not stop a running MBIST.

MBIST
=====

MBIST runs March C- with a solid and a checkerboard background on all 20 macros
in parallel at core speed. The two-port macros are written through the write
port and read through the read port. A run overwrites every macro, and memory
outside the block is not touched, so a checkpoint record in memory survives it.

* A start request clears done, refused and every fail bit. If a pass is open or
  a preemption or resume is in progress, refused is set and nothing runs.
  Otherwise busy is set and the run starts.
* A start request while busy is ignored.
* The run ends within 8,192 core cycles. Busy then falls and done rises, and
  done, refused and the fail bits stay stable until the next start.
* While busy is set, ``prim_ready`` is low and START and RESUME are refused.
  Register accesses are answered as usual.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Macro
     - Memory
     - Kit cell
   * - 0 to 15
     - Bank SRAM of bank 0 to 15
     - ``fakeregfile_128x64`` (two-port)
   * - 16
     - Live offset table
     - ``fakeram7_128x64``
   * - 17
     - Snapshot offset table
     - ``fakeram7_128x64``
   * - 18
     - Staging SRAM for encoder states
     - ``fakeram7_64x256``
   * - 19
     - Staging SRAM for offsets
     - ``fakeram7_64x256``

The SRAM simulation models take a fault selection from a testbench package, so
that a failure can be shown for each macro.

MBIST_STATUS timing
-------------------

Releases 1.2 and later behave as this section gives. Releases 1.0 and 1.1
behave as its last paragraph gives.

The start and the results cross between ``tck`` and ``core_clk``, so
MBIST_STATUS follows the controller with a delay. The counts below hold in the
``mbist`` mode (20 ns ``tck``, 740 ps ``core_clk``). They are counted in rising
``tck`` edges from U, the edge that leaves Update-DR of MBIST_START with a 1
shifted in. A capture at U + n is a Capture-DR whose rising edge is the n-th
after U.

The crossing has four parts.

* The start. The TAP sends it only if busy is not shown at U. A start
  given while busy is shown is ignored there, like a start that reaches a
  running controller. A sent start toggles a line that passes a four-stage
  synchronizer and an edge detector in the core. The controller answers at the
  fifth core edge after U, or the sixth when the first stage resolves late.
  That is within 4.4 ns, before U + 1.
* Busy, done and refused. Each bit has its own two-stage synchronizer into
  ``tck``. A change is held in the TAP after the second or third rising edge
  that follows it, and a capture shows it from the next edge. Two bits that
  change on one core edge can therefore reach the TAP one TCK apart.
* The fail bits. They are not synchronized. The controller sets them on the
  core edge that raises done and clears them at the next start or core reset.
  The TAP takes them into a register of its own one TCK after done is held,
  and clears that register when done is no longer held.
* What is shown. Busy is shown as 1 while the handshake is held and on the
  first two edges after the hold, because the synchronizers read 0 until
  they have refilled. The one exception is the first TCK of a hold that a
  core reset alone starts: a capture there can read 0, since the busy
  synchronizer has already fallen while the hold has not yet cleared
  ``status_known``. A start in that TCK is dropped by the hold, and a read
  of 0 there is followed by busy on the next capture. Done, and the fail bits with it, are shown only after
  done has been held on four edges in a row, so a done sample taken one TCK
  after the fail bits were taken still read 1. From U on, done and the fail
  bits are hidden until busy or refused is held with done 0, which is the
  controller's answer to the start.

In the table, D is the first capture at which done reads 1. The start is given
while MBIST_STATUS reads busy 0 and is accepted.

.. list-table:: MBIST_STATUS after an accepted start
   :header-rows: 1
   :widths: 28 12 12 12 36

   * - Capture at
     - busy
     - done
     - refused
     - fail bits
   * - U + 1 and U + 2
     - 0
     - 0
     - as before the start
     - 0
   * - U + 3 and U + 4
     - 0 or 1
     - 0
     - as before or 0
     - 0
   * - U + 5 to D - 5
     - 1
     - 0
     - 0
     - 0
   * - D - 4 and D - 3
     - 1 or 0
     - 0
     - 0
     - 0
   * - D - 2 and D - 1
     - 0
     - 0
     - 0
     - 0
   * - D until the next accepted or refused start or core reset
     - 0
     - 1
     - 0
     - the run's

Between two and four captures before D read busy 0 and done 0, and exactly
three in simulation, where no synchronizer resolves late. A run has 2,560
operation cycles (*Alkmaar-VSC test access*, section MBIST), so done cannot
read 1 earlier than 2,560 core cycles after U. In our simulation D is U + 100
(``make mbist-status-race``).

With a slower core clock the rows from U + 3 on move later, and until the
controller's answer is held in the TAP a capture reads busy 0, done 0, no fail
bit and refused as before the start. The first capture of MBIST_STATUS after a
start is at U + 11 or later, because the instruction must be changed first.

The other cases are these.

* A refused start clears the previous result. From U + 5 it reads busy 0,
  done 0, refused 1 and no fail bit. Refused then stays 1 until the core
  answers the next start, so a capture after a further start reads refused 1
  until that answer has reached the TAP (up to U + 4 in the ``mbist`` mode,
  later at a slower core clock).
* A start given while busy is shown is ignored, and the run ends with its own
  result. A start given in the last TCK of a run, before busy has fallen in
  the TAP, is therefore ignored too.
* A core reset clears the result. MBIST_STATUS reads busy 1 while the
  handshake is held, and 0 once it has restarted, until the next start. Near
  the end of a run a capture shows the run's result, busy or 0, because done
  is shown only once it has held one TCK past the edge that took the fail
  bits.
* After TRST MBIST_STATUS reads busy 1 while the handshake is held (8 TCK
  after the release in the ``mbist`` mode, 16 to 17 TCK at a 40 ns core clock)
  and on the two edges after it. It then shows the core's state again, with a
  finished run's result from the fourth edge at which done is held, so up to
  three captures between read busy 0 and done 0. A start given while busy
  reads 1 after the reset is ignored. Test-Logic-Reset reached through
  ``tap_tms`` does not hold the handshake and leaves MBIST_STATUS as it was.

No capture shows done with fail bits that are not the finished run's, and no
capture after an accepted start shows the previous run's result, whatever the
core clock and whether or not a reset came between. A test program reads the
register by these rules.

* A run has finished when a capture shows done 1. The fail bits of that capture
  are the run's, and a macro passes when its fail bit is 0.
* A capture with busy 0 and done 0 after one with busy 1 shows a run that is
  ending, and the program reads again. If a later capture still reads 0, no
  run is going (a core reset has abandoned it), and the program starts again.
* A start is given only after a capture that shows busy 0. A start given while
  busy reads 1 is ignored, or starts a new run if busy has fallen in the TAP
  by then. After either reset the program reads until busy is 0 before it
  starts.
* After a start that follows a refused one, a capture that reads refused 1
  is taken as a refusal of the new start only if it is at least six core
  periods and four TCK after U. An earlier one may still show the refusal
  before.

Releases 1.0 and 1.1 capture done straight from the synchronizer. There done reads 1 one
TCK after busy falls, with every fail bit 0, and at a start the previous result
is hidden only while the controller answers within seven TCK. It also reads
0 while the handshake is held after a reset, as it does with no run. The MBIST
status ECO of release 1.2 corrects all three, and test programs for releases
1.0 and 1.1 follow the read rule in *Alkmaar-VSC test access*, section MBIST.

Scan
====

There are 32 scan chains, balanced within 4 flops and stitched in placement
order, with a lockup latch wherever a chain changes clock. Every flop except
the reset synchronizers and the TAP is on a chain.

Compressed shift (``test_bypass`` = 0)
--------------------------------------

Each chain is loaded from the XOR of an odd subset of the scan inputs. Four
inputs give eight odd subsets, so four chains load the same bits. This is the
compatible-group scheme of *An Innovative Test Data Compression Method Using
Scan Chain Compaction*.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chains
     - Head of chain loaded from
   * - 0, 8, 16, 24
     - ``scan_in[0]``
   * - 1, 9, 17, 25
     - ``scan_in[1]``
   * - 2, 10, 18, 26
     - ``scan_in[2]``
   * - 3, 11, 19, 27
     - ``scan_in[3]``
   * - 4, 12, 20, 28
     - ``scan_in[0] ^ scan_in[1] ^ scan_in[2]``
   * - 5, 13, 21, 29
     - ``scan_in[0] ^ scan_in[1] ^ scan_in[3]``
   * - 6, 14, 22, 30
     - ``scan_in[0] ^ scan_in[2] ^ scan_in[3]``
   * - 7, 15, 23, 31
     - ``scan_in[1] ^ scan_in[2] ^ scan_in[3]``

The compactor drives ``scan_out[j]`` with the XOR of the tails of chains
``8j`` to ``8j+7``, so each output sees one chain of each input subset.

Bypass shift (``test_bypass`` = 1)
----------------------------------

The chains are concatenated into four chains of eight:
``scan_in[j]`` feeds chain ``8j``, the tail of chain ``8j+i`` feeds the head of
chain ``8j+i+1``, and the tail of chain ``8j+7`` drives ``scan_out[j]``.

Test mode
---------

With ``test_mode`` high:

* every reset synchronizer passes its reset port straight through, so the
  reset ports control the flops directly
* SRAM read data is forced to 0, so the compactor sees no unknown value
* every clock gate is enabled while ``scan_en`` is high
* ``scan_out`` is driven by the compactor or the bypass chains

The functional outputs follow the scan state in test mode and carry no meaning.
With ``test_mode`` low, ``scan_out`` is 0 and ``scan_in`` is ignored.

Resets
======

The three resets are active low and asserted asynchronously. Each is released
through a two-flop synchronizer in its own domain, so the logic behind a port
leaves reset at the second rising edge of its clock after the reset port rises
(the third when the release misses setup). Flops inside a domain take a
synchronous reset from that synchronizer.

Every handshake output (``prim_ready``, ``preempt_ack``, ``axi_awvalid``,
``axi_wvalid``, ``axi_arvalid``, ``axi_bready``, ``axi_rready`` with
``core_rst_n``, ``ring_out_valid`` with ``ring_rst_n``) is gated by the raw reset
port of its domain. It falls as soon as the reset is asserted and rises no
earlier than the first edge at which the logic behind it is out of reset. No
port therefore accepts or completes a transfer while the logic behind it is in
reset. A ring packet that arrives while the ring node is in reset is lost.

``core_rst_n`` is also the reset of the AXI interface. The L2 port must be reset
with it, so no response to a burst issued before a core reset arrives after it.

Handshakes between domains
--------------------------

The ring and the core exchange commands and status, and the TAP and the core
exchange the MBIST start and results, through toggle handshakes. Each end of
such a handshake is held in reset while either domain is in reset. The foreign
reset is synchronized into the receiving clock for both assertion and release,
so every flop of one end clears on the same edge. After a reset, each end stays
in reset until the other end has reported, through a synchronizer, that it has
cleared. A reset of one domain alone therefore never replays or invents a
command, and a command is taken once or not at all.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``core_rst_n``
     - Handshake outputs fall at once. The pass, a checkpoint, a resume and
       MBIST are abandoned and the MBIST results clear. The AXI master is idle
       with nothing outstanding. A command pending in the ring is dropped and
       COMMAND writes are dropped, both setting STATUS.command_dropped. The
       ring's configuration registers and sticky STATUS bits are kept.
       SRAM contents are not cleared but are not used again.
     - No pass is open and ``prim_ready`` is low until START. The core status
       mirrors read 0 until the core reports (at most 16 ring cycles after
       both ends have restarted). The core clears SYNC_COUNT and NEXT_INDEX,
       so both read 0 until the next START or RESUME. If ``preempt_req`` is
       still high,
       ``preempt_ack`` rises with nothing_to_resume = 1.
   * - ``ring_rst_n``
     - ``ring_out_valid`` falls at once and arriving packets are lost. The
       configuration registers and sticky STATUS bits clear. A running pass,
       checkpoint, resume or MBIST carries on with the values it took. A
       command in flight is taken once or not at all, and because STATUS was
       cleared it is not reported. Software tells the two apart from
       pass_open.
     - Register accesses are answered from the first edge at which the ring
       logic is out of reset. The core status mirrors read 0 until the core
       reports.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset and the instruction becomes IDCODE. A
       running MBIST carries on and keeps its results. A start request in
       flight is taken once or not at all.
     - The TAP leaves Test-Logic-Reset on ``tap_tms`` from the first ``tck``
       edge at which it is out of reset. MBIST_STATUS again shows the core's
       results once the handshake has restarted.

A COMMAND write is dropped and reported while the command handshake is held in
reset. The handshake restarts within 8 ring cycles after both domains' logic is
out of reset. A COMMAND write in that window is either taken or dropped and
reported.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - START or RESUME with a pass open, during a resume, a checkpoint or
       MBIST, or with ``preempt_req`` or ``preempt_ack`` high
     - Refused, STATUS.command_refused set, nothing changes
   * - COMMAND write while a command is pending
     - Dropped, STATUS.command_dropped set, the pending command goes on
   * - Configuration write during a pass, checkpoint, resume or MBIST
     - Applied to the register, used only by the next command
   * - START and a rising ``preempt_req`` seen at the same core edge
     - START is refused
   * - ``preempt_req`` after START was accepted
     - Checkpoint of the new pass, even with no primitive taken
   * - ``preempt_req`` while a sync record is open or a sync primitive is
       held
     - The held sync is issued and every open sync record is finished before
       the state is gathered
   * - ``preempt_req`` after end of pass was taken
     - Final record finished, no checkpoint, nothing_to_resume
   * - ``preempt_req`` with no pass open
     - No record, ``preempt_ack`` rises, nothing_to_resume
   * - ``preempt_req`` during a resume
     - Held until the resume finishes
   * - MBIST start with a pass open, or during a checkpoint or resume
     - Refused bit set, nothing runs
   * - START or RESUME and an MBIST start at the same core edge
     - MBIST runs, the command is refused with command_refused set
   * - An MBIST start at a core edge after the one that accepted START or
       RESUME, while that pass or resume goes on
     - Refused bit set, the pass or resume goes on
   * - ``preempt_req`` with no pass open and an MBIST start at the same core
       edge
     - MBIST runs, and ``preempt_ack`` rises with nothing_to_resume
   * - An MBIST start at a later core edge, until ``preempt_ack`` falls
     - Refused bit set
   * - MBIST start while MBIST runs
     - Ignored
   * - A COMMAND write and an MBIST start through the TAP close together
     - Each crosses into the core through its own synchronizers, so either can
       reach the core first, and the rows above then decide. Exactly one of
       the two is accepted, unless a RESUME has already failed when the start
       reaches the core. No pass is then open, and MBIST runs as well
   * - Two COMMAND writes during a core reset
     - Both dropped, command_dropped set, neither is run after the reset
   * - A command in flight at a core reset, including one that the core has
       accepted whose answer has not reached the ring
     - Dropped, command_dropped set. A pass or resume that it started is
       abandoned by the reset
   * - A command in flight at a ring reset
     - Taken once or not at all, not reported
   * - An MBIST start in flight at a TAP reset
     - Taken once or not at all
   * - An MBIST start in flight at a core reset, or MBIST running at it
     - Dropped or stopped, the results read 0
   * - ``preempt_req`` high through a core reset
     - After the reset no pass is open, so ``preempt_ack`` rises with
       nothing_to_resume
   * - A register access in the first ring cycle after the ring logic leaves
       reset
     - Answered normally
   * - Error response on a stream, sync or record write
     - axi_error set, counted as the burst's response, the pass goes on
   * - Error response on a resume read
     - axi_error and resume_error set, the pass stays closed
   * - Transfer with a wrong index
     - Discarded with its flags, index_error set
   * - Transfer with both sync and end of pass set
     - End of pass only
   * - A sync record write and the next interval's stream writes
     - Order free
   * - Writes of different bins
     - Order free

Latency and throughput
======================

The pipeline has a fixed latency and never stalls after the input buffer. The
transfer edge of a primitive is E0, and its codes are in the partial word of
every covered bin at E5, five cycles later. The limit is the specification's
6 cycles.

The testbench cannot see the partial word. It measures, in an idle block with
an idle arbiter, the cycles from the transfer of a primitive that completes a
64-byte line to the first cycle in which ``axi_awvalid`` is high for that line,
and subtracts the fixed line-issue latency below. The result is printed as
``FIGURE latency_cycles N``, and the testbench checks that the total equals
5 plus the line-issue latency exactly.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Cycles
   * - Transfer to partial word (E0 to E5)
     - 5
   * - Line-issue latency, word in partial word to ``axi_awvalid``, idle arbiter
     - 8

Throughput is bounded twice. A bank stores one word per cycle, so the input
takes one primitive per cycle while no bank fills faster. The 128-bit W channel
carries four words per cycle for the whole block, so the block takes at most
``128 / B`` primitives per cycle, where ``B`` is the number of bits written per
primitive over all streams and records. The sustained workload run prints ``FIGURE throughput_ppc N`` (primitives
transferred per core cycle), which must be at least 0.9.
