g1: the 1.3 GHz grade's first layout
====================================

Release 1.1's RTL (the frozen RTL with ECO 1's patch) was synthesized at
769.2 ps and taken through release 1.0's flow unchanged, on its outline,
pins, bumps and floorplan, with ECO 2's M5 straps over the command FIFO
macro in the grid from the start (``make grade-final GRADE_RUN=g1``, four
threads). Synthesis gave 32,718 cells against release 1.1's 32,598, with
SLVT on 2.9% of them. Placement to GDS took under three minutes.

Results
-------

At placement, with ideal clocks, setup missed by 46.7 ps (TNS -122 ps), on
the key pipeline's ``tree_key[6]`` into the level 0 node SRAM's address.
After the tree the flow read -7.0 ps of setup and -19.4 ps of hold, and
once routed and extracted::

  worst slack max -12.1     tns max -329.7
  worst slack min  -5.9     tns min -484.7
  setup SS   core_clk   -12.1  key_tag[14] -> u_lookup.u_key_pipeline.input_tag[14]$_DFF_P_/D
  setup SS   ring_clk    -0.8  u_bist.element[0]$_DFFE_PP_/QN -> u_cmd_fifo.u_ram.u_macro/wdata_in[42]
  hold  FF   shift_clk0  -5.9  key_data[127] -> u_lookup.u_key_pipeline.key[127]$_DFF_P_/D

Of the 68 setup ends that failed, 63 were key port paths (``key_data`` into
``key`` and ``tree_key``, ``key_tag`` into ``input_tag``, ``key_valid`` into
``stage_valid[0]``) and five were the BIST element registers into rule SRAM
and FIFO write data (-3.3 ps and -0.8 ps). All 106 hold ends that failed
were ``key_data`` into ``key`` and ``tree_key`` on shift_clk0 at FF. The leaf
chain, the update engine's header paths and the node address paths met.

Cause
-----

A key port path is a chain of hold pads: six RVT ``BUFx2`` ahead of
``input_tag[14]`` took 185 ps of the 244 ps left at SS. Hold in shift mode at
FF sets the chain's length. The port's budget counts from a reference
register near shift_clk0's mean arrival, and the timer credits no common
clock path between that register and the key register, so the 5% derate on
the shared trunk from test_clk (about 235 ps at FF) and the key leaf's longer
branch stand between the two. Every picosecond of padding at FF costs about
2.5 ps at SS in these RVT cells.

The clock check passed: subtree spread 10.5 ps, key and result registers
within 16.9 ps of the core_clk mean (limits 15 and 30 ps).
