r18: selector compares registered, routed at SS with positive setup
==================================================================

In r16 the level 0 node read failed by 1.1 ps. The read cycle held the
SRAM access, the seven selector compares and the run of used selectors,
which synthesis maps to a chain of five OA211 gates whatever form the RTL
gives it. The tree engine now registers the seven compares
(``ascending_copy``, as many registers as ``used_copy`` had) and takes
their ascending run in the next index cycle, where the high selects wait
for the low selects and the key bits anyway.

r18 took this RTL through the whole flow with the scan input repair of
r16 and the scan port margin. Its scan groups 1 and 2 overlapped by 8.4 um
(limit 5 um), because the map word register of r15 added 64 ungated scan
flops. In r18.2 the update engine loads the map word into ``map_word``
itself and changes it there, as every map write follows the check that
changed the word. The bench passed 14 of 14 on both RTL versions. Both runs
used four threads in the ``closure`` run.

Results
-------

================================== ============ ============ ============
figure                             r16          r18          r18.2
================================== ============ ============ ============
synthesized cells                  32,789       not kept     32,631
node SRAM reads, placed            +41 to +73   +101 to      (not
                                   ps           +131 ps      listed)
placed setup, worst                -8.5 ps      -54.6 ps     -24.9 ps
setup at global route, before      -43.95 ps    +3.6 ps      -5.7 ps
repair
setup at global route, after       +9.9 ps      +9.3 ps      +12.8 ps
repair
final setup at SS, worst           -1.1 ps      -0.5 ps      +3.7 ps
final total negative slack         -1.1 ps      -3.4 ps      0 ps
final hold at FF, worst            -9.5 ps      +4.6 ps      +1.9 ps
hold and scan pads, tree           3,367 +      3,228 +      3,348 +
                                   2,369        2,197        2,002
hold and scan pads, global route   1,344 + 282  1,929 + 244  1,697 + 272
timing repair buffers, final       9,795        10,177       9,551
standard cell area, final          7,828 um2    7,810 um2    7,757 um2
detailed route markers             0            0            0
subtree spread                     not run      11.3 ps      8.1 ps
worst port register vs mean        not run      +19.9 ps     -25.0 ps
scan groups' overlap               not run      0.0, 8.4,    0.0, 3.3,
                                                0.0 um       0.0 um
================================== ============ ============ ============

The placed worst paths of r18 and r18.2 differ by synthesis alone (the
ternary order compare in r18, the level 0 index in r18.2), and the repair
after the tree brought both positive. In r18 the key input registers
missed by 0.5 ps at their 540 ps budget, which counts from the mean arrival
that the router computes. In r18.2 the worst path is the bucket index
into a rule SRAM, and the worst hold a scan port::

  setup SS   core_clk          3.7  u_lookup.u_tree_engine.g_level[3].node_copy[3]$_DFF_P_/QN -> u_lookup.u_leaf_match.g_slot[0].u_memory.u_macro/addr_in[1]
  hold  FF   core_clk          4.1  u_update_engine.header[11]$_DFFE_PP_/QN -> u_lookup.u_ternary_array.g_entry[22].u_entry.action[7]$_DFF_P_/D
  hold  FF   shift_clk3        1.9  test_scan_in[14] -> u_lookup.u_leaf_match.g_slot[1].u_memory.bist_fail$_DFFE_PP_/SI

.. image:: r18_route.png

Checks of r18.2
---------------

- The floorplan check passed 38 of 38 on the placed DEF (overlaps 0.0,
  3.3 and 0.0 um, 88 clock gates, none copied).
- The placed netlist proved equivalent to the RTL
  (``Verdict: EQUIVALENT (exit 0)``).
- The scan check passed on the placed and on the routed netlist (16 chains
  of 727 and 728, 0 captured an unknown), and the record with two flops
  exchanged failed as it must.
- The clock subtree check passed: spread 8.1 ps (limit 15 ps), worst port
  register 25.0 ps before the core_clk mean (limit 30 ps).

Open
----

The figures are the flow's own, read by the router on its extraction. The
sign-off command was not run. Its timing reads the core_clk mean about
58 ps earlier (r10), which moves every port budget. Setup at SS has 3.7 ps
and hold at FF 1.9 ps, so a few ps of difference at sign-off can fail
either. The scan ports' hold depends on the mean too. r18 and r18.2 came
within 0.5 and 3.7 ps from different syntheses, so the result is not yet
stable against a new netlist.
