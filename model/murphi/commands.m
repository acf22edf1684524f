const
  DEPTH: 4;
  COMMANDS: 3;
  RESETS: 2;
  BIST_STARTS: 1;

type
  PointerT: 0..2 * DEPTH - 1;
  AddressT: 0..DEPTH - 1;
  CommandIdT: 1..COMMANDS;
  HostCommandT: 1..COMMANDS + 1;
  DoneT: 0..COMMANDS;
  IndexT: 0..1;
  LengthT: 1..2;

  -- stale and doomed are checker marks, not hardware state
  -- a stale word was in the FIFO at the last clear, zeroing or ring reset,
  -- and the next one discards it
  -- a doomed word came before a reset, so it may be discarded
  WordT: record
    command: CommandIdT;
    index: IndexT;
    committed: boolean;
    stale: boolean;
    doomed: boolean;
  end;

  ControlT: enum { INIT, READY, BIST };
  EngineT: enum { IDLE, BODY, MAP_READ, SLOT, WRITES };
  MessageT: enum { NONE, MAP_DATA, SLOT_GRANT, WRITE_DONE };

var
  -- ring side
  write_pointer: PointerT;
  commit_pointer: PointerT;
  words_remaining: IndexT;
  commit_count: PointerT;
  ring_needs_clear: boolean;
  clear_request: boolean;
  bist_request: boolean;
  ring_in_reset: boolean;

  -- synchronizer outputs in the ring domain
  read_pointer_seen: PointerT;
  clear_ack_seen: boolean;
  core_needs_seen: boolean;
  bist_reply_seen: boolean;
  ring_selected: boolean;

  fifo: array [AddressT] of WordT;

  -- core side
  read_pointer: PointerT;
  started_count: PointerT;
  -- the clear state of the RTL: idle, call (core_needs_clear) or answer (clear_ack)
  core_needs_clear: boolean;
  clear_ack: boolean;
  control: ControlT;
  bist_busy: boolean;
  bist_reply: boolean;
  reply_due: boolean;
  bist_armed: boolean;
  engine: EngineT;
  command: CommandIdT;
  message: MessageT;
  map_busy: boolean;
  slot_wanted: boolean;
  writes_busy: boolean;
  core_in_reset: boolean;

  -- synchronizer outputs in the core domain
  commit_count_seen: PointerT;
  clear_request_seen: boolean;
  bist_request_seen: boolean;

  -- ring master
  host_command: HostCommandT;
  host_words: IndexT;
  host_clean: boolean;
  whole: array [CommandIdT] of boolean;
  resets: 0..RESETS;
  restarts: 0..1;
  bist_starts: 0..BIST_STARTS;

  last_done: DoneT;
  core_reset_pending: boolean;
  -- both resets are still held from power-on
  power_on: boolean;

function Length(c: CommandIdT): LengthT;
begin
  if c = 2 then
    return 1;
  end;
  return 2;
end;

function Next(p: PointerT): PointerT;
begin
  return (p + 1) % (2 * DEPTH);
end;

function Committed(p: PointerT): boolean;
begin
  return !isundefined(fifo[p % DEPTH].command) & fifo[p % DEPTH].committed;
end;

procedure Discard();
begin
  for a: AddressT do
    if !isundefined(fifo[a].command) then
      if fifo[a].stale then
        assert fifo[a].doomed | !fifo[a].committed "clear discarded a command with no reset";
        undefine fifo[a];
      else
        fifo[a].stale := true;
      end;
    end;
  end;
end;

function AnyCommitted(): boolean;
begin
  for a: AddressT do
    if Committed(a) then
      return true;
    end;
  end;
  return false;
end;

-- ring side conditions

function FifoClearing(): boolean;
begin
  return ring_needs_clear | clear_request | core_needs_seen | clear_ack_seen;
end;

function BistPending(): boolean;
begin
  return bist_request | bist_reply_seen;
end;

function PushRefused(): boolean;
begin
  return FifoClearing() | BistPending() | !ring_selected;
end;

-- free words in eight-bit arithmetic, as the ring side computes them
function Free(): PointerT;
var used: PointerT;
begin
  used := (commit_pointer + 2 * DEPTH - read_pointer_seen) % (2 * DEPTH);
  return (DEPTH + 2 * DEPTH - used) % (2 * DEPTH);
end;

-- core side conditions

function Reading(): boolean;
begin
  return engine = BODY;
end;

function ClearMasked(): boolean;
begin
  return core_needs_clear | clear_request_seen | clear_ack;
end;

function CommandReady(): boolean;
begin
  return !ClearMasked() & !Reading() & commit_count_seen != started_count;
end;

function FifoEmpty(): boolean;
begin
  return !ClearMasked() & !Reading() & commit_count_seen = started_count;
end;

-- ring side pushes

procedure DropOpen();
var p: PointerT;
begin
  p := commit_pointer;
  while p != write_pointer do
    undefine fifo[p % DEPTH];
    p := Next(p);
  end;
end;

procedure Write(p: PointerT; c: CommandIdT; i: IndexT);
begin
  assert control != BIST "push reached the FIFO during BIST";
  assert !Committed(p) "ring side overwrote a word that the core has not read";
  fifo[p % DEPTH].command := c;
  fifo[p % DEPTH].index := i;
  fifo[p % DEPTH].committed := false;
  fifo[p % DEPTH].stale := false;
  fifo[p % DEPTH].doomed := core_reset_pending;
end;

procedure Commit();
begin
  while commit_pointer != write_pointer do
    if !isundefined(fifo[commit_pointer % DEPTH].command) then
      fifo[commit_pointer % DEPTH].committed := true;
    end;
    commit_pointer := Next(commit_pointer);
  end;
  commit_count := Next(commit_count);
end;

procedure PushFirst(c: CommandIdT);
begin
  DropOpen();
  write_pointer := commit_pointer;
  words_remaining := 0;
  if !PushRefused() & Length(c) <= Free() then
    Write(commit_pointer, c, 0);
    write_pointer := Next(commit_pointer);
    words_remaining := Length(c) - 1;
    if Length(c) = 1 then
      Commit();
    end;
  end;
end;

procedure PushNext(c: CommandIdT);
begin
  if !PushRefused() & words_remaining != 0 then
    Write(write_pointer, c, 1);
    write_pointer := Next(write_pointer);
    words_remaining := 0;
    Commit();
  end;
end;

-- ring master

ruleset first: boolean do
  rule "push"
    !ring_in_reset & host_command <= COMMANDS & first = (host_words = 0)
  ==>
  begin
    if first then
      host_clean := true;
      PushFirst(host_command);
    else
      PushNext(host_command);
    end;

    if host_words + 1 = Length(host_command) then
      if host_clean then
        whole[host_command] := true;
      end;
      host_command := host_command + 1;
      host_words := 0;
    else
      host_words := host_words + 1;
    end;
  end;
end;

rule "master abandons the command"
  host_command <= COMMANDS & host_words != 0
==>
begin
  host_command := host_command + 1;
  host_words := 0;
end;

rule "master restarts the command"
  host_command <= COMMANDS & host_words != 0 & restarts = 0
==>
begin
  restarts := 1;
  host_words := 0;
end;

rule "BIST start"
  !ring_in_reset & bist_starts < BIST_STARTS
==>
begin
  bist_starts := bist_starts + 1;
  if !(words_remaining != 0 | read_pointer_seen != commit_pointer
       | BistPending() | FifoClearing()) then
    bist_request := true;
  end;
end;

-- resets
-- a reset is held over any number of cycles of its own domain

-- the power-on resets are held together until every synchronizer has copied
-- its source, and later resets have no such bound
function Settled(): boolean;
begin
  return commit_count_seen = commit_count & clear_request_seen = clear_request
    & bist_request_seen = bist_request & read_pointer_seen = read_pointer
    & clear_ack_seen = clear_ack & core_needs_seen = core_needs_clear
    & bist_reply_seen = bist_reply;
end;

rule "ring reset"
  !ring_in_reset & resets < RESETS
==>
begin
  resets := resets + 1;
  ring_in_reset := true;
  host_clean := false;
  if host_words != 0 then
    host_command := host_command + 1;
    host_words := 0;
  end;

  DropOpen();
  for a: AddressT do
    if !isundefined(fifo[a].command) then
      fifo[a].stale := true;
      fifo[a].doomed := true;
    end;
  end;
  write_pointer := 0;
  commit_pointer := 0;
  words_remaining := 0;
  ring_needs_clear := true;
  bist_request := false;
end;

rule "ring reset ends"
  ring_in_reset & (!power_on | Settled())
==>
begin
  power_on := false;
  ring_in_reset := false;
end;

rule "core reset"
  !core_in_reset & resets < RESETS
==>
begin
  resets := resets + 1;
  core_in_reset := true;
  host_clean := false;

  -- no word written before a core reset may be read after it
  undefine fifo;
  -- an answered clear stays answered, and the ring side takes no push
  -- until it ends
  if !clear_ack then
    core_needs_clear := true;
    core_reset_pending := true;
  end;
  read_pointer := 0;
  started_count := 0;
  control := INIT;
  bist_busy := false;
  bist_reply := bist_request_seen;
  reply_due := false;
  bist_armed := false;

  engine := IDLE;
  undefine command;
  message := NONE;
  map_busy := false;
  slot_wanted := false;
  writes_busy := false;
end;

-- a start seen during the reset is answered with no test and no refusal
rule "core in reset follows the BIST request"
  core_in_reset & bist_reply != bist_request_seen
==>
begin
  bist_reply := bist_request_seen;
end;

rule "core reset ends"
  core_in_reset & (!power_on | Settled())
==>
begin
  power_on := false;
  core_in_reset := false;
end;

-- synchronizers, each of any delay and independent of the others
-- the write clock switch is taken as one crossing

rule "commit count crosses"
  commit_count_seen != commit_count
==>
begin
  commit_count_seen := commit_count;
end;

rule "clear request crosses"
  clear_request_seen != clear_request
==>
begin
  clear_request_seen := clear_request;
end;

rule "BIST request crosses"
  bist_request_seen != bist_request
==>
begin
  bist_request_seen := bist_request;
end;

rule "read pointer crosses"
  read_pointer_seen != read_pointer
==>
begin
  read_pointer_seen := read_pointer;
end;

rule "clear acknowledge crosses"
  clear_ack_seen != clear_ack
==>
begin
  clear_ack_seen := clear_ack;
end;

rule "core clear call crosses"
  core_needs_seen != core_needs_clear
==>
begin
  core_needs_seen := core_needs_clear;
end;

rule "BIST reply crosses"
  bist_reply_seen != bist_reply
==>
begin
  bist_reply_seen := bist_reply;
end;

rule "write clock switch crosses"
  ring_selected = (control = BIST)
==>
begin
  ring_selected := control != BIST;
end;

-- ring side clear handshake

rule "ring raises the clear request"
  !ring_in_reset & !clear_request & (ring_needs_clear | core_needs_seen) & !clear_ack_seen
==>
begin
  ring_needs_clear := false;
  clear_request := true;
end;

-- the RTL zeroes in every cycle that meets the condition, with or without
-- a request, and drops the request at the same edge
rule "ring zeroes its pointers"
  clear_ack_seen & read_pointer_seen = 0
==>
begin
  DropOpen();
  Discard();
  write_pointer := 0;
  commit_pointer := 0;
  words_remaining := 0;
  commit_count := 0;
  clear_request := false;
end;

rule "ring takes the BIST reply"
  !ring_in_reset & bist_request & bist_reply_seen
==>
begin
  bist_request := false;
end;

-- core side clear handshake

rule "core clears"
  !core_in_reset & control != BIST & !clear_ack & clear_request_seen & !Reading()
==>
begin
  Discard();
  bist_armed := false;
  core_reset_pending := false;
  read_pointer := 0;
  started_count := 0;
  core_needs_clear := false;
  clear_ack := true;
end;

rule "core drops the acknowledge"
  !core_in_reset & clear_ack & !clear_request_seen & commit_count_seen = 0
==>
begin
  clear_ack := false;
end;

-- core control and BIST

rule "initialization ends"
  !core_in_reset & control = INIT
==>
begin
  control := READY;
  if bist_busy then
    bist_busy := false;
    reply_due := true;
  end;
end;

rule "core answers the BIST"
  !core_in_reset & reply_due & !bist_reply & FifoEmpty()
==>
begin
  reply_due := false;
  bist_reply := true;
end;

rule "core arms the BIST start"
  !core_in_reset & !bist_armed & !bist_request_seen
==>
begin
  bist_armed := true;
end;

rule "core decides the BIST start"
  !core_in_reset & control = READY & bist_request_seen & !bist_reply & !reply_due
==>
begin
  if bist_armed & FifoEmpty() & engine = IDLE then
    assert !AnyCommitted() "BIST accepted with a committed command in the FIFO";
    control := BIST;
    bist_busy := true;
    core_needs_clear := true;
  else
    bist_reply := true;
  end;
end;

rule "march"
  !core_in_reset & control = BIST & !ring_selected
==>
begin
  assert !AnyCommitted() "march overwrote a committed command";
  undefine fifo;
  control := INIT;
end;

rule "core drops the BIST reply"
  !core_in_reset & bist_reply & !bist_request_seen
==>
begin
  bist_reply := false;
end;

-- engine reads

rule "engine reads a header"
  !core_in_reset & control = READY & engine = IDLE & CommandReady()
==>
begin
  assert Committed(read_pointer) "core read a word that is not a committed command word";
  assert fifo[read_pointer % DEPTH].index = 0 "core read a following word as a header";
  command := fifo[read_pointer % DEPTH].command;
  undefine fifo[read_pointer % DEPTH];
  read_pointer := Next(read_pointer);
  started_count := Next(started_count);
  if Length(command) = 1 then
    engine := MAP_READ;
    map_busy := true;
  else
    engine := BODY;
  end;
end;

rule "engine reads the following word"
  !core_in_reset & engine = BODY
==>
begin
  assert Committed(read_pointer) "core read a word that is not a committed command word";
  assert fifo[read_pointer % DEPTH].command = command & fifo[read_pointer % DEPTH].index = 1
    "command words mixed";
  undefine fifo[read_pointer % DEPTH];
  read_pointer := Next(read_pointer);
  engine := MAP_READ;
  map_busy := true;
end;

-- engine units

rule "map answers"
  !core_in_reset & map_busy
==>
begin
  assert message = NONE "map data over a pending message";
  map_busy := false;
  message := MAP_DATA;
end;

rule "idle slot"
  !core_in_reset & slot_wanted
==>
begin
  assert message = NONE "slot over a pending message";
  slot_wanted := false;
  message := SLOT_GRANT;
end;

rule "last write lands"
  !core_in_reset & writes_busy
==>
begin
  assert message = NONE "write done over a pending message";
  writes_busy := false;
  message := WRITE_DONE;
end;

rule "engine takes a message"
  !core_in_reset & message != NONE
==>
begin
  switch engine
  case MAP_READ:
    assert message = MAP_DATA "engine expected map data";
    engine := SLOT;
    slot_wanted := true;
  case SLOT:
    assert message = SLOT_GRANT "engine expected a slot";
    engine := WRITES;
    writes_busy := true;
  case WRITES:
    assert message = WRITE_DONE "engine expected its last write";
    assert command > last_done "command executed out of FIFO order";
    assert whole[command] "engine executed a command that was not pushed whole";
    last_done := command;
    undefine command;
    engine := IDLE;
  else
    error "message to an engine that expects none";
  end;
  message := NONE;
end;

-- power-on: both domains in reset, and every register without a reset and
-- every synchronizer of one holds any value
ruleset gray: PointerT; gray_seen: PointerT; handshake: 0..2;
        request: boolean; request_seen: boolean; ack_seen: boolean; needs_seen: boolean do
startstate "power-on"
begin
  write_pointer := 0;
  commit_pointer := 0;
  words_remaining := 0;
  commit_count := gray;
  ring_needs_clear := true;
  clear_request := request;
  bist_request := false;
  ring_in_reset := true;
  read_pointer_seen := 0;
  clear_ack_seen := ack_seen;
  core_needs_seen := needs_seen;
  bist_reply_seen := false;
  ring_selected := true;
  undefine fifo;

  read_pointer := 0;
  started_count := 0;
  core_needs_clear := handshake != 2;
  clear_ack := handshake = 2;
  control := INIT;
  bist_busy := false;
  bist_reply := false;
  reply_due := false;
  bist_armed := false;
  engine := IDLE;
  undefine command;
  message := NONE;
  map_busy := false;
  slot_wanted := false;
  writes_busy := false;
  core_in_reset := true;
  commit_count_seen := gray_seen;
  clear_request_seen := request_seen;
  bist_request_seen := false;

  host_command := 1;
  host_words := 0;
  host_clean := false;
  for c: CommandIdT do
    whole[c] := false;
  end;
  resets := 0;
  restarts := 0;
  bist_starts := 0;
  last_done := 0;
  core_reset_pending := true;
  power_on := true;
end;
end;

-- keeps the finished run from counting as a deadlock
rule "quiet"
  true
==>
begin
end;

liveness "FIFO drains"
  !ring_needs_clear & !clear_request & !core_needs_clear & !clear_ack
  & control = READY & engine = IDLE
  & commit_count_seen = started_count & commit_count = started_count;

liveness "pushes are accepted"
  !PushRefused();
