-- write edges, counted from the edge that loads the slot into the input register
const
  ROOT_EDGE: 1;
  TERNARY_PATTERN_EDGE: 1;
  TERNARY_FIELD_EDGE: 2;
  NODE_EDGE: 1;
  RULE_EDGE: 3;
  LAST_EDGE: 3;

  SCENARIOS: 4;
  COMMANDS: 4;

type
  KeyT: 0..3;
  RuleT: 0..3;
  RuleIdT: 1..3;
  EntryT: 0..1;
  NodeT: 0..3;
  BucketT: 0..1;
  SlotT: 0..1;
  BitT: 0..1;
  ScenarioT: 1..SCENARIOS;
  CountT: 0..COMMANDS;
  IndexT: 1..COMMANDS;
  VersionT: 0..COMMANDS;
  AgeT: 0..LAST_EDGE;

  OpT: enum { TERN_WRITE, TERN_CLEAR, RULE_WRITE, RULE_CLEAR, NODE_WRITE, ROOT_WRITE, NO_COMMAND };
  StateT: enum { ABSENT, PARTIAL, INSTALLED };
  EngineT: enum { IDLE, MAP_READ, MAP_WRITE, READY, WRITING };

  CommandT: record
    op: OpT;
    entry: EntryT;
    bucket: BucketT;
    slot: SlotT;
    node: NodeT;
    rule_id: RuleT;
    value: KeyT;
    mask: KeyT;
    select: BitT;
    base: NodeT;
  end;

  RootT: record
    select: BitT;
    base: NodeT;
    version: VersionT;
  end;

  NodeWordT: record
    select: BitT;
    base: BitT;
    version: VersionT;
  end;

  TernaryT: record
    valid: boolean;
    value: KeyT;
    mask: KeyT;
    pattern_version: VersionT;
    rule_id: RuleT;
    field_version: VersionT;
  end;

  RuleWordT: record
    rule_id: RuleT;
    version: VersionT;
  end;

  RecordT: record
    ternary: 0..2;
    tree: 0..2;
  end;

  -- input register
  InputT: record
    valid: boolean;
    key: KeyT;
    slots: CountT;
  end;

  -- after cycle 1
  MatchT: record
    valid: boolean;
    key: KeyT;
    slots: CountT;
    hit: array [EntryT] of boolean;
    bucket: BucketT;
  end;

  -- after cycle 2
  SelectT: record
    valid: boolean;
    key: KeyT;
    slots: CountT;
    winner: RuleT;
    bucket: BucketT;
  end;

var
  scenario: ScenarioT;
  root: RootT;
  node: array [NodeT] of NodeWordT;
  ternary: array [EntryT] of TernaryT;
  bucket: array [BucketT] of array [SlotT] of RuleWordT;
  map: array [RuleIdT] of RecordT;

  stage0: InputT;
  stage1: MatchT;
  stage2: SelectT;

  engine: EngineT;
  next_command: 1..COMMANDS + 1;
  current: VersionT;
  age: AgeT;
  slots: CountT;
  cmd_error: boolean;

-- rule catalogue

function Priority(r: RuleIdT): 1..2;
begin
  if r = 2 then
    return 2;
  end;
  return 1;
end;

function Matches(r: RuleIdT; k: KeyT): boolean;
begin
  switch r
  case 1:
    return k != 3;
  case 2:
    return k = 1 | k = 3;
  else
    return k = 1;
  end;
end;

function Beats(a: RuleIdT; b: RuleIdT): boolean;
begin
  return Priority(a) > Priority(b) | (Priority(a) = Priority(b) & a < b);
end;

function Best(a: RuleT; b: RuleT): RuleT;
begin
  if a = 0 then
    return b;
  end;
  if b = 0 then
    return a;
  end;
  if Beats(b, a) then
    return b;
  end;
  return a;
end;

function Bit(k: KeyT; i: BitT): BitT;
begin
  if i = 0 then
    return k % 2;
  end;
  return k / 2;
end;

-- scenarios

function Command(sc: ScenarioT; i: IndexT): CommandT;
var c: CommandT;
begin
  undefine c;
  c.op := NO_COMMAND;
  switch sc

  -- migrate rule 1 from two buckets into two ternary entries
  case 1:
    switch i
    case 1:
      c.op := TERN_WRITE; c.entry := 0; c.rule_id := 1; c.value := 0; c.mask := 2;
    case 2:
      c.op := TERN_WRITE; c.entry := 1; c.rule_id := 1; c.value := 2; c.mask := 3;
    case 3:
      c.op := RULE_CLEAR; c.bucket := 0; c.slot := 0; c.rule_id := 1;
    case 4:
      c.op := RULE_CLEAR; c.bucket := 1; c.slot := 0; c.rule_id := 1;
    end;

  -- delete rule 1 from both buckets while it ties with ternary rule 3
  case 2:
    switch i
    case 1:
      c.op := RULE_CLEAR; c.bucket := 0; c.slot := 0; c.rule_id := 1;
    case 2:
      c.op := RULE_CLEAR; c.bucket := 1; c.slot := 0; c.rule_id := 1;
    end;

  -- new root, the freed node and rule slot reused at once, then a node changed in place
  case 3:
    switch i
    case 1:
      c.op := ROOT_WRITE; c.select := 1; c.base := 2;
    case 2:
      c.op := NODE_WRITE; c.node := 0; c.select := 1; c.base := 1;
    case 3:
      c.op := RULE_CLEAR; c.bucket := 0; c.slot := 1; c.rule_id := 2;
    case 4:
      c.op := NODE_WRITE; c.node := 2; c.select := 1; c.base := 1;
    end;

  -- overwrite a valid ternary entry with another rule
  case 4:
    switch i
    case 1:
      c.op := TERN_WRITE; c.entry := 0; c.rule_id := 1; c.value := 0; c.mask := 2;
    case 2:
      c.op := TERN_WRITE; c.entry := 1; c.rule_id := 1; c.value := 2; c.mask := 3;
    end;
  end;
  return c;
end;

function Length(sc: ScenarioT): CountT;
var n: CountT;
var c: CommandT;
begin
  n := 0;
  for i: IndexT do
    c := Command(sc, i);
    if c.op != NO_COMMAND then
      n := i;
    end;
  end;
  return n;
end;

-- host view of each rule once the first n slots have entered
function State(sc: ScenarioT; n: CountT; r: RuleIdT): StateT;
begin
  switch sc
  case 2:
    if r = 1 then
      if n = 0 then
        return INSTALLED;
      elsif n = 1 then
        return PARTIAL;
      end;
      return ABSENT;
    end;
    if r = 2 then
      return ABSENT;
    end;
    return INSTALLED;
  case 4:
    if r = 1 then
      if n = 0 then
        return ABSENT;
      elsif n = 1 then
        return PARTIAL;
      end;
      return INSTALLED;
    end;
    if r = 2 then
      if n = 0 then
        return INSTALLED;
      end;
      return ABSENT;
    end;
    return INSTALLED;
  else
    if r = 3 then
      return ABSENT;
    end;
    return INSTALLED;
  end;
end;

-- the command that a lookup behind the first n slots must see in a location
function TernaryPatternVersion(sc: ScenarioT; n: CountT; e: EntryT): VersionT;
var v: VersionT;
var c: CommandT;
begin
  v := 0;
  for i: IndexT do
    c := Command(sc, i);
    if i <= n then
      if (c.op = TERN_WRITE | c.op = TERN_CLEAR) & c.entry = e then
        v := i;
      end;
    end;
  end;
  return v;
end;

function TernaryFieldVersion(sc: ScenarioT; n: CountT; e: EntryT): VersionT;
var v: VersionT;
var c: CommandT;
begin
  v := 0;
  for i: IndexT do
    c := Command(sc, i);
    if i <= n then
      if c.op = TERN_WRITE & c.entry = e then
        v := i;
      end;
    end;
  end;
  return v;
end;

function RootVersion(sc: ScenarioT; n: CountT): VersionT;
var v: VersionT;
var c: CommandT;
begin
  v := 0;
  for i: IndexT do
    c := Command(sc, i);
    if i <= n then
      if c.op = ROOT_WRITE then
        v := i;
      end;
    end;
  end;
  return v;
end;

function NodeVersion(sc: ScenarioT; n: CountT; x: NodeT): VersionT;
var v: VersionT;
var c: CommandT;
begin
  v := 0;
  for i: IndexT do
    c := Command(sc, i);
    if i <= n then
      if c.op = NODE_WRITE & c.node = x then
        v := i;
      end;
    end;
  end;
  return v;
end;

function RuleVersion(sc: ScenarioT; n: CountT; b: BucketT; j: SlotT): VersionT;
var v: VersionT;
var c: CommandT;
begin
  v := 0;
  for i: IndexT do
    c := Command(sc, i);
    if i <= n then
      if (c.op = RULE_WRITE | c.op = RULE_CLEAR) & c.bucket = b & c.slot = j then
        v := i;
      end;
    end;
  end;
  return v;
end;

-- engine steps

procedure ReadModifyWrite();
var c: CommandT;
var old: RuleT;
begin
  c := Command(scenario, current);
  switch c.op
  case TERN_WRITE:
    if ternary[c.entry].valid then
      old := ternary[c.entry].rule_id;
      if map[old].ternary = 0 then
        cmd_error := true;
        return;
      end;
      map[old].ternary := map[old].ternary - 1;
    end;
    if map[c.rule_id].ternary = 2 then
      cmd_error := true;
      return;
    end;
    map[c.rule_id].ternary := map[c.rule_id].ternary + 1;
  case TERN_CLEAR:
    if !ternary[c.entry].valid | ternary[c.entry].rule_id != c.rule_id | map[c.rule_id].ternary = 0 then
      cmd_error := true;
      return;
    end;
    map[c.rule_id].ternary := map[c.rule_id].ternary - 1;
  case RULE_WRITE:
    if map[c.rule_id].tree = 2 then
      cmd_error := true;
      return;
    end;
    map[c.rule_id].tree := map[c.rule_id].tree + 1;
  case RULE_CLEAR:
    if map[c.rule_id].tree = 0 then
      cmd_error := true;
      return;
    end;
    map[c.rule_id].tree := map[c.rule_id].tree - 1;
  else
  end;
end;

procedure SlotWrite(a: AgeT);
var c: CommandT;
begin
  c := Command(scenario, current);
  if a = ROOT_EDGE & c.op = ROOT_WRITE then
    root.select := c.select;
    root.base := c.base;
    root.version := current;
  end;
  if a = NODE_EDGE & c.op = NODE_WRITE then
    node[c.node].select := c.select;
    node[c.node].base := c.base % 2;
    node[c.node].version := current;
  end;
  if a = TERNARY_PATTERN_EDGE & c.op = TERN_WRITE then
    ternary[c.entry].valid := true;
    ternary[c.entry].value := c.value;
    ternary[c.entry].mask := c.mask;
    ternary[c.entry].pattern_version := current;
  end;
  if a = TERNARY_PATTERN_EDGE & c.op = TERN_CLEAR then
    ternary[c.entry].valid := false;
    ternary[c.entry].pattern_version := current;
  end;
  if a = TERNARY_FIELD_EDGE & c.op = TERN_WRITE then
    ternary[c.entry].rule_id := c.rule_id;
    ternary[c.entry].field_version := current;
  end;
  if a = RULE_EDGE & c.op = RULE_WRITE then
    bucket[c.bucket][c.slot].rule_id := c.rule_id;
    bucket[c.bucket][c.slot].version := current;
  end;
  if a = RULE_EDGE & c.op = RULE_CLEAR then
    bucket[c.bucket][c.slot].rule_id := 0;
    bucket[c.bucket][c.slot].version := current;
  end;
end;

function TernaryCopies(r: RuleIdT): 0..2;
var n: 0..2;
begin
  n := 0;
  for e: EntryT do
    if ternary[e].valid & ternary[e].rule_id = r then
      n := n + 1;
    end;
  end;
  return n;
end;

function TreeCopies(r: RuleIdT): 0..4;
var n: 0..4;
begin
  n := 0;
  for b: BucketT do
    for j: SlotT do
      if bucket[b][j].rule_id = r then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- lookup stages, reading the tables as they stood before this edge

procedure Finish();
var tree: RuleT;
var result: RuleT;
var expected: RuleT;
var b: BucketT;
var n: CountT;
begin
  b := stage2.bucket;
  n := stage2.slots;
  tree := 0;
  for j: SlotT do
    assert bucket[b][j].version = RuleVersion(scenario, n, b, j) "rule word seen out of slot order";
    if bucket[b][j].rule_id != 0 then
      if Matches(bucket[b][j].rule_id, stage2.key) then
        tree := Best(tree, bucket[b][j].rule_id);
      end;
    end;
  end;
  result := Best(stage2.winner, tree);

  expected := 0;
  for r: RuleIdT do
    if State(scenario, n, r) = INSTALLED & Matches(r, stage2.key) then
      expected := Best(expected, r);
    end;
  end;

  if result != 0 then
    assert Matches(result, stage2.key) "result rule does not match the key";
    assert State(scenario, n, result) != ABSENT "lookup hit a deleted rule";
  end;
  if expected != 0 then
    assert result != 0 "lookup missed an installed rule";
    assert result = expected | Beats(result, expected) "lower rule won over an installed one";
  end;
end;

procedure Select();
var winner: RuleT;
begin
  winner := 0;
  for e: EntryT do
    assert ternary[e].field_version = TernaryFieldVersion(scenario, stage1.slots, e) "ternary fields seen out of slot order";
    if stage1.hit[e] then
      winner := Best(winner, ternary[e].rule_id);
    end;
  end;
  stage2.valid := true;
  stage2.key := stage1.key;
  stage2.slots := stage1.slots;
  stage2.winner := winner;
  stage2.bucket := stage1.bucket;
end;

procedure Match();
var k: KeyT;
var level0: NodeT;
begin
  k := stage0.key;
  stage1.valid := true;
  stage1.key := k;
  stage1.slots := stage0.slots;
  for e: EntryT do
    assert ternary[e].pattern_version = TernaryPatternVersion(scenario, stage0.slots, e) "ternary pattern seen out of slot order";
    stage1.hit[e] := ternary[e].valid & ((k ^ ternary[e].value) & ternary[e].mask) = 0;
  end;
  assert root.version = RootVersion(scenario, stage0.slots) "root seen out of slot order";
  level0 := (root.base + Bit(k, root.select)) % 4;
  assert node[level0].version = NodeVersion(scenario, stage0.slots, level0) "node seen out of slot order";
  stage1.bucket := (node[level0].base + Bit(k, node[level0].select)) % 2;
end;

-- one core_clk edge, in which k = 4 loads no key

ruleset k: 0..4 do
  rule "edge"
    true
  ==>
  begin
    if stage2.valid then
      Finish();
    end;
    undefine stage2;
    stage2.valid := false;

    if stage1.valid then
      Select();
    end;
    undefine stage1;
    stage1.valid := false;

    if stage0.valid then
      Match();
    end;

    -- engine
    switch engine
    case IDLE:
      if next_command <= Length(scenario) then
        current := next_command;
        next_command := next_command + 1;
        engine := MAP_READ;
      end;
    case MAP_READ:
      engine := MAP_WRITE;
    case MAP_WRITE:
      ReadModifyWrite();
      engine := READY;
    case READY:
      if k = 4 then
        slots := slots + 1;
        age := 0;
        engine := WRITING;
      end;
    case WRITING:
      age := age + 1;
      SlotWrite(age);
      if age = LAST_EDGE then
        engine := IDLE;
        undefine age;
        current := 0;
      end;
    end;

    undefine stage0;
    stage0.valid := false;
    if k != 4 then
      stage0.valid := true;
      stage0.key := k;
      stage0.slots := slots;
    end;
  end;
end;

-- starting tables

procedure Empty();
begin
  undefine stage0;
  stage0.valid := false;
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  engine := IDLE;
  next_command := 1;
  current := 0;
  undefine age;
  slots := 0;
  cmd_error := false;

  root.select := 0;
  root.base := 0;
  root.version := 0;
  for x: NodeT do
    node[x].select := 0;
    node[x].base := 0;
    node[x].version := 0;
  end;
  node[0].select := 1;
  node[1].select := 1;
  for e: EntryT do
    ternary[e].valid := false;
    ternary[e].value := 0;
    ternary[e].mask := 0;
    ternary[e].rule_id := 0;
    ternary[e].pattern_version := 0;
    ternary[e].field_version := 0;
  end;
  for b: BucketT do
    for j: SlotT do
      bucket[b][j].rule_id := 0;
      bucket[b][j].version := 0;
    end;
  end;
  for r: RuleIdT do
    map[r].ternary := 0;
    map[r].tree := 0;
  end;
end;

-- rules 1 and 2 in both buckets
startstate "migration"
begin
  Empty();
  scenario := 1;
  for b: BucketT do
    bucket[b][0].rule_id := 1;
    bucket[b][1].rule_id := 2;
  end;
  map[1].tree := 2;
  map[2].tree := 2;
end;

-- rule 1 in both buckets, rule 3 in entry 0 at the same priority
startstate "delete"
begin
  Empty();
  scenario := 2;
  for b: BucketT do
    bucket[b][0].rule_id := 1;
  end;
  ternary[0].valid := true;
  ternary[0].value := 1;
  ternary[0].mask := 3;
  ternary[0].rule_id := 3;
  map[1].tree := 2;
  map[3].ternary := 1;
end;

-- nodes 2 and 3 are built for the new root
startstate "node reuse"
begin
  Empty();
  scenario := 3;
  for b: BucketT do
    bucket[b][0].rule_id := 1;
    bucket[b][1].rule_id := 2;
  end;
  map[1].tree := 2;
  map[2].tree := 2;
end;

-- rule 2 in entry 0, rule 3 in bucket 0
startstate "overwrite"
begin
  Empty();
  scenario := 4;
  ternary[0].valid := true;
  ternary[0].value := 1;
  ternary[0].mask := 1;
  ternary[0].rule_id := 2;
  bucket[0][0].rule_id := 3;
  map[2].ternary := 1;
  map[3].tree := 1;
end;

invariant "no command flagged"
  !cmd_error;

-- the map agrees with the tables whenever the engine is idle
invariant "location map counts the copies"
  engine = IDLE ->
  forall r: RuleIdT do
    map[r].ternary = TernaryCopies(r) & map[r].tree = TreeCopies(r)
  end;

liveness "every command completes"
  next_command = Length(scenario) + 1 & engine = IDLE;
