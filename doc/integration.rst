Integration notes
=================

The chip carries two copies of steatite_pcl, one for the receive direction of
the 800 Gb/s port and one for transmit. The copies are identical and share no
signal other than the control ring, clocks and test controls. Ports, registers
and formats are given in the interface description and the specification.

Placement and pins
------------------

The key and result pins lie on the west edge, facing the parser and the action
stage, with key_data in bit order. The result pins, core_clk and core_rst_n sit
in the middle of that edge. The ring pins lie on the north edge and the test
pins on the south edge. Signal routing inside the block uses M1 to M7. M8 and
M9 carry the power mesh, which expects bumps on a 50 um grid over the whole
block with VDD and VSS alternating (VDD where the bump's column and row indexes
add up to an even number, counted from the block's lower-left corner).

Clocks and resets
-----------------

core_clk runs at 1.2 GHz and ring_clk at 250 MHz, asynchronous to each other.
Both resets are synchronous, active low and synchronized inside the block, so
each clock must run while its reset is asserted. After a core reset the block
drops keys for 260 core_clk cycles while it clears its tables, and the ring
status shows ready when it accepts keys again.

A ring reset drops only a command that is being pushed. Commands that were
committed before it are kept and executed, and a BIST start that was written
before it stays pending, so the ring master must not push them again after
the reset. A core reset discards every command in the FIFO and a pending
BIST start, and pushes are refused (STATUS.fifo_clearing) until the block
has cleared its FIFO. In four-state simulation the ring side's FIFO
registers become known at that first clear, and both resets must then be
asserted together for at least four ring_clk cycles at power-on.

Key and result budgets
----------------------

The parser must deliver key_valid, key_data and key_tag within 540 ps of the
core_clk edge, measured against the mean clock arrival at the block's
registers, and the action stage receives res_* 540 ps after the edge. A result
follows its key by exactly 13 core_clk cycles.

Control ring
------------

The two copies sit on one daisy-chained ring with the ring master. A frame
reaches the copy whose position matches its hop count: the first copy after
the master acts on a count of zero, the second on a count of one. No strap
pins are needed. Each copy delays every ring word by one ring_clk cycle. The
ring master must reset with the ring and must not resume a frame that a ring
reset cut.

Test
----

test_mode and test_scan_en must change only while test_clk is stopped.
test_clk divides by four inside the block into four 200 MHz shift clocks,
rising 1.25 ns apart, one for each scan group. test_phase[1:0] carries
shift_clk1 and shift_clk0 to the tester, which times test_scan_in and
test_scan_out of group *g* against shift clock *g*. The divider is cleared
while test_mode is low, so the first test_clk edge after test_mode rises is
group 0's shift edge. In functional operation the block does not read
test_scan_in, and its constraints only bound those paths, so the scan inputs
may be held at any level.
