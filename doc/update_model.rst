Update model
============

The update protocol is checked by two Murphi models in ``model/murphi``. The
cycle model (``pipeline.m``) follows the lookup pipeline and its tables edge
by edge while the update engine writes them in idle slots. The message model
(``commands.m``) follows a command from the ring registers through the
two-clock FIFO to the engine, with resets of either domain, the core's clear
of the FIFO and a BIST start, as the RTL implements them.
``make model`` translates both with rumur, compiles each verifier with
``cc -O2 -mcx16`` and runs it on four threads with a limit of five minutes.
The target fails when a model reports an error or runs out of time, or when
its log has no ``No error found`` line. It runs outside CI.

Both models pass on the present RTL (see Results). The message model follows
the clear that only the core starts.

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

The message model follows the RTL of the command FIFO, the core control, the
ring registers and the update engine event by event. Each rule is one change
of registers in one domain, and the rules of the two domains interleave
freely.

The ring master pushes three commands of two, one and two words, which
together do not fit, so a command can be dropped on overflow. It can
abandon a command, restart one command once and write one BIST start, and it
abandons its open command at a ring reset. Up to two resets occur in a run
after power-on, of either domain, in any order and at any point. Each reset
is held for any number of cycles, so the two resets can be asserted one
alone, partly overlapping or one within the other.

============================ ========================== ==========================
item                         block                      model
============================ ========================== ==========================
FIFO                         128 words, 8-bit pointers  4 words, 3-bit pointers
command length               1, 2 or 5 words            1 or 2 words
commands in one run          any                        3
resets in one run            any                        2, of either domain
BIST starts in one run       any                        1
============================ ========================== ==========================

Power-on and resets
~~~~~~~~~~~~~~~~~~~

A run starts at power-on, with both resets asserted. The core side holds its
reset values. On the ring side the write pointer, the open command, the
command count and the BIST start request start at any value, and so does
every synchronizer output in either domain. Only differences between
pointers matter, so the commit pointer starts at zero. A FIFO reset that
already reads high at power-on has zeroed the ring side, as the RTL does at
the first ring_clk edge. To keep the run within its time limit, pointers and
counts start at 0, 1 or 2 (``POWER_ON_VALUES``) and Boolean values at either
value, which gives 5,232 distinct start states. The power-on resets can end
at any time and in either order, before any synchronizer has copied its
source.

While a domain is in reset, its rules that the RTL holds in reset do not
fire, and its synchronizers go on copying. The ring master pushes nothing
and writes no BIST start while the ring is in reset.

Crossings
~~~~~~~~~

Every value that crosses between the domains passes a synchronizer, which
copies the current value of its source at any later time. The delays are not
bounded, and the crossings are independent of each other, including the two
bits that share a synchronizer in the RTL. The command count and the read
pointer step by one in Gray code, so a copy always shows a value that its
source held. Resets leave the synchronizers alone, as in the RTL.

========================== ========================== ==================
source                     copy                       direction
========================== ========================== ==================
``commit_gray``            ``commit_count_seen``      ring to core
FIFO reset flop            ``fifo_reset_seen``        ring to core
``bist_request``           ``bist_request_seen``      ring to core
``read_gray``              ``read_pointer_seen``      core to ring
``clear_request``          ``ring_fifo_reset``        core to ring
``core_busy``              ``core_busy_seen``         core to ring
``bist_reply``             ``bist_reply_seen``        core to ring
``select_core``            ``ring_selected``          core to ring
========================== ========================== ==================

The copy of the read pointer is held at zero while ``ring_fifo_reset`` is
high. ``ring_fifo_reset`` stands for both the synchronized request and the
flop behind it that the core reads, because the flop rises at the edge that
zeroes the ring side. The last row stands for the write clock switch of the
FIFO macro, whose release and select crossings are taken as one.

FIFO clear
~~~~~~~~~~

The model uses the RTL's conditions for the clear and for the refusal of
pushes. The core's clear state is WAIT_LOW, WAIT_HIGH, DONE or HOLD, as in
the specification (Updates, Command FIFO).

======================= ============================================================
event or signal         condition
======================= ============================================================
WAIT_LOW to WAIT_HIGH   ``!fifo_reset_seen``
WAIT_HIGH to DONE       ``fifo_reset_seen & commit_count_seen = 0
                        & !bist_request_seen``
DONE to HOLD            a BIST start is accepted
HOLD to WAIT_LOW        the march has ended
``clear_request``       WAIT_HIGH
``core_busy``           any state but DONE
ring side zeroes        ``ring_fifo_reset`` rises, and the zeroing also drops the
                        BIST start request
``command_ready``       ``DONE & !reading & commit_count_seen != started_count``
``fifo_clearing``       ``ring_fifo_reset | core_busy_seen | ring reset``
``push_refused``        ``fifo_clearing | bist_pending | !ring_selected``
======================= ============================================================

A core reset moves the core to WAIT_LOW and zeroes its read pointer, started
count, reading state and engine. The read pointer and the started count are
also zeroed on the move to HOLD. A ring reset drops the open command and
nothing else on the FIFO.

BIST
~~~~

The ring side refuses a start while a command is open, while
``read_pointer_seen`` differs from the commit pointer, while a start is
pending or while ``fifo_clearing`` is set. The core takes a start in READY
with its clear in DONE. It accepts when ``fifo_empty`` is set and the engine
is idle, and otherwise replies at once with a refusal, which it drops when it
sees the request low. An accepted start gets no reply, and the clear after
the march withdraws it. A core reset clears the reply. The core control has
three states in the model (INIT, READY and BIST). The march is one step,
taken once the ring side has given up the FIFO write clock, and it
overwrites every word.

Engine
~~~~~~

The engine reads a header in READY when ``command_ready`` is set, then the
following word of a two-word command, and ``reading`` is set between the two
reads. It then reads the map, waits for an idle slot and waits for its last
write. Each of these units answers with a message, and a message that the
engine does not expect in its state is an error.

Properties
~~~~~~~~~~

Each FIFO word holds the number of its command, its index and whether it is
committed, and it carries a mark for the checks. A word leaves the model when
the core reads it. A core reset removes every word, because no word written
before it may be read after it. A word written after a core reset and before
the core's clear reaches DONE is marked, and it may be discarded by the
ring side's zeroing but never read. The zeroing removes every word.

The model asserts that:

- the core reads only committed words that are still in the model, never a
  marked word, a header where it expects one and then the following word of
  the same command;
- the engine executes commands in push order, each once, and only commands
  that the master pushed whole;
- the ring side never overwrites a committed word that the core has not
  read, unless it is marked;
- no push reaches the FIFO from a BIST acceptance until the clear after the
  march is in DONE, and neither the BIST acceptance nor the march finds a
  committed word in the FIFO;
- the zeroing removes a committed word only if it is marked;
- from every state the FIFO can drain, with the core's clear in DONE, the
  ring side out of its FIFO reset, the core ready, the engine idle and every
  committed command started;
- from every state a state can be reached in which pushes are not refused,
  so the ring side takes pushes again after every clear and every BIST.

A ring reset removes no word, so a command committed before it must be
executed like any other. The last two properties are liveness properties:
every state that the verifier reaches must have a path to a state that meets
them.

Results
-------

The models were run with ``make model`` on four threads.

=================================== ======= ========== ============ ======= ========
run                                 threads states     rules fired  time    result
=================================== ======= ========== ============ ======= ========
``pipeline.m``, ``make model``      4       6,024      30,120       1 s     no error
``commands.m``, ``make model``      4       3,601,400  24,974,472   48 s    no error
=================================== ======= ========== ============ ======= ========

Both liveness properties were proved. The run of ``commands.m`` took 0.23 GB,
and translation and compilation add about 8 s. With pointers and counts at
any of their eight values at power-on, the run did not end within the five
minutes (about 90 million states were still waiting for the liveness proof),
so ``make model`` uses the three values given above.

Two conditions of the clear were taken out, one at a time, in scratch copies
under ``build/model``, and each copy fails. The run is on one thread, so the
counterexample is the shortest, and a step is one rule.

========================================== ===== ========== ======================================
condition taken out                        steps states     failing check
========================================== ===== ========== ======================================
WAIT_LOW (a reset or the march moves the   5     130,782    core read a word that is not a
core straight to WAIT_HIGH)                                 committed command word
``commit_count_seen = 0`` in WAIT_HIGH     6     310,236    core read a word that is not a
                                                            committed command word
========================================== ===== ========== ======================================

Without WAIT_LOW the core takes a FIFO reset copy that is high from before
its reset as the answer, ends its clear before the ring side has zeroed, and
reads a count of one for a word that was never written. Without the
zero-count condition the core ends its clear with a count copied before the
zeroing and reads at address 0. Both counterexamples start from power-on
values. Neither copy was run with the power-on values fixed, so the failure
of a later reset without these conditions is argued, not shown.

Removed by this design
~~~~~~~~~~~~~~~~~~~~~~

The former message model followed a clear that either side could call and
the ring side led, with a request, an acknowledge and the core's call. Its
start states gave ``commit_gray``, ``clear_request``, the core's clear state
and their synchronizers any value, because those registers had no reset, and
every attempt to give both sides a reset failed on copies of the other
side's reset that were stale at a later reset. In the present design a ring
reset calls for no clear, so the ring side needs no view of the core's reset
and the core alone decides when a clear starts and ends. The cases C6, C7,
C8 and C13 to C18 below concern that clear and cannot occur in the present
RTL, where ``ring_needs_clear``, ``clear_ack``, ``clear_now``, ``reply_due``
and the arming of BIST starts no longer exist. C7 and C15 have their
counterparts in the two conditions above.

Decisions
---------

The specification and the RTL leave these points open, and the models take
the choices below.

- A TERN_WRITE over a valid entry changes two map records, the old rule's
  and the new rule's. The model reads and writes both in one
  read-modify-write.
- A flagged command takes no slot. The scenarios issue no flagged command.
- A write may land one edge earlier than the specification states without
  breaking any property, because the slot carries no lookup. A late write,
  or a write two edges early, breaks the slot order. The ternary rule ID,
  priority and action therefore need *s* + 2 only if one of them is read
  after cycle 2.
- A decision that the RTL takes in the first cycle in which it sees a
  crossed value, such as the end of the core's clear or its BIST decision,
  can come later in the model. This is the same as a slower synchronizer.
- The sweep, the BIST and every crossing take any time. The RTL relies on
  none of them being shorter than another.

What the models leave out
-------------------------

- The message model allows two resets in a run. A long reset acts as one
  reset, because the RTL holds the core's clear in WAIT_LOW while the core
  reset is asserted, and a ring reset only holds the open command dropped.
- The cycle model has one node level. Reuse of a node below another node,
  with its parent read two edges earlier, is not modelled. The argument is
  the same as for the bucket below a level-0 node, which is modelled.
- The slot's writes to the map SRAM and to the tables do not compete for
  ports with BIST or with the initialization sweep, and neither is modelled
  in the cycle model.
- Commands of more than two words, invalid opcodes and lengths, and the
  ring node's frame handling are not modelled. The FIFO has four words, so
  pointer wrap is covered only at that size.
- The zeroing of ``commit_gray`` and of ``read_gray`` changes several bits at
  once. The model copies the new value whole, so a copy that mixes old and
  new bits is not modelled. Such a copy reads zero only when every bit has
  changed, so the core stays in WAIT_HIGH until then, and the ring side's
  copy of the read pointer is held at zero through the FIFO reset.
- Power-on values of pointers and counts are limited to 0, 1 and 2.
- The sticky flags, STATUS and the mirror of core values are not modelled.
  The drain, switch and restore states of the BIST
  are merged into one state.
- Key values and table contents are reduced to the catalogue above. A
  result is checked against the keys of its rule ID, not against its fields.
- The time that a synchronizer takes is not bounded. A property that holds
  only because one crossing is faster than another, or faster than the BIST
  or the sweep, is reported as a failure.

Counterexamples and testbench cases
-----------------------------------

Each counterexample is also a testbench case. Keys are listed by the edge at
which they enter, and "slot" is an edge with key_valid low.

==== =============================== ======================================= ============================================
case fault                           sequence that fails                     testbench case
==== =============================== ======================================= ============================================
C1   every ternary field written at  entry 0 holds rule 2 (value 1, mask 1). keys every cycle, one slot that overwrites a
     *s* + 2                         Keys 0, 0, 0, slot for TERN_WRITE entry valid entry, key 3 right behind the slot
                                     0 with rule 1 (value 0, mask 2), key 3. must miss entry 0
                                     Key 3 matches the old pattern and
                                     returns rule 1, which does not match it
C2   old copies cleared before the   rule 1 in both buckets. Slot for        migrate a two-bucket tree rule into two
     new ones are written            RULE_CLEAR bucket 0 slot 0, then key 0  ternary entries with keys 0, 1 and 2 on
                                     misses rule 1                           every cycle, and check no miss
C3   merge prefers the ternary       rule 1 in the tree and rule 3 in the    equal priorities across the engines, key
     winner on equal priority        array, both priority 1. Key 1 returns   matching both, lower rule ID returned
                                     rule 3
C4   BIST start checked only as the  push a two-word command, write the BIST commit a command and write the BIST start in
     specification states            start before the command count has      the next frame. The start must be refused
                                     crossed. The core starts BIST and the   and the command executed
                                     command is lost
C5   command count stepped at the    push the header of a two-word command.  push a header, hold the following word for
     header instead of the commit    The core reads past the committed       several core cycles, and check that the
                                     pointer                                 engine waits
C6   ring reset clears the count at  two commands committed, then a ring     ring reset with commands pending that the
     once                            reset. The core sees the count fall     core has not started. Each runs once, in
                                     from 2 to 0 with 2 started and reads    order, and the next push after the release
                                     unwritten words                         is executed
C7   core clears for a ring reset in ring reset after the core has read the  ring reset between the header and the
     the middle of a command         header of a two-word command. The core  following word of a command as the core
                                     reads its following word at address 0   reads it. The command completes
C8   core reset during the clear of  ring reset, core acknowledges, core     core reset in the first cycles of a ring
     a ring reset (RTL, needs        reset once the ring side has seen the   reset clear, then a command. It must execute
     crossing delays)                acknowledge. The ring side sees         once
                                     clear_ack fall before core_needs_clear
                                     rise, reopens and takes a push, and
                                     then takes the acknowledge that the
                                     core gave the old request as the answer
                                     to a new one. The core misses the new
                                     request and reads with a stale count
C9   open command kept across a core restart a command, core reset, then the push the header of a command, reset the
     reset                           following word of the cut command is    core, then push the following word. It is
                                     taken and later read as a header        dropped with push_dropped set
C10  node written at *s* + 2         NODE_WRITE node 2 while the root points change a reachable node in place under keys
                                     at it, key 0 right behind the slot      on every cycle, key right behind the slot
                                     reads the old node                      uses the new node
C11  root written at *s* + 2         ROOT_WRITE, key right behind the slot   root write under keys on every cycle, key
                                     reads the old root                      right behind the slot uses the new root
C12  rule word written at *s* + 1 or RULE_CLEAR bucket 0 slot 0, key 0 just  rule clear under keys on every cycle, key 0
     *s* + 4 (scaled)                ahead of the slot misses rule 1, or the just ahead of the slot must still hit
                                     key just behind still sees it
C13  RTL: second ring reset during a trace under C13 below. The core         push a command, ring reset, and a second
     ring-led clear                  executes a command that the first ring  ring reset soon after. The command executes
                                     reset discarded                         exactly once
C14  RTL: ring reset during the      trace under C14 below. After ready the  commit two commands, core reset, then a ring
     clear of a core reset, longer   core executes a command that the core   reset of 100 ring_clk cycles while
     than the sweep                  reset discarded                         clear_request is high. No command executes
                                                                             after ready
C15  RTL, needs crossing delays:     command 1 committed, ring reset,        ring reset with a committed command that the
     zeroed count seen after the     commit_count_seen 1, clear_now. The     core has not started, then a new command.
     request falls                   ring side zeroes and drops its request, Both execute once, in order
                                     the core sees the fall before the
                                     zeroed count, unmasks and reads address
                                     0
C16  RTL, needs crossing delays:     BIST start, bist_request_seen 1, ring   BIST start and a ring reset within two
     BIST start seen after the clear reset drops the start, the clear runs   ring_clk cycles, then a command. It must
     of a ring reset                 to its end. The core accepts the old    execute
                                     start while the ring side takes a push
C17  RTL, needs crossing delays:     BIST start accepted, march, reply at    push a command as soon as bist_done rises.
     BIST clear call slower than the ready. The ring side drops its start    It must execute
     BIST                            and takes command 1, only then sees
                                     core_needs_clear, and the clear
                                     discards command 1 with no reset
C18  RTL, needs crossing delays:     core reads the header of command 1,     after the clear of a core reset, push a
     stale read pointer after a      core reset, clear with                  one-word command and write a BIST start in
     clear                           read_pointer_seen still 1. Command 2    the next frame. The start must be refused or
                                     (one word) at address 0 brings the      the command executed first
                                     commit pointer to 1, the start passes,
                                     and the core, whose count has not
                                     crossed, accepts BIST. Command 2 is
                                     lost
==== =============================== ======================================= ============================================

C1 to C3, C5, C7 and C9 to C12 come from planted faults in copies of a model
under ``build/model``. C4 and C6 come from the former message model as first
written from the specification, and C8 and C13 to C18 from the message model
on the earlier RTL. A planted fault that writes every ternary field at
*s* + 1, or the rule word at *s* + 2, gave no counterexample, as explained
under Decisions.

C8 and C15 to C18 needed a synchronizer slower than the earlier RTL's timing
allowed. They were found in copies of the model that added, one at a time,
orders of crossings that the earlier RTL relied on, such as the zeroed count
reaching the core before the fall of the request. The ring-led clear was
first changed once for each of C8 and C13 to C18, as below, and later
replaced by the clear that only the core starts, in which none of these
cases can occur.

==== ========================================================================
case change that removed it from the ring-led clear
==== ========================================================================
C8   a core reset keeps an acknowledge that is up, so the ring side never
     sees the acknowledge fall for a reset and never takes an old
     acknowledge as the answer to a new request
C13  a ring reset keeps the clear request, and calls for one more clear
     once the acknowledge has fallen, so the core never answers a
     withdrawn request
C14  as C13
C15  the core keeps its acknowledge, and stays masked, until it has seen a
     command count of zero with the request low
C16  the core refuses a start that it has not seen low since its last
     ``clear_now``, and a ring reset's clear holds pushes off until a march
     has ended
C17  the core replies to an accepted start only once its FIFO clear has
     ended (``reply_due`` and ``fifo_empty``)
C18  the ring side zeroes only once it sees a read pointer of zero, so its
     BIST check compares the commit pointer with a read pointer that has
     crossed since the clear
==== ========================================================================

On the former message model the planted fault that let the core clear while
it read a command (C7) failed in 9 steps. The core read the header of
command 1, saw the request of a ring reset, cleared, and read the following
word at address 0, which the clear had discarded. In the present design a
ring reset leaves the core alone.

C13
~~~

On the earlier RTL the core cleared for a ring request that a second ring
reset had already withdrawn, then unmasked with a command count that the ring
side never zeroed. The trace comes from the run on one thread.

==== ======================================= ===========================================
step event                                   state after the step
==== ======================================= ===========================================
1    PUSH_FIRST, PUSH_NEXT of command 1      addresses 0 and 1, ``commit_gray`` 1
2    ring reset                              pointers 0, ``commit_gray`` 1,
                                             ``ring_needs_clear``
3    ``commit_gray`` crosses                 ``commit_count_seen`` 1, ``started_count`` 0
4    ring side raises ``clear_request``
5    ``clear_request`` crosses               core masked
6    ring reset                              ``clear_request`` 0, ``clear_zeroed`` 0,
                                             ``commit_gray`` still 1
7    ``clear_now``                           ``read_pointer`` 0, ``started_count`` 0,
                                             ``clear_ack`` 1, command 1 discarded
8    fall of ``clear_request`` crosses       ``clear_request_seen`` 0
9    core drops ``clear_ack``                ``clear_masked`` 0, ``command_ready``
10   engine reads address 0                  header of command 1
==== ======================================= ===========================================

In the earlier ``steatite_cmd_fifo`` a ring reset cleared ``clear_request``
and ``clear_zeroed`` whatever the state of the handshake. The zeroing
therefore never fired for the request that the core had answered, and
``commit_gray`` kept its count. The core dropped ``clear_ack`` on
``clear_ack & !clear_request_seen``, and ``clear_masked`` fell with it,
although the ring side had not zeroed. ``command_ready`` then compared the
old ``commit_count_seen`` with the ``started_count`` that ``clear_now`` had
zeroed, and the engine read from address 0. Had the core executed command 1
before step 2, it would have executed it again. In hardware the second ring
reset had to take effect after ``clear_request`` rose and before
``clear_ack_seen`` rose, a window of about three to four ring_clk cycles,
while the core was ready.

After the change listed for C13, the ring reset at step 6 left
``clear_request`` high. The ring side zeroed ``commit_gray`` once it saw the
acknowledge and a read pointer of zero, and only then dropped the request.
The core kept ``clear_ack`` until it saw the count at zero, and the reset's
own call gave a second clear after the first had ended.

C14
~~~

The same conditions gave this trace with a core reset first.

==== ======================================= ===========================================
step event                                   state after the step
==== ======================================= ===========================================
1    PUSH_FIRST, PUSH_NEXT of command 1      addresses 0 and 1, ``commit_gray`` 1
2    core reset                              ``core_needs_clear``, sweep starts
3    ``commit_gray`` crosses                 ``commit_count_seen`` 1
4    ``core_needs_clear`` crosses            ``core_needs_seen``
5    ring side raises ``clear_request``
6    ``clear_request`` crosses               core masked
7    ring reset                              ``clear_request`` 0, ``commit_gray`` still 1
8    ``clear_now``                           ``read_pointer`` 0, ``started_count`` 0,
                                             ``clear_ack`` 1, ``core_needs_clear`` 0
9    fall of ``clear_request`` crosses       ``clear_request_seen`` 0
10   core drops ``clear_ack``                ``clear_masked`` 0
11   sweep ends                              ready
12   engine reads address 0                  header of command 1
==== ======================================= ===========================================

The sweep of 260 core_clk cycles hid this unless the ring reset lasted
longer than the sweep (about 55 ring_clk cycles), because the ring side could
not raise its request while it was in reset. A ring reset during the clear
that a BIST held open gave the same failure if it arrived in the two or three
core_clk cycles before the march ended. The change for C13 removed this
case too, because the ring reset at step 7 no longer ended the request that
the core answered at step 8.

ECO 1: miss action
------------------

MISS_WRITE sets the miss action, a 16-bit register that the result register
reads for every lookup and returns on a miss. The command touches no rule and
no map record, and it passes the FIFO and the engine as a one-word command,
which the message model already covers. The message model is therefore
unchanged. The cycle model of the ECO is the frozen one with the patch
``eco/murphi.patch``. ``make eco-model`` applies the ECO's patches to a copy
and runs both models from it, with the translation, compiler options, threads
and time limit of ``make model``.

Cycle model
~~~~~~~~~~~

The miss action is a table of one word, with zero as its reset value. A
lookup carries its slot count past the bucket read to the result register,
which reads the miss action there. The write comes after the engine has let
go of the command and has read the next header, so the header register can
hold the following command at the write. The kind and the action of a
MISS_WRITE are therefore registered when its slot is taken, and the write
takes them from there. The engine's header register keeps its command until
the next header is read, as in the RTL.

============================== ============ ===========
event                          block        model
============================== ============ ===========
last table write (rule word)   *s* + 9      *s* + 3
engine lets go of the command  *s* + 10     *s* + 3
next header read               *s* + 11     *s* + 4
miss action written            *s* + 12     *s* + 5
miss action read by the result *n* + 13     *n* + 6
============================== ============ ===========

The model takes the next header to be in the engine from the edge of its
read. In the RTL the header register is loaded one edge later, at *s* + 12,
so the model is the stricter of the two. MISS_WRITE goes through the map
steps in the model, although the engine skips them in the block, so the next
slot comes at least two edges after the miss action write (*s* + 7), where
the block allows one (*s* + 13).

A lookup that entered behind the slots of commands 1 to *t* must read the
action of the last MISS_WRITE among them, or zero if there is none. This is
checked for every lookup, hit or miss. The liveness property also waits for
the miss action write of the last command. Only the two new scenarios carry
lookups past the bucket read, because no command of the other four changes
the miss action, and those four keep their 6,024 states.

================== ================ ==================================================
scenario           starting tables  commands, in FIFO order
================== ================ ==================================================
miss back to back  empty            MISS_WRITE action 0x11, MISS_WRITE action 0x22
miss then ternary  empty            MISS_WRITE action 0x11, TERN_WRITE entry 0 with
                                    rule 3 (value 1, mask 3) and action 0x33
================== ================ ==================================================

In both scenarios the second header is in the engine when the first
MISS_WRITE is written, and it carries another action. As in the other
scenarios, a key or a slot can enter at every edge.

Results
~~~~~~~

The models were run with ``make eco-model`` on four threads.

=================================== ======= ========== ============ ======= ========
run                                 threads states     rules fired  time    result
=================================== ======= ========== ============ ======= ========
``pipeline.m``, ``make eco-model``  4       18,136     90,680       3 s     no error
``commands.m``, ``make eco-model``  4       3,601,400  24,974,472   40 s    no error
=================================== ======= ========== ============ ======= ========

Run alone, miss back to back gives 6,306 states and miss then ternary 5,806.
Repeat runs of ``commands.m`` took up to 49 s. Translation and compilation
take 5 to 8 s for each model, and the whole target took 57 to 70 s, the copy
included.

The faults below were planted in scratch copies of the patched cycle model
and run on one thread, so each counterexample is the shortest.

========================================== ========= ======= ====================================
fault                                      block     states  result
========================================== ========= ======= ====================================
action taken from the header at the write  *s* + 12  10,436  miss action seen out of slot order
the same, miss back to back alone          *s* + 12  3,706   miss action seen out of slot order
the same, miss then ternary alone          *s* + 12  3,706   miss action seen out of slot order
kind and action taken from the header,     *s* + 12  3,706   miss action seen out of slot order
miss then ternary alone
write one edge early                       *s* + 11  6,836   miss action seen out of slot order
write one edge late                        *s* + 13  18,636  no error
write two edges late                       *s* + 14  10,436  miss action seen out of slot order
========================================== ========= ======= ====================================

In the first counterexample keys enter at edges 1 to 3, the slot of the
first MISS_WRITE at edge 4 and a key at every edge after. The engine lets go
at edge 7 and reads the header of the second MISS_WRITE at edge 8, the miss
action is written at edge 9 with 0x22, and the key of edge 5 reads 0x22 at
edge 11 where 0x11 is due. In the block this is the key at *s* + 1, which
reads at *s* + 14 the action that the second header gave at *s* + 12. With
the ternary write behind it, the same fault writes 0x33, and with the kind
also taken from the header no write is made and the key reads zero.

Unlike the other tables, the miss action cannot be written one edge early,
because the last key ahead of the slot (*n* = *s* - 1) reads it at
*s* + 12. The correct edges are *s* + 12 and *s* + 13.

The counterexamples call for these testbench cases, which the testbench of
release 1.0 does not have:

==== ================================== ================================================
case fault                              testbench case
==== ================================== ================================================
C19  miss action taken from the header  two MISS_WRITEs back to back under keys on every
     at the write                       cycle but the two slots. Misses between the
                                        slots return the first action
C20  the same, ternary write behind     MISS_WRITE, then TERN_WRITE with another action.
                                        Misses behind the first slot return the first
                                        action, not the ternary one
C21  miss action written at *s* + 11    MISS_WRITE under keys on every cycle but its
                                        slot. A miss just ahead of the slot returns the
                                        old action
==== ================================== ================================================

What it leaves out
~~~~~~~~~~~~~~~~~~

- The cycle model has no reset, so the clearing of the miss action and of a
  MISS_WRITE in flight by a core reset is not modelled. Neither is the ring
  reset, which leaves the miss action alone.
- The registered action is one register in the block, and it would be lost
  if the next slot were taken before the write. The block's margin of one
  edge follows from the engine's steps (header at *s* + 12, slot request at
  *s* + 13) and is not checked, because the model's margin is two edges.
- The result register's choice between the rule's action and the miss action
  is not modelled. The miss action is checked for every lookup instead.
- Header fields that MISS_WRITE ignores, and actions other than the three in
  the scenarios, are not modelled.
