signoff_rel13: release sign-off of releases 1.3 and 2.2, both IR cases
======================================================================

``make signoff FLOW_RUN=r22 SIGNOFF_RUN_ARGS="-j 14 --release"`` ran in a
clean checkout of commit 7071fa3, the commit that declares releases 1.3 and
2.2, with an empty build folder, beside the shared tree. It synthesized the
frozen RTL and the patched RTL of releases 1.1, 1.3, 2.1 and 2.2, rebuilt
r22, r22_eco1, r22_eco2 and r22_eco3, built the grade's layout g8 and ECO 3
on it (g8_eco3), wrote both designs' views, ran the sign-off command with
its release bars on both configurations in the functional and the shift IR
case, and then every own check on both designs. The final DEFs of all six
layouts and the Liberty and constraint views of both releases are byte for
byte the ones built in the working tree.

The target took 4,981 s, about 83 minutes (06:48 to 08:11 UTC on
2026-12-23), and make exited with status 0.

Verdicts::

  SIGNOFF PASS steatite_pcl_eco3-func: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS steatite_pcl_eco3-shift: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS steatite_pcl_1300_eco3-func: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS steatite_pcl_1300_eco3-shift: 31 passed; not applicable: antenna, levels, faults

Release 1.3's runs passed record (23 of 23, against signoff_eco3), frozen
(7 of 7), rebuilt (8 of 8), goals (12 of 12) and lock; release 2.2's passed
record (22 of 22, against signoff_g8_eco3), frozen (7 of 7), rebuilt (8 of
8), goals (11 of 11) and lock.

=================================== ======================= =======================
figure                              release 1.3 (r22_eco3)  release 2.2 (g8_eco3)
=================================== ======================= =======================
core_clk                            833.3 ps                769.2 ps
worst setup, every mode (SS)        +3.257 ps               +2.640 ps
worst hold, every mode (FF)         +2.587 ps               +8.542 ps
IR drop, functional, worse rail     1.92%                   1.98%
IR drop, shift, worse rail          1.06%                   1.18%
power, functional and shift         80.9 and 31.7 mW        88.1 and 34.0 mW
=================================== ======================= =======================

The drops lie at the points that signoff_eco3 and signoff_g8_eco3 give, so
their IR maps (runs/eco3.rst) stand for this run too.

Own checks
----------

On release 1.3 every own check passed: reset X (3 of 3), scan through every
chain of the routed netlist (its swapped pair failing as it must), clock
subtree spread 4.7 ps and key and result registers within 5.9 ps of the
core_clk mean, floorplan and scan targets (38 of 38), SLVT
2.7%, bump feeds, the LEF check's bad inputs, the switch check with no
ring_clk register ahead of the core-side synchronizer, the switch timed on
the layout (535.4 ps at FF against 416.6 ps) and both update models.

On release 2.2 every own check passed: reset X (3 of 3), scan through every
chain (its swapped pair failing), clock subtree spread 8.8 ps and key and
result registers within 5.5 ps of the core_clk mean, floorplan
and scan targets (38 of 38), SLVT 11.4%, bump feeds, the LEF check's bad
inputs, the switch check with one ring_clk register and its bad input (the
unpatched switch, failing on the write clock's pulse widths), the switch
timed on the layout (4337.5 ps at FF against 384.6 ps) and its bad input
(release 1.2's layout under the grade's constraints, 343.0 ps, failing), and
both update models. Excerpt::

  switch phase FF: write clock low for at least 4337.5 ps after a handover to core_clk, bound 384.6 ps (half a core_clk period), margin 3952.9 ps
  MAKE STATUS 0 after 4981 s

So releases 1.3 and 2.2 are signed off at commit 7071fa3.
