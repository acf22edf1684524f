const
  DEPTH: 4;
  COMMANDS: 3;

type
  PointerT: 0..2 * DEPTH - 1;
  AddressT: 0..DEPTH - 1;
  CommandIdT: 1..COMMANDS;
  HostCommandT: 1..COMMANDS + 1;
  DoneT: 0..COMMANDS;
  IndexT: 0..1;
  LengthT: 1..2;

  WordT: record
    command: CommandIdT;
    index: IndexT;
    length: LengthT;
  end;

  CoreT: enum { HEADER, BODY };
  EngineT: enum { IDLE, MAP_READ, SLOT, WRITES };
  MessageT: enum { NONE, MAP_DATA, SLOT_GRANT, WRITE_DONE };
  RingBistT: enum { NO_BIST, ASKED, OVER };
  CoreBistT: enum { WAITING, REFUSED, RUNNING, DONE };

var
  -- ring side
  write_pointer: PointerT;
  committed: PointerT;
  command_count: PointerT;
  open: boolean;
  open_length: LengthT;
  open_words: IndexT;
  clearing: boolean;
  ring_request: boolean;
  ring_ack: boolean;
  ring_bist: RingBistT;
  push_dropped: boolean;
  cmd_overflow: boolean;
  bist_refused: boolean;

  -- synchronized copies in the ring domain
  read_pointer_seen: PointerT;
  core_request_seen: boolean;
  core_ack_seen: boolean;
  core_bist_seen: CoreBistT;

  fifo: array [AddressT] of WordT;

  -- core side
  read_pointer: PointerT;
  started: PointerT;
  core: CoreT;
  reading: CommandIdT;
  reading_length: LengthT;
  core_request: boolean;
  core_ack: boolean;
  core_bist: CoreBistT;
  engine: EngineT;
  executing: CommandIdT;
  message: MessageT;
  map_busy: boolean;
  slot_wanted: boolean;
  writes_busy: boolean;

  -- synchronized copies in the core domain
  count_seen: PointerT;
  ring_request_seen: boolean;
  ring_ack_seen: boolean;
  bist_seen: boolean;

  -- ring master
  host_command: HostCommandT;
  host_words: IndexT;
  host_clean: boolean;
  whole: array [CommandIdT] of boolean;
  resets: 0..1;
  restarts: 0..1;
  bist_starts: 0..1;

  last_done: DoneT;

function Length(c: CommandIdT): LengthT;
begin
  if c = 2 then
    return 1;
  end;
  return 2;
end;

function Used(a: PointerT; b: PointerT): PointerT;
begin
  return (a + 2 * DEPTH - b) % (2 * DEPTH);
end;

function CoreBusy(): boolean;
begin
  return core = BODY | engine != IDLE;
end;

-- ring side push handling

procedure Commit();
begin
  committed := write_pointer;
  command_count := (command_count + 1) % (2 * DEPTH);
  open := false;
  undefine open_length;
  undefine open_words;
end;

procedure Write(w: WordT);
begin
  -- a core reset discards the FIFO, so words written before the ring side clears are never read
  assert core_request | Used(write_pointer, read_pointer) < DEPTH "ring side overwrites an unread word";
  assert core_bist != RUNNING "push reached the FIFO during BIST";
  fifo[write_pointer % DEPTH] := w;
  write_pointer := (write_pointer + 1) % (2 * DEPTH);
end;

procedure Drop();
begin
  push_dropped := true;
end;

procedure PushFirst(w: WordT);
begin
  if clearing | ring_bist = ASKED then
    Drop();
    return;
  end;

  if open then
    write_pointer := committed;
    open := false;
    Drop();
  end;

  if w.length > DEPTH - Used(committed, read_pointer_seen) then
    cmd_overflow := true;
    Drop();
    return;
  end;

  Write(w);
  open := true;
  open_length := w.length;
  open_words := 0;
  if w.length = 1 then
    Commit();
  end;
end;

procedure PushNext(w: WordT);
begin
  if clearing | ring_bist = ASKED | !open then
    Drop();
    return;
  end;
  Write(w);
  if open_words + 2 = open_length then
    Commit();
  else
    open_words := open_words + 1;
  end;
end;

-- ring master

ruleset first: boolean do
  rule "push"
    host_command <= COMMANDS & (first = (host_words = 0))
  ==>
  var w: WordT;
  begin
    w.command := host_command;
    w.index := host_words;
    w.length := Length(host_command);
    if first then
      host_clean := true;
      PushFirst(w);
    else
      PushNext(w);
    end;
    if host_words + 1 = w.length then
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
  bist_starts = 0
==>
begin
  bist_starts := 1;
  -- the core cannot see a command whose count is still crossing, so the ring side
  -- also refuses a start until its crossed read pointer reaches the committed one
  if open | clearing | read_pointer_seen != committed then
    bist_refused := true;
    ring_bist := OVER;
  else
    ring_bist := ASKED;
  end;
end;

-- resets

-- one reset of either domain per run, since a core reset during the clear of a
-- ring reset is not handled by the two handshakes
rule "ring reset"
  resets = 0
==>
begin
  resets := 1;
  host_clean := false;
  if open then
    write_pointer := committed;
  end;
  open := false;
  undefine open_length;
  undefine open_words;
  push_dropped := false;
  cmd_overflow := false;
  bist_refused := false;
  if ring_bist = ASKED then
    ring_bist := OVER;
  end;
  ring_ack := false;
  clearing := true;
  ring_request := true;
  read_pointer_seen := 0;
  core_request_seen := false;
  core_ack_seen := false;
  core_bist_seen := WAITING;
end;

rule "core reset"
  resets = 0
==>
begin
  resets := 1;
  host_clean := false;
  read_pointer := 0;
  started := 0;
  core := HEADER;
  undefine reading;
  undefine reading_length;
  engine := IDLE;
  undefine executing;
  message := NONE;
  map_busy := false;
  slot_wanted := false;
  writes_busy := false;
  core_ack := false;
  core_request := true;
  if core_bist = RUNNING then
    core_bist := DONE;
  end;
  count_seen := 0;
  ring_request_seen := false;
  ring_ack_seen := false;
  bist_seen := false;
  last_done := 0;
end;

-- crossings, each a synchronizer that may lag

rule "count crosses"
  count_seen != command_count
==>
begin
  count_seen := command_count;
end;

rule "read pointer crosses"
  read_pointer_seen != read_pointer
==>
begin
  read_pointer_seen := read_pointer;
end;

rule "ring request crosses"
  ring_request_seen != ring_request
==>
begin
  ring_request_seen := ring_request;
end;

rule "ring ack crosses"
  ring_ack_seen != ring_ack
==>
begin
  ring_ack_seen := ring_ack;
end;

rule "core request crosses"
  core_request_seen != core_request
==>
begin
  core_request_seen := core_request;
end;

rule "core ack crosses"
  core_ack_seen != core_ack
==>
begin
  core_ack_seen := core_ack;
end;

rule "BIST start crosses"
  bist_seen != (ring_bist = ASKED)
==>
begin
  bist_seen := ring_bist = ASKED;
end;

rule "BIST state crosses"
  core_bist_seen != core_bist
==>
begin
  core_bist_seen := core_bist;
end;

-- ring side handshakes

rule "ring clears for the core"
  core_request_seen & !ring_ack
==>
begin
  open := false;
  undefine open_length;
  undefine open_words;
  write_pointer := 0;
  committed := 0;
  command_count := 0;
  clearing := true;
  ring_ack := true;
end;

rule "ring takes the core ack"
  ring_request & core_ack_seen
==>
begin
  write_pointer := 0;
  committed := 0;
  command_count := 0;
  ring_request := false;
end;

rule "ring ends the clear"
  clearing & !ring_request & !core_ack_seen & !core_request_seen & read_pointer_seen = 0
==>
begin
  ring_ack := false;
  clearing := false;
end;

rule "ring sees BIST end"
  ring_bist = ASKED & (core_bist_seen = REFUSED | core_bist_seen = DONE)
==>
begin
  if core_bist_seen = REFUSED then
    bist_refused := true;
  end;
  ring_bist := OVER;
end;

-- core side

rule "core reads a header"
  core = HEADER & engine = IDLE & count_seen != started
  & !core_request & !core_ack & !ring_request_seen & core_bist != RUNNING
==>
var w: WordT;
begin
  assert !isundefined(fifo[read_pointer % DEPTH].command) "core read an unwritten word";
  w := fifo[read_pointer % DEPTH];
  assert w.index = 0 "core read a following word as a header";
  assert Used(committed, read_pointer) != 0 "core read past the committed pointer";
  started := (started + 1) % (2 * DEPTH);
  read_pointer := (read_pointer + 1) % (2 * DEPTH);
  reading := w.command;
  reading_length := w.length;
  if w.length = 1 then
    engine := MAP_READ;
    executing := w.command;
    map_busy := true;
    undefine reading;
    undefine reading_length;
  else
    core := BODY;
  end;
end;

rule "core reads a following word"
  core = BODY
==>
var w: WordT;
begin
  assert !isundefined(fifo[read_pointer % DEPTH].command) "core read an unwritten word";
  w := fifo[read_pointer % DEPTH];
  assert w.command = reading & w.index = 1 "command words mixed";
  assert Used(committed, read_pointer) != 0 "core read past the committed pointer";
  read_pointer := (read_pointer + 1) % (2 * DEPTH);
  core := HEADER;
  engine := MAP_READ;
  executing := reading;
  map_busy := true;
  undefine reading;
  undefine reading_length;
end;

-- a BIST start still crossing is refused before the clear, or it could start
-- after the ring side has reopened for pushes
rule "core clears for the ring"
  ring_request_seen & !core_ack & !CoreBusy() & core_bist != RUNNING & !core_request
  & !(bist_seen & core_bist = WAITING)
==>
begin
  read_pointer := 0;
  started := 0;
  core_ack := true;
end;

rule "core ends the ring clear"
  core_ack & !ring_request_seen & count_seen = 0
==>
begin
  core_ack := false;
end;

rule "core ends its own clear"
  core_request & ring_ack_seen & count_seen = 0
==>
begin
  core_request := false;
end;

rule "core takes the BIST start"
  bist_seen & core_bist = WAITING
==>
begin
  if count_seen = started & !CoreBusy() & !core_request & !core_ack & !ring_request_seen then
    assert committed = read_pointer "BIST start with a committed command in the FIFO";
    core_bist := RUNNING;
    for a: AddressT do
      undefine fifo[a];
    end;
  else
    core_bist := REFUSED;
  end;
end;

rule "BIST ends"
  core_bist = RUNNING
==>
begin
  core_bist := DONE;
end;

-- update engine and its units

rule "map answers"
  map_busy
==>
begin
  assert message = NONE "map data over a pending message";
  map_busy := false;
  message := MAP_DATA;
end;

rule "idle slot"
  slot_wanted
==>
begin
  assert message = NONE "slot over a pending message";
  slot_wanted := false;
  message := SLOT_GRANT;
end;

rule "last write lands"
  writes_busy
==>
begin
  assert message = NONE "write done over a pending message";
  writes_busy := false;
  message := WRITE_DONE;
end;

rule "engine takes a message"
  message != NONE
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
    assert executing > last_done "command executed out of FIFO order";
    assert whole[executing] "engine executed a command that was not pushed whole";
    last_done := executing;
    undefine executing;
    engine := IDLE;
  else
    error "message to an idle engine";
  end;
  message := NONE;
end;

startstate
begin
  write_pointer := 0;
  committed := 0;
  command_count := 0;
  open := false;
  undefine open_length;
  undefine open_words;
  clearing := false;
  ring_request := false;
  ring_ack := false;
  ring_bist := NO_BIST;
  push_dropped := false;
  cmd_overflow := false;
  bist_refused := false;
  read_pointer_seen := 0;
  core_request_seen := false;
  core_ack_seen := false;
  core_bist_seen := WAITING;
  undefine fifo;

  read_pointer := 0;
  started := 0;
  core := HEADER;
  undefine reading;
  undefine reading_length;
  core_request := false;
  core_ack := false;
  core_bist := WAITING;
  engine := IDLE;
  undefine executing;
  message := NONE;
  map_busy := false;
  slot_wanted := false;
  writes_busy := false;
  count_seen := 0;
  ring_request_seen := false;
  ring_ack_seen := false;
  bist_seen := false;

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
end;

rule "quiet"
  true
==>
begin
end;

liveness "FIFO drains"
  !clearing & !core_request & !core_ack & engine = IDLE & core = HEADER & count_seen = started;
