r17: gated SRAM clocks hung on the register tree (rejected)
===========================================================

In r15 and r16 the tree builder clocked the gates of the 256x64 SRAMs
wherever sink clustering put them, 61 to 66 ps after the registers that
take the level 0 read. The rule SRAMs, which have no gate, are taken off
the tree before it is built and hung afterwards on the branch nearest in
arrival to the registers that launch their addresses. This run did the
same with the clock pin of each SRAM's gate. Netlist and other settings
are those of r16 with the scan port margin.

The gates were moved within 0.1 to 5.2 ps of their launching registers'
mean, but on branches far from the gates, and the gate adds its own delay
on top of a long net. After the tree the level 1 read missed by 240.7 ps
before repair and by 194.0 ps after it, and by 177.7 ps after the repair at
global route::

  u_lookup.u_tree_engine.g_level\[1\].u_memory.u_macro     clock moved to the branch of clknet_leaf_21__13208_, 0.1 ps from its launching registers
      0 | ... | -240.705 | -3165.1 | 30 | u_lookup.u_tree_engine.g_level\[1\].used_copy\[7\]$_DFF_P_/D
  final | ... | -194.086 | -1866.9 | 30 | u_lookup.u_tree_engine.g_level\[1\].used_copy\[7\]$_DFF_P_/D

The change was taken back and the run was not routed. The read cycle was
shortened in the RTL instead (r18).
