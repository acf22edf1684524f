--- a/model/murphi/pipeline.m
+++ b/model/murphi/pipeline.m
@@ -6,8 +6,12 @@
   NODE_EDGE: 1;
   RULE_EDGE: 3;
   LAST_EDGE: 3;
+  MISS_EDGE: 5;
 
-  SCENARIOS: 4;
+  -- the result register reads the miss action this many edges after the key
+  RESULT_EDGE: 6;
+
+  SCENARIOS: 6;
   COMMANDS: 4;
 
 type
@@ -24,8 +28,11 @@
   IndexT: 1..COMMANDS;
   VersionT: 0..COMMANDS;
   AgeT: 0..LAST_EDGE;
+  MissAgeT: 0..MISS_EDGE;
+  LateT: LAST_EDGE..RESULT_EDGE - 1;
+  ActionT: 0..65535;
 
-  OpT: enum { TERN_WRITE, TERN_CLEAR, RULE_WRITE, RULE_CLEAR, NODE_WRITE, ROOT_WRITE, NO_COMMAND };
+  OpT: enum { TERN_WRITE, TERN_CLEAR, RULE_WRITE, RULE_CLEAR, NODE_WRITE, ROOT_WRITE, MISS_WRITE, NO_COMMAND };
   StateT: enum { ABSENT, PARTIAL, INSTALLED };
   EngineT: enum { IDLE, MAP_READ, MAP_WRITE, READY, WRITING };
 
@@ -40,6 +47,7 @@
     mask: KeyT;
     select: BitT;
     base: NodeT;
+    action: ActionT;
   end;
 
   RootT: record
@@ -98,6 +106,19 @@
     bucket: BucketT;
   end;
 
+  -- after the bucket read, up to the result register
+  LateStageT: record
+    valid: boolean;
+    slots: CountT;
+  end;
+
+  -- kind and action registered when the slot is taken
+  TakenT: record
+    miss: boolean;
+    action: ActionT;
+    age: MissAgeT;
+  end;
+
 var
   scenario: ScenarioT;
   root: RootT;
@@ -109,6 +130,10 @@
   stage0: InputT;
   stage1: MatchT;
   stage2: SelectT;
+  late: array [LateT] of LateStageT;
+
+  miss_action: ActionT;
+  taken: TakenT;
 
   engine: EngineT;
   next_command: 1..COMMANDS + 1;
@@ -218,10 +243,40 @@
     case 2:
       c.op := TERN_WRITE; c.entry := 1; c.rule_id := 1; c.value := 2; c.mask := 3;
     end;
+
+  -- two miss writes back to back
+  case 5:
+    switch i
+    case 1:
+      c.op := MISS_WRITE; c.action := 0x11;
+    case 2:
+      c.op := MISS_WRITE; c.action := 0x22;
+    end;
+
+  -- a miss write, then a ternary write whose header carries another action
+  case 6:
+    switch i
+    case 1:
+      c.op := MISS_WRITE; c.action := 0x11;
+    case 2:
+      c.op := TERN_WRITE; c.entry := 0; c.rule_id := 3; c.value := 1; c.mask := 3; c.action := 0x33;
+    end;
   end;
   return c;
 end;
 
+function WritesMiss(sc: ScenarioT): boolean;
+var c: CommandT;
+begin
+  for i: IndexT do
+    c := Command(sc, i);
+    if c.op = MISS_WRITE then
+      return true;
+    end;
+  end;
+  return false;
+end;
+
 function Length(sc: ScenarioT): CountT;
 var n: CountT;
 var c: CommandT;
@@ -269,6 +324,13 @@
       return ABSENT;
     end;
     return INSTALLED;
+  case 5:
+    return ABSENT;
+  case 6:
+    if r = 3 & n = 2 then
+      return INSTALLED;
+    end;
+    return ABSENT;
   else
     if r = 3 then
       return ABSENT;
@@ -358,6 +420,22 @@
   return v;
 end;
 
+function MissAction(sc: ScenarioT; n: CountT): ActionT;
+var a: ActionT;
+var c: CommandT;
+begin
+  a := 0;
+  for i: IndexT do
+    c := Command(sc, i);
+    if i <= n then
+      if c.op = MISS_WRITE then
+        a := c.action;
+      end;
+    end;
+  end;
+  return a;
+end;
+
 -- engine steps
 
 procedure ReadModifyWrite();
@@ -546,9 +624,26 @@
   rule "edge"
     true
   ==>
+  var c: CommandT;
   begin
+    -- result register
+    if late[RESULT_EDGE - 1].valid then
+      assert miss_action = MissAction(scenario, late[RESULT_EDGE - 1].slots) "miss action seen out of slot order";
+    end;
+    for i := RESULT_EDGE - 1 to LAST_EDGE + 1 by -1 do
+      late[i] := late[i - 1];
+    end;
+    undefine late[LAST_EDGE];
+    late[LAST_EDGE].valid := false;
+
+    -- Only the scenarios with a miss write carry lookups past the bucket read, so that the others keep
+    -- their state count.
     if stage2.valid then
       Finish();
+      if WritesMiss(scenario) then
+        late[LAST_EDGE].valid := true;
+        late[LAST_EDGE].slots := stage2.slots;
+      end;
     end;
     undefine stage2;
     stage2.valid := false;
@@ -563,6 +658,16 @@
       Match();
     end;
 
+    -- miss action write
+    if taken.miss then
+      taken.age := taken.age + 1;
+      if taken.age = MISS_EDGE then
+        miss_action := taken.action;
+        undefine taken;
+        taken.miss := false;
+      end;
+    end;
+
     -- engine
     switch engine
     case IDLE:
@@ -581,6 +686,15 @@
         slots := slots + 1;
         age := 0;
         engine := WRITING;
+
+        -- The miss action is taken from the header with the slot, because the engine reads its next
+        -- header before the write at MISS_EDGE.
+        c := Command(scenario, current);
+        if c.op = MISS_WRITE then
+          taken.miss := true;
+          taken.action := c.action;
+          taken.age := 0;
+        end;
       end;
     case WRITING:
       age := age + 1;
@@ -588,7 +702,6 @@
       if age = LAST_EDGE then
         engine := IDLE;
         undefine age;
-        current := 0;
       end;
     end;
 
@@ -612,6 +725,13 @@
   stage1.valid := false;
   undefine stage2;
   stage2.valid := false;
+  for i: LateT do
+    undefine late[i];
+    late[i].valid := false;
+  end;
+  miss_action := 0;
+  undefine taken;
+  taken.miss := false;
   engine := IDLE;
   next_command := 1;
   current := 0;
@@ -705,6 +825,20 @@
   map[3].tree := 1;
 end;
 
+-- empty tables
+startstate "miss back to back"
+begin
+  Empty();
+  scenario := 5;
+end;
+
+-- empty tables
+startstate "miss then ternary"
+begin
+  Empty();
+  scenario := 6;
+end;
+
 invariant "no command flagged"
   !cmd_error;
 
@@ -716,4 +850,4 @@
   end;
 
 liveness "every command completes"
-  next_command = Length(scenario) + 1 & engine = IDLE;
+  next_command = Length(scenario) + 1 & engine = IDLE & !taken.miss;
