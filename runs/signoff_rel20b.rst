signoff_rel20b: release 2.0 sign-off of g7 and release 1.2, both IR cases
=========================================================================

``make signoff FLOW_RUN=r22 SIGNOFF_RUN_ARGS="-j 14 --release"`` ran in a
clean checkout of commit b684092 with an empty build folder, beside the
shared tree. It synthesized the frozen RTL and release 1.1's, rebuilt r22,
r22_eco1 and r22_eco2, built the grade's layout g7 from release 1.1's RTL
synthesized at 769.2 ps, wrote both designs' views, ran the sign-off command
with its release bars on release 1.2's and on the grade's configuration in
the functional and the shift IR case, and then every own check on both
designs. The final DEFs of r22, r22_eco2 and g7 are byte for byte the ones
built in the working tree.

The target took 74 minutes (04:09 to 05:23). Its recipe failed (make
reported Error 1 for it) from the grade's switch check, the one row of
tb/pending, and make itself exited with status 2; this record first said
status 1.

Verdicts::

  SIGNOFF PASS steatite_pcl_eco2-func: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS steatite_pcl_eco2-shift: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS steatite_pcl_1300-func: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS steatite_pcl_1300-shift: 30 passed; not applicable: frozen, antenna, levels, faults

The grade's runs compared every figure with signoff_g7's record (record, 20
of 20) and read the same figures, held release 2.0's Liberty, constraints
and release 1.0's LEF to the ones just built (rebuilt, 8 of 8), and passed
lock. Release 1.2's runs passed record (23 of 23), frozen (28 of 28) and
goals (13 of 13), with signoff_rel12's figures.

=================================== ======================= =======================
figure                              release 1.2 (r22_eco2)  release 2.0 (g7)
=================================== ======================= =======================
core_clk                            833.3 ps                769.2 ps
worst setup, every mode (SS)        +3.257 ps               +1.653 ps
worst hold, every mode (FF)         +2.587 ps               +7.890 ps
IR drop, functional, VDD and VSS    1.92% and 1.84%         2.14% and 2.02%
IR drop, shift, VDD and VSS         1.06% and 0.97%         1.21% and 1.21%
power, functional and shift         80.9 and 31.7 mW        86.7 and 33.1 mW
=================================== ======================= =======================

Own checks
----------

On release 1.2 every own check passed: reset X (3 of 3), scan through every
chain of the routed netlist, clock subtree spread 4.7 ps and port registers
within 5.9 ps of the core_clk mean, floorplan and scan targets (38 of 38),
SLVT 2.7%, bump feeds, the LEF check's bad inputs, the switch check at
1.2 GHz, the switch timed on the layout (535.3 ps at FF, 561.2 ps at TT and
596.3 ps at SS, against 416.6 ps) and both update models.

On the grade every own check passed but one: reset X (3 of 3), scan through
all 16 chains, clock subtree spread 10.5 ps and port registers within
16.9 ps, floorplan and scan targets (38 of 38), SLVT 4.7%, bump feeds, the
LEF check's bad inputs, the switch timed on the layout (446.3 ps at FF,
508.2 ps at TT and 606.9 ps at SS, against 384.6 ps), its bad input
(release 1.2's layout under the grade's constraints, 343.0 ps at FF) and
both update models. The switch check, which runs the switch's RTL with ideal
clocks at 769 ps, failed as in every run of the grade::

  FAIL write clock pulse widths: 25 faults
  switch check: 1 of 9 checks failed, 882 handovers to the core, 896 to the ring, 116 core resets
  fail switch (1 s, see build/checks_grade/switch/switch.log)

So release 2.0 is declared but not signed off. The miss stands in
tb/pending with the three attempts made on it, and its cause is given in
the release notes, section Release 2.0.

IR maps
-------

Drawn from this run's voltage tables (scripts/ir_map.py):

.. image:: signoff_rel20b_func_VDD.png
   :width: 280px

.. image:: signoff_rel20b_func_VSS.png
   :width: 280px

.. image:: signoff_rel20b_shift_VDD.png
   :width: 280px

.. image:: signoff_rel20b_shift_VSS.png
   :width: 280px
