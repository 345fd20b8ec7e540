===============
Protocol models
===============

Checkpoint, resume and the preemption handshake are model-checked with two
Murphi models in ``model/murphi``, and a third covers the ring and core toggle
handshakes under a reset of either domain. One is a message model of pass control and
its partners, in which every message that a state does not expect is an error.
The other is a cycle-by-cycle model of the pipeline from the input stage to the
AXI write channel, with the live and snapshot tables, the gather, the record
write and the resume. Both are small on purpose: they use the smallest sizes at
which the requests that matter can meet.

``make model`` generates each verifier with rumur (two threads, deadlock
detection ``stuck``), compiles it with ``cc -O2 -mcx16``, runs it with a limit
of 300 s and fails on any error, deadlock, liveness failure or timeout. It is
not part of CI. The files land in ``build/murphi``.

Each model has a ``FAULT`` constant. At 0 it runs the specified rules. Every
other value puts back one rule of the plan as it stood before the design
review, so that each check is seen to fail once.

Message model
=============

``vsc_messages.m`` contains:

* the front end, which offers primitives on the valid/ready link, raises
  ``preempt_req``, lowers it after ``preempt_ack`` and then withdraws any offer
  that was not taken
* software on the ring, which sends START once and, after every preemption,
  sends RESUME if ``checkpoint_written`` is set, repeats a refused command, or
  otherwise reads the pass as finished
* pass control in the states idle, open, draining, gathering, writing record,
  acknowledging, resuming and finishing (end of pass)
* the two-entry input buffer with a registered ``prim_ready``, the index check,
  a two-stage pipeline standing for E1 to E5, a bank stop flag that changes at
  any time, the hold of a sync or end-of-pass primitive while a sync record is
  unread, and the final record
* AXI writes with their responses, and the read of the record at resume

The pass has 4 primitives (the last is end of pass, any other may carry the
sync flag), at most 2 preemptions and at most 3 writes without a response.
``prim_ready`` is recomputed by its own rule, so a primitive can still be
transferred after pass control has taken a request. This covers the transfer
in the cycle in which the request is sampled.

Every primitive has an owner: the tester, the input buffer, the pipeline, the
encoder state, the checkpoint record, or the finished pass. The model checks:

* no primitive is lost or encoded twice, and primitives are encoded in order
* the record's next index equals the index after the last transferred
  primitive, and the record holds every transferred primitive
* a resume restores exactly the primitives that the record owns
* ``preempt_ack`` is high only with no write response outstanding
* read data arrives only during a resume
* every context can still complete from every reachable state (a liveness
  property), which is how a resume that waits for primitives that will never
  come is caught

Pipeline model
==============

``vsc_pipeline.m`` advances the whole pipeline by one core cycle in one rule.
The inputs chosen each cycle are the primitive offered (none, plain, sync or
end of pass), which bins complete a word at E5, ``preempt_req`` and whether a
write response returns. It contains:

* the input stage (E0), the only stage that can hold, and E1 to E4, which never
  stall; words are counted into the packer queues at E5
* 2 banks with 2 bins each, a two-word queue per bin, and a bank writer that
  stores one word per bank and cycle, lower slot first
* two lines of 2 words per bin in the bank, a bank row per bin, and the
  arbiter, which issues one write per cycle with strobes from the live offset,
  at most 2 of them without a response
* the sync mark, the snapshot step, the single snapshot table and a readout of
  one entry per record line
* the stop rules of the plan: a plain primitive is issued only when every bin
  has room in its queue and in its lines for the words that the primitives in
  flight can still make, and a sync or end-of-pass primitive only into an empty
  pipeline with every queue empty and no sync record unread
* the checkpoint (stop, drain, flush of partial lines with strobes, wait for
  responses, gather of one bin per cycle, record write, acknowledge) and the
  resume (restore of one bin per cycle), with a request during the resume held
  until it ends
* the words of every stream in memory, which outlast a checkpoint

A plain primitive in the model can complete a word in every bin, and a sync or
end of pass one or two. This is far denser than the real code, so the stop
margin counts one word per plain primitive in flight. The pass has 3
primitives and at most 2 preemptions. Bank rows are lost between checkpoint and
resume, as after another pass or an MBIST run.

The model checks:

* every sync record offset equals the word count at the sync point, that is
  live plus unissued at the marked word (R3)
* no snapshot entry or sync mark is overwritten before the record is read out
  (R4)
* every bank write lands on the row given by the stream offset, including the
  first after a resume (R5)
* every AXI write enables exactly the words from the first word not yet in
  memory, all of them present in the bank (R5)
* the gathered offsets equal the words in memory, with no complete word left
  out, and the final record equals the stream lengths
* the packer queues and bank lines never overflow
* ``preempt_ack`` is high only with no write response outstanding
* the pass can always still complete

Reset handshake model
=====================

``vsc_reset_handshake.m`` models the command and status toggle handshakes of
``vsc_ring`` between ``ring_clk`` and ``core_clk`` flop by flop, with both ends
of ``vsc_handshake_reset`` and the two reset synchronizers. Every step is one
edge of one clock or a change of a reset port. It contains:

* ``ring_rst_n`` and ``core_rst_n``, asserted and released at any time, so a
  reset can be shorter than a cycle of the other clock
* the reset synchronizers, with the output asserted at once and released on
  the second edge
* at each end the foreign reset, ``live``, ``request`` and ``acknowledge``
  synchronizers, the restart state machine and the hold
* the command toggle, ``command_pending`` and the four-stage answer and status
  synchronizers at the ring end, and the four-stage command and status return
  synchronizers, ``command_waiting``, ``answer_toggle``, ``status_toggle`` and
  ``cmd_done`` (one cycle after ``cmd_valid``) at the core end
* COMMAND writes at any ring edge, and a status capture whenever the ring has
  returned the last one, as in the RTL

A synchronizer's first stage whose input changed since its last edge can take
either value. A reset asserted since the last edge is seen at that edge by
some flops and one edge later by the others. The model chooses which of the
flops that the other end reads miss it. Every other flop is held in the next
cycle and cleared at the next edge, so its choice cannot be seen.

The two paths share only the restart logic, so there are two start states, one
with commands and answers and one with status, and the other path's flops are
left undefined. Both start with both domains in reset. A reset is allowed
once both ends have come up, and the model allows one (``RESETS``). The ring
clock takes an edge only after at least two core edges (``RATIO``), and the
core can take any number of edges between two ring edges. The core clock is
more than six times the ring clock in every functional mode.

The model checks:

* the core takes a command only if it was written and not taken before
* it never takes a command that was reported dropped, or one written while
  ``core_rst_n`` was low
* it never takes a command before the last one was answered
* the ring takes an answer only with a command pending, only once, and only for
  that command
* the ring takes a status snapshot only once, and the core never overwrites a
  snapshot before the ring has taken it, unless the core end was held since
* both ends come up and every command is answered from every state (liveness)

Results
=======

All three models pass with ``FAULT`` at 0.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
   * - ``vsc_messages``
     - 30,306
     - 122,206
     - under 1 s
   * - ``vsc_pipeline``
     - 1,228,430
     - 3,314,280
     - 85 s
   * - ``vsc_reset_handshake``
     - 219,049
     - 526,393
     - 57 s

The runs used two threads. Most of the pipeline run time goes into the
liveness proof, which takes about twice as long as the search.

With each earlier rule put back, the checks fail as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Model, FAULT
     - Rule put back
     - Check that failed
   * - messages, 1
     - input buffer contents dropped when a checkpoint starts
     - no primitive lost (68 states)
   * - messages, 2
     - checkpoint written although end of pass was transferred
     - every context completes (liveness, 30,521 states)
   * - messages, 3
     - ``preempt_ack`` raised when the record write is issued
     - ``preempt_ack`` only after every write response (65 states)
   * - messages, 4
     - request during a resume taken at once
     - read data outside a resume (124 states)
   * - pipeline, 1
     - snapshot takes the live offset alone
     - sync record offset differs from the sync point (120 states)
   * - pipeline, 2
     - bank reports its unissued count a cycle before the snapshot write
     - sync record offset differs from the sync point (17,580 states)
   * - pipeline, 3
     - sync not held while the previous record is unread
     - sync mark of an unread sync point overwritten (31,482 states)
   * - pipeline, 4
     - resume sets the bank row to the live offset modulo one line
     - bank row differs from the stream offset (16,557 states)
   * - pipeline, 5
     - first write after a resume enables the whole line
     - write enables a word that is already in memory (8,490 states)
   * - pipeline, 6
     - request during a resume taken at once
     - record offset differs from memory (5,791 states)
   * - reset handshake, 1
     - foreign reset at the D inputs without a synchronizer
     - status snapshot taken twice (778,256 states)
   * - reset handshake, 2
     - an end goes live when its reset ends, without the other end's report
     - command written during a core reset taken (33,902 states)

Counterexamples as tests
========================

Each trace is given at full size: a line is 16 words and a bank holds 32 words
of a bin. The testbench run that should carry it is named in brackets.

1. Primitives in the input buffer at a preemption (S1, ``test=checkpoint``).
   Hold ``axi_awready`` low until the input stops issuing, keep ``prim_valid``
   high so that two primitives (say 500 and 501) are transferred into the input
   buffer, then raise ``preempt_req``. The record must give next index 502, and
   after RESUME the block must take 502 without setting ``index_error``. The
   model lost primitive 0 when the request was taken with it in the buffer.

2. Preemption after end of pass (S2, ``test=checkpoint``). Preempt and resume
   once mid-pass. Then transfer the end-of-pass primitive and raise
   ``preempt_req`` in the next cycle, while it is still in the input buffer.
   ``preempt_ack`` must rise after the final record's last response with
   ``nothing_to_resume`` set, ``checkpoint_written`` clear and ``pass_done``
   set, and the checkpoint area must not be written. Under the old rule the
   model wrote a checkpoint with the index after end of pass, and the resumed
   pass never closed.

3. Acknowledge before the last response (``test=checkpoint``). Delay every
   write response by 50 cycles during a checkpoint. ``preempt_ack`` must stay
   low until the response to the last record write has been taken.

4. Request during a resume (R18, ``test=checkpoint``). Checkpoint, lower
   ``preempt_req``, send RESUME, and raise ``preempt_req`` in the first cycle
   after the command is taken, before any read data returns. Repeat with the
   request three cycles into the restore. The resume must finish, and the
   second record must equal the first. Taken at once, the request wrote a
   record with next index 0 in the message model, gathered offsets that were
   not yet restored in the pipeline model, and left the read data to arrive in
   the draining state.

5. Sync offsets (R3, ``test=sync_spacing``). Give a sync point at which a
   bin's word count is not a multiple of 16 and its last line is not yet
   issued. The record offset must be the count after the pad word, not the
   live offset.

6. Line issue against the snapshot step (R3, ``test=sync_spacing``). Make a
   bin's pad word the last word of a line (count after the sync a multiple of
   16), so the arbiter can issue that line in the cycle after the bank writes
   the marked word. In a second case raise ``preempt_req`` in the cycle in
   which the sync primitive is transferred, so that the checkpoint flush writes
   the pad word's partial line right after it is banked. With the report a
   cycle ahead of the snapshot write, both cases gave an offset one line or
   one flush too large.

7. Second sync point before the record is read out (R4, ``test=sync_spacing``).
   Send a sync primitive, then a second sync or the end of pass six cycles
   later (passes of 1,024k+1 primitives cover the end of pass). Both records
   must match the model. Without the hold the second sync overwrote the first
   sync's marks.

8. Bank row after resume (R5, ``test=checkpoint``). Checkpoint at a bin word
   count whose offset modulo 32 lies between 16 and 31 and is not a multiple of
   16 (1,016 words), run another pass or MBIST, resume and finish. Memory must
   equal the uninterrupted stream.

9. Strobes after resume (R5, ``test=checkpoint``). Checkpoint at a word count
   that is not a multiple of 16 (1,000 words, line 62, word 8), overwrite the
   bank rows and resume. The first write of that line must enable words 8 to 15
   only. The L2 model in the testbench should flag any write that enables a
   stream word already written in the pass.

10. Short core reset with a command in flight (R8, ``test=ring_reset``). Write
    COMMAND in the ring cycle in which ``core_rst_n`` is low, with
    ``core_rst_n`` low for less than one ring cycle. Repeat after an odd number
    of commands, so that the ring toggle is 1, with no write. In both cases
    ``cmd_valid`` must stay low after the reset, and in the first
    STATUS.command_dropped must be set. When an end went live as soon as its
    reset ended, the model took the written command four core edges after the
    core left reset, before the ring end had seen the reset at all.

11. Foreign reset at the D inputs (R8). A core reset of two core cycles that
    ends just before a ring edge clears some flops of the ring end at that edge
    and not others. In the model the first three stages of the ring's status
    synchronizer cleared while the last stage and ``ring_live`` did not, and
    the ring took the snapshot in flight twice. RTL simulation has no setup
    window, so this case is held by the structure (``u_foreign_reset_sync`` in
    both ends) and by the sign-off crossings check. The testbench run should
    still pulse ``core_rst_n`` for two core cycles at several phases of
    ``ring_clk`` with a status event pending, and check that the STATUS event
    bit is set once and stays clear after software clears it.

Decisions for the specification
===============================

* The choice between a checkpoint and the end-of-pass path must not be fixed in
  the cycle in which ``preempt_req`` is first seen. ``prim_ready`` is
  registered, so the end-of-pass primitive can be transferred in that same
  cycle. The model drains first, and if the end-of-pass primitive reaches the
  encoders during the drain, it finishes the pass and acknowledges with
  ``nothing_to_resume``.
* An offer that has not been taken when ``preempt_ack`` rises may be withdrawn
  and is sent again after RESUME with the same index.
* Software must wait until its last command has been taken or refused before
  it reads ``checkpoint_written`` and ``nothing_to_resume``. A command refused
  because a preemption was in progress must be sent again. A RESUME refused
  this way leaves the record valid.
* Software must not send RESUME after ``nothing_to_resume``. The record area can
  still hold an earlier checkpoint of the same pass with a valid magic, which
  the block cannot tell from a current one. The model never sends it.
* The snapshot step must use the live offset after any write issued for that
  bin in the same cycle, and no write for that bin may fall between the bank's
  report and the snapshot write. Both a line issue and a checkpoint flush can
  do so.
* The input hold for a sync or end-of-pass primitive lasts until the last
  snapshot entry has been read into a record line. The readout is paced by the
  write channel, so it can take much longer than the pipeline.
* The queue needs a stop of its own. An early version of the model pooled queue
  and line room in one margin, and a bin overflowed its queue while the bank
  writer served the other bin of the bank.
* The order in which a bank writer serves its bins is free. The model uses
  lower slot first.

What the models leave out
=========================

* The reset handshake model allows one reset after both ends have come up,
  besides the power-on reset of both domains with the ports released in any
  order. A second reset during the restart is not covered. With two resets the
  search passed 9.7 million states without an error in 250 s and was stopped.
* The ring clock takes an edge only after at least two core edges. Clocks of
  about the same frequency are not covered, and there the handshake fails. With
  one core edge per ring edge and two core resets, the second during the
  restart, the ring took a status snapshot twice (2,363,433 states, 115 s). The
  core's ``acknowledge`` held its value one edge into the second reset, the
  ring went live for one cycle before its foreign reset synchronizer saw the
  reset, and the core end left hold for one cycle and captured a snapshot
  whose toggle was cleared a cycle later. That pulse reached the ring after
  the ring's own short restart. No functional mode runs the two clocks this
  close.
* The command registers and the status words are tracked as the number of the
  command or snapshot that they hold, not as values. Events collected between
  snapshots, the MBIST crossing, test mode (which bypasses the reset
  synchronizers) and the ring output are not in the model.
* A release of a reset port too close to an edge delays the synchronizer's
  output by one edge. This equals a later release, so it is not a separate
  choice.
* Core and ring resets, MBIST, error responses, the index check against a
  faulty tester and a second context between checkpoint and resume are not in
  the message model. The pipeline model stands in for the lost bank rows.
* The pipeline model counts words, not bits. The expander and encoders are
  replaced by a free choice of words at E5, so the code rate bounds of the
  plan are not checked, and the stop margin is stricter than the one in
  the plan.
* AXI is one write per cycle with AW and W taken at once. Beats, the three read
  engines, the output buffers and the read channel timing are left out. The
  record and the final record are one write each, and their layout is not
  modelled.
* Sizes: 4 bins, lines of 2 words, 3 primitives, 2 preemptions and 2
  outstanding writes in the pipeline model. Every collision above occurs at
  these sizes, and the run stays well inside the limit.
