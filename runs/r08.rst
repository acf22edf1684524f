r08: first clock trees on the placed design
===========================================

The r06 netlist (24 ternary entries, 42,399 placed cells, chains not yet
stitched) was taken through the clock tree in its own run of the flow. The
tree was built from the clock sources with BUFx12 cells, clock wires priced
on M5 and skew bounded at 25 ps, and timing was repaired after the flow's
constraints were read again on the built tree. Four faults showed up, each
fixed before the next try.

The static test ports took the hold repair. The flow leaves test_mode and
test_scan_en free and times them from test_clk with no delay, while the shift
clocks reach the registers through the divider about 600 ps later. Hold
repair chased every scan enable and the muxes' gating checks::

  [INFO RSZ-0046] Found 12013 endpoints with hold violations.
      final |  69 | 5048 |  0 | +1.9% | -2172.854 | -11615.099 | u_core_mux2.u_cell/B2
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Both ports change only while test_clk is stopped, so the clock tree step now
takes their paths out of hold repair.

The SRAMs were clocked late. With their clock pins hung on the nearest
register leaf, the four node SRAMs shared one leaf net 170 um long, and
level 0 was clocked at 289 ps against 165 ps at its address register (FF),
a hold slack of -62 ps. Each SRAM clock pin now gets a buffer of its own from
the net above that leaf, placed at the pin.

The tree builder balanced the four core subtrees with buffers ahead of two
muxes, where the shift clocks do not pass (55 and 77 ps at the A1 pins of
u_core_mux0 and u_core_mux2, 7 ps at the others). In the test modes these
subtrees would stand up to 88 ps apart. Those muxes are now put back on the
core_clk port's net and the delay is made up below them by buffers at the
subtree roots, sized so that each mean arrival lands within a few ps of the
latest. Building trees below the muxes only (the tree builder's net list)
was tried and dropped: it leaves the nets behind the 80 clock gates without
a tree, and latencies ran from 0.55 to 1.9 ns with slews up to 4 ns.

The remaining hold misses were the 50 ps hold of the node SRAMs' address
pins, from node registers through one full adder (56 ps of data at FF).
Repair pads such paths at the macro pin, where the setup-critical child add
arrives as well, and gives up. The clock tree step now puts the pad right
behind the launching register.

=================================== ============ ============
after the tree, estimated wires     first tree   r08 final
=================================== ============ ============
worst setup slack (SS)              +4.3 ps      +3.9 ps
worst hold slack (both corners)     -2,172.9 ps  +3.5 ps
hold buffers                        5,048        2,741
root buffers below the muxes        0            7
=================================== ============ ============

Not checked: routing, which r09 covers, and the clock subtree check on this
tree, which read 25.6 ps measured from the mux inputs, where ring_clk's long
wire counts against the ring subtree. The check now measures from the mux
outputs.
