r11: the shared netlist to GDS
==============================

The shared 24-entry netlist (32,416 synthesized cells, the RTL of r07) went
through the same flow as r10, chains stitched. It placed at +27.3 ps, and
routing again left no marker. The routed trim added four root buffers, and
the five subtrees end 9.1 ps apart::

  u_core_mux0       2912         34.2        252.8        218.6
  u_core_mux2       2912         36.5        264.2        227.7
  spread of the subtree means below the muxes: 9.1 ps, limit 15.0 ps
  273 key and result registers against the core_clk mean of 258.1 ps: worst -29.0 ps

=============================== ============ ============ ============ ============
stage                           placed       clock tree   global route final
=============================== ============ ============ ============ ============
worst setup slack, SS           +27.3 ps     +3.4 ps      +9.3 ps      -12.1 ps
total negative slack, SS        0                         0            -44.4 ps
worst hold slack                             +2.8 ps      +20.0 ps     +6.5 ps (FF)
hold buffers                    0            8,660        16,674       16,674
standard cell area              6,881 um2    7,885 um2    8,531 um2    8,531 um2
global route overflow                                     0            0
detailed route markers                                                 0
=============================== ============ ============ ============ ============

Utilization ends at 48.3%. The setup misses are the level 1 node SRAM's
address, which the level 0 node registers feed through the key-bit select
and the child add. The launching register is clocked 53 ps after the SRAM,
and hold repair left two buffers (71 ps) on the carry into the address's
upper bits::

  366.9  366.9   clock network delay (propagated)
   91.8  458.6 v u_lookup.u_tree_engine.g_level[0].node_copy[3]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
   41.6  880.1 v _38412_/Y (MAJx2_ASAP7_75t_L)
   31.3  911.4 v hold6905/Y (BUFx2_ASAP7_75t_R)
   39.9  951.3 v hold6906/Y (BUFx4_ASAP7_75t_R)
    0.6 1084.5 ^ u_lookup.u_tree_engine.g_level[1].u_memory.u_macro/addr_in[3] (fakeram_256x64)
  314.0 1147.3   clock network delay (propagated)
  -12.1   slack (VIOLATED)

Both are open. Each SRAM's clock is taken from the branch nearest its clock
pin, not from the branch of the registers that feed its address, and taking
it from theirs is the next change to try. The buffers on the carry come from
hold repair of the address pins' 50 ps hold, which the pads behind the
launching registers did not fully cover.

Not checked: sign-off, and the port register check at the sign-off tool's
own reading of the mean, which stands 1 ps inside its limit here.
