r04: rule SRAMs moved south and their address pins gathered
=============================================================

In r03 the bucket index left the level-3 node logic at 50 to 68 um and
travelled to rule SRAM address pins at 130 and 216 um, and its wire took
220 ps of the worst path. In r04 the rule SRAMs stand against the south
edge and the upper pair is flipped, so all four address groups meet at 84
to 94 um. The tree column moved up until level 3's read pins face that row,
and the map and FIFO moved to the north edge above the rule SRAMs, with the
ring pins centred over their channel. Netlist, outline and all other
settings are those of r03. The flow's checks pass.

=================================== ========== ==========
worst slack at SS (ps)              r03        r04
=================================== ========== ==========
leaf match (bucket index)           -95.5      -45.0
update engine (map read)            -21.0      +16.8
tree engine (child index)           -81.1      -94.0
ternary array                       -84.6      -140.9
whole design                        -95.5      -140.9
total negative slack                -4,325     -3,916
=================================== ========== ==========

The two paths that the move aimed at gained 50 and 38 ps. The ternary array
followed the tree column north, so key[0], whose register stands at the
bottom of the west edge, now crosses 100 um to reach the entries::

  u_lookup.u_key_pipeline.key[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)      58.2
  rebuffer867/Y (BUFx4_ASAP7_75t_L)        15 loads   22.6 fF         287.0
  rebuffer869/Y (INVx2_ASAP7_75t_L)        16 loads   11.9 fF         466.3
  _43064_/Y (NOR2x1_ASAP7_75t_L), end of the 128-bit match           894.6
  u_lookup.u_ternary_array.match_stage[6]$_DFF_P_/D                  903.8
  slack (VIOLATED)                                                   -140.9

Two more draws of the placer's seed gave -127.7 and -86.2 ps (r04.2 and
r04.3 in the table of runs), against one draw of r03. The seed moves the
worst slack by up to 55 ps here, more than the change itself, but the total
negative slack of all three draws (-3,173 to -3,916 ps) stays below r03's.
The arrangement of r04 is kept.

Not checked: more draws of r03's arrangement, and anything after placement.
