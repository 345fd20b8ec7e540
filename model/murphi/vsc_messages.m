-- SIZES
const
  PRIMS     : 4;    -- primitives in the pass, the last one is end of pass
  PREEMPTS  : 2;    -- preemption requests the front end may raise
  WRITES    : 3;    -- AXI writes without a response

  -- Keep at 0. Any other value puts back one earlier rule, which the
  -- checks below must catch.
  --   1 skid buffer contents are dropped when a checkpoint starts
  --   2 a checkpoint is written even after end of pass was accepted
  --   3 preempt_ack rises when the record write is issued
  --   4 a request during a resume starts the checkpoint at once
  FAULT     : 0;

type
  Index     : 0..PRIMS-1;
  Count     : 0..PRIMS;
  SkidCount : 0..2;
  PipeCount : 0..2;
  Slot      : 0..1;
  WriteCount: 0..WRITES;

  Entry : record
    index : Index;
    sync  : boolean;
  end;

  Owner : enum { OWN_TESTER, OWN_SKID, OWN_PIPE, OWN_STREAM, OWN_RECORD, OWN_DONE, OWN_LOST };

  PassState : enum { PS_IDLE, PS_OPEN, PS_DRAINING, PS_GATHERING, PS_WRITING_RECORD,
                     PS_ACKNOWLEDGING, PS_RESUMING, PS_FINISHING };

  Command : enum { CMD_NONE, CMD_START, CMD_RESUME };

  Software : enum { SW_BOOT, SW_RUNNING, SW_SWITCHED, SW_DONE };

var
  -- FRONT END AND SOFTWARE
  tester_next    : Count;           -- index of the next primitive to send
  tester_valid   : boolean;         -- prim_valid
  tester_sync    : boolean;         -- sync flag of the offered primitive
  preempt_req    : boolean;
  preempts       : 0..PREEMPTS;
  software       : Software;
  command        : Command;         -- ring command on its way to the core
  last_command   : Command;

  -- UNIT
  state          : PassState;
  prim_ready     : boolean;
  preempt_ack    : boolean;
  expected       : Count;           -- index check of the input stage
  eop_accepted   : boolean;
  skid           : array [Slot] of Entry;
  skid_count     : SkidCount;
  pipe           : array [Slot] of Entry;
  pipe_count     : PipeCount;
  bank_stop      : boolean;         -- a bank is over its stop margin
  encoded        : Count;           -- primitives in the encoder states
  bank_words     : boolean;         -- complete words not yet written
  sync_open      : boolean;         -- sync record not yet read out
  final_open     : boolean;
  eop_encoded    : boolean;

  -- STATUS
  checkpoint_written : boolean;
  nothing_to_resume  : boolean;
  pass_done          : boolean;
  refused            : boolean;
  index_error        : boolean;

  -- MEMORY
  writes         : WriteCount;      -- issued, response not yet returned
  read_pending   : boolean;         -- AR issued, R data not yet returned
  read_data      : boolean;         -- R data on its way to the unit
  record_valid   : boolean;         -- magic of the checkpoint record
  record_next    : Count;
  record_encoded : Count;

  -- OWNERSHIP
  owner          : array [Index] of Owner;

-- FUNCTIONS
function ready_value() : boolean;
begin
  return state = PS_OPEN & !eop_accepted & skid_count < 2;
end;

function is_eop(i : Index) : boolean;
begin
  return i = PRIMS - 1;
end;

function pipe_holds_marker() : boolean;
begin
  return exists s : Slot do s < pipe_count & (pipe[s].sync | is_eop(pipe[s].index)) end;
end;

procedure clear_pass();
begin
  undefine skid;
  undefine pipe;
  skid_count := 0;
  pipe_count := 0;
  undefine encoded;
  undefine expected;
  eop_accepted := false;
  eop_encoded := false;
  bank_words := false;
  bank_stop := false;
  sync_open := false;
  final_open := false;
end;

procedure open_pass(next : Count; done : Count);
begin
  expected := next;
  encoded := done;
  eop_accepted := false;
  eop_encoded := false;
  bank_words := false;
  sync_open := false;
  final_open := false;
  state := PS_OPEN;
end;

procedure acknowledge(wrote : boolean);
begin
  assert writes = 0 "preempt_ack with write responses outstanding";
  checkpoint_written := wrote;
  nothing_to_resume := !wrote;
  preempt_ack := true;
  state := PS_ACKNOWLEDGING;
end;

-- RESET
startstate "reset"
begin
  tester_next := 0;
  tester_valid := false;
  undefine tester_sync;
  preempt_req := false;
  preempts := 0;
  software := SW_BOOT;
  command := CMD_NONE;
  last_command := CMD_NONE;

  state := PS_IDLE;
  prim_ready := false;
  preempt_ack := false;
  clear_pass();

  checkpoint_written := false;
  nothing_to_resume := false;
  pass_done := false;
  refused := false;
  index_error := false;

  writes := 0;
  read_pending := false;
  read_data := false;
  record_valid := false;
  undefine record_next;
  undefine record_encoded;

  for i : Index do owner[i] := OWN_TESTER; end;
end;

-- FRONT END
ruleset flag : boolean do
  rule "tester offers a primitive"
    software = SW_RUNNING & !preempt_req & !tester_valid & tester_next < PRIMS
    & (is_eop(tester_next) -> !flag)
  ==>
  begin
    tester_valid := true;
    tester_sync := flag;
  end;
end;

rule "primitive transfer"
  tester_valid & prim_ready
==>
begin
  if skid_count = 2 then
    error "primitive taken with the skid buffer full";
  end;
  if tester_next != expected then
    index_error := true;
    owner[tester_next] := OWN_LOST;
  else
    skid[skid_count].index := tester_next;
    skid[skid_count].sync := tester_sync;
    skid_count := skid_count + 1;
    owner[tester_next] := OWN_SKID;
    expected := expected + 1;
    if is_eop(tester_next) then
      eop_accepted := true;
    end;
  end;
  tester_next := tester_next + 1;
  tester_valid := false;
  undefine tester_sync;

  -- The ready register is loaded from the count after this edge.
  if skid_count = 2 | eop_accepted then
    prim_ready := false;
  end;
end;

rule "front end raises preempt_req"
  software = SW_RUNNING & !preempt_req & !preempt_ack & preempts < PREEMPTS
==>
begin
  preempt_req := true;
  preempts := preempts + 1;
end;

-- The context is switched out once the block acknowledges, so an offer that
-- was not taken is withdrawn and sent again after the resume.
rule "front end sees preempt_ack"
  preempt_req & preempt_ack
==>
begin
  preempt_req := false;
  tester_valid := false;
  undefine tester_sync;
  software := SW_SWITCHED;
end;

-- SOFTWARE
rule "software sends START"
  software = SW_BOOT
==>
begin
  command := CMD_START;
  last_command := CMD_START;
  software := SW_RUNNING;
end;

rule "software reads status after a preemption"
  software = SW_SWITCHED & command = CMD_NONE & !preempt_req & !preempt_ack
==>
begin
  if refused then
    refused := false;
    command := last_command;
    software := SW_RUNNING;
  elsif checkpoint_written then
    command := CMD_RESUME;
    last_command := CMD_RESUME;
    software := SW_RUNNING;
  else
    software := SW_DONE;
  end;
end;

rule "software reads pass_done"
  software = SW_RUNNING & pass_done & command = CMD_NONE & !preempt_req & !preempt_ack
==>
begin
  software := SW_DONE;
end;

-- RING COMMANDS
rule "core takes a command"
  command != CMD_NONE
==>
begin
  if state = PS_IDLE & !preempt_req & !preempt_ack then
    if command = CMD_START then
      open_pass(0, 0);
    else
      state := PS_RESUMING;
      read_pending := true;
    end;
  else
    refused := true;
  end;
  command := CMD_NONE;
end;

-- INPUT STAGE
rule "prim_ready update"
  prim_ready != ready_value()
==>
begin
  prim_ready := ready_value();
end;

rule "input issues a primitive"
  (state = PS_OPEN | state = PS_DRAINING | state = PS_FINISHING)
  & skid_count > 0 & !bank_stop & pipe_count < 2
  & !((skid[0].sync | is_eop(skid[0].index)) & sync_open)
==>
begin
  pipe[pipe_count] := skid[0];
  pipe_count := pipe_count + 1;
  owner[skid[0].index] := OWN_PIPE;
  if skid[0].sync then
    sync_open := true;
  end;
  if is_eop(skid[0].index) then
    final_open := true;
  end;

  skid[0] := skid[1];
  undefine skid[1];
  skid_count := skid_count - 1;
end;

rule "bank stop margin changes"
  state = PS_OPEN | state = PS_DRAINING | state = PS_FINISHING
==>
begin
  bank_stop := !bank_stop;
end;

-- PIPELINE AND ENCODERS
rule "primitive reaches the encoders"
  pipe_count > 0
==>
begin
  assert owner[pipe[0].index] = OWN_PIPE "primitive encoded twice";
  assert pipe[0].index = encoded "primitives encoded out of order";
  owner[pipe[0].index] := OWN_STREAM;
  encoded := encoded + 1;
  bank_words := true;
  if is_eop(pipe[0].index) then
    eop_encoded := true;
    if state = PS_OPEN | FAULT != 2 then
      state := PS_FINISHING;
    end;
  end;

  pipe[0] := pipe[1];
  undefine pipe[1];
  pipe_count := pipe_count - 1;
end;

-- ARBITER
rule "line write"
  bank_words & writes < WRITES
  & (state = PS_OPEN | state = PS_DRAINING | state = PS_FINISHING)
==>
begin
  writes := writes + 1;
  bank_words := false;
end;

rule "sync record write"
  sync_open & !pipe_holds_marker() & writes < WRITES
==>
begin
  writes := writes + 1;
  sync_open := false;
end;

rule "final record write"
  final_open & eop_encoded & !bank_words & !sync_open & writes < WRITES
==>
begin
  writes := writes + 1;
  final_open := false;
end;

rule "write response"
  writes > 0
==>
begin
  writes := writes - 1;
end;

-- PREEMPTION
rule "preemption request taken"
  preempt_req & !preempt_ack
  & (state = PS_IDLE & command = CMD_NONE & writes = 0
     | state = PS_OPEN & (!eop_accepted | FAULT = 2)
     | state = PS_RESUMING & FAULT = 4)
==>
begin
  switch state
  case PS_IDLE:
    acknowledge(false);
  case PS_OPEN, PS_RESUMING:
    if FAULT = 1 then
      for s : Slot do
        if s < skid_count then
          owner[skid[s].index] := OWN_LOST;
          expected := expected - 1;
        end;
      end;
      undefine skid;
      skid_count := 0;
    end;
    if state = PS_RESUMING then
      encoded := 0;
      expected := 0;
    end;
    state := PS_DRAINING;
  else
    error "preemption request in an unexpected state";
  end;
end;

rule "drain complete"
  state = PS_DRAINING & skid_count = 0 & pipe_count = 0 & !sync_open
  & !bank_words & writes = 0 & !prim_ready & (!final_open | FAULT = 2 & eop_encoded)
==>
begin
  final_open := false;
  state := PS_GATHERING;
end;

rule "checkpoint record write"
  state = PS_GATHERING & writes < WRITES
==>
begin
  assert expected = tester_next
    "record next index differs from the index after the last accepted primitive";
  assert encoded = expected "record does not hold every accepted primitive";
  writes := writes + 1;
  record_valid := true;
  record_next := expected;
  record_encoded := encoded;
  for i : Index do
    if owner[i] = OWN_STREAM then
      owner[i] := OWN_RECORD;
    end;
  end;
  state := PS_WRITING_RECORD;
  if FAULT = 3 then
    preempt_ack := true;
    checkpoint_written := true;
    nothing_to_resume := false;
  end;
end;

rule "record written"
  state = PS_WRITING_RECORD & writes = 0
==>
begin
  acknowledge(true);
end;

rule "preempt_ack falls"
  state = PS_ACKNOWLEDGING & !preempt_req
==>
begin
  preempt_ack := false;
  state := PS_IDLE;
  clear_pass();
end;

-- END OF PASS
rule "pass closes"
  state = PS_FINISHING & skid_count = 0 & pipe_count = 0 & !sync_open
  & !final_open & !bank_words & writes = 0 & !prim_ready
==>
begin
  assert encoded = PRIMS "pass closed with primitives missing";
  for i : Index do
    assert owner[i] = OWN_STREAM "primitive not in the stream at end of pass";
    owner[i] := OWN_DONE;
  end;
  pass_done := true;
  state := PS_IDLE;
  clear_pass();
end;

-- RESUME
rule "read data returns"
  read_pending
==>
begin
  read_pending := false;
  read_data := true;
end;

rule "read data taken"
  read_data
==>
begin
  read_data := false;
  if state != PS_RESUMING then
    error "read data outside a resume";
  end;
  if !record_valid then
    state := PS_IDLE;
  else
    for i : Index do
      if i < record_encoded then
        assert owner[i] = OWN_RECORD "resume restores a primitive that the record does not own";
        owner[i] := OWN_STREAM;
      else
        assert owner[i] = OWN_TESTER | owner[i] = OWN_LOST
          "resume drops a primitive that was accepted";
      end;
    end;
    open_pass(record_next, record_encoded);
  end;
end;

-- END STATE
rule "context complete"
  software = SW_DONE
==>
begin
end;

-- CHECKS
invariant "no primitive lost"
  forall i : Index do owner[i] != OWN_LOST end;

invariant "no index error"
  !index_error;

invariant "preempt_ack only after every write response"
  preempt_ack -> writes = 0;

invariant "unsent primitives stay with the tester"
  forall i : Index do (i >= tester_next) = (owner[i] = OWN_TESTER) end;

invariant "context ends only with the pass done"
  software = SW_DONE -> pass_done & tester_next = PRIMS;

liveness "every context completes"
  software = SW_DONE;
