Update model
============

The update protocol is checked by two Murphi models in ``model/murphi``. The
cycle model (``pipeline.m``) follows the lookup pipeline and its tables edge
by edge while the update engine writes them in idle slots. The message model
(``commands.m``) follows a command from the ring registers through the
two-clock FIFO to the engine, with resets of either domain, the clear
handshake of the FIFO pointers and a BIST start, as the RTL implements them.
``make model`` translates both with rumur, compiles each verifier with
``cc -O2 -mcx16`` and runs it on four threads with a limit of five minutes.
The target fails when a model reports an error or runs out of time, or when
its log has no ``No error found`` line. It runs outside CI.

Both models pass on the present RTL (see Results).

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

A run starts at power-on, with both resets asserted. Every register that has
a reset holds its reset value. The registers without a reset
(``commit_gray``, ``clear_request`` and the core's clear state) and the
synchronizers that copy them (``commit_count_seen``, ``clear_request_seen``,
``clear_ack_seen`` and ``core_needs_seen``) start with any value. There are
3,072 such start states. The power-on resets end, in either order, only once
every synchronizer shows its source. Later resets have no such bound.

While a domain is in reset, its rules that the RTL holds in reset do not
fire, and its synchronizers go on copying. The ring master pushes nothing
and writes no BIST start while the ring is in reset. A core reset answers a
BIST start that it sees at any time during the reset.

Crossings
~~~~~~~~~

Every value that crosses between the domains passes a synchronizer, which
copies the current value of its source at any later time. The delays are not
bounded, and the crossings are independent of each other. The command count
and the read pointer step by one in Gray code, so a copy always shows a value
that its source held. Resets leave the synchronizers alone, as in the RTL.

======================== ========================== ==================
source                   copy                       direction
======================== ========================== ==================
``commit_gray``          ``commit_count_seen``      ring to core
``clear_request``        ``clear_request_seen``     ring to core
``bist_request``         ``bist_request_seen``      ring to core
``read_gray``            ``read_pointer_seen``      core to ring
``clear_ack``            ``clear_ack_seen``         core to ring
``core_needs_clear``     ``core_needs_seen``        core to ring
``bist_reply``           ``bist_reply_seen``        core to ring
``select_core``          ``ring_selected``          core to ring
======================== ========================== ==================

The last row stands for the write clock switch of the FIFO macro, whose
release and select crossings are taken as one.

FIFO clear
~~~~~~~~~~

The model uses the RTL's conditions for the clear handshake and for the
refusal of pushes. The core's clear state is idle, call
(``core_needs_clear``) or answer (``clear_ack``).

======================= ============================================================
event or signal         condition
======================= ============================================================
call for a clear        a ring reset sets ``ring_needs_clear``, a core reset moves
                        the core from idle or call to call, and an accepted BIST
                        start moves it from idle to call
request rises           ``!clear_request & (ring_needs_clear | core_needs_seen)
                        & !clear_ack_seen``, which also clears
                        ``ring_needs_clear``
``clear_now``           ``!clear_hold & !clear_ack & clear_request_seen
                        & !reading``
ring side zeroes        ``clear_ack_seen & read_pointer_seen = 0``, and the
                        request falls at the same edge
acknowledge falls       ``clear_ack & !clear_request_seen
                        & commit_count_seen = 0``
``clear_masked``        ``core_needs_clear | clear_request_seen | clear_ack``
``command_ready``       ``!clear_masked & !reading
                        & commit_count_seen != started_count``
``fifo_clearing``       ``ring_needs_clear | clear_request | core_needs_seen
                        | clear_ack_seen``
``push_refused``        ``fifo_clearing | bist_pending | !ring_selected``
======================= ============================================================

``clear_now`` zeroes the read pointer and the started count, moves the core
to answer and disarms the BIST start. The ring side zeroes its write and
commit pointers, the open command and ``commit_gray``. It does so in every
cycle that meets the condition, with or without a request, which changes
nothing in a reachable state but lets the resets settle from any power-up
state. A ring reset zeroes the pointers and the open command at once, keeps
``commit_gray`` and ``clear_request``, sets ``ring_needs_clear`` and withdraws
a BIST start. A core reset zeroes the read pointer and the started count and
clears ``reading`` and the engine. It keeps an answer and otherwise moves to
call. ``clear_hold`` covers a BIST from its acceptance to the initialization
after the march.

BIST
~~~~

The ring side refuses a start while a command is open, while
``read_pointer_seen`` differs from the commit pointer, while a start is
pending or while ``fifo_clearing`` is set. The core takes a start in READY. It
accepts when it is armed, ``fifo_empty`` is set and the engine is idle, and
otherwise replies at once with a refusal. ``clear_now`` and a core reset
disarm it, and it is armed again when it sees the start request low. An
accepted start calls for a clear. At the end of the initialization after the
march the core sets ``reply_due`` and replies once ``fifo_empty`` is set. A
core reset answers a start that it sees with no test and no refusal. The core
control has three states in the model (INIT, READY and BIST). The march is
one step, taken once the ring side has given up the FIFO write clock, and it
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
committed, and it carries two marks for the checks. A word leaves the model
when the core reads it. A core reset removes every word, because no word
written before it may be read after it. A ring reset, a ``clear_now`` and a
ring side zeroing each mark the words present as stale, and the next of these
events removes the stale words. A committed word may be removed only if it
was written before a reset, or while a core reset waited for its clear.

The model asserts that:

- the core reads only committed words that are still in the model, a header
  where it expects one and then the following word of the same command;
- the engine executes commands in push order, each once, and only commands
  that the master pushed whole;
- the ring side never overwrites a committed word that the core has not read;
- no push reaches the FIFO while the core is in BIST, and neither the BIST
  acceptance nor the march finds a committed word in the FIFO;
- a clear removes a committed word only as stated above;
- from every state the FIFO can drain, with no clear in progress, the core
  ready, the engine idle and every committed command started;
- from every state a state can be reached in which pushes are not refused,
  so the ring side takes pushes again after every clear and every BIST.

The last two are liveness properties: every state that the verifier reaches
must have a path to a state that meets them.

Results
-------

The models were run with ``make model`` on four threads, on one thread, and
on four threads with three resets in a run instead of two (a scratch copy).
The runs on one thread and with three resets, and the faults put back below,
were made before the resets were held over several cycles and the run
started at power-on.

=================================== ======= ========== ============ ======= ========
run                                 threads states     rules fired  time    result
=================================== ======= ========== ============ ======= ========
``pipeline.m``, ``make model``      4       6,024      30,120       1 s     no error
``commands.m``, ``make model``      4       3,028,644  18,315,418   40 s    no error
``commands.m``                      1       2,041,896  12,334,067   44 s    no error
``commands.m`` with three resets    4       4,116,707  27,032,321   52 s    no error
=================================== ======= ========== ============ ======= ========

Both liveness properties were proved in each run of ``commands.m``. The runs
of ``commands.m`` on four threads took 0.12 GB with two resets and 0.23 GB with
three. Translation and compilation add about 7 s to each run.

Each fix in the RTL was taken out again, one at a time, in scratch copies of
the message model under ``build/model``, and each copy fails. The run is on
one thread, so the counterexample is the shortest, and a step is one rule.

============================================= ======== ===== ========== ==================================================
fault put back                                case     steps states     failing check
============================================= ======== ===== ========== ==================================================
acknowledge falls before the zeroed count     C15      12    68,962     core read a word that is not a committed command
                                                                        word
ring reset drops the clear request            C13      11    42,503     core read a word that is not a committed command
                                                                        word
core reset drops the acknowledge              C8       14    167,711    clear discarded a command with no reset
BIST start taken without arming               C16      13    126,604    push reached the FIFO during BIST
BIST reply at the end of the initialization   C17      20    514,871    clear discarded a command with no reset
ring side zeroes without a read pointer of 0  C18      22    653,199    BIST accepted with a committed command in the
                                                                        FIFO
core clears while it reads a command          C7       9     13,876     core read a word that is not a committed command
                                                                        word, at the following word
raising the request keeps                     none     none  1,381,856  both liveness properties (61 s)
``ring_needs_clear``
============================================= ======== ===== ========== ==================================================

On the model with held resets and power-on, a core reset that drops the
acknowledge (C8) still fails, in 17 steps and 540,792 states on one thread,
at "clear discarded a command with no reset". A scratch copy that gives the
clear state and ``clear_request`` a power-on state whenever a side is in
reset and its synchronizer shows the other side in reset also fails, in 31
steps on four threads at the same assertion. A later core reset takes the
power-on state from an old copy of the ring reset and drops an acknowledge
that the ring side has acted on, which is C8 again. The copy of the other
side's reset can be stale at any later reset, so such a power-on state is
not safe with unbounded synchronizer delays.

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
  crossed value, such as ``clear_now`` or the core's BIST decision, can come
  later in the model. This is the same as a slower synchronizer.
- The sweep, the BIST and every crossing take any time. The RTL relies on
  none of them being shorter than another.

What the models leave out
-------------------------

- The message model allows two resets in a run. A run with three passed,
  as listed under Results, but is not part of ``make model``. A long reset
  acts as one reset, because the RTL raises no request while the ring
  reset is asserted and the core leaves its clear state alone after the
  first cycle of a core reset.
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
  changed, and until then the side that waits for zero stays in the clear.
- The sticky flags, STATUS and the mirror of core values are not modelled,
  nor power-up from an unknown state. The drain, switch and restore states of the BIST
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
     once                            reset. The core sees the count fall     core has not started. No command runs after
                                     from 2 to 0 with 2 started and reads    the current one, and the next push after the
                                     unwritten words                         clear is executed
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
     ring-led clear                  executes a command that the first ring  ring reset while clear_request is high and
                                     reset discarded                         clear_ack_seen low. executed_count must not
                                                                             change
C14  RTL: ring reset during the      trace under C14 below. After ready the  commit two commands, core reset, then a ring
     clear of a core reset, longer   core executes a command that the core   reset of 100 ring_clk cycles while
     than the sweep                  reset discarded                         clear_request is high. No command executes
                                                                             after ready
C15  RTL, needs crossing delays:     command 1 committed, ring reset,        ring reset with a committed command that the
     zeroed count seen after the     commit_count_seen 1, clear_now. The     core has not started, then a new command.
     request falls                   ring side zeroes and drops its request, Only the new command executes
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
reaching the core before the fall of the request. The present RTL relies on
no such order, and the message model passes with every crossing unbounded.
Each of C8 and C13 to C18 is removed by one change in the RTL:

==== ========================================================================
case change that removes it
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

The planted fault that lets the core clear while it reads a command (C7)
fails in 9 steps on the present model, as listed under Results. The core
reads the header of command 1, sees the request of a ring reset, clears, and
reads the following word at address 0, which the clear discarded. The failing
assertion is the one in the read of the following word, so the fault shows
apart from C13.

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

In the present RTL the ring reset at step 6 leaves ``clear_request`` high.
The ring side zeroes ``commit_gray`` once it sees the acknowledge and a read
pointer of zero, and only then drops the request. The core keeps
``clear_ack`` until it sees the count at zero, and the reset's own call gives
a second clear after the first has ended.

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
core_clk cycles before the march ended. The change that removes C13 removes
this case too, because the ring reset at step 7 no longer ends the request
that the core answers at step 8.
