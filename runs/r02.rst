r02: placement on OpenROAD
==========================

With the fixes of r01 the full netlist reached detailed placement. This run,
like r01, used OpenROAD itself instead of the router that the tool include
names, and took 18 minutes, 10 of them in timing-driven global placement.

================================ =========
figure at SS, ideal clocks       r02
================================ =========
worst setup slack                -412.1 ps
total negative slack             -25,643 ps
worst data hold slack            10.1 ps
final placement overflow         0.099
standard cell area               5,647 um2
utilization                      47.0%
================================ =========

The worst path runs from the key register through the root select and the
8-bit child add to the level-0 node SRAM's address, in one cycle::

  u_lookup.u_key_pipeline.key[3]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)     76.1
  ...  select, 20 cells                                              692.7
  _36890_/CON (FAx1_ASAP7_75t_R) ... _37542_/SN, a ripple add       1073.8
  u_lookup.u_tree_engine.g_level[0].u_memory.u_macro/addr_in[6]     1170.4
  slack (VIOLATED)                                                  -412.1

res_valid missed its port budget by 34.6 ps: its register drives internal
logic as well as the pin, so the placer put four buffers (240 ps) between
the register and the port.

The flow now runs only through the tool include, which r03 repeats with the
same scripts. This run is kept as the open tool's figure for the same
netlist and floorplan.
