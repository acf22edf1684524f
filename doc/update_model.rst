Update model
============

The update protocol is checked by two Murphi models in ``model/murphi``. The
cycle model (``pipeline.m``) follows the lookup pipeline and its tables edge
by edge while the update engine writes them in idle slots. The message model
(``commands.m``) follows a command from the ring registers through the
two-clock FIFO to the engine, with resets of either domain and a BIST start.
``make model`` translates both with rumur, compiles each verifier with
``cc -O2 -mcx16`` and runs it on four threads with a limit of five minutes.
The target fails when a model reports an error or runs out of time, or when
its log has no ``No error found`` line. It runs outside CI.

Cycle model
-----------

The pipeline is scaled down to one node level under the root, which keeps
the order of the stages that read tables.

================================ ============================ =========================
item                             block                        model
================================ ============================ =========================
key                              128 bits                     2 bits (keys 0 to 3)
ternary entries                  16                           2
tree                             root and four levels         root and one level of 4 nodes
buckets                          256 of four slots            2 of two slots
rule IDs                         1,024                        3
commands in one run              any                          up to 4
================================ ============================ =========================

A lookup sampled at edge *n* reads the root, the ternary value, mask and
valid bits and its level-0 node at edge *n* + 1, the ternary rule ID,
priority and action at *n* + 2 and its bucket at *n* + 3. A read sees the
writes of earlier edges only. The stages after the bucket read touch no
table and are not modelled. The slot that enters the input register at edge
*s* writes at these edges:

=================================== ==================== ===========
written field                       block                model
=================================== ==================== ===========
root                                *s* + 1              *s* + 1
ternary value, mask and valid       *s* + 1              *s* + 1
ternary rule ID, priority, action   *s* + 2              *s* + 2
node of level *k*                   *s* + 1 + 2\ *k*     *s* + 1
rule word                           *s* + 9              *s* + 3
=================================== ==================== ===========

At every edge the model loads one of the four keys or no key, so keys can
arrive in every cycle. The engine takes the next command when it is idle,
reads the map record at the next edge, checks and writes it at the edge
after, and then claims the first edge that loads no key. It takes the next
command after the last write of the current one. No other stall or bypass
is modelled.

Rules are given in the form of the engine that holds them. The keys that
each rule matches are fixed, so a result can be checked against them.

====== ========= ======== ====================================== ==========
rule   priority  keys     ternary form                           tree form
====== ========= ======== ====================================== ==========
1      1         0, 1, 2  two entries, value 0 mask 2 and        one word
                          value 2 mask 3
2      2         1, 3     value 1 mask 1                         one word
3      1         1        value 1 mask 3                         one word
====== ========= ======== ====================================== ==========

In the starting tree the root selects key bit 0 with base 0, and nodes 0 and
1 select key bit 1 with base 0, so the bucket is key bit 1. Nodes 2 and 3
hold zero and select key bit 0. Each run starts in one of four scenarios:

=========== ======================================== ============================================== ==========
scenario    starting tables                          commands, in FIFO order                        findings
=========== ======================================== ============================================== ==========
migration   rules 1 and 2 in slots 0 and 1 of both   TERN_WRITE entry 0 and entry 1 with rule 1,    R2, R3
            buckets                                  RULE_CLEAR bucket 0 slot 0, RULE_CLEAR
                                                     bucket 1 slot 0
delete      rule 1 in slot 0 of both buckets, rule   RULE_CLEAR bucket 0 slot 0, RULE_CLEAR         R2, R13
            3 in entry 0                             bucket 1 slot 0
node reuse  as migration                             ROOT_WRITE (key bit 1, base 2), NODE_WRITE     R16
                                                     node 0, RULE_CLEAR bucket 0 slot 1,
                                                     NODE_WRITE node 2 in place
overwrite   rule 2 in entry 0, rule 3 in bucket 0    TERN_WRITE entry 0 and entry 1 with rule 1     R1, R13
=========== ======================================== ============================================== ==========

Rules 1 and 3 tie on key 1, so the lower rule ID must win across the two
engines. In the node reuse scenario node 0 is freed by the root write and
rewritten by the very next command.

The model checks these properties:

- Every table location carries the number of the command that last wrote
  it. A lookup that entered behind the slots of commands 1 to *t* must read,
  in each location, exactly the last of those commands that wrote it. This
  covers both the all-or-none rule for one slot and the FIFO order.
- A rule is installed for a lookup when the slots of all its copies entered
  ahead of the lookup and no slot ahead of it started to remove the rule. No
  lookup misses an installed rule that matches its key, and no rule that
  loses to it by priority, then by rule ID, is returned instead.
- The returned rule matches the key, and a rule whose last copy was removed
  ahead of the lookup is never returned.
- While the engine is idle, every map record equals the copies in the
  tables, and no command is flagged.
- From every state the last command can still complete. This also rules out
  a deadlock.

Message model
-------------

The message model has a ring master, the ring side of the FIFO, a FIFO of
four words with pointers of three bits, the core side, and the update engine
with its map, slot and write units. The master pushes three commands of
two, one and two words, which together do not fit, so a command can be
dropped on overflow. It can abandon a command, restart one command once, and
write one BIST start. One reset of either domain can occur at any point.

Every value that crosses between the domains is copied by a synchronizer at
any later time, and each crossing is independent of the others. The
command count steps by one at each commit, so the core sees a count that
the ring side held, never a mix. Each engine unit returns a message (map
data, slot granted, last write landed), and a message that the engine does
not expect in its state is an error.

The model asserts that:

- the core reads only words that were written and committed, a header where
  it expects one, and the following word of the same command;
- the engine executes commands in FIFO order, and only commands that the
  master pushed whole without a reset in between;
- the ring side never overwrites a word that the core has not read;
- no push reaches the FIFO during BIST, and BIST never starts while a
  committed command is in the FIFO;
- from every state the FIFO can drain, with both sides out of their clear
  and the engine idle.

Clears after a reset
~~~~~~~~~~~~~~~~~~~~

The model implements the two clears with request and acknowledge, in this
order.

After a ring reset the ring side drops the open command, rewinds its write
pointer to the committed pointer, refuses pushes and raises its request. The
core finishes the command whose header it has read, decides any BIST start
that is still crossing, clears its read pointer and command count and
acknowledges. The ring side then clears its pointers and count and drops the
request. The core drops its acknowledge once the request has fallen and the
crossed count reads zero, and the ring side ends the clear once the
acknowledge has fallen and the crossed read pointer reads zero.

After a core reset the core clears its pointers and raises its request. The
ring side drops the open command, clears its pointers and count, refuses
pushes and acknowledges. The core drops its request once the acknowledge has
arrived and the crossed count reads zero, and the ring side ends the clear
once the request has fallen and the crossed read pointer reads zero.

A reset also clears the synchronizers of its own domain, which then sample
the current values again.

Results
-------

Both models were run with ``make model`` on four threads.

=============== ========== =========== ============== =============
model           states     rules fired verifier time  peak memory
=============== ========== =========== ============== =============
``pipeline.m``  6,024      30,120      0.9 s          96 MB
``commands.m``  279,904    1,229,537   0.7 s          113 MB
=============== ========== =========== ============== =============

Translation and compilation add about 5 s to each. Both report no error.

Decisions
---------

The specification left these points open, and the models take the choices
below.

- A TERN_WRITE over a valid entry changes two map records, the old rule's
  and the new rule's. The model reads and writes both in one
  read-modify-write.
- A flagged command takes no slot. The scenarios issue no flagged command.
- A write may land one edge earlier than the specification states without
  breaking any property, because the slot carries no lookup. A late write,
  or a write two edges early, breaks the slot order. The ternary rule ID,
  priority and action therefore need *s* + 2 only if one of them is read
  after cycle 2.
- A ring reset keeps the committed pointer and the command count until the
  core acknowledges. If the ring reset cleared them at once, the core could
  see the count fall before it sees the request and would read unwritten
  words as commands (case C6).
- The ring side refuses a BIST start unless its crossed read pointer equals
  its committed pointer. The core cannot see a command whose count is still
  crossing, so its own check alone lets BIST overwrite that command (case C4).
- A BIST start that is still crossing when a ring reset arrives is refused
  by the core before it clears. Otherwise BIST can start after the ring side
  has reopened for pushes.
- The ring side refuses a BIST start during a clear.
- BIST ends without clearing the FIFO pointers. The FIFO holds no command
  when BIST starts.

What the models leave out
-------------------------

- Overlapping resets. A core reset while the clear of a ring reset is in
  progress leads to a FIFO that never drains (case C8), so the committed
  message model allows one reset per run.
- The cycle model has one node level. Reuse of a node below another node,
  with its parent read two edges earlier, is not modelled. The argument is
  the same as for the bucket below a level-0 node, which is modelled.
- The slot's writes to the map SRAM and to the tables do not compete for
  ports with BIST or with the initialization sweep, and neither is modelled
  in the cycle model.
- Commands of more than two words, invalid opcodes and lengths, and the
  ring node's frame handling are not modelled. The FIFO has four words, so
  pointer wrap is covered only at that size.
- Key values and table contents are reduced to the catalogue above. A
  result is checked against the keys of its rule ID, not against its fields.
- The time that a synchronizer takes is not bounded. A property that
  holds only because a crossing is faster than a ring_clk cycle is reported
  as a failure.

Counterexamples and testbench cases
-----------------------------------

Each counterexample comes from a scratch copy of a model under
``build/model`` with one fault planted, or from the model as the
specification first described it. Each one is also a testbench case. Keys
are listed by the edge at which they enter, and "slot" is an edge with
key_valid low.

==== =============================== ======================================= ============================================
case fault                           sequence that fails                     testbench case
==== =============================== ======================================= ============================================
C1   every ternary field written at  entry 0 holds rule 2 (value 1, mask 1). keys every cycle, one slot that overwrites a
     *s* + 2                         Keys 0, 0, 0, slot for TERN_WRITE       valid entry, key 3 right behind the slot
                                     entry 0 with rule 1 (value 0, mask 2),  must miss entry 0
                                     key 3. Key 3 matches the old pattern
                                     and returns rule 1, which does not
                                     match it
C2   old copies cleared before the   rule 1 in both buckets. Slot for        migrate a two-bucket tree rule into two
     new ones are written            RULE_CLEAR bucket 0 slot 0, then key 0  ternary entries with keys 0, 1 and 2 on
                                     misses rule 1                           every cycle, and check no miss
C3   merge prefers the ternary       rule 1 in the tree and rule 3 in the    equal priorities across the engines, key
     winner on equal priority        array, both priority 1. Key 1 returns   matching both, lower rule ID returned
                                     rule 3
C4   BIST start checked only as the  push a two-word command, write the      commit a command and write the BIST start in
     specification states            BIST start before the command count     the next frame. The start must be refused
                                     has crossed. The core starts BIST and   and the command executed
                                     the command is lost
C5   command count stepped at the    push the header of a two-word command.  push a header, hold the following word for
     header instead of the commit    The core reads past the committed       several core cycles, and check that the
                                     pointer                                 engine waits
C6   ring reset clears the count at  two commands committed, then a ring     ring reset with commands pending that the
     once                            reset. The core sees the count fall     core has not started. No command runs after
                                     from 2 to 0 with 2 started and reads    the current one, and the next push after the
                                     unwritten words                         clear is executed
C7   core clears for a ring reset    ring reset after the core has read the  ring reset between the header and the
     in the middle of a command      header of a two-word command. The core  following word of a command as the core
                                     reads its following word at address 0   reads it. The command completes
C8   core reset during the clear of  ring reset, core acknowledges, core     core reset in the first cycles of a ring
     a ring reset (open)             reset. The core answers the old request reset clear, then a command. It must
                                     again after the ring side has reopened, execute
                                     clears its read pointer and never ends
                                     its clear
C9   open command kept across a      restart a command, core reset, then the push the header of a command, reset the
     core reset                      following word of the cut command is    core, then push the following word. It is
                                     taken and later read as a header        dropped with push_dropped set
C10  node written at *s* + 2         NODE_WRITE node 2 while the root        change a reachable node in place under
                                     points at it, key 0 right behind the    keys on every cycle, key right behind the
                                     slot reads the old node                 slot uses the new node
C11  root written at *s* + 2         ROOT_WRITE, key right behind the slot   root write under keys on every cycle, key
                                     reads the old root                      right behind the slot uses the new root
C12  rule word written at *s* + 1    RULE_CLEAR bucket 0 slot 0, key 0 just  rule clear under keys on every cycle, key 0
     or *s* + 4 (scaled)             ahead of the slot misses rule 1, or     just ahead of the slot must still hit
                                     the key just behind still sees it
==== =============================== ======================================= ============================================

C4 was found in the model as first written from the specification, C6 in a
copy whose ring reset clears the ring side's pointers and count at once, as
the specification words it, and C8 in a run that allowed both resets. C8 is
open. The other cases come from planted faults. A planted fault
that writes every ternary field at *s* + 1, or the rule word at *s* + 2,
gave no counterexample, as explained under Decisions.
