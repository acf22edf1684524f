Steatite-PCL interface
======================

This is what the block shows at its ports and ring registers. The
specification (``doc/specification.rst``) gives the formats that the tables
below refer to.

Ports
-----

============================ ===== ====== ============= =================================================
port                         dir   width  clock         meaning
============================ ===== ====== ============= =================================================
core_clk                     in    1                    core clock, 833.3 ps
core_rst_n                   in    1      core_clk      core reset, active low, synchronized inside
key_valid                    in    1      core_clk      a key is offered in this cycle
key_data                     in    128    core_clk      the key
key_tag                      in    16     core_clk      returned with the key's result
res_valid                    out   1      core_clk      a result, 13 cycles after its key
res_hit                      out   1      core_clk      a rule matched
res_rule_id                  out   10     core_clk      winning rule, 0 on a miss
res_action                   out   16     core_clk      winning rule's action; on a miss the miss action (ECO 1), 0 in release 1.0
res_tag                      out   16     core_clk      the key's tag
ring_clk                     in    1                    ring clock, 4.0 ns, asynchronous to core_clk
ring_rst_n                   in    1      ring_clk      ring reset, active low, synchronized inside
ring_in_valid                in    1      ring_clk      a ring word arrives
ring_in_last                 in    1      ring_clk      last word of its frame
ring_in_data                 in    32     ring_clk      the word
ring_out_valid               out   1      ring_clk      a ring word leaves
ring_out_last                out   1      ring_clk      last word of its frame
ring_out_data                out   32     ring_clk      the word
test_clk                     in    1                    test clock, 1.25 ns, scan only; it may run or stop while test_mode is low, and is then ignored
test_mode                    in    1      static        1 in shift and capture
test_scan_en                 in    1      static        1 to shift, 0 to capture
test_scan_in                 in    16     shift_clk     chain inputs, bit 4g + c for chain c of group g
test_scan_out                out   16     shift_clk     chain outputs, low while test_mode is low
test_phase                   out   2      test_clk      shift_clk1 and shift_clk0, low while test_mode is low
============================ ===== ====== ============= =================================================

The key and result ports lie on the west edge, with key_data in bit order and
core_clk, core_rst_n and the result ports in the middle. The ring ports lie on
the north edge and the test ports on the south edge.

Lookup timing
~~~~~~~~~~~~~

A key sampled with key_valid high at core_clk edge *n* is accepted when the
block is ready and no BIST runs. Its result is launched at edge *n* + 13 and
holds for one cycle. res_valid is low in every other cycle, and the other
result ports are then don't-care. There is no backpressure.

Ring frames
~~~~~~~~~~~

A frame is one or more words with valid high, ending with a word whose last
bit is set. Valid may drop between the words of a frame. The first word is the
header:

======= ======= ====================================================
bits    width   field
======= ======= ====================================================
31:24   8       hop count
23:20   4       operation: 1 read, 2 write, others none
19:8    12      reserved, passed on unchanged
7:0     8       register address
======= ======= ====================================================

The second word is the data word of a read or write. Every word leaves on
ring_out one ring_clk cycle after it arrives, the header with its hop count
less one (modulo 256) and a read's data word, at a hop count of zero, replaced
by the register value.

Registers
---------

Registers are 32 bits and live in the ring_clk domain. Reserved bits read as
zero. A read of an unused address returns zero, and a write to it, or to a
read-only register, has no effect.

======= ============== ====== =====================================================
address name           access meaning
======= ============== ====== =====================================================
0x00    STATUS         RO     state and sticky flags, below
0x01    CONTROL        WO     bit 0 starts BIST, bit 1 clears the sticky flags
0x02    FIFO_FREE      RO     bits 7:0: free FIFO words as the ring side sees them; an open command's words count as used
0x03    PUSH_LOW       WO     bits 31:0 of the next FIFO word, kept until written again or a ring reset
0x04    PUSH_FIRST     WO     bits 63:32; pushes the word as the first of a command
0x05    PUSH_NEXT      WO     bits 63:32; pushes the word as a following word
0x06    BIST_RESULT    RO     bits 9:0: fail bit of each macro, below
0x07    LOOKUP_COUNT   RO     results given since the core reset, modulo 2^32
0x08    HIT_COUNT      RO     results with res_hit set, modulo 2^32
0x09    COMMAND_COUNT  RO     bits 15:0 commands executed, 31:16 commands flagged
======= ============== ====== =====================================================

STATUS bits:

===== ================ =============================================================
bit   name             meaning
===== ================ =============================================================
0     ready            keys are accepted
1     bist_busy        a BIST run is in progress
2     bist_done        a BIST run has ended since the core reset, no start is pending and the FIFO is not being cleared
3     bist_pass        the last BIST run since the core reset passed on every macro
4     fifo_clearing    the core is clearing the FIFO or the ring side is in reset, and pushes are refused
8     push_dropped     sticky: a pushed word was dropped or refused
9     cmd_overflow     sticky: a command did not fit in the free space
10    cmd_error        sticky: the engine flagged a command
11    bist_refused     sticky: a BIST start was refused; cleared by CONTROL bit 1, and by a ring reset only while the core is busy, as with both resets at power-on (ECO 3)
===== ================ =============================================================

BIST_RESULT bits 3:0 are node levels 0 to 3, bits 7:4 rule slots 0 to 3, bit
8 the map and bit 9 the FIFO, for the last BIST run since the core reset.
A core reset clears BIST_RESULT and STATUS.bist_pass.

LOOKUP_COUNT, HIT_COUNT and COMMAND_COUNT restart only at a core reset, and
a BIST run leaves them.

Requests that meet
------------------

=================================================== =====================================================================
case                                                outcome
=================================================== =====================================================================
slot write and lookup on one ternary entry          lookups sampled before the slot see every old field, later ones every new field
slot write and lookup on one node or rule           the same, at the node's or rule SRAM's read edge
two commands on one rule                            executed in FIFO order, each in its own slot
MISS_WRITE and a lookup (ECO 1)                     keys sampled before the slot miss with the old action, later ones with the new
two MISS_WRITEs in a row (ECO 1)                    executed in FIFO order, each in its own slot; the second's action stays
MISS_WRITE cut by a core reset (ECO 1)              lost; the miss action is zero after the reset
MISS_WRITE before a BIST run (ECO 1)                the miss action keeps its value through the run
key_valid high in every cycle                       no slot: commands wait, and the FIFO fills
push into a full FIFO                               the command is dropped whole; push_dropped and cmd_overflow
following word with no open command                 dropped; push_dropped
first word while a command is open                  the open command is rewound and dropped; the new one starts
BIST start while a command is open or pending       refused; bist_refused
push during BIST                                    dropped; push_dropped
key during BIST or before ready                     dropped, no result
command cut by a core reset                         its words are discarded; pushes are dropped until a first word
command cut by a ring reset                         the open command is discarded, and pushes are dropped until a first word
commands committed before a ring reset              kept and executed in order
BIST start pending at a ring reset                  stays pending and is decided by the core; a refusal sets bist_refused, also when the core's reply comes before or during the reset (ECO 3)
CONTROL written with bits 0 and 1                   the flags are cleared, then the start is decided; a refused start leaves bist_refused set
first key after a core reset                        dropped up to edge 259 after core_rst_n is sampled high, accepted from edge 260
first frame after a ring reset                      words in the first two ring_clk cycles after the release are dropped
first push after a ring reset                       refused while the ring side is in reset, then taken only as a first word
first push after a core reset                       refused while fifo_clearing is set, then taken only as a first word
=================================================== =====================================================================
