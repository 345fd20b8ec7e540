-- SIZES
const
  BANKS     : 2;
  SLOTS     : 2;               -- bins per bank
  BINS      : BANKS * SLOTS;
  LINE      : 2;               -- words in a line
  QUEUE     : 2;               -- packer output queue depth
  PRIMS     : 3;               -- primitives offered in the pass
  PREEMPTS  : 2;
  WRITES    : 2;               -- AXI writes without a response
  WORDS     : 2 * PRIMS;       -- most words one bin can complete
  ROOM      : QUEUE + 2 * LINE;

  -- Keep at 0. Any other value puts back one earlier rule, which the
  -- checks below must catch.
  --   1 the snapshot takes the live offset alone
  --   2 the bank reports its unissued count a cycle before the snapshot write
  --   3 a sync is not held while the previous record is unread
  --   4 resume sets the bank position to live mod LINE
  --   5 the first write after a resume enables the whole line
  --   6 a request during a resume is taken at once
  FAULT     : 0;

type
  Bin       : 0..BINS-1;
  Bank      : 0..BANKS-1;
  Mask      : 0..15;           -- one bit a bin
  Word      : 0..WORDS;
  Depth     : 0..QUEUE;
  Position  : 0..2 * LINE - 1;
  Stage     : 1..4;
  Kind      : enum { K_NONE, K_PLAIN, K_SYNC, K_EOP };

  PassState : enum { PS_OPEN, PS_STOPPING, PS_GATHERING, PS_RECORD, PS_ACKNOWLEDGING,
                     PS_IDLE, PS_RESUMING, PS_FINISHING, PS_DONE };

  BinState : record
    made      : Word;          -- words completed by the packer
    queued    : Depth;         -- of those, words still in the output queue
    live      : Word;          -- live table, next word to write to memory
    position  : Position;      -- bank row for the next word
    mark      : Word;          -- word count at the sync mark
    report    : Word;
    snapshot  : Word;          -- snapshot table entry
  end;

var
  -- INPUT AND PIPELINE
  offered   : 0..PRIMS;        -- primitives the front end has sent
  input     : Kind;            -- E0, the only stage that can hold
  stage     : array [Stage] of Kind;
  eop_accepted : boolean;

  -- BANKS AND ARBITER
  bin       : array [Bin] of BinState;
  writes    : 0..WRITES;
  sync_busy : boolean;         -- a sync is issued and its record not read out
  snapshots : 0..BINS;
  readout   : 0..BINS-1;
  resumed   : array [Bin] of boolean;   -- no write since the resume

  -- CHECKPOINT
  state     : PassState;
  preempt_req : boolean;
  preempt_ack : boolean;
  preempts  : 0..PREEMPTS;
  gathered  : 0..BINS;
  restored  : 0..BINS;
  record_valid : boolean;
  record_live  : array [Bin] of Word;

  -- MEMORY
  memory    : array [Bin] of Word;      -- words of each stream in memory

-- FUNCTIONS
function bit(m : Mask; b : Bin) : boolean;
var v : Mask;
begin
  v := m;
  for i : Bin do
    if i < b then
      v := v / 2;
    end;
  end;
  return v % 2 = 1;
end;

function cost(k : Kind) : 0..2;
begin
  switch k
  case K_NONE:  return 0;
  case K_PLAIN: return 1;
  else          return 2;
  end;
end;

function in_flight() : 0..8;
var n : 0..8;
begin
  n := 0;
  for s : Stage do
    n := n + cost(stage[s]);
  end;
  return n;
end;

function pipe_empty() : boolean;
begin
  return forall s : Stage do stage[s] = K_NONE end;
end;

function banked(b : Bin) : Word;
begin
  return bin[b].made - bin[b].queued;
end;

function line_end(b : Bin) : Word;
begin
  return (bin[b].live / LINE + 1) * LINE;
end;

function full_line(b : Bin) : boolean;
begin
  return banked(b) >= line_end(b);
end;

function input_may_issue() : boolean;
begin
  if input = K_NONE then
    return false;
  end;
  if input = K_SYNC | input = K_EOP then
    return pipe_empty() & (!sync_busy | FAULT = 3)
         & forall b : Bin do bin[b].queued = 0 end;
  end;
  return forall b : Bin do
    bin[b].queued + in_flight() + cost(input) <= QUEUE
    & bin[b].made - bin[b].live + in_flight() + cost(input) <= ROOM
  end;
end;

function drained() : boolean;
begin
  return input = K_NONE & pipe_empty() & !sync_busy
       & forall b : Bin do bin[b].queued = 0 & bin[b].live = bin[b].made end;
end;

procedure clear_bins();
begin
  for b : Bin do
    bin[b].made := 0;
    bin[b].queued := 0;
    bin[b].live := 0;
    bin[b].position := 0;
    undefine bin[b].mark;
    undefine bin[b].report;
    undefine bin[b].snapshot;
    resumed[b] := false;
  end;
end;

-- AXI WRITE OF STREAM WORDS
-- Enables the words from live to last, which must all be in the bank.
procedure write_words(b : Bin; last : Word);
var first : Word;
begin
  first := bin[b].live;
  if FAULT = 5 & resumed[b] then
    first := (first / LINE) * LINE;
  end;
  assert first = memory[b] "write enables a word that is already in memory";
  assert last <= banked(b) "write of a word that is not in the bank";
  memory[b] := last;
  bin[b].live := last;
  resumed[b] := false;
  writes := writes + 1;
end;

-- RESET
startstate "reset"
begin
  offered := 0;
  input := K_NONE;
  for s : Stage do stage[s] := K_NONE; end;
  eop_accepted := false;
  clear_bins();
  writes := 0;
  sync_busy := false;
  snapshots := 0;
  readout := 0;
  state := PS_OPEN;
  preempt_req := false;
  preempt_ack := false;
  preempts := 0;
  gathered := 0;
  restored := 0;
  record_valid := false;
  for b : Bin do
    undefine record_live[b];
    memory[b] := 0;
  end;
end;

-- ONE CORE CYCLE
ruleset offer : Kind; pattern : Mask; request : boolean; response : boolean do
rule "core cycle"
  (offer != K_NONE -> offered < PRIMS & (offer = K_EOP) = (offered = PRIMS - 1))
  & (pattern != 0 -> stage[4] != K_NONE)
  & (response -> writes > 0)
  & (request != preempt_req -> (request -> preempts < PREEMPTS
                                          & (state = PS_OPEN | state = PS_RESUMING))
                              & (!request -> preempt_ack))
==>
var
  issue      : boolean;
  wrote      : boolean;
  words      : 0..2;
  stopping   : boolean;
  bank_taken : array [Bank] of boolean;
  new_snap   : array [Bin] of boolean;
begin
  -- WRITE RESPONSE
  if response then
    writes := writes - 1;
  end;

  -- ARBITER, ONE AXI WRITE PER CYCLE
  wrote := false;
  if writes < WRITES then
    for b : Bin do
      if !wrote & full_line(b) then
        write_words(b, line_end(b));
        wrote := true;
      end;
    end;
    stopping := (state = PS_STOPPING | state = PS_FINISHING)
              & input = K_NONE & pipe_empty();
    for b : Bin do
      if !wrote & stopping & bin[b].queued = 0 & banked(b) > bin[b].live then
        write_words(b, banked(b));
        wrote := true;
      end;
    end;

    -- Each snapshot entry leaves in a record line of its own, so the
    -- readout is paced by the write channel as at full size.
    if !wrote & snapshots = BINS then
      assert bin[readout].snapshot = bin[readout].mark "sync record offset differs from the sync point";
      undefine bin[readout].snapshot;
      undefine bin[readout].mark;
      writes := writes + 1;
      wrote := true;
      if readout = BINS - 1 then
        readout := 0;
        snapshots := 0;
        sync_busy := false;
      else
        readout := readout + 1;
      end;
    end;
  end;

  -- LATE SNAPSHOT WRITE
  if FAULT = 2 then
    for b : Bin do
      if !isundefined(bin[b].report) then
        assert isundefined(bin[b].snapshot) "snapshot overwritten before it was read out";
        bin[b].snapshot := bin[b].live + bin[b].report;
        undefine bin[b].report;
        snapshots := snapshots + 1;
      end;
    end;
  end;

  -- BANK WRITERS, ONE WORD PER BANK
  for k : Bank do bank_taken[k] := false; end;
  for b : Bin do
    new_snap[b] := false;
    if !bank_taken[b / SLOTS] & bin[b].queued > 0
       & banked(b) - bin[b].live < 2 * LINE then
      bank_taken[b / SLOTS] := true;
      assert bin[b].position = banked(b) % (2 * LINE) "bank row differs from the stream offset";
      bin[b].queued := bin[b].queued - 1;
      bin[b].position := (bin[b].position + 1) % (2 * LINE);
      if !isundefined(bin[b].mark) & banked(b) = bin[b].mark then
        new_snap[b] := true;
      end;
    end;
  end;

  -- SNAPSHOT STEP
  for b : Bin do
    if new_snap[b] then
      switch FAULT
      case 1:
        assert isundefined(bin[b].snapshot) "snapshot overwritten before it was read out";
        bin[b].snapshot := bin[b].live;
        snapshots := snapshots + 1;
      case 2:
        bin[b].report := banked(b) - bin[b].live;
      else
        assert isundefined(bin[b].snapshot) "snapshot overwritten before it was read out";
        bin[b].snapshot := bin[b].live + (banked(b) - bin[b].live);
        snapshots := snapshots + 1;
      end;
    end;
  end;

  -- E5, PACKERS
  if stage[4] != K_NONE then
    for b : Bin do
      if stage[4] = K_PLAIN then
        words := bit(pattern, b) ? 1 : 0;
      else
        words := bit(pattern, b) ? 2 : 1;
      end;
      assert bin[b].queued + words <= QUEUE "packer output queue overflow";
      bin[b].made := bin[b].made + words;
      bin[b].queued := bin[b].queued + words;
      if stage[4] = K_SYNC then
        assert isundefined(bin[b].mark) "sync mark of an unread sync point overwritten";
        bin[b].mark := bin[b].made;
      end;
    end;
    if stage[4] = K_EOP then
      state := PS_FINISHING;
    end;
  end;

  -- E1 TO E4
  issue := (state = PS_OPEN | state = PS_STOPPING) & input_may_issue();
  stage[4] := stage[3];
  stage[3] := stage[2];
  stage[2] := stage[1];
  stage[1] := issue ? input : K_NONE;
  if issue & input = K_SYNC then
    sync_busy := true;
  end;

  -- E0, INPUT STAGE
  if issue then
    input := K_NONE;
  end;
  if offer != K_NONE & state = PS_OPEN & !preempt_req & input = K_NONE & !eop_accepted then
    input := offer;
    offered := offered + 1;
    if offer = K_EOP then
      eop_accepted := true;
    end;
  end;

  -- CHECKPOINT AND RESUME
  switch state
  case PS_OPEN:
    if preempt_req & !eop_accepted then
      state := PS_STOPPING;
    end;

  case PS_STOPPING:
    if drained() & writes = 0 then
      gathered := 0;
      state := PS_GATHERING;
    end;

  case PS_GATHERING:
    if gathered < BINS then
      assert bin[gathered].live = memory[gathered] "record offset differs from memory";
      assert bin[gathered].made = memory[gathered] "complete word left out of memory";
      record_live[gathered] := bin[gathered].live;
      gathered := gathered + 1;
    elsif !wrote & writes < WRITES then
      writes := writes + 1;
      record_valid := true;
      gathered := 0;
      state := PS_RECORD;
    end;

  case PS_RECORD:
    if writes = 0 then
      preempt_ack := true;
      state := PS_ACKNOWLEDGING;
    end;

  case PS_ACKNOWLEDGING:
    if !preempt_req then
      preempt_ack := false;
      clear_bins();
      state := PS_IDLE;
    end;

  case PS_IDLE:
    if record_valid & !preempt_req then
      restored := 0;
      state := PS_RESUMING;
    end;

  case PS_RESUMING:
    if restored < BINS then
      bin[restored].live := record_live[restored];
      bin[restored].made := record_live[restored];
      bin[restored].queued := 0;
      if FAULT = 4 then
        bin[restored].position := record_live[restored] % LINE;
      else
        bin[restored].position := record_live[restored] % (2 * LINE);
      end;
      resumed[restored] := true;
      restored := restored + 1;
    else
      restored := 0;
      state := PS_OPEN;
    end;
    if FAULT = 6 & preempt_req then
      restored := 0;
      state := PS_STOPPING;
    end;

  case PS_FINISHING:
    if drained() & writes = 0 then
      for b : Bin do
        assert bin[b].live = bin[b].made & memory[b] = bin[b].made "final record is not the stream length";
      end;
      state := PS_DONE;
    end;

  case PS_DONE:
  end;

  -- FRONT END
  if request & !preempt_req then
    preempts := preempts + 1;
  end;
  preempt_req := request;
end;
end;

-- END STATE
rule "pass done"
  state = PS_DONE
==>
begin
end;

-- CHECKS
invariant "bank holds at most two lines of each bin"
  forall b : Bin do bin[b].made - bin[b].queued - bin[b].live <= 2 * LINE end;

invariant "preempt_ack only after every write response"
  preempt_ack -> writes = 0;

liveness "pass completes"
  state = PS_DONE;
