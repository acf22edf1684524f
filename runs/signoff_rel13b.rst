signoff_rel13b: release sign-off of releases 1.3 and 2.2 with the ring hop fault
================================================================================

``make signoff FLOW_RUN=r22 SIGNOFF_RUN_ARGS="-j 14 --release"`` ran in a
clean checkout of commit 3b9a245, which adds the ring hop check and lists
the planted ring node (tests/cases/ring_node_hop_bit31.patch) as a fault in
every sign-off configuration (runs/ring_hop.rst), with an empty build folder,
beside the shared tree, on a machine that had built nothing before. It
synthesized the frozen RTL and the patched RTL of releases 1.1, 1.3, 2.1 and
2.2, rebuilt r22, r22_eco1, r22_eco2 and r22_eco3, built g8 and g8_eco3,
wrote both designs' views, ran the sign-off command with its release bars
on both configurations in the functional and the shift IR case, and then
every own check on both designs. The designs are those of 7071fa3.

The target took 4,481 s, about 75 minutes (01:27 to 02:41 UTC on
2026-12-24), and make exited with status 0.

Verdicts::

  SIGNOFF PASS steatite_pcl_eco3-func: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS steatite_pcl_eco3-shift: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS steatite_pcl_1300_eco3-func: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS steatite_pcl_1300_eco3-shift: 32 passed; not applicable: antenna, levels

The faults check, not applicable in signoff_rel13, now runs in each and
passed (1 of 1)::

  pass ring_node_hop_bit31: the command exited with 2 and printed 'FAIL read data word kept at counts 1 to 255'

Release 1.3's runs passed record (23 of 23, against signoff_eco3), frozen
(7 of 7), rebuilt (8 of 8), goals (12 of 12), gatesim (24 of 24), coverage,
mutants and lock; release 2.2's passed record (22 of 22, against
signoff_g8_eco3), frozen (7 of 7), rebuilt (8 of 8), goals (11 of 11),
gatesim (24 of 24), coverage, mutants and lock. Every figure below equals
signoff_rel13's:

=================================== ======================= =======================
figure                              release 1.3 (r22_eco3)  release 2.2 (g8_eco3)
=================================== ======================= =======================
core_clk                            833.3 ps                769.2 ps
worst setup, every mode (SS)        +3.257 ps               +2.640 ps
worst hold, every mode (FF)         +2.587 ps               +8.542 ps
IR drop, functional                 1.92%                   1.98%
IR drop, shift                      1.06%                   1.18%
power, functional and shift         80.9 and 31.7 mW        88.1 and 34.0 mW
synthesized cells                   32,639                  32,531
ECO cells added, removed            2, 4                    7, 6
=================================== ======================= =======================

Own checks
----------

On both designs every own check passed: reset X (3 of 3 each), scan through
every chain of the routed netlist with its swapped pair failing (2 of 2
each), floorplan and scan targets (38 of 38 each), clock subtree spread 4.7
and 8.8 ps, SLVT 2.7% and 11.4%, the switch checks, and the switch timed on
the layout at FF, 535.4 ps against 416.6 ps and 4337.5 ps against 384.6 ps,
with release 1.2's layout under the grade's constraints failing as it must
(343.0 ps). Excerpt::

  switch phase FF: write clock low for at least 535.4 ps after a handover to core_clk, bound 416.6 ps (half a core_clk period), margin 118.7 ps
  MAKE EXIT 0 after 4481 s

Not compared: the final DEFs and views with an earlier build, since this
machine held none; the rebuilt check held the committed views equal to the
ones built here.
