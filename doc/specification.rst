Steatite-PCL specification
==========================

Steatite-PCL is the packet classifier of the SmartNIC's receive path. It
takes one 128-bit key in every cycle of a 1.2 GHz core clock, searches it in
a flop-based ternary array and in a four-level decision tree held in SRAM at
the same time, and returns the higher-priority hit of the two with the key's
tag after exactly 13 cycles. An update engine applies commands that arrive
over a control ring through a two-clock FIFO and makes every table write in a
cycle that carries no key. The transmit path uses a second copy of the same
block. A 1.3 GHz speed grade (releases 2.1 and 2.2) keeps release 1.1's function,
ports and latency and runs core_clk faster (see `Speed grades`_).

The block is one flat level, ``steatite_pcl``, in ASAP7. Ports, registers and
the outcome of colliding requests are given in the interface description
(``doc/interface.rst``). The floorplan and power grid are derived in
``doc/floorplan.rst``.

Sizes
-----

============================== ===========================================
item                           value
============================== ===========================================
key                            128 bits, one per core_clk cycle
tag                            16 bits, returned with the result
ternary entries                ``TERNARY_ENTRIES``, 24 (accepted range 8 to 24)
tree                           root register and four node levels of 256 nodes
buckets                        256, four rules each
rule IDs                       1,024 (10 bits)
priority                       12 bits, larger wins
action                         16 bits
latency                        13 core_clk cycles, for every key
command FIFO                   128 words of 64 bits
============================== ===========================================

The entry count was set at the first full synthesis, at the SS corner. Each
entry costs about 520 cells, so the block came to 23,045 cells at 8 entries,
27,638 at 16 and 31,361 at 24. No count in the accepted range reaches the
planned 50,000 cells, and 24 comes nearest.

Key format
----------

============ ======= ==========================
bits         width   field
============ ======= ==========================
127:96       32      source IPv4 address
95:64        32      destination IPv4 address
63:48        16      source port
47:32        16      destination port
31:24        8       protocol
23:12        12      VLAN ID
11:8         4       virtual port
7:0          8       TCP flags
============ ======= ==========================

Lookup
------

A key is accepted when ``key_valid`` is high at a rising edge of core_clk and
the block is ready (see `Resets and initialization`_ and `BIST`_). Every
accepted key gives exactly one result, with ``res_valid`` high for one cycle,
13 cycles later: a key sampled at edge *n* is answered by the result register
that is loaded at edge *n* + 13. Results leave in key order. A key that is
not accepted gives no result.

The result carries ``res_hit``, ``res_rule_id``, ``res_action`` and
``res_tag``. On a miss ``res_hit`` and ``res_rule_id`` are zero, and
``res_action`` is the miss action, a 16-bit register that MISS_WRITE sets and
a core reset clears. ``res_tag`` is the key's tag in both cases. Release 1.0
has no miss action and returns ``res_action`` as zero on a miss (see
`ECO 1: miss action`_).

Priority
~~~~~~~~

One order is used in the ternary select, in the bucket select and in the
merge of the two engines: a rule beats another when its priority is larger,
or when the priorities are equal and its rule ID is lower. Two copies of one
rule tie, and either may be reported, since they carry the same fields.

Ternary entry
~~~~~~~~~~~~~

============ ======= =====================================================
field        width   meaning
============ ======= =====================================================
value        128     key bits to compare
mask         128     1 where the key bit must equal the value bit
valid        1       the entry takes part in lookups
rule ID      10
priority     12
action       16
============ ======= =====================================================

An entry matches a key when it is valid and ``((key ^ value) & mask) == 0``.
The ternary winner is the best matching entry by the priority order.

Tree node
~~~~~~~~~

A node is 64 bits: eight 7-bit key-bit selectors in bits 55:0 (selector *i*
in bits 7\ *i*\ +6 to 7\ *i*) and an 8-bit child base in bits 63:56. Selector
0 is always used. Selector *i* is used when it is greater than selector
*i* - 1 and selectors 1 to *i* - 1 are used, so the used selectors form the
longest strictly ascending run from selector 0, of 1 to 8 entries. With *n*
used selectors, the child index is

    (base + sum over i < n of key[selector i] * 2^i) mod 256.

A node that needs no split uses one selector and stores equal children at
both indexes.

The root is a 64-bit register. The root gives the level-0 index, each level-*k*
node gives the level-*k*\ +1 index, and the level-3 node gives the bucket
index. Every key visits exactly one node at each level and one bucket,
whatever the tree's shape, so the latency does not depend on the tables.

Leaf rule
~~~~~~~~~

A bucket is the four words at one index of the four rule SRAMs (slots 0 to
3). A rule fills one 256-bit word:

============ ======= ==================================================
bits         width   field
============ ======= ==================================================
0            1       valid
10:1         10      rule ID
22:11        12      priority
38:23        16      action
70:39        32      source prefix
76:71        6       source prefix length
108:77       32      destination prefix
114:109      6       destination prefix length
130:115      16      source port, low
146:131      16      source port, high
162:147      16      destination port, low
178:163      16      destination port, high
186:179      8       protocol
187          1       any protocol
255:188      68      reserved, written as zero
============ ======= ==================================================

A rule matches a key when it is valid, the top *len* bits of each address
equal those of its prefix (a length of 0 matches every address, a length of
32 or more compares all 32 bits), each port lies within its range with both
bounds included, and the protocol is equal or the any-protocol bit is set.
VLAN, virtual port and TCP flags are not compared in the tree; rules on those
fields are held in the ternary array. The tree winner is the best matching
rule of the bucket by the priority order.

Stage list
~~~~~~~~~~

Cycle *k* is the cycle that ends at edge *n* + *k* for a key sampled at edge
*n*. The input register at the west pins is loaded at edge *n*.

======= ================================== =================================
cycle   ternary engine                     tree engine
======= ================================== =================================
0       input register                     input register
1       every entry compared               root selects key bits; level-0 index
2       priority select                    level-0 node read
3       winner held                        level-1 index
4       winner held                        level-1 node read
5       winner held                        level-2 index
6       winner held                        level-2 node read
7       winner held                        level-3 index
8       winner held                        level-3 node read
9       winner held                        bucket index
10      winner held                        four rule SRAMs read, rules compared
11      winner held                        bucket select
12      merge                              merge
13      result register at the west pins   result register at the west pins
======= ================================== =================================

A node SRAM samples its index at the edge that ends the index cycle, and the
node it returns is registered at the end of the read cycle. The key and tag
travel with the lookup through registers that are clock-gated by the stage's
valid bit from cycle 1 on. The input register is not gated.

Updates
-------

Commands
~~~~~~~~

A command is one to five 64-bit words. Its first word, the header, gives the
opcode and the length:

=========== ========================================================
bits        header field
=========== ========================================================
63:60       opcode
59:57       length in words, header included (1 to 5)
56:47       rule ID
46:42       ternary entry (ternary commands)
41:34       node index or bucket (tree commands)
33:32       level (node write) or slot (rule commands)
31:20       priority (ternary write)
19:4        action (ternary write, miss write)
3:0         reserved, zero
=========== ========================================================

=========== ====== ========= =============================================
opcode      value  length    words after the header
=========== ====== ========= =============================================
TERN_WRITE  1      5         value 127:64, value 63:0, mask 127:64, mask 63:0
TERN_CLEAR  2      1         none
RULE_WRITE  3      5         rule word bits 255:192, 191:128, 127:64, 63:0
RULE_CLEAR  4      1         none
NODE_WRITE  5      2         the node
ROOT_WRITE  6      2         the node
MISS_WRITE  7      1         none (ECO 1; refused in release 1.0)
=========== ====== ========= =============================================

A command whose length field does not equal its opcode's length, or whose
opcode is not in the table, is refused at the push of its first word (see
`Command FIFO`_).

Each command writes exactly one location and takes one idle slot. Every
command ignores the header fields that its opcode does not use.

- TERN_WRITE writes every field of the entry and sets its valid bit. If the
  entry was valid, the rule that it held loses one ternary copy.
- TERN_CLEAR clears the entry's valid bit. The entry must be valid and hold
  the named rule ID.
- RULE_WRITE writes the rule word into the bucket's slot. The word's valid
  bit must be set and its rule ID must equal the header's. The slot must be
  free, since the engine does not read the rule SRAMs. A rule written over
  another leaves the location map one tree copy too high for the old rule.
- RULE_CLEAR writes zero into the bucket's slot. The named rule must have at
  least one tree copy.
- NODE_WRITE writes a node of level 0 to 3. ROOT_WRITE writes the root.
- MISS_WRITE writes header bits 19:4 into the miss action. It touches no
  rule and no map record, and is never flagged.

A command that breaks one of these conditions, names an entry at or above
``TERNARY_ENTRIES``, or would take a count below zero or above its largest
value, is flagged (``cmd_error`` and the flagged count), takes no slot and
makes no write. Commands take effect in FIFO order. The engine starts a
command only while keys are accepted, so no command runs during the
initialization sweep or BIST.

Location map
~~~~~~~~~~~~

The map holds a 16-bit record for each rule ID, four records to a 64-bit
word of the map SRAM (rule ID *r* in word *r* / 4, bits 16 (*r* mod 4) + 15
to 16 (*r* mod 4)).

======= ======= =====================================================
bits    width   field
======= ======= =====================================================
4:0     5       ternary copies
14:5    10      tree copies
15      1       installed: either count is not zero
======= ======= =====================================================

The engine reads, changes and writes the record for every ternary or rule
command. A TERN_WRITE over a valid entry of another rule changes two records,
which may lie in two map words. Every record is checked before any is
written, and the map is written before the command's slot is claimed. One
command at a time is in the engine, so no two read-modify-writes overlap.

Idle slots and the write rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot is a cycle in which the input register holds no accepted key. The
engine claims the first slot after it has a command ready, and the slot then
travels down the pipeline like a key. Each write is made as the slot passes
the stage that reads the written field, so every lookup sees either all or
none of one slot's write:

=================================== ============================================
written field                       written at edge (slot in input register at *s*)
=================================== ============================================
root                                *s* + 1
ternary value, mask and valid       *s* + 1
ternary rule ID, priority, action   *s* + 2
node of level *k*                   *s* + 1 + 2\ *k* (sampled by the node SRAM)
rule word                           *s* + 9 (sampled by the rule SRAM)
miss action (ECO 1)                 *s* + 12
=================================== ============================================

A lookup sampled before the slot sees the old contents in every field, and a
lookup sampled after it sees the new. Each edge in the table is the latest at
which the write is correct, except the miss action's. The result register
reads the miss action at edge *n* + 13, so its write is correct at *s* + 12
and *s* + 13 and at no other edge. Because the slot carries no key, a table write one edge
earlier would also be correct, and the update model shows both. The engine starts its next command only
after the last table write of the current one, so every slot reaches each stage
after every lookup that entered ahead of it, and a node freed by one command
can be reused by the next. The miss action is written after that, at *s* +
12, from a copy of the action that was registered with the slot, and the next
slot can come no earlier than *s* + 13 (ECO 1).

The host orders its commands so that no lookup misses a rule or sees a
lower-priority rule win:

- A rule that moves between engines, or to new buckets, is written in every
  new location first and cleared from the old ones after. A lookup then finds
  it in one engine or in both, where the copies tie.
- A change to several nodes of one level is built in unused nodes and made
  visible by one write of their parent.
- The host gives each rule in the form of the engine that receives it. A
  tree rule may be stored in several buckets, and a ternary rule may take
  several entries where a port range expands to prefixes. The engine never
  converts between forms.

The update model (``make model``) checks this ordering cycle by cycle.

Command FIFO
~~~~~~~~~~~~

The ring side pushes 64-bit words through three registers: ``PUSH_LOW`` holds
the low half, and a write of the high half to ``PUSH_FIRST`` or
``PUSH_NEXT`` pushes the word as the first or a following word of a command.

- A first word whose opcode or length is invalid, or whose command does not
  fit in the free space, is dropped, and the rest of the command with it.
- A following word with no open command is dropped.
- A first word while a command is open drops the open command, which is
  rewound to the committed pointer, and starts the new one, whose fit is
  checked after the rewind.
- When the last word of a command is written, the command is committed.
- Every dropped word sets ``push_dropped``; a command that did not fit also
  sets ``cmd_overflow``.

The ring side writes words past the committed pointer. A Gray-coded count of
committed commands crosses to the core, which never sees part of a command.
The core's read pointer crosses back as a Gray code, one word at a time, and
gives the free count. Pointers are eight bits wide over 128 words.
FIFO_FREE reads zero while the FIFO is being cleared.

Only the core side starts a clear, after a core reset and around a BIST run.
Its clear state machine drives a request to the ring side and a level,
``core_busy``, and reads back the ring side's FIFO reset through a
synchronizer:

========== ======= ========= ====================================================
state      request core_busy leaves for the next state when
========== ======= ========= ====================================================
WAIT_LOW   low     high      the FIFO reset is seen low (to WAIT_HIGH)
WAIT_HIGH  high    high      the FIFO reset is seen high, the synchronized command
                             count is zero and the BIST start request is seen low
                             (to DONE)
DONE       low     low       a BIST start is accepted (to HOLD)
HOLD       low     high      the march has ended (to WAIT_LOW)
========== ======= ========= ====================================================

A core reset puts the state machine in WAIT_LOW. In every state but DONE the
core holds its read pointer and command count at zero and starts no command.

The ring side synchronizes the request into ``ring_fifo_reset``. While it is
high, the write pointer, the commit pointer, the command count, the open
command and the BIST start request are held at zero, and so is the ring
side's copy of the read pointer. This is the only reset of these registers,
so they are known once the first clear after power-on has passed. The core
reads the FIFO reset from a flop behind the synchronizer, which rises at the
edge that zeroes the pointers, so the core never sees the reset before the
zeroing. The request and ``core_busy`` cross in one synchronizer.

Pushes are refused, and STATUS.fifo_clearing is set, while the ring side sees
the request or its FIFO reset flop high, while it sees ``core_busy`` high and
while it is in reset.

The core raises its request only after it has seen the FIFO reset low, so a
copy left high by an earlier clear cannot end a new one. The zero-count
condition keeps a count copied before the zeroing from reaching the reads. A
second core reset returns the state machine to WAIT_LOW and drops the
request, so the low that it waits for always comes. No order between the
crossings is assumed.

Resets and initialization
-------------------------

Both resets are synchronous and active low. Each passes a two-flop
synchronizer in its own domain, and its clock must run while it is asserted.
core_rst_n is taken when it is low at one core_clk edge. ring_rst_n must be
low for at least two ring_clk edges.

Core reset
~~~~~~~~~~

A core reset discards every rule and every command in the FIFO. The result
register gives no result after edge *a* + 1, where edge *a* is the first
core_clk edge that samples core_rst_n low. When the reset ends, an initialization
sweep of 256 cycles writes zero into every word of the four node SRAMs, the
four rule SRAMs and the map SRAM, and the ternary valid bits and the root are
cleared. Let edge 0 be the first core_clk edge that samples core_rst_n high.
Keys sampled up to edge 259 are dropped, and keys from edge 260 on are
accepted. STATUS.ready shows the same state on the ring.

The core discards its FIFO state and clears the FIFO (see `Command FIFO`_),
which also drops an open command and a pending BIST start on the ring side.
Pushes are refused from the time the ring side sees ``core_busy`` until the
clear ends (STATUS.fifo_clearing). Words pushed after the reset and before
that time are taken and then discarded by the clear. After the clear, pushes
are dropped until a first word arrives.

The miss action is zero from edge 1 on, so every miss of a key accepted
after the reset returns zero until a MISS_WRITE takes effect. A MISS_WRITE
whose slot was taken before the reset is lost.

Inside the block, init_clear is held through edge 2, the sweep presents
index 0 at edge 2 and index 255 at edge 257, and keys are accepted from the
cycle that ends at edge 260.

Ring reset
~~~~~~~~~~

A ring reset clears the ring node and every ring register and sticky flag
but ``bist_refused`` (section `BIST`_, ECO 3). On the FIFO's ring side it
only drops an open command, so the write pointer returns to the commit
pointer and pushes are dropped until a first word. Pushes are refused while
the ring side is in reset. Commands committed before the reset stay in the
FIFO and are executed in order, and a BIST start that has been sent stays
pending. The miss action keeps its value. Let edge 0 be the first ring_clk
edge that samples ring_rst_n high. Words sampled while the node is in reset
and at edges 0 and 1 are dropped, and the word sampled at edge 2 is taken as
a header. Mirrored core values read as zero until the first mirror load, at
most eight ring_clk cycles after edge 0. The ring master resets with the
ring and does not resume a frame that the reset cut. The core side of the
FIFO, the engine, the lookups and the tables are not touched.

BIST
----

A march test (March C-) covers all ten macros: the four node SRAMs, the four
rule SRAMs, the map SRAM and the FIFO. It runs on core_clk. For the FIFO a
glitch-free clock switch moves the macro's write clock from ring_clk to
core_clk for the test.

The switch passes the clock through a gate on each side and a two-flop
synchronizer in each direction. The side that gives the clock up closes its
gate first, and the other side opens its gate only after it has seen that
through its synchronizer, so the two gates are never open together. Toward
the ring the release leaves the core side one core_clk edge after the core
gate is seen closed. The core control asks for core_clk again only after the
core side has seen ring_selected high, which its initialization sweep of at
least 258 cycles ensures after a core reset. The grade's switch synchronizes
a copy of ring_selected registered once more on ring_clk (section `Speed
grades`_).

A start is written to CONTROL. The ring side refuses it, and sets
``bist_refused``, while a command is open, while the core has not read every
committed word, while an earlier start is pending or while the FIFO is being
cleared. Otherwise it raises a start request and refuses pushes while the
request is up. The core takes a start only when it is ready and its FIFO
clear is in DONE, and a clear ends only with the start request seen low, so
a start that a clear has withdrawn is never taken. A start that reaches the
core during the initialization sweep waits for ready. The core refuses the
start (``bist_refused``) unless its side of the FIFO holds no command and the
engine is idle, and it answers a refusal by a four-phase reply. An accepted
start gets no reply. The core moves its FIFO clear to HOLD, and the clear
that runs after the march withdraws the request on the ring side. A ring
reset leaves a pending start alone, and the start's outcome can be read
after the reset: an accepted start ends with ``bist_done``, and a refusal
sets ``bist_refused`` also when the core's reply arrives before or during
the reset. ``bist_refused`` is cleared by CONTROL bit 1, and by a ring reset
only while the ring side sees ``core_busy`` high, as it does when both
resets are asserted together at power-on (ECO 3). A core reset, its FIFO
clear and the end of a BIST run leave it. A core reset ends a BIST run with no result, and its
clear withdraws a pending start with no test and no refusal.

Once a start is accepted, keys are dropped, the pipeline drains, and every
macro runs the test at once with solid backgrounds: ⇕(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0); ⇕(r0).
The FIFO has 128 words and skips the march's addresses from 128 up.
BIST_RESULT and STATUS.bist_pass are updated when the march ends.
STATUS.bist_busy covers the drain, the march and the initialization after it.
STATUS.bist_done reads as set only while no start is pending and the FIFO is
not being cleared, so pushes are accepted once it is seen. The test ends
with the same initialization as a core reset, so the tables restart empty and
ready returns. From the start being accepted to ready the test takes about 2,800 core_clk cycles.

Memories
--------

The block contains ten macros. Each SRAM has one chip enable, and the FIFO
has a read enable and a write enable, one for each of its ports.

=================== =================================================== ================== ===================
macro               instance                                            type               size
=================== =================================================== ================== ===================
node SRAM, level k  u_lookup.u_tree_engine.g_level[k].u_memory.u_macro  fakeram_256x64     256 words of 64 bits
rule SRAM, slot r   u_lookup.u_leaf_match.g_slot[r].u_memory.u_macro    fakeram7_256x256   256 words of 256 bits
map SRAM            u_location_map.u_macro                              fakeram_256x64     256 words of 64 bits
command FIFO        u_cmd_fifo.u_ram.u_macro                            fakeregfile_128x64 128 words of 64 bits
=================== =================================================== ================== ===================

The SRAMs and the FIFO's read port are clocked by core_clk. The FIFO's write
port is clocked by ring_clk, and by core_clk during BIST.

Enables
~~~~~~~

To save power, a macro is enabled only at the edges at which it is read or
written. Every enable is low at every other edge of its clock while test_mode
is low. In functional operation, with a key sampled at edge *n* and a slot in
the input register at edge *s* (see `Idle slots and the write rule`_), the
enables are high at these edges:

=================== ============================================ ====================================================
macro               read                                         write
=================== ============================================ ====================================================
node SRAM, level k  *n* + 1 + 2\ *k*, for every accepted key     *s* + 1 + 2\ *k*, for every NODE_WRITE of level *k*
rule SRAM, slot r   *n* + 9, for every accepted key              *s* + 9, for every executed RULE_WRITE or
                                                                 RULE_CLEAR of slot *r*
map SRAM            the engine's record reads, below             the engine's record writes, below
command FIFO        one edge for each word that the engine       one edge for each word that the push side takes
                    reads
=================== ============================================ ====================================================

The engine reads the map word that holds a record once to check the record
and once more to change it, and then writes the word. It checks every record
of a command before it writes any. A TERN_WRITE over a valid entry therefore
reads the old rule's word, then the new rule's, then reads and writes the old
rule's and reads and writes the new rule's, also when both are the same rule.
Every other TERN_WRITE, TERN_CLEAR, RULE_WRITE and RULE_CLEAR reads its rule's
word twice and writes it once. A command that the check of a record flags
stops after the first read of that record. A command that is flagged for its
entry, for its rule word or because the entry does not hold the named rule
reads no map word.

The slots of ROOT_WRITE, the ternary commands and MISS_WRITE (ECO 1) enable
no macro, and a flagged command takes no slot. The FIFO's write port is
enabled for every word that the push side takes, including the words of a
command that is later rewound or cut by a ring reset, and never for a dropped
word. Its read port is enabled once for each word that the engine reads,
which is every word of a committed command, the header included, whether the
engine executes or flags the command.

Outside functional operation the enables are high at these edges:

- During a core reset, every node, rule and map SRAM is written at index 0 at
  every edge from edge *a* + 3, where edge *a* is the first core_clk edge that
  samples core_rst_n low, through edge 1 of the release (edge 0 is the first
  that samples it high). The initialization sweep then writes index *i* at
  edge 2 + *i*, for *i* from 0 to 255. No key and no command access enables a
  macro after edge *a* + 2.
- The BIST march reads or writes every node, rule and map SRAM at each of its
  2,560 edges, at the march's address, and the sweep after the march writes
  each of them on 256 consecutive edges, index 0 first. The FIFO is enabled
  at the 1,280 edges of the march whose address is below 128, its read port
  for the march's reads and its write port, on core_clk, for its writes.

The clock switch on both sides of the march leaves every enable low, and so
does the drain before it, apart from the reads of keys accepted before the
start.

Control ring
------------

The ring carries frames of 32-bit words with valid and last. Every node
passes every word on one ring_clk cycle later. The first word of a frame is a
header: a hop count in bits 31:24, an operation in bits 23:20 (1 read, 2
write, others none) and a register address in bits 7:0. The node that
receives a hop count of zero acts on the frame: a read replaces the frame's
second word with the register's value, and a write writes the second word
into the register. Every node forwards the header with the hop count less
one, so one frame reaches exactly one node and the two copies of the block
need no strap pins. A frame of one word does nothing. While ``ring_out_valid``
is low, ``ring_out_last`` and ``ring_out_data`` hold the values of the last
word sent, and both are zero after a ring reset.

Core values that the ring reads (status, BIST result, counters) are mirrored
in the ring domain by a handshake that repeats continuously, so a read is
answered within its frame. A mirrored value is at most 64 ring_clk cycles
old. STATUS.cmd_error is set when the mirrored flagged count changes to a
value other than zero, but not at the first mirror load after a ring reset,
so a command flagged while the ring is in reset, or before that load, raises
only the flagged count.
Write-only registers read as zero.

Clocking and test
-----------------

============== ========== ============================ =================
clock          period     source                       used in
============== ========== ============================ =================
core_clk       833.3 ps   port                         func, bist
ring_clk       4.0 ns     port, asynchronous           func, bist
test_clk       1.25 ns    port                         shift, capture
shift_clk0..3  5.0 ns     test_clk divided by four     shift, capture
============== ========== ============================ =================

The periods are those of the 1.2 GHz block. The 1.3 GHz grade has a shorter
core_clk period (see `Speed grades`_) and the same ring_clk, test_clk and
shift clocks.

A two-flop Johnson counter on test_clk gives four 200 MHz clocks with rising
edges at 0, 1.25, 2.5 and 3.75 ns after the counter leaves its reset state.
The counter is cleared asynchronously while test_mode is low, so it needs no
test_clk edge to start. Its two flops drive ``test_phase[1:0]`` (shift_clk1
and shift_clk0), so the tester sees each group's clock at the boundary.

Every register clock passes one of five clock muxes, which select core_clk,
or ring_clk for the ring registers, while test_mode is low and the group's
shift clock while it is high. The four scan groups are vertical bands of the
core with a quarter of the flops each, group 0 at the west edge with the key
and result registers. They are formed after the first global placement. Each clock
gate joins one group together with all of its registers, because a copied gate
would start in its own state and break equivalence, and registers that hang
directly on a clock mux move between neighbouring groups to make the counts
exact. The ring registers join the group whose band holds them. Each group's scan enable, which is also the test enable
of its clock gates, is a flop on the group's shift clock that samples
test_scan_en, ANDed with test_mode after the flop, so it is low whenever
test_mode is low. test_mode and test_scan_en change only while test_clk is
stopped. The divider and these four flops are not in the chains.

There are 16 scan chains, four in each group, balanced to one flop.
test_scan_in[4\ *g* + *c*] and test_scan_out[4\ *g* + *c*] belong to chain *c*
of group *g*. test_scan_out is low while test_mode is low.

Budgets
-------

Timing is met for setup at SS (0.63 V, 100 C) and for hold at SS and FF, in
every mode. Every clock has a hold uncertainty of 10 ps and a setup
uncertainty of 25 ps, except ring_clk, whose setup uncertainty is 120 ps.
Paths are timed with 5% OCV. These figures are the same in both speed grades.

Every port budget is the delay outside the block, counted from the mean
arrival of the port's clock at the block's registers. The key and result
budgets are 65% of the core_clk period, because the parser's extraction mux
lands late and the action stage indexes its table in the same cycle. The
ring ports have 1.8 ns against ring_clk, and the scan ports 2.5 ns against
their group's shift clock. In the scan modes every other port is also held
to 2.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - item
     - 1.2 GHz block
     - 1.3 GHz grade
   * - key_*, res_* and core_rst_n, input and output delay outside the block
       against core_clk (func and bist)
     - 540 ps
     - 500 ps
   * - left inside the block for pin, wire and register after the setup
       uncertainty
     - 268 ps
     - 244 ps
   * - maximum delay of the synchronizer and FIFO crossings and the lockup
       latches, one core_clk period
     - 833.3 ps
     - 769.2 ps
   * - SRAM power in the functional IR case, per 256x256, per 256x64 and for
       the FIFO
     - 6.0, 2.5 and 1.5 mW
     - 6.5, 2.708 and 1.625 mW

The static drop is at most 3% per rail at SS in two cases. The functional
case is taken at 1.25 times full-load power, so its limit is 2.4% at the
full load that sign-off measures. In the shift case every scan flop toggles
in each shift cycle with all clock gates open, the SRAMs add 0.5 mW each,
and the limit is 3%. The grade's SRAM powers are the 1.2 GHz figures scaled
by 1.3/1.2.

At most 25% of the cells are SLVT, from the NIC's leakage budget, in both
grades. The SRAMs have a typical timing view only, so the slack of a path
through an SRAM read is an estimate.

ECO 1: miss action
------------------

Release 1.1 adds a programmable action for misses, so that the action stage
need not test ``res_hit``. The change is made as an ECO on the routed layout
of release 1.0 (layout r22): the RTL in rtl/ stays frozen, and the change is
the patch ``eco/rtl.patch``, which make applies to a copy (see the floorplan
description, section ECO 1: layout). Everything that this specification marks as
ECO 1 holds for release 1.1 and the releases built on it (1.2, 1.3, 2.0, 2.1 and
2.2), and not for release 1.0.

- MISS_WRITE (opcode 7, length 1) carries the action in header bits 19:4.
  The push side accepts it with a length of 1 and refuses it with any other.
- It is executed like every other command: the engine claims an idle slot
  for it, counts it in COMMAND_COUNT and lets go of it at *s* + 10.
- When the slot is taken, its kind and action are registered beside the
  merge, and the action is copied into the miss action register at edge
  *s* + 12, the write rule's edge. The engine may load its next header from
  edge *s* + 12 on, so the action is taken from the registered copy, never
  from the header.
- The result register loads ``res_action`` from the miss action on a miss
  and from the winning rule on a hit. ``res_hit``, ``res_rule_id`` and
  ``res_tag`` are unchanged.
- A core reset clears the miss action and any MISS_WRITE in flight. A ring
  reset does not touch it, and neither does a BIST run, although the BIST
  run ends with the tables' initialization.

The miss action register, the registered action and the slot's kind are
clocked from core_clk through clock gates of their own, since the merge and
result registers are gated by the keys' valid bits and a slot carries no key.
The miss action's gate also opens during the core reset.

ECO 3: BIST refusal kept through a ring reset
---------------------------------------------

Releases 1.3 and 2.2 keep ``bist_refused`` through a ring reset, so that a
start left pending by the reset ends with an outcome that the ring can read
(sections `Ring reset`_ and `BIST`_). The change is made as an ECO on the
routed layouts of release 1.2 (r22_eco2) and release 2.1 (g8), with the
patch ``eco/eco3/rtl.patch`` on top of the patches of each, applied to a copy
(the floorplan description, section ECO 3: layout). It changes the reset of
one register, the flag's, which the ring reset now clears only while the core
is busy. Everything that this specification marks as ECO 3 holds for releases
1.3 and 2.2 only.

RTL freeze
----------

The RTL (rtl/) is frozen at commit 993c9b4. After the freeze an RTL change
needs a reason from a report, a review finding or a failing test, given in
its commit. At the freeze the block measured 22,798 um2 of cells, taps and
macros in the routed layout, 46.9% of its 174.366 by 278.910 um core, and
the die outline stays 178.686 by 285.930 um (the floorplan description,
section Outline, gives the derivation).

Speed grades
------------

The block is built in two speed grades from one checkout. The 1.2 GHz block
is releases 1.0 to 1.3. The 1.3 GHz grade, releases 2.1 and 2.2, is for parts
binned at 1.3 GHz and replaces release 1.2 or 1.3 in the parent with no
change to the parent's floorplan or logic. It is release 1.1's RTL, the
frozen RTL with ECO 1's patch applied to a copy, with one more patch on top,
of the command FIFO's write clock switch (below), synthesized at the grade's
period and laid out afresh as release 2.1. Release 2.2 is ECO 3 on that
layout. Only core_clk is faster. Release 2.0, declared before the
switch's patch, had release 1.1's switch unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25

   * - item
     - 1.2 GHz block
     - 1.3 GHz grade
   * - releases
     - 1.0 to 1.3
     - 2.1 and 2.2 (2.0 without the switch's patch)
   * - core_clk period
     - 833.3 ps
     - 769.2 ps (1.30005 GHz)
   * - sustained lookup rate
     - at least 1.2 G lookups/s
     - at least 1.3 G lookups/s
   * - latency, key to result
     - 13 core_clk cycles for every key
     - 13 core_clk cycles for every key
   * - function
     - release 1.0's, with MISS_WRITE from release 1.1 and ECO 3 from
       release 1.3
     - release 1.1's, with MISS_WRITE, and ECO 3 from release 2.2
   * - write clock switch, ring_clk registers ahead of the core side's
       synchronizer
     - none: the core side synchronizes ring_selected
     - one: ring_selected registered once more on ring_clk
   * - outline, pins, bump sites and LEF abstract
     - release 1.0's
     - release 1.0's

Every port event of the grade, the miss action's included, is at release
1.1's edge, so release 1.1's testbench and reference model check it
unchanged. An RTL change for the grade is made only for a path that
synthesis, SLVT cells, placement and clock arrivals cannot close, with one
exception, the write clock switch's patch, made because the switch's own
check fails on release 1.1's RTL at the grade's period with ideal clocks,
where no layout lever reaches it. Apart from ECO 3, which both grades take,
that is the one RTL change that the grade has beyond a path in its timing
reports. Each change is a patch on top of
ECO 1's, applied to a copy for the grade only, and it keeps every port's
cycle behaviour, the latency and every register that the ring reads.
Releases 1.0 to 1.3 keep the frozen RTL with their ECO patches. The
grade's timing model, clock arrivals and supply current are its own, and the
integration notes give them beside those of the 1.2 GHz block.

Write clock switch
~~~~~~~~~~~~~~~~~~

The switch (section BIST) hands the command FIFO's write clock between
ring_clk and core_clk. Each side samples the other on its own rising clock
edges only:

- The ring side samples ring_release, a core_clk register, through the
  two-flop synchronizer u_release_sync on ring_clk rising edges. Its output
  is ring_selected, which enables the ring gate and refuses pushes while it
  is low.
- The core side samples a ring_clk signal through the two-flop synchronizer
  u_ring_seen_sync on core_clk rising edges. In releases 1.x that signal is
  ring_selected itself. In the grade it is ring_release_mirror, ring_selected
  registered once more on a ring_clk rising edge. core_selected, which
  enables the core gate, rises on the first core_clk edge at which
  select_core is high and the synchronizer's output is low.

Each gate latches its enable while its clock is low, so a gate's last
pulse is the one that begins at the edge on which its enable falls.

Handover to core_clk (select_core rises). ring_release falls on the next
core_clk edge, and ring_selected falls on a ring_clk edge R, the second
ring_clk edge after that. The ring gate's last pulse ends half a ring_clk
period after R. The core side's first stage takes the change at a core_clk
edge c1, the first after R in releases 1.x and the first after R plus one
ring_clk period in the grade; core_selected rises on the second core_clk
edge after c1, and the core gate passes its first pulse on the third. With
ideal clocks, and ring_clk's period of 4000 ps, the merged write clock is
therefore low after the handover for at least

- 3 x core period - 2000 ps in releases 1.x: 500 ps at 833.3 ps, against
  half a core_clk period (416.7 ps); and 307.6 ps at 769.2 ps, short of
  half a core_clk period (384.6 ps), which is why release 1.1's switch
  fails at the grade's period;
- 2000 ps + 3 x core period in the grade: 4307.6 ps at 769.2 ps, at any
  core_clk period.

Handover to ring_clk (select_core falls). core_selected falls on the next
core_clk edge e1, so the core gate's last pulse ends half a core_clk period
after e1, and ring_release rises on e2, one core_clk edge after e1. The
ring side's first stage takes it at the first ring_clk edge after e2,
ring_selected rises on the next one, and the ring gate passes its first
pulse on the ring_clk edge after that, so the merged clock is low for at
least half a core_clk period plus two ring_clk periods. This direction is
the same in both structures, except that in the grade the core side sees
ring_selected high one ring_clk period later (about 4 ns). The core control
waits on core_selected in SWITCH and RESTORE, and raises select_core again
only after a new BIST start, at least the initialization sweep's 258 cycles
after a core reset, so no count of the design changes.

A core reset alone, in the middle of either handover, sets core_selected
low and ring_release high on the next core_clk edge. The core gate's last
pulse ends half a core_clk period after that edge, and the ring gate opens
only after ring_release has passed u_release_sync, at least two ring_clk
edges later, so the gates are never open together. The core control then
holds select_core low through its initialization sweep, by which time the
core side has seen ring_selected high again. A ring reset alone does not
reach the switch: its synchronizers and the grade's ring_release_mirror
have no reset, so the switch and the core side go on as they were and a
handover in progress finishes. The new register has no reset for that
reason: a reset to either level would let a ring reset alone change what
the core side sees of the ring gate.

The macro's view gives a minimum period and no pulse width, so sign-off
does not judge the low phase. The project's own checks do: the switch
check simulates the switch's RTL with ideal clocks and is told the number
of ring_clk registers ahead of the core side's synchronizer (0 for
releases 1.x, 1 for the grade), and the timed check reads the low phase on
a routed layout at SS, TT and FF, counting those registers by query.
