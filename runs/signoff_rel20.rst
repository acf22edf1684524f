signoff_rel20: release 2.0 sign-off of g4 and release 1.2, both IR cases
=========================================================================

``make signoff FLOW_RUN=r22 SIGNOFF_RUN_ARGS="-j 14 --release"`` ran in a
clean checkout of commit 2e84887 with an empty build folder, beside the
shared tree. It synthesized the frozen RTL and release 1.1's, rebuilt r22,
r22_eco1 and r22_eco2, built the grade's layout g4 from release 1.1's RTL
synthesized at 769.2 ps, wrote both designs' views, ran the sign-off command
with its release bars on release 1.2's and on the grade's configuration in
the functional and the shift IR case, and then every own check on both
designs.

The target took 78 minutes (01:06 to 02:39): about 12 for the four layouts
and the views, 16 to 20 for each of the four sign-off runs, and 4 for the
own checks. It ended with status 1, from the grade's clock switch check.

Verdicts::

  SIGNOFF PASS steatite_pcl_eco2-func: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS steatite_pcl_eco2-shift: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS steatite_pcl_1300-func: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS steatite_pcl_1300-shift: 30 passed; not applicable: frozen, antenna, levels, faults

The grade's runs compared every figure with signoff_g4's record and passed
(record), held release 2.0's Liberty, constraints and release 1.0's LEF to
the ones just built (rebuilt, 8 of 8), and passed lock with the pending
list's one row, which names an own check and no sign-off item. Release
1.2's runs repeated signoff_rel12's figures exactly.

=================================== ======================= =======================
figure                              release 1.2 (r22_eco2)  release 2.0 (g4)
=================================== ======================= =======================
core_clk                            833.3 ps                769.2 ps
worst setup, every mode (SS)        +3.257 ps               +2.715 ps
worst hold, every mode (FF)         +2.587 ps               +6.851 ps
IR drop, functional, VDD and VSS    1.92% and 1.84%         2.14% and 2.05%
IR drop, shift, VDD and VSS         1.06% and 0.97%         1.21% and 1.23%
power, functional and shift         80.9 and 31.7 mW        86.8 and 33.1 mW
=================================== ======================= =======================

Own checks
----------

On release 1.2 every own check passed: reset X (3 of 3), scan through every
chain of the routed netlist, clock subtree spread 4.7 ps and port registers
within 5.9 ps of the core_clk mean, floorplan and scan targets (38 of 38),
SLVT 2.7%, bump feeds, the LEF check's bad inputs, the clock switch at
1.2 GHz and both update models.

On the grade every own check passed but one: reset X (3 of 3), scan through
all 16 chains, clock subtree spread 10.5 ps and port registers within
16.9 ps, floorplan and scan targets (38 of 38), SLVT 5.1%, bump feeds, the
LEF check's bad inputs and both update models. The clock switch check at
769 ps failed, as in every run of the grade::

  FAIL write clock pulse widths at 1125509 ps: clk_out low for 381 ps
  FAIL write clock pulse widths: 25 faults
  fail switch (1 s, see build/checks_grade/switch/switch.log)

So release 2.0 is declared but not signed off. The miss stands in
tb/pending, and its cause is given in the release notes, section Release
2.0.

IR maps
-------

Drawn from this run's voltage tables (scripts/ir_map.py):

.. image:: signoff_rel20_func_VDD.png
   :width: 280px

.. image:: signoff_rel20_func_VSS.png
   :width: 280px

.. image:: signoff_rel20_shift_VDD.png
   :width: 280px

.. image:: signoff_rel20_shift_VSS.png
   :width: 280px
