-- SIZES
const
  RESETS : 1;              -- reset assertions in a run, both domains together
  RATIO  : 2;              -- fewest core edges between two ring edges

  -- Keep at 0. Any other value puts back one earlier rule, which the
  -- checks below must catch.
  --   1 the foreign reset reaches the D inputs of each end without a synchronizer
  --   2 an end goes live as soon as its reset ends, without the other end's report
  FAULT : 0;

  -- inputs of each end
  IN_RESET       : 0;
  IN_LIVE        : 1;
  IN_REQUEST     : 2;
  IN_ACKNOWLEDGE : 3;
  IN_TOGGLE      : 4;      -- command_toggle at the core, answer_toggle at the ring
  IN_STATUS      : 5;      -- status_seen at the core, status_toggle at the ring
  INPUTS         : 6;

  -- flops that can miss a reset asserted just before an edge
  F_LIVE         : 0;
  F_REQUEST      : 1;
  F_ACKNOWLEDGE  : 2;
  F_TOGGLE       : 3;      -- command_toggle, answer_toggle
  F_DATA         : 4;      -- command registers, status registers
  F_STATUS       : 5;      -- status_seen, status_toggle
  F_ARRIVED      : 6;      -- last stage of the incoming toggle's synchronizer
  F_SEEN         : 7;      -- stored copy of the incoming toggle
  F_RETURNED     : 8;      -- last stage of the incoming status synchronizer
  FLOPS          : 9;
  CHOSEN_FLOPS   : (FAULT = 1 ? 9 : 6);

type
  Domain   : enum { RING, CORE };
  Input    : 0..INPUTS-1;
  Flop     : 0..FLOPS-1;
  Late     : 0..63;        -- one bit an input
  Missed   : 0..(1 << CHOSEN_FLOPS) - 1;   -- one bit a flop
  Stage    : 0..3;
  Number   : 0..1;         -- command number, modulo 2
  Split    : enum { SPLIT_NONE, SPLIT_ASSERTED, SPLIT_CHOSEN };
  Path     : enum { PATH_COMMANDS, PATH_STATUS };

  -- vsc_reset_sync and vsc_handshake_reset of one end
  Link : record
    rst_n             : boolean;     -- reset port
    reset_first       : boolean;
    reset_out         : boolean;     -- rst_n_out
    split             : Split;
    missed            : array [Flop] of boolean;
    moved             : Late;        -- inputs changed since the last edge
    foreign_first     : boolean;
    foreign_ready     : boolean;
    live_first        : boolean;
    live_seen         : boolean;
    request_first     : boolean;
    request_seen      : boolean;
    acknowledge_first : boolean;
    acknowledge_seen  : boolean;
    request           : boolean;
    live              : boolean;
    acknowledge       : boolean;
  end;

var
  path : Path;
  link : array [Domain] of Link;

  -- RING END
  command_toggle     : boolean;
  command_pending    : boolean;
  answer_sync        : array [Stage] of boolean;
  answer_seen        : boolean;
  status_sync        : array [Stage] of boolean;
  status_seen        : boolean;

  -- CORE END
  command_sync       : array [Stage] of boolean;
  command_seen       : boolean;
  command_waiting    : boolean;
  cmd_done           : boolean;      -- from pass control, reset by the core reset only
  answer_toggle      : boolean;
  status_return_sync : array [Stage] of boolean;
  status_toggle      : boolean;

  -- CHECKS
  command_number     : Number;       -- held in cmd_code and the settings
  command_taken      : boolean;      -- taken by the core
  command_dropped    : boolean;      -- reported in STATUS.command_dropped
  command_in_reset   : boolean;      -- written while core_rst_n was low
  done_number        : Number;       -- command behind cmd_done
  answer_number      : Number;       -- command behind the last answer toggle
  answer_taken       : boolean;
  snapshot_taken     : boolean;
  held_since_capture : boolean;
  resets             : 0..RESETS;
  started            : boolean;      -- both ends have come up after power-on
  core_edges         : 0..RATIO;     -- since the last ring edge, saturating

-- FUNCTIONS
function other(d : Domain) : Domain;
begin
  if d = RING then
    return CORE;
  end;
  return RING;
end;

function bit(value : 0..511; i : Flop) : boolean;
begin
  return ((value >> i) & 1) = 1;
end;

-- Value that drives input i of end d.
function source(d : Domain; i : Input) : boolean;
var o : Domain;
begin
  o := other(d);
  switch i
    case IN_RESET:       return link[o].reset_out;
    case IN_LIVE:        return link[o].live;
    case IN_REQUEST:     return link[o].request;
    case IN_ACKNOWLEDGE: return link[o].acknowledge;
  end;
  if d = CORE then
    if i = IN_TOGGLE then
      return command_toggle;
    end;
    return status_seen;
  end;
  if i = IN_TOGGLE then
    return answer_toggle;
  end;
  return status_toggle;
end;

-- A first stage whose input changed since the last edge resolves to either
-- value. Late picks the old one.
function sample(d : Domain; i : Input; late : Late) : boolean;
begin
  if bit(link[d].moved, i) & bit(late, i) then
    return !source(d, i);
  end;
  return source(d, i);
end;

function late_allowed(d : Domain; late : Late) : boolean;
begin
  return forall i : Input do bit(late, i) -> bit(link[d].moved, i) end;
end;

procedure moved(d : Domain; i : Input);
begin
  if !bit(link[d].moved, i) then
    link[d].moved := link[d].moved + (1 << i);
  end;
end;

function hard_reset(d : Domain) : boolean;
begin
  if FAULT = 1 then
    return !link[d].reset_out | !link[other(d)].reset_out;
  end;
  return !link[d].reset_out | !link[d].foreign_ready;
end;

function hold(d : Domain) : boolean;
begin
  return hard_reset(d) | !link[d].live | !link[d].live_seen;
end;

-- A hard reset asserted since the last edge is seen by every flop that does
-- not miss it, even if it has already ended.
function edge_hard(d : Domain) : boolean;
begin
  return hard_reset(d) | link[d].split = SPLIT_CHOSEN;
end;

function edge_hold(d : Domain) : boolean;
begin
  return edge_hard(d) | !link[d].live | !link[d].live_seen;
end;

-- Hold as it was before the hard reset rose, for flops that miss it.
function free_hold(d : Domain) : boolean;
begin
  return !link[d].live | !link[d].live_seen;
end;

-- A hard reset asserted just before an edge is seen at that edge by some flops
-- and one edge later by the others.
function pick(d : Domain; f : Flop; reset_seen : boolean; reset_missed : boolean) : boolean;
begin
  if link[d].split = SPLIT_CHOSEN then
    if link[d].missed[f] then
      return reset_missed;
    end;
  end;
  return reset_seen;
end;

-- The flops that miss a reset are chosen just before the edge that the
-- choice applies to, and that edge follows at once.
function settled() : boolean;
begin
  return forall d : Domain do link[d].split != SPLIT_CHOSEN end;
end;

function clock_ready(d : Domain) : boolean;
begin
  return d = CORE | core_edges = RATIO;
end;

function edge_allowed(d : Domain) : boolean;
begin
  if !clock_ready(d) then
    return false;
  elsif link[d].split = SPLIT_CHOSEN then
    return true;
  end;
  return settled() & link[d].split = SPLIT_NONE;
end;

function toggle_next(value : boolean; cleared : boolean; flip : boolean) : boolean;
begin
  if cleared then
    return false;
  elsif flip then
    return !value;
  end;
  return value;
end;

procedure start_split(d : Domain);
begin
  link[d].split := SPLIT_ASSERTED;
end;

procedure end_edge(d : Domain);
begin
  link[d].moved := 0;
  link[d].split := SPLIT_NONE;
  undefine link[d].missed;
end;

-- RESTART STATE MACHINE
procedure restart(d : Domain; hard : boolean; var request : boolean; var live : boolean;
                  var acknowledge : boolean);
begin
  request := link[d].request;
  live := link[d].live;
  acknowledge := false;
  if hard then
    request := false;
    live := false;
  elsif FAULT = 2 then
    live := true;
  elsif !link[d].live & !link[d].request & !link[d].acknowledge_seen then
    request := true;
  elsif link[d].request & link[d].acknowledge_seen then
    request := false;
    live := true;
  end;
  if !hard & FAULT != 2 then
    acknowledge := link[d].request_seen & !link[d].live_seen;
  end;
end;

-- Edge of one end's reset synchronizer, peer synchronizers and restart logic.
procedure link_edge(d : Domain; late : Late);
var
  rst : boolean;
  request, live, acknowledge : boolean;
  free_request, free_live, free_acknowledge : boolean;
  old : Link;
  o : Domain;
begin
  old := link[d];
  o := other(d);
  rst := !old.reset_out;

  restart(d, edge_hard(d), request, live, acknowledge);
  restart(d, false, free_request, free_live, free_acknowledge);
  link[d].request := pick(d, F_REQUEST, request, free_request);
  link[d].live := pick(d, F_LIVE, live, free_live);
  link[d].acknowledge := pick(d, F_ACKNOWLEDGE, acknowledge, free_acknowledge);

  -- PEER SYNCHRONIZERS
  if rst then
    link[d].foreign_first := false;
    link[d].foreign_ready := false;
    link[d].live_first := false;
    link[d].live_seen := false;
    link[d].request_first := false;
    link[d].request_seen := false;
    link[d].acknowledge_first := false;
    link[d].acknowledge_seen := false;
  else
    link[d].foreign_first := sample(d, IN_RESET, late);
    link[d].foreign_ready := old.foreign_first;
    link[d].live_first := sample(d, IN_LIVE, late);
    link[d].live_seen := old.live_first;
    link[d].request_first := sample(d, IN_REQUEST, late);
    link[d].request_seen := old.request_first;
    link[d].acknowledge_first := sample(d, IN_ACKNOWLEDGE, late);
    link[d].acknowledge_seen := old.acknowledge_first;
  end;

  -- RESET SYNCHRONIZER
  -- A release too close to the edge is the same as a later release.
  if old.rst_n then
    link[d].reset_first := true;
    link[d].reset_out := old.reset_first;
  end;

  -- OUTPUTS SEEN BY THE OTHER END
  if link[d].reset_out != old.reset_out then
    moved(o, IN_RESET);
  end;
  if link[d].live != old.live then
    moved(o, IN_LIVE);
  end;
  if link[d].request != old.request then
    moved(o, IN_REQUEST);
  end;
  if link[d].acknowledge != old.acknowledge then
    moved(o, IN_ACKNOWLEDGE);
  end;
end;

-- START
-- The two paths share only the restart logic, so each start state runs one
-- of them and leaves the other undefined.
procedure start(p : Path);
begin
  path := p;
  for d : Domain do
    link[d].rst_n := false;
    link[d].reset_first := false;
    link[d].reset_out := false;
    link[d].split := SPLIT_NONE;
    undefine link[d].missed;
    link[d].moved := 0;
    link[d].foreign_first := false;
    link[d].foreign_ready := false;
    link[d].live_first := false;
    link[d].live_seen := false;
    link[d].request_first := false;
    link[d].request_seen := false;
    link[d].acknowledge_first := false;
    link[d].acknowledge_seen := false;
    link[d].request := false;
    link[d].live := false;
    link[d].acknowledge := false;
  end;
  resets := 0;
  started := false;
  core_edges := RATIO;

  undefine command_toggle;
  undefine command_pending;
  undefine answer_sync;
  undefine answer_seen;
  undefine command_sync;
  undefine command_seen;
  undefine command_waiting;
  undefine cmd_done;
  undefine answer_toggle;
  undefine command_number;
  undefine command_taken;
  undefine command_dropped;
  undefine command_in_reset;
  undefine done_number;
  undefine answer_number;
  undefine answer_taken;
  undefine status_sync;
  undefine status_seen;
  undefine status_return_sync;
  undefine status_toggle;
  undefine snapshot_taken;
  undefine held_since_capture;
end;

-- The command and status registers have no reset, so nothing in them may be
-- taken before it is written.
startstate "commands, both domains in reset"
begin
  start(PATH_COMMANDS);
  command_toggle := false;
  command_pending := false;
  for s : Stage do
    answer_sync[s] := false;
    command_sync[s] := false;
  end;
  answer_seen := false;
  command_seen := false;
  command_waiting := false;
  cmd_done := false;
  answer_toggle := false;
  command_taken := true;
  command_dropped := false;
  command_in_reset := false;
  answer_taken := true;
end;

startstate "status, both domains in reset"
begin
  start(PATH_STATUS);
  for s : Stage do
    status_sync[s] := false;
    status_return_sync[s] := false;
  end;
  status_seen := false;
  status_toggle := false;
  snapshot_taken := true;
  held_since_capture := false;
end;

-- RESET PORTS
ruleset d : Domain do
  rule "reset asserted"
    settled() & started & link[d].rst_n & resets < RESETS
  ==>
  var
    was_hard, was_other_hard : boolean;
  begin
    was_hard := hard_reset(d);
    was_other_hard := hard_reset(other(d));
    resets := resets + 1;
    link[d].rst_n := false;
    link[d].reset_first := false;
    if link[d].reset_out then
      link[d].reset_out := false;
      moved(other(d), IN_RESET);
    end;
    if !was_hard & hard_reset(d) then
      start_split(d);
    end;
    if !was_other_hard & hard_reset(other(d)) then
      start_split(other(d));
    end;
  end;

  rule "reset released"
    settled() & !link[d].rst_n
  ==>
  begin
    link[d].rst_n := true;
  end;

  -- Only flops that the other end reads can miss the reset, because every
  -- other flop is masked by the hold in the next cycle and cleared at the next
  -- edge. With the foreign reset at the D inputs the reset can end before that
  -- edge, so the toggle detectors can miss it as well.
  ruleset missed : Missed do
    rule "flops that miss the reset"
      settled() & link[d].split = SPLIT_ASSERTED & clock_ready(d)
    ==>
    begin
      for f : Flop do
        link[d].missed[f] := f < CHOSEN_FLOPS & bit(missed, f);
      end;
      link[d].split := SPLIT_CHOSEN;
    end;
  end;
end;

-- RING CLOCK EDGE
procedure ring_command_edge(write : boolean; late : Late);
var
  rst, ring_hold, free : boolean;
  taken, free_taken, answered, lost, toggle : boolean;
begin
  rst := !link[RING].reset_out;
  ring_hold := edge_hold(RING);
  free := free_hold(RING);

  -- COMMAND WRITE
  taken := write & !command_pending & !ring_hold;
  free_taken := write & !command_pending & !free;
  if pick(RING, F_DATA, taken, free_taken) then
    if isundefined(command_number) then
      command_number := 0;
    else
      command_number := 1 - command_number;
    end;
    command_taken := false;
    command_dropped := false;
    command_in_reset := !link[CORE].rst_n;
  end;
  toggle := pick(RING, F_TOGGLE, toggle_next(command_toggle, ring_hold, taken),
                 toggle_next(command_toggle, free, free_taken));
  if toggle != command_toggle then
    moved(CORE, IN_TOGGLE);
  end;
  command_toggle := toggle;

  -- ANSWER
  answered := answer_sync[3] != answer_seen & !ring_hold;
  if answered then
    assert command_pending "answer with no command pending";
    assert !answer_taken "answer taken twice";
    assert answer_number = command_number "answer to another command";
    answer_taken := true;
    undefine answer_number;
  end;
  lost := command_pending & ring_hold;
  if lost & !rst then
    command_dropped := true;
  end;
  if rst then
    command_pending := false;
  elsif taken then
    command_pending := true;
  elsif answered | lost then
    command_pending := false;
  end;

  answer_seen := pick(RING, F_SEEN, !ring_hold & answer_sync[3], !free & answer_sync[3]);
  answer_sync[3] := pick(RING, F_ARRIVED, !ring_hold & answer_sync[2], !free & answer_sync[2]);
  answer_sync[2] := !ring_hold & answer_sync[1];
  answer_sync[1] := !ring_hold & answer_sync[0];
  answer_sync[0] := !ring_hold & sample(RING, IN_TOGGLE, late);
end;

procedure ring_status_edge(late : Late);
var
  ring_hold, free, taken, free_taken, seen : boolean;
begin
  ring_hold := edge_hold(RING);
  free := free_hold(RING);

  taken := status_sync[3] != status_seen & !ring_hold;
  free_taken := status_sync[3] != status_seen & !free;
  if pick(RING, F_STATUS, taken, free_taken) then
    assert !snapshot_taken "status snapshot taken twice or before one was captured";
    snapshot_taken := true;
  end;
  seen := pick(RING, F_STATUS, !ring_hold & status_sync[3], !free & status_sync[3]);
  if seen != status_seen then
    moved(CORE, IN_STATUS);
  end;
  status_seen := seen;
  status_sync[3] := pick(RING, F_RETURNED, !ring_hold & status_sync[2], !free & status_sync[2]);
  status_sync[2] := !ring_hold & status_sync[1];
  status_sync[1] := !ring_hold & status_sync[0];
  status_sync[0] := !ring_hold & sample(RING, IN_STATUS, late);
end;

function may_write() : boolean;
begin
  if path != PATH_COMMANDS then
    return false;
  end;
  return !command_pending;
end;

-- The core clock is more than six times the ring clock in every functional
-- mode, so the ring takes an edge only after RATIO core edges. The core can
-- take any number of edges between two ring edges.
ruleset write : boolean; late : Late do
  rule "ring clock edge"
    edge_allowed(RING) & (write -> may_write()) & late_allowed(RING, late)
  ==>
  begin
    if path = PATH_COMMANDS then
      ring_command_edge(write, late);
    else
      ring_status_edge(late);
    end;
    link_edge(RING, late);
    end_edge(RING);
    core_edges := 0;
  end;
end;

-- CORE CLOCK EDGE
procedure core_command_edge(late : Late);
var
  rst, core_hold, free : boolean;
  cmd_valid, free_cmd_valid, answer_now, free_answer_now, toggle : boolean;
begin
  rst := !link[CORE].reset_out;
  core_hold := edge_hold(CORE);
  free := free_hold(CORE);

  -- COMMAND
  cmd_valid := command_sync[3] != command_seen & !core_hold;
  if cmd_valid then
    assert !isundefined(command_number) "command taken before one was written";
    assert !command_taken "command taken twice";
    assert !command_dropped "command taken after it was reported dropped";
    assert !command_in_reset "command written during a core reset taken";
    assert !command_waiting "command taken before the last one was answered";
    command_taken := true;
  end;

  -- ANSWER
  answer_now := cmd_done & (command_waiting | cmd_valid);
  free_cmd_valid := command_sync[3] != command_seen & !free;
  free_answer_now := cmd_done & (command_waiting | free_cmd_valid);
  if pick(CORE, F_TOGGLE, !core_hold & answer_now, !free & free_answer_now) then
    answer_number := done_number;
    answer_taken := false;
  end;
  toggle := pick(CORE, F_TOGGLE, toggle_next(answer_toggle, core_hold, answer_now),
                 toggle_next(answer_toggle, free, free_answer_now));
  if toggle != answer_toggle then
    moved(RING, IN_TOGGLE);
  end;
  answer_toggle := toggle;

  if core_hold | answer_now then
    command_waiting := false;
  elsif cmd_valid then
    command_waiting := true;
  end;
  cmd_done := !rst & cmd_valid;
  if cmd_done then
    done_number := command_number;
  else
    undefine done_number;
  end;

  command_seen := pick(CORE, F_SEEN, !core_hold & command_sync[3], !free & command_sync[3]);
  command_sync[3] := pick(CORE, F_ARRIVED, !core_hold & command_sync[2], !free & command_sync[2]);
  command_sync[2] := !core_hold & command_sync[1];
  command_sync[1] := !core_hold & command_sync[0];
  command_sync[0] := !core_hold & sample(CORE, IN_TOGGLE, late);
end;

procedure core_status_edge(late : Late);
var
  core_hold, free, capture, free_capture, toggle : boolean;
begin
  core_hold := edge_hold(CORE);
  free := free_hold(CORE);

  capture := status_return_sync[3] = status_toggle & !core_hold;
  free_capture := status_return_sync[3] = status_toggle & !free;
  if pick(CORE, F_DATA, capture, free_capture) then
    assert snapshot_taken | held_since_capture "status snapshot overwritten before the ring took it";
    snapshot_taken := false;
    held_since_capture := false;
  end;
  if core_hold then
    held_since_capture := true;
  end;
  toggle := pick(CORE, F_STATUS, toggle_next(status_toggle, core_hold, capture),
                 toggle_next(status_toggle, free, free_capture));
  if toggle != status_toggle then
    moved(RING, IN_STATUS);
  end;
  status_toggle := toggle;
  status_return_sync[3] := pick(CORE, F_RETURNED, !core_hold & status_return_sync[2],
                                !free & status_return_sync[2]);
  status_return_sync[2] := !core_hold & status_return_sync[1];
  status_return_sync[1] := !core_hold & status_return_sync[0];
  status_return_sync[0] := !core_hold & sample(CORE, IN_STATUS, late);
end;

ruleset late : Late do
  rule "core clock edge"
    edge_allowed(CORE) & late_allowed(CORE, late)
  ==>
  begin
    if path = PATH_COMMANDS then
      core_command_edge(late);
    else
      core_status_edge(late);
    end;
    link_edge(CORE, late);
    end_edge(CORE);
    if !hold(RING) & !hold(CORE) then
      started := true;
    end;
    if core_edges < RATIO then
      core_edges := core_edges + 1;
    end;
  end;
end;

-- CHECKS
function idle() : boolean;
begin
  if path = PATH_COMMANDS then
    return !command_pending;
  end;
  return true;
end;

liveness "both ends come up and every command is answered"
  link[RING].rst_n & link[CORE].rst_n & !hold(RING) & !hold(CORE) & idle();
