r12: SRAM clocks taken from their launching registers' branch
=============================================================

In r11 the level 1 node SRAM was clocked 53 ps before the node registers
that launch its address. Each SRAM clock buffer is now moved, after the
tree, to the ungated branch whose registers arrive nearest to the mean of
the launching registers of the macro's 20 worst address paths (within 0 to
8 ps for all ten macros at that point). Netlist and all other settings are
those of r11.

=============================== ============ ============
final, extracted                r11          r12
=============================== ============ ============
worst setup slack, SS           -12.1 ps     -10.9 ps
total negative slack, SS        -44.4 ps     -22.3 ps
worst hold slack, FF            +6.5 ps      +9.4 ps
subtree spread                  9.1 ps       10.2 ps
worst port register             -29.0 ps     -22.3 ps
standard cell area              8,531 um2    8,625 um2
detailed route markers          0            0
=============================== ============ ============

The same path still fails, now by less. The level 0 node registers sit
behind a clock gate and are clocked about 90 ps after the core_clk mean,
and the SRAM, which has no gate, can only follow the ungated branches::

  371.4  371.4   clock network delay (propagated)
   ... node_copy[3] through the key-bit select and the child add ...
  332.6 1165.9   clock network delay (propagated)
  -10.9   slack (VIOLATED)

The gated branches of the node registers are left as the tree builder made
them. Bringing them to the mean, or adding a cycle to the child add as the
r06 record proposes, is open.
