signoff_rel21: release 2.1 sign-off of g8 and release 1.2, both IR cases
=========================================================================

``make signoff FLOW_RUN=r22 SIGNOFF_RUN_ARGS="-j 14 --release"`` ran in a
clean checkout of commit 66c0d48, the commit that declares release 2.1,
with an empty build folder, beside the shared tree. It synthesized the
frozen RTL, release 1.1's and the grade's patched RTL, rebuilt r22,
r22_eco1 and r22_eco2, built the grade's layout g8, wrote both designs'
views, ran the sign-off command with its release bars on release 1.2's and
on the grade's configuration in the functional and the shift IR case, and
then every own check on both designs. The final DEFs of r22, r22_eco2 and
g8 are byte for byte the ones built in the working tree.

The target took 4,530 s, about 76 minutes (18:58 to 20:14 UTC on
2026-12-22), and make exited with status 0.

Verdicts::

  SIGNOFF PASS steatite_pcl_eco2-func: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS steatite_pcl_eco2-shift: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS steatite_pcl_1300-func: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS steatite_pcl_1300-shift: 30 passed; not applicable: frozen, antenna, levels, faults

The grade's runs compared every figure with signoff_g8's record (record, 20
of 20) and read the same figures, held views/rel21's Liberty and
constraints and release 1.0's LEF to the ones just built (rebuilt, 8 of 8),
and passed lock and goals. Release 1.2's runs passed record (23 of 23),
frozen (28 of 28), rebuilt (8 of 8) and goals (13 of 13), with
signoff_rel12's figures.

=================================== ======================= =======================
figure                              release 1.2 (r22_eco2)  release 2.1 (g8)
=================================== ======================= =======================
core_clk                            833.3 ps                769.2 ps
worst setup, every mode (SS)        +3.257 ps               +2.640 ps
worst hold, every mode (FF)         +2.587 ps               +8.540 ps
IR drop, functional, VDD and VSS    1.92% and 1.84%         1.86% and 1.98%
IR drop, shift, VDD and VSS         1.06% and 0.97%         1.18% and 1.09%
power, functional and shift         80.9 and 31.7 mW        88.1 and 34.0 mW
=================================== ======================= =======================

The grade's drops lie at the points that signoff_g8 gives, so its IR maps
(runs/signoff_g8_*.png, runs/g8.rst) stand for this run too; no new maps
were drawn.

Own checks
----------

On release 1.2 every own check passed: reset X (3 of 3), scan through every
chain of the routed netlist, clock subtree spread 4.7 ps and port registers
within 5.9 ps of the core_clk mean, floorplan and scan targets (38 of 38),
SLVT 2.7%, bump feeds, the LEF check's bad inputs, the switch check at
1.2 GHz with no ring_clk register ahead of the core-side synchronizer, the
switch timed on the layout (535.3 ps at FF, 561.2 ps at TT and 596.3 ps at
SS, against 416.6 ps) and both update models.

On the grade every own check passed: reset X (3 of 3), scan through all 16
chains of the routed netlist (its swapped pair failing as it must), clock
subtree spread 8.8 ps and key and result registers within 5.5 ps of the
core_clk mean, floorplan and scan targets (38 of 38), SLVT 11.4%, bump
feeds, the LEF check's bad inputs, the switch check on the grade's RTL with
one ring_clk register and its bad input (the unpatched RTL, failing on the
write clock's pulse widths as it must), the switch timed on the layout
(4337.5 ps at FF, 4355.2 ps at TT and 4382.8 ps at SS, against 384.6 ps),
its bad input (release 1.2's layout under the grade's constraints, 343.0 ps
at FF, failing as it must) and both update models. Excerpt (the last
line is the shell's echo of make's status and time)::

  pass switch (build/grade/src/rtl/steatite_clock_switch.sv, 841 handovers to the core, 896 to the ring, 239 core resets (59 inside a handover to the core, 54 inside one to the ring), 1 ring_clk registers ahead of the core-side synchronizer, 0 s)
  switch phase FF: write clock low for at least 4337.5 ps after a handover to core_clk, bound 384.6 ps (half a core_clk period), margin 3952.9 ps
  MAKE EXIT 0 after 4530 s

So release 2.1 is signed off at commit 66c0d48, and release 1.2's sign-off
holds from it too.
