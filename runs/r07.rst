r07: scan chains stitched after the first global placement
==========================================================

Until this run the placed netlist left every scan input open, so the
equivalence check refused it (10,944 open SI pins at r06). The chains are now
stitched after the first global placement, before the resizer and the
detailed placer, and the placed netlist that CI checks holds them. The run
took the current RTL at 24 entries, with the lookup timing fixes, through
synthesis (32,416 cells, 11,646 registers) and placement on four threads.

Stitching
---------

The scan flops are sorted by their placed x coordinate and cut into four
vertical bands of a quarter each, group 0 at the west edge. The 293 ring
registers all lie in the east quarter, so they join group 3, the ring mux
takes shift_clk3 in place of the RTL's shift_clk2, and group 3 holds 293
fewer core flops. Every flop moves to its group's clock mux, or to its
group's copy of its clock gate: 82 gates had registers in two bands and were
copied, with the same enable and their own group's clock and scan enable.
Every SE pin takes its group's scan enable after the AND with test_mode.

Each chain takes a quarter of its band by x, runs north through the west half
of that strip and back south through the east half, so both ends lie near the
scan pins on the south edge. Ring flops of a chain are kept together at the
north turn, which takes four lockup latches (DLLx1 on the launching side's
mux), two each in chains 13 and 14. No chain ends on a synchronizer's first
stage. Each scan output is an AND2 with test_mode in place of the RTL's tie
cell.

The core reset synchronizer's first stage is now fixed beside core_rst_n like
the key and result registers, so core_rst_n stays in group 0 whatever the
placer does. The mode constraints time core_rst_n against shift_clk0 and the
ring ports against shift_clk3 in the scan modes.

===== ======================= ====== ===================
group band, flop x (um)        flops  chains (flops)
===== ======================= ====== ===================
0     2.83 to 20.28            2,912  728, 728, 728, 728
1     20.28 to 36.97           2,912  728, 728, 728, 728
2     36.97 to 59.40           2,908  727, 727, 727, 727
3     59.41 to 136.52 (ring)   2,908  727, 727, 727, 727
===== ======================= ====== ===================

The band edges are taken before detailed placement, which moves flops by up
to 0.8 um across them. The chain order and the inversion at every position
(SDFHx1 has only QN) are written to ``scan_chains.tsv`` in the run's results.

.. image:: r07_place.png

Results
-------

=================================== ========== ==========
figure at SS, ideal clocks          r06        r07
=================================== ========== ==========
synthesized cells                   32,905     32,416
scan flops                          10,944     11,640
worst setup slack                   -50.3 ps   +27.3 ps
total negative slack                -256 ps    0 ps
worst data hold slack (core_clk)    16.6 ps    16.8 ps
worst hold slack (scan ports)       unstitched -2.4 ps
final placement overflow            0.100      0.100
standard cell area                  6,730 um2  6,881 um2
utilization                         44.6%      44.9%
=================================== ========== ==========

Most of the setup gain comes from the RTL. The stitching first cost 122 ps on
the paths from the lockup latches into the ring flops' scan inputs, which the
flow's constraints timed from core_clk to ring_clk. Those paths are not real
in function, and are now cut, together with test_mode's gating checks at the
five clock muxes, its removal check at the divider and its path to
test_scan_out. The worst path is the level-0 address::

  u_lookup.u_key_pipeline.tree_key[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     82.5
  _39163_/CON (FAx1_ASAP7_75t_SL)                                        530.8
  u_lookup.u_tree_engine.g_level[0].u_memory.u_macro/addr_in[6]          731.0
  slack (MET)                                                             27.3

The floorplan check passes 38 of 38, its chain items included::

  PASS scan_chains: 16 chains of 727 to 728 flops, 0 faults
  PASS scan_coverage: 11640 of 11640 scan flops lie in a chain
  PASS scan_bands: 0: 2.9 to 20.8 um, 2912 flops; 1: 20.1 to 37.3 um, 2912 flops;
       2: 37.0 to 59.8 um, 2908 flops; 3: 59.2 to 136.2 um, 2908 flops

The early sign-off run on the placed DEF passes lock, placement, sdc,
constrained and exceptions, and all 18 exceptions now match paths.

Open
----

The equivalence check fails on the stitched netlist. ``make equiv`` on the
r07 netlist ran out of its 900 s budget (exit 2, INCONCLUSIVE), as it did on
a stitch of the previous RTL, where 10,061 registers of the reference stayed
unmatched. The synthesized netlist passes in 23 s. A copy of the earlier
stitched netlist in which every copied clock gate was merged back into its
original, all else unchanged, proves equivalent in about 90 s::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants:
    test_mode=0, test_scan_en=0; ...

So the scan inputs, scan enables, lockup latches, scan output gates and the
moves between muxes are proved, and the 82 gate copies are what the checker
cannot relate. Each copy has an enable latch of its own, which can power up
apart from the original's. The same netlist was run with the job settings
``cloned_gates: allow``, ``settle_ticks: 1``, ``mode: settled`` and
``clock_gates: as_enables``, one at a time, and none reached a verdict within
the budget. CI's equivalence step stays red until the job takes a setting
that relates gate copies, or the copies are given up.

``make ci`` on this state ended with 5 passed and 2 failed in 25.5 minutes.
The equivalence step failed as above, and the bench failed on its ring_reset
test and a pending row that no longer fails. Synthesis, placement, the early
sign-off, the checks (SLVT share and floorplan) and the selftest passed.

The scan ports' hold (-2.4 ps) is left to the repair after the clock tree.
Scan shifting and capture of the r07 netlist were not simulated here.
