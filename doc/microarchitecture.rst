Core microarchitecture
======================

The core takes one primitive a cycle through a fixed pipeline into 128 bin
encoders, collects each bank group's words in its two-port SRAM, and writes
complete 64-byte lines over AXI. Everything runs on ``core_clk`` and every
internal flop takes the synchronous reset from the core reset synchronizer.

Pipeline
--------

Edges are counted from the transfer edge of a primitive (E0). No stage after
the input buffer can stall, so the latency is fixed.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Edge
     - Unit
     - Registered at that edge
   * - E0
     - ``vsc_input``
     - The primitive in the two-entry skid buffer
   * - E1
     - ``vsc_expand``
     - Column mask (16 bits) and row mask (``BINS/16`` bits), computed against
       the window once the rectangle has been moved into window coordinates
   * - E2
     - ``vsc_expand``
     - Coverage vector, column AND row, and the valid, sync and end-of-pass flags
   * - E3
     - ``vsc_group``
     - Each bank group's own eight coverage bits and the flags. This is the
       broadcast stage and the only long wire of the pipeline.
   * - E4
     - ``vsc_encoder``
     - Run kind and length, and the code group of the primitive (up to 24 bits
       and its length)
   * - E5
     - ``vsc_packer``
     - Partial word and fill, and the completed words in the output queue

A primitive that waits in the skid buffer is issued to E1 at a later edge, so
E0 to E5 is five cycles only when it is issued at once. That is the case in an
idle block.

Encoder and packer
------------------

The encoder closes at most two runs per primitive. The first code closes the
old run on a change of kind, or the extended run on a terminal primitive or at
the cap. A terminal primitive then closes a second run, the one-primitive run
after a change (class 0) or the empty run after the cap (class 13), and an end
of pass adds class 14. The longest group is therefore a class 12 code, four
bits of the second close and four of the end mark, 24 bits in all. The leading
one of the closed length gives the class and the payload, and the tail is
placed at the leading one instead of behind a variable shift.

The packer shifts the code group left by the fill into 56 bits. The low 32
bits are ORed into the partial word, whose bits at and above the fill are
always zero, and the rest starts the next word. The insert, the completion
test (fill plus length reaches 32) and the pad at a sync or end of pass
therefore take one cycle. The code bits are not masked when nothing is
emitted, because a zero length disables the insert. Before a state dump the
code registers are cleared, so that the same insert path copies the partial
word into the queue.

The encoders of a bank group share one clock gate, enabled by a valid
primitive at E3, a pass start, a state restore or the dump preparation.

Output queue and stop margin
----------------------------

Each packer queue holds two words. Outside a sync, a primitive adds at most
16 bits, so it completes at most one word. The partial word and each queue
entry have their own clock gate, which replaces a hold multiplexer on every
bit.

* A run of length L costs at most 4L bits, except that the first run closed in
  a window started before it (at most 16 bits) and that the empty run after the
  cap costs 4 bits. k primitives therefore add at most 12 + 4k bits.
* The packer requests a stop from its queue level and fill. The bank registers
  the OR of its packers' requests, and the input stage registers the OR of the
  banks. The issue decision after that flop is the last one that misses the
  request, so k = 7 primitives can still land after the level that raised it.
  They add at most 40 bits.
* With one queued word and a fill below 24 the queue has room for them. The
  packer asks for a stop at two queued words, or at one with a fill of 16 or
  more, which leaves a margin of two primitives.

A sync or end-of-pass primitive closes two runs and pads, so it can complete
two words in every bin (a bank receives up to 16 at once). The input stage
therefore issues it only after six quiet cycles (E1 to E5, the bank flop and the
input flop) with every packer queue empty, and after it waits six more cycles
before the stop flags govern again. This costs about 15 to 25 cycles per sync
point, depending on how long the banks take to write the pad words.

Bank writer
-----------

Each bank writes one word per cycle through the 32-bit half mask of its
``fakeregfile_128x64``. Row ``16*slot + position[4:1]`` holds the words at
``position`` and ``position + 1`` of a bin's two lines, where ``position`` is
the bin's word count modulo 32. The writer takes the packers round robin and
skips a bin whose 32 words are all still held.

For every populated slot the bank keeps:

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Register
     - Bits
     - Meaning
   * - ``position``
     - 5
     - Next write position, word count modulo 32
   * - ``issue_position``
     - 5
     - First word not yet accepted by the arbiter for a line issue
   * - ``full``
     - 1
     - The writer has come round to the start of the issue line
   * - ``reading``
     - 2
     - Per line, issued and not yet read out of the SRAM
   * - ``marked``, ``mark_position``
     - 1, 5
     - A sync mark waits for its snapshot, and the position after the marked word

A line is always read out whole, so the writer skips a bin whose write
position lies in a line that is still being read. After a resume or a flush
the issue position can lie inside a line, and the words before it are already
in memory. The writer then stops at the start of that line rather than at the
issue position, so that a line never holds words of two laps. With that rule
the line at the issue position is complete exactly when the write position is
in the other line or the writer has stopped, and no per-bin word counter is
needed.

A bin requests a line issue when its line is complete, or, while the banks are
flushed, whenever it has unissued words. The count of a request (16 minus the
first word, or the partial count while flushing) and the count of unissued
words before a sync mark are formed once per bank, for the chosen slot. Slot
numbers above ``BINS/16`` are used below 128 bins (bank 0 at 96 bins holds
slots 0 to 4 and 7), so each slot is populated or not by the bank mapping
rather than by its number.

The bank holds one request at a time in a register until the arbiter accepts
it, with a sync mark ahead of any line. Lines are offered round the slots,
starting after the slot of the last line taken. Lowest slot first would keep
the older lines of high slots waiting while low slots send newer ones, and once
both lines of every bin are full the bank then has no complete line to offer
and the W channel idles. Its stop flag, empty flag (every queue
empty) and idle flag (nothing stored, marked, read or requested) are
registered. The write register and the SRAM read register each have a clock
gate.

Line issue
----------

The arbiter takes one request per cycle round robin over the banks into a
four-stage pipeline.

#. Stage A reads the bin's row of the live table.
#. Stage B registers the row, which holds the bin's stream line address
   (``STREAM_BASE + b*BIN_STRIDE``, bits 39:6) beside its word offset, so no
   line issue needs a multiply.
#. Stage C computes the line address (base plus offset bits 29:4), the new
   offset and the word mask, or the snapshot value for a sync mark.
#. Stage D writes the live table (line) or the snapshot table (mark), and
   queues the line address for AW.

A bank is not picked while its previous request is in stages A to C, because
its request register is stale until the accept reaches it, and no request is
picked while a line job is in stage C, because its live-table write in stage D
would meet the new job's read. A line job is picked only with a credit in the
four-entry AW queue. The credit is a flop, so it counts the job that may be
picked in the cycle it is formed and keeps one entry for the single direct line
(a record or checkpoint line) that can be waiting.

Three read engines (``vsc_reader``) read the eight rows of a line from the
bank SRAM, starting at the accept, and release the rows to the bank once the
last one has landed. A bank port gives one row per cycle and a beat is two
rows, so one engine fills half the W channel and two would fill it with no
slack at all. The third engine is the reserve that covers line changes, the
three cycles from read to landing and picks that wait in the pipeline.

* An engine holds up to two lines. Its buffer holds 12 rows, a line and two
  beats of the next, so it starts reading its next line while the W channel
  still waits for the end of the last one.
* A line goes to an engine that holds no line if there is one, because that
  engine starts reading at once, and otherwise to an engine that holds one.
* A line is never given to an engine while another engine is reading the same
  bank, so no two engines read one bank at once. An engine that is reading is
  never free, so this test needs only the bank of each reading engine.

A four-entry AW queue and an eight-entry order queue keep W beats in AW order,
and the strobe mask of each line travels with its engine. Three engines of two
lines each and the single direct line fill at most seven order entries.

Snapshot step
-------------

When the bank writes a word with a sync mark, it records the position after
that word and stops requesting lines for that bin. A line requested before the
mark can still be accepted, and it moves the issue position. When the mark
request is chosen, the bank forms the count of unissued words up to the mark
(mark position minus issue position, where equal positions mean 32, because
the marked word is never issued before its snapshot). The arbiter reads the
live offset in stage A and writes live plus count into the snapshot table in
stage D. Jobs of one bank never overlap in the pipeline, and the bank requests
no line for the bin in between, so no line issue for that bin can fall between
the count and the live offset that it is added to. Once all ``BINS`` snapshots
are in, the record writer writes the sync record, header first, four snapshot
rows to a beat, and then signals the input stage, which releases a held sync.

Line-issue latency
------------------

In an idle block, the line-issue latency from the edge at which the last word
of a line enters the partial word (E5 of the primitive that completes it) to
the first cycle with ``axi_awvalid`` high for that line is **8 cycles**.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Step
   * - E5
     - Word completed into the packer queue
   * - E5 + 1
     - Bank pops the word and counts it, the line is complete
   * - E5 + 2
     - Bank request register holds the line
   * - E5 + 3
     - Arbiter accepts it (stage A)
   * - E5 + 4 to + 6
     - Stages B to D
   * - E5 + 7
     - Line address in the AW queue
   * - E5 + 8
     - Line address in the AW output buffer, ``axi_awvalid`` high

With the five pipeline cycles, transfer to ``axi_awvalid`` is 13 cycles.

AXI output buffers
------------------

The AW, W and AR channels leave through ``vsc_axi_buffer``, two entries behind
a 2:1 multiplexer whose select is a flop, so every output leaves a flop through
one multiplexer at the east edge. ``axi_*ready`` drives only the select flop and
the two full flags. The select flop is copied once for every 16 output bits,
so that no copy drives the whole 145-bit W word. The writer sees only the full flags and fills an entry a
cycle after it has been taken, so the two entries alternate and a channel
still carries one transfer a cycle. ``axi_bready`` and ``axi_rready`` are
flops set out of reset, and B and R are registered before use.

Write responses
---------------

The arbiter counts a burst from the cycle its address enters the AW output
buffer, after which ``axi_awvalid`` cannot be withdrawn, until its B response
has been registered. While the count stands at 255 no further address enters
the buffer, so at most 255 write bursts are outstanding, whatever the L2 port
does. ``responses_done`` is the count at zero with the AW queue empty. The
checkpoint unit waits on it before the checkpoint record, ``preempt_ack`` and
``pass_done``, so each of them follows every response.

Pass control and checkpoint
---------------------------

``vsc_ckpt`` holds the pass settings taken at START or restored at RESUME and
runs one state machine.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - State
     - Action
   * - IDLE
     - No pass open. START or RESUME is accepted only here, with MBIST idle
       and the preemption handshake at rest. A request here is acknowledged
       with nothing to resume.
   * - START_SWEEP
     - Clears encoders, packers and banks, and writes every live-table row
       with its stream line address and offset 0. A request waits.
   * - OPEN
     - Input accepted. End of pass or a request leaves the state.
   * - END_DRAIN to END_RESPONSES
     - Wait for the input to drain and the queues to empty, flush partial
       lines, write the final record from the live table and wait for every
       response. A request in these states is answered after the final
       record, with nothing to resume.
   * - CKPT_DRAIN, CKPT_FLUSH
     - The input buffer and a held sync are issued, open sync records finish,
       partial lines are flushed with strobes and every response is awaited.
       The input counts as drained only on an edge with no transfer, because
       the link still takes primitives on the two edges after the request.
       An end of pass issued from the buffer turns this into the end of the
       pass. The flush reaches the bank request registers two cycles after it
       is raised and the idle flags lag the banks by two registers, so the
       flags are read only from the fifth cycle of the flush on, when they
       show the requests that the flush formed. The same wait applies to
       END_FLUSH.
   * - CKPT_DUMP
     - Clears the code registers and rewinds the bank positions, then every
       packer queues its partial word and its state word (kind, length, fill),
       which the bank writes to row ``16*slot``.
   * - CKPT_GATHER
     - Reads every bin's state row through read engine 0 and every live
       offset, four states or eight offsets to a staging row.
   * - CKPT_HEADER, CKPT_LINES
     - Writes the header line and then the staging rows, two beats a row.
   * - CKPT_RESPONSES, ACKNOWLEDGE
     - After the last response ``preempt_ack`` rises, and it falls one cycle
       after ``preempt_req``.
   * - RESUME_READ, RESUME_CHECK
     - Reads the record into the staging SRAMs and checks the magic and the
       responses. Every beat is taken, four to a burst. An error response
       fails the resume once all beats are in. A misplaced ``axi_rlast`` is
       reported as an AXI error but leaves the data in use.
   * - RESUME_STATES, RESUME_OFFSETS
     - Restores each bin's encoder state, then its bank position (live offset
       modulo 32) together with the live-table sweep, and opens the input.

After a resume the bank has no words of the bin's current line, so the first
line request starts at the restored position and its strobes cover only the
words from live offset modulo 16.
