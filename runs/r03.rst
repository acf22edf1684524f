r03: placement on the router
============================

The same netlist, floorplan and scripts as r02, run through the tool
include, reached detailed placement in 43 seconds. The flow's checks pass
(29 of 29). Timing is at SS with ideal clocks and placement parasitics.

.. image:: r03_place.png

================================ =========== ===========
figure                           r02         r03
================================ =========== ===========
worst setup slack                -412.1 ps   -95.5 ps
total negative slack             -25,643 ps  -4,325 ps
worst data hold slack            10.1 ps     16.6 ps
final placement overflow         0.099       0.100
standard cell area               5,647 um2   5,388 um2
utilization                      47.0%       46.4%
================================ =========== ===========

The target is a worst setup slack of -42 ps. Three stages of the lookup
miss it, each by the depth of its logic rather than by the floorplan:

===================== ======== =================================================================
block                 slack    worst path
===================== ======== =================================================================
u_leaf_match          -95.5    level-3 node register to the rule SRAMs' address (bucket index)
u_ternary_array       -84.6    an entry's rule ID to the winner register (priority select)
u_tree_engine         -81.1    level-2 node register to the level-3 SRAM's address (child index)
u_update_engine       -21.0    location map read to the engine's map word
u_core_control        -13.6    the 32-bit hit counter's carry
res_* ports           +86.8    result register to res_valid
===================== ======== =================================================================

The bucket index path spends 630 ps in the node select and the ripple add
and 220 ps in the wire to the rule SRAMs, whose address pins lie 60 to
150 um above the level-3 node SRAM's read pins::

  u_lookup.u_tree_engine.g_level[3].node_copy[8]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)   70.1
  _31562_/Y (MAJx2_ASAP7_75t_SL) ... carry chain                                 563.7
  _31693_/Y (AO21x2_ASAP7_75t_SL)        29.2 fF   127.4 slew                    678.4
  rebuffer2808/Y (BUFx3_ASAP7_75t_SL)                                             796.2
  _32240_/Y (AO32x2_ASAP7_75t_SL), the wrapper's address select                   849.4
  u_lookup.u_leaf_match.g_slot[2].u_memory.u_macro/addr_in[7]                    853.8
  slack (VIOLATED)                                                                -95.5

SRAM reads were timed again with the macros' cell delay derated by 1.468,
so that the 218 ps of the typical Liberty view becomes the planned 320 ps
access at SS. This replaces the constraints' 10% derate for that report
only, and costs each read path 80 ps:

=========================== ============================================ ========
SRAM                        worst read path                              slack
=========================== ============================================ ========
rule SRAMs, slots 0 to 3    read data to the matcher's match register    -116.0 to -90.2
location map                read data to the engine's map word           -101.2
node SRAMs, levels 0 to 3   read data to the BIST compare                +106.4 to +154.9
command FIFO                read data to the BIST compare                +156.1
=========================== ============================================ ========

The congestion estimate after global placement puts the top 1% of the
routing tiles at 0.97 of their capacity. The logic sits in a block between
the key registers and the tree column and in the compare channel. The
south and north-east of the core stay empty, since the macros take 34% of
it and the cells 12%.

What the RTL should change:

- compute the child index and the bucket index in two cycles, or with a
  carry-select add on registered selector masks, so that the SRAM address
  leaves a register close to the macro;
- split the ternary priority select into a registered group stage and a
  final stage, as the key pipeline's fixed 13-cycle budget allows;
- register the location map's read data before the engine's update logic;
- give each res_ port a register of its own, which keeps r02's 35 ps miss
  on res_valid from returning when the placer moves the shared one.

Not checked: hold at FF, clock tree, routing, IR drop. The scan chains are
not stitched yet.
