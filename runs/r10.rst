r10: stitched design to GDS
===========================

With the chains stitched after global placement (four bands of about 2,910
scan flops, 16 chains), the committed flow was run from synthesis to GDS on
the r06 netlist. Placement gave -160.1 ps at the level 0 address (root select
and child add), against r06's -50.3 ps with the chains open. The clock tree,
repair and routing then closed the register paths, and no routing marker
is left.

.. image:: r10_route.png

The subtrees were balanced twice on estimates, after the tree and after
repair, and came within 7 ps by that reading. On the first routed design the
check found them 41.3 ps apart, because the estimate priced the long trunks
to the east band and the ring too high::

  u_core_mux0       2736         36.5        261.4        224.9
  u_core_mux3       2448         36.5        220.1        183.6
  u_ring_mux         294         77.9        264.4        186.5
  FAIL: subtree spread 41.3 ps above 15.0 ps

The flow now measures the subtrees on extracted wires after detailed
routing, adds root buffers to the early ones (four in this run), and routes
the change. The check on the final DEF then reads::

  u_core_mux0       2736         34.2        243.9        209.7
  u_core_mux1       2736         36.5        246.1        209.6
  u_core_mux2       2740         36.5        249.2        212.7
  u_core_mux3       2448         34.2        244.4        210.2
  u_ring_mux         294         75.5        286.4        210.8
  spread of the subtree means below the muxes: 3.1 ps, limit 15.0 ps
  145 key and result registers against the core_clk mean of 245.9 ps: worst -14.2 ps

=============================== ============ ============ ============ ============
stage                           placed       clock tree   global route final
=============================== ============ ============ ============ ============
worst setup slack, SS           -160.1 ps    -18.4 ps     +0.7 ps      -8.3 ps
total negative slack, SS        -1,256 ps                 0            -207 ps
worst hold slack                             +4.2 ps      +10.4 ps     +5.3 ps (FF)
hold buffers                    0            8,787        15,984       15,984
standard cell area              6,743 um2    7,756 um2    8,345 um2    8,346 um2
global route overflow                                     0            0
detailed route markers                                                 0
=============================== ============ ============ ============ ============

Figures up to global routing are on estimated wires, the final ones on
extracted wires with both corners loaded. Utilization ends at 47.9%.

The final setup misses are all key inputs. Their delay counts from a
reference register that the constraints picked after the tree, 328.7 ps
into the slow corner, while the key registers are clocked at 262.6 ps, and
hold repair had already put four buffers on each key input::

  327.8  327.8   clock network delay (propagated)
  540.0  867.8 v input external delay
   30.3  899.6 v hold8040/Y (BUFx2_ASAP7_75t_R)
   ...
   40.7 1061.3 v input92/Y (BUFx4_ASAP7_75t_R)
  262.9 1096.2   clock network delay (propagated)
   -7.6   slack (VIOLATED)

Read with the functional constraints at SS alone in OpenROAD, as sign-off
reads them, the mean is 245.9 ps and the same ports keep +11.9 ps. The
router reads the same mean through the sign-off helper as 304.0 ps, so the
flow's port figures are about 20 ps worse than sign-off's.
The worst register path is the level 1 node SRAM address at +4.9 ps.

Hold repair took 15,984 buffers, 1,600 um2 or a fifth of the final cell
area. Almost all sit on scan-in connections, where the data from the
neighbouring flop (about 15 ps at FF) is short of the flop's hold time, the
10 ps uncertainty and the 20 ps margin, and the repair after global routing
padded 6,978 endpoints again on the new estimate.

Not checked: sign-off itself, IR drop, and hold at FF in each sign-off mode
on its own. The functional constraints read alone also show scan-in paths
between the core and ring subtrees at -148 ps, which the flow's constraints
cut and the functional ones do not.
