r13: scan groups with whole clock gates
=======================================

In r07 the scan stitch cut the flops into four vertical bands of exactly a
quarter each and copied every clock gate whose registers crossed a band
edge. The 82 copies each had an enable latch of their own, and the
equivalence check found no verdict within its 900 s budget. The stitch
now keeps every clock gate whole. Gates with all their registers, and the
ungated core flops, fill the groups from the west by mean x, and ungated
flops on a core mux are then moved between neighbouring groups, nearest the
shared edge first, to the exact counts of four chains of 727 or 728. The
run took the committed RTL at 24 entries (synthesis 32,687 cells, 11,646
registers) through placement in the ``base`` run on four threads.

Grouping
--------

Placing each gate by its registers' mean x against the quarter edges, as
first intended, cannot be balanced. The 24 ternary entries have one gate of
257 registers each, spread over x = 3 to 55 um at their key bits' heights,
and all 24 mean x values lie between 24.3 and 29.7 um. Group 1 would hold
6,540 flops against 2,912, and only 1,053 core flops are ungated. Filling
the groups in order of mean x instead leaves groups 0 and 1 short by 232
and 85 flops, and 549 ungated flops from x = 48 to 64 um are passed west::

  quarter edges by flop x: 21.49 37.64 60.37 um
  group 0: 2912 flops, chains 728 728 728 728, mean x 25.15 um, middle 80% 4.29 to 48.91 um, 45% in its quarter
    232 ungated flops moved in from x 48.39 to 60.31 um
  group 1: 2912 flops, chains 728 728 728 728, mean x 27.69 um, middle 80% 11.45 to 45.81 um, 40% in its quarter
    317 ungated flops moved in from x 48.39 to 63.78 um
  group 2: 2908 flops, chains 727 727 727 727, mean x 39.20 um, middle 80% 14.52 to 64.29 um, 42% in its quarter
    317 ungated flops moved in from x 54.38 to 102.72 um
  group 3: 2908 flops, chains 727 727 727 727, mean x 105.98 um, middle 80% 57.09 to 132.59 um, 84% in its quarter
  lockup latches: 6, clock gates: 81, none copied

So the west groups are not bands. They overlap by 37.5 um (groups 0 and 1)
and 31.4 um (1 and 2), and fewer than half of their flops lie in their own
quarter. Group 3 is still a band in the east. The picture shows groups 0 to
2 mixed across the ternary array.

.. image:: r13_place.png

Results
-------

=================================== ================== ==================
figure                              r07                r13
=================================== ================== ==================
clock gates copied                  82                 0
equivalence, placed netlist         no verdict, 900 s  EQUIVALENT, 18 s
chain lengths                       727 and 728        727 and 728
overlap of neighbouring groups      under 1 um         37.5, 31.4, 7.3 um
share in own quarter, groups 0..3   about 100%         45, 40, 42, 84%
lockup latches                      4                  6
worst setup slack, SS, ideal        +27.3 ps           +0.2 ps
worst hold slack, scan ports        -2.4 ps            -2.4 ps
standard cell area                  6,881 um2          6,904 um2
make ci                             25.5 min, 2 failed 14.8 min, 0 failed
=================================== ================== ==================

The setup figures come from different RTL. The r13 worst path is the
location map's read data into the update engine, which the grouping does
not touch. The overlap of r07 is between the full extents of its bands,
that of r13 between the middle 80% of each group.

``make equiv`` on the placed netlist::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants:
    test_mode=0, test_scan_en=0; ...

The floorplan check passes 38 of 38, with the band rule now holding the
group sizes, their order by mean x and the absence of gate copies, and it
still fails the bad floorplan. The early sign-off on the placed DEF passes
lock, placement, sdc, constrained and exceptions (18 exceptions, 836
excepted endpoints).

``make scan-check`` shifts all 16 chains with their recorded lengths and
inversions, and one capture changes 933 flops, none to an unknown value::

  chains: 11640 flops in 16 chains of 727 728
  capture: 2588 flops took their data input, 9052 kept their value behind a closed clock gate, 933 changed, 0 captured an unknown
  pass stitched (.../base/3_place.v, 7 s)
  pass swapped_pair (failed on the exchanged flops, as it must)

CI
--

CI now runs in two lanes, the bench and the self-tests beside synthesis,
placement, equivalence, the early sign-off and the checks, with the
sign-off command pinned to four cores. ``bash .ci/run`` from a fresh clone,
with an empty HOME and CI=true, ended with 7 passed and 0 failed in 886 s,
package installation included. The bench ran with an empty pending list,
since the fifo and ring_reset runs now pass.

============== ========= =====================================
step           time (s)  lane
============== ========= =====================================
bench          201       bench, then self-tests (1 s)
synth          19        flow
place          75        flow
equiv          19        flow
early          747       flow
check          20        flow
============== ========= =====================================

The early sign-off sets CI's time. Its four mode audits run as one process
each, after twelve timing runs that share the four cores. It was not timed
without the core limit on this placement, and other runs shared the
machine throughout.

Open
----

Separate bands in the west need the ternary entries placed in columns,
each entry's registers within about a quarter of the array's width, so
that whole gates can be cut at a vertical edge. A placement guide or region
for each group of entries would do it, and an RTL change cannot, because
any split of an entry's registers still spans the array's width. The
specification still describes the groups as vertical bands of a quarter of
the flops each.

The scan ports' hold (-2.4 ps) is left to the repair after the clock
tree. The back end was not run on this placement.
