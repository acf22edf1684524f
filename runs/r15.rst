r15: map word registered, 256x64 SRAMs behind their own clock gates
===================================================================

The netlist of r14 missed setup at SS on two paths. The location map's
read data went through the count update of the update engine in the cycle
of the SRAM access (-10.1 ps with a 320 ps access), and the level 0 node
SRAM's index missed by 19.0 ps. In r12, routed on an older netlist, the
level 1 index missed by 10.9 ps because the node registers that launch it
sit behind a clock gate and the SRAM, on an ungated branch, was clocked
about 38 ps earlier.

Two RTL changes were made. The update engine registers the map word in a
state of its own (MAP_LOAD) before it is checked and changed. Each 256x64
SRAM wrapper clocks its macro through a clock gate enabled by the chip
enable, so the node SRAMs see a gate delay like the gated key and node
registers on both sides of them. The run took the new RTL through
synthesis (32,874 cells) and the whole flow in the ``closure`` run on four
threads, with the flow of r14.

Results
-------

Placement is timed with ideal clocks, the final design at SS for setup and
at FF for hold on extracted wires.

================================== ============ ============
figure                             r14          r15
================================== ============ ============
placed setup, worst                -19.0 ps     -9.5 ps
placed setup, update engine        -10.5 ps     +51.2 ps
final setup, worst                 not routed   -2.7 ps
final total negative slack         not routed   -55.8 ps
final hold at FF                   not routed   +6.9 ps
hold buffers, tree and global      not routed   8,759 and 5,861
route
detailed route markers             not routed   0
================================== ============ ============

The node SRAMs' index paths, which failed in r12, now pass after
extraction (+73.1, +31.6, +34.5 and +24.4 ps for levels 0 to 3, +14.3 ps
for the bucket index into the rule SRAMs). The gate of the level 0 SRAM was
clocked by the tree at the end of three leaf buffers in group 3, and its
registers were in group 2, so the SRAM was clocked 66 ps after the
registers that take its data, and that read failed::

  384.2  384.2   clock network delay (propagated)
  320.5  704.7 v u_lookup.u_tree_engine.g_level[0].u_memory.u_macro/rd_out[9] (fakeram_256x64)
  ... five OA211 gates of the used selector run ...
  317.7 1151.0   clock network delay (propagated)
   -2.7   slack (VIOLATED)

The key input registers missed by 2.5 ps behind five hold buffers each. The
subtree spread was 9.3 ps and passed, and the port register check failed at
+33.4 ps against its 30 ps limit (``tree_key[63]``). The standard cell area
of this run was not kept.
