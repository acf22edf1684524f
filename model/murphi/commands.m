const
  DEPTH: 4;
  COMMANDS: 3;
  RESETS: 2;
  BIST_STARTS: 1;
  POWER_ON_VALUES: 3;

type
  PointerT: 0..2 * DEPTH - 1;
  AddressT: 0..DEPTH - 1;
  CommandIdT: 1..COMMANDS;
  HostCommandT: 1..COMMANDS + 1;
  DoneT: 0..COMMANDS;
  IndexT: 0..1;
  LengthT: 1..2;
  PowerOnT: 0..POWER_ON_VALUES - 1;

  -- doomed is a checker mark, not hardware state: the word was written after
  -- a core reset and before the clear that follows it
  WordT: record
    command: CommandIdT;
    index: IndexT;
    committed: boolean;
    doomed: boolean;
  end;

  ControlT: enum { INIT, READY, BIST };
  ClearT: enum { WAIT_LOW, WAIT_HIGH, HOLD, DONE };
  EngineT: enum { IDLE, BODY, MAP_READ, SLOT, WRITES };
  MessageT: enum { NONE, MAP_DATA, SLOT_GRANT, WRITE_DONE };

var
  -- ring side
  write_pointer: PointerT;
  commit_pointer: PointerT;
  words_remaining: IndexT;
  commit_count: PointerT;
  bist_request: boolean;
  ring_in_reset: boolean;

  -- synchronizer outputs in the ring domain
  -- ring_fifo_reset stands for the synchronized request together with the
  -- flop behind it that the core reads, which rises at the zeroing edge
  ring_fifo_reset: boolean;
  core_busy_seen: boolean;
  read_pointer_seen: PointerT;
  bist_reply_seen: boolean;
  ring_selected: boolean;

  fifo: array [AddressT] of WordT;

  -- core side
  clear_state: ClearT;
  read_pointer: PointerT;
  started_count: PointerT;
  control: ControlT;
  bist_busy: boolean;
  bist_reply: boolean;
  engine: EngineT;
  command: CommandIdT;
  message: MessageT;
  map_busy: boolean;
  slot_wanted: boolean;
  writes_busy: boolean;
  core_in_reset: boolean;

  -- synchronizer outputs in the core domain
  commit_count_seen: PointerT;
  fifo_reset_seen: boolean;
  bist_request_seen: boolean;

  -- ring master
  host_command: HostCommandT;
  host_words: IndexT;
  host_clean: boolean;
  whole: array [CommandIdT] of boolean;
  resets: 0..RESETS;
  restarts: 0..1;
  bist_starts: 0..BIST_STARTS;

  -- checker
  last_done: DoneT;
  core_reset_pending: boolean;
  bist_run: boolean;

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

function AnyCommitted(): boolean;
begin
  for a: AddressT do
    if Committed(a) then
      return true;
    end;
  end;
  return false;
end;

-- core side outputs

function ClearRequest(): boolean;
begin
  return clear_state = WAIT_HIGH;
end;

function CoreBusy(): boolean;
begin
  return clear_state != DONE;
end;

-- ring side conditions

function FifoClearing(): boolean;
begin
  return ring_fifo_reset | core_busy_seen | ring_in_reset;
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

function CommandReady(): boolean;
begin
  return clear_state = DONE & !Reading() & commit_count_seen != started_count;
end;

function FifoEmpty(): boolean;
begin
  return clear_state = DONE & !Reading() & commit_count_seen = started_count;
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
  write_pointer := commit_pointer;
  words_remaining := 0;
end;

procedure Write(p: PointerT; c: CommandIdT; i: IndexT);
begin
  assert control != BIST & !bist_run "push reached the FIFO during BIST or its clear";
  assert !Committed(p) | fifo[p % DEPTH].doomed "ring side overwrote a word that the core has not read";
  fifo[p % DEPTH].command := c;
  fifo[p % DEPTH].index := i;
  fifo[p % DEPTH].committed := false;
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

-- the zeroing of the ring side, which also withdraws a BIST start
procedure Zero();
begin
  for a: AddressT do
    if !isundefined(fifo[a].command) then
      assert !fifo[a].committed | fifo[a].doomed "clear discarded a command with no core reset";
      undefine fifo[a];
    end;
  end;
  write_pointer := 0;
  commit_pointer := 0;
  words_remaining := 0;
  commit_count := 0;
  read_pointer_seen := 0;
  bist_request := false;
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

-- resets, each held over any number of cycles of its own domain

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
end;

rule "ring reset ends"
  ring_in_reset
==>
begin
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
  core_reset_pending := true;
  bist_run := false;
  clear_state := WAIT_LOW;
  read_pointer := 0;
  started_count := 0;
  control := INIT;
  bist_busy := false;
  bist_reply := false;

  engine := IDLE;
  undefine command;
  message := NONE;
  map_busy := false;
  slot_wanted := false;
  writes_busy := false;
end;

rule "core reset ends"
  core_in_reset
==>
begin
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

rule "ring FIFO reset crosses"
  fifo_reset_seen != ring_fifo_reset
==>
begin
  fifo_reset_seen := ring_fifo_reset;
end;

rule "BIST request crosses"
  bist_request_seen != bist_request
==>
begin
  bist_request_seen := bist_request;
end;

-- the read pointer's synchronizer is held at zero while the ring side is
-- in its FIFO reset
rule "read pointer crosses"
  !ring_fifo_reset & read_pointer_seen != read_pointer
==>
begin
  read_pointer_seen := read_pointer;
end;

rule "clear request crosses"
  ring_fifo_reset != ClearRequest()
==>
begin
  ring_fifo_reset := ClearRequest();
  if ring_fifo_reset then
    Zero();
  end;
end;

rule "core busy crosses"
  core_busy_seen != CoreBusy()
==>
begin
  core_busy_seen := CoreBusy();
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

-- ring side BIST handshake

rule "ring takes the BIST refusal"
  !ring_in_reset & bist_request & bist_reply_seen
==>
begin
  bist_request := false;
end;

-- core side clear

rule "core sees the ring FIFO reset low"
  !core_in_reset & clear_state = WAIT_LOW & !fifo_reset_seen
==>
begin
  clear_state := WAIT_HIGH;
end;

rule "core sees the ring side cleared"
  !core_in_reset & clear_state = WAIT_HIGH & fifo_reset_seen & commit_count_seen = 0
  & !bist_request_seen
==>
begin
  clear_state := DONE;
  core_reset_pending := false;
  bist_run := false;
end;

-- core control and BIST

rule "initialization ends"
  !core_in_reset & control = INIT
==>
begin
  control := READY;
  bist_busy := false;
end;

rule "core decides the BIST start"
  !core_in_reset & control = READY & clear_state = DONE & bist_request_seen & !bist_reply
==>
begin
  if FifoEmpty() & engine = IDLE then
    assert !AnyCommitted() "BIST accepted with a committed command in the FIFO";
    control := BIST;
    bist_busy := true;
    bist_run := true;
    clear_state := HOLD;
    read_pointer := 0;
    started_count := 0;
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
  clear_state := WAIT_LOW;
end;

rule "core drops the BIST refusal"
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
  assert !fifo[read_pointer % DEPTH].doomed "core read a word pushed before the clear of a core reset";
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

-- power-on: both domains in reset, the ring side's FIFO registers and every
-- synchronizer at any value
-- only pointer differences matter, so the commit pointer starts at zero, and
-- a FIFO reset that already shows high has zeroed the ring side
-- pointers and counts start at 0 to POWER_ON_VALUES - 1 to keep the run short
ruleset fifo_reset: boolean; write_start: PowerOnT; words_start: IndexT; count_start: PowerOnT;
        read_seen_start: PowerOnT; request_start: boolean; busy_seen_start: boolean;
        reply_seen_start: boolean; count_seen_start: PowerOnT; reset_seen_start: boolean;
        request_seen_start: boolean do
startstate "power-on"
begin
  undefine fifo;
  ring_fifo_reset := fifo_reset;
  if fifo_reset then
    write_pointer := 0;
    words_remaining := 0;
    commit_count := 0;
    read_pointer_seen := 0;
    bist_request := false;
  else
    write_pointer := write_start;
    words_remaining := words_start;
    commit_count := count_start;
    read_pointer_seen := read_seen_start;
    bist_request := request_start;
  end;
  commit_pointer := 0;
  ring_in_reset := true;
  core_busy_seen := busy_seen_start;
  bist_reply_seen := reply_seen_start;
  ring_selected := true;

  clear_state := WAIT_LOW;
  read_pointer := 0;
  started_count := 0;
  control := INIT;
  bist_busy := false;
  bist_reply := false;
  engine := IDLE;
  undefine command;
  message := NONE;
  map_busy := false;
  slot_wanted := false;
  writes_busy := false;
  core_in_reset := true;
  commit_count_seen := count_seen_start;
  fifo_reset_seen := reset_seen_start;
  bist_request_seen := request_seen_start;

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
  bist_run := false;
end;
end;

-- keeps the finished run from counting as a deadlock
rule "quiet"
  true
==>
begin
end;

liveness "FIFO drains"
  clear_state = DONE & !ring_fifo_reset & control = READY & engine = IDLE
  & commit_count_seen = started_count & commit_count = started_count;

liveness "pushes are accepted"
  !PushRefused();
