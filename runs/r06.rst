r06: 24 ternary entries in the resized outline
==============================================

The entry count went from 16 to 24 and the ternary select was rebuilt on
stored pairwise order bits. The shared netlist was still the 16-entry one,
so the committed RTL was synthesized with the project's synthesis script at
24 entries into the flow's own folder: 32,905 cells, 10,950 registers,
5,234 um2 of standard cells. The outline was resized from that count (see
the floorplan document), and the M8/M9 mesh now reaches the die margin for
the VSS strap of the bump column at 175 um. The floorplan check passes
(31 of 31) at 44.6% utilization after placement.

.. image:: r06_place.png

=================================== ========== ==========
figure at SS, ideal clocks          r04        r06
=================================== ========== ==========
ternary entries                     16         24
worst setup slack                   -140.9 ps  -50.3 ps
total negative slack                -3,916 ps  -256 ps
worst data hold slack               16.6 ps    16.6 ps
final placement overflow            0.099      0.100
standard cell area                  5,405 um2  6,730 um2
utilization                         46.4%      44.6%
=================================== ========== ==========

SRAM reads are now planned at 320 ps by the flow's constraints (a late
derate of 1.47 on the macros), so the figures above include that access.

=================== ======== ===============================================================
block               slack    worst path
=================== ======== ===============================================================
u_tree_engine       -50.3    key register to the level-0 SRAM's address (root select, add)
u_leaf_match        -45.4    the leaf's key copy to a matcher's match register
u_ternary_array     -24.4    key register to an entry's match register (broadcast, compare)
u_update_engine     -21.5    location map read to the engine's map word
u_merge             +29.8    winner copy to the merged rule ID
=================== ======== ===============================================================

The worst path crosses 200 um from key[33] at the west edge to the level-0
address pins at the top of the tree column, and spends the rest in the
root select and an 8-bit ripple add::

  u_lookup.u_key_pipeline.key[33]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)      63.8
  load_slew6153/Y (BUFx3_ASAP7_75t_R)      11 loads   23.5 fF         250.2
  _41771_/Y (AO32x2_ASAP7_75t_SL), end of the root select              469.2
  _42167_/SN (FAx1_ASAP7_75t_SL), end of the add                       705.9
  _42168_/Y (AO22x2_ASAP7_75t_SL), the wrapper's address select        792.7
  u_lookup.u_tree_engine.g_level[0].u_memory.u_macro/addr_in[6]       808.6
  slack (VIOLATED)                                                     -50.3

The congestion estimate puts the top 1% of the routing tiles at 0.95 of
their capacity.

The rebuilt ternary select took the ternary array from -84.6 to -24.4 ps.
Two paths still miss the -42 ps target, by 8.3 and 3.4 ps. What the RTL
should change:

- the root select and the child add: a parallel-prefix add in place of the
  ripple adder, or the selected bits registered beside the tree column;
- the leaf match: a key copy for each slot's matcher, placed at its own
  rule SRAM's read data, in place of one copy for all four;
- the update engine: the map's read data registered before it is used.

Not checked: placement of the shared netlist at 24 entries, which has not
been synthesized yet, more draws of the placer's seed, and anything after
placement. The chains are not stitched.
