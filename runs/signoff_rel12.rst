signoff_rel12: release 1.2 sign-off of r22_eco2, both IR cases
================================================================

``make signoff FLOW_RUN=r22 SIGNOFF_RUN_ARGS="-j 12 --release"`` ran in a
clean checkout of commit baed2fd with an empty build folder, beside the
shared tree, on this machine with CI of the same commit running beside it
for its first ten minutes. It synthesized the frozen RTL, rebuilt layout
r22 to GDS, synthesized the patched RTL of ECO 1 (``make eco-synth``), ran
ECO 1 on r22 (run r22_eco1) and ECO 2 on that (run r22_eco2), wrote release
1.2's views (``make eco2-views``), ran the sign-off command with its release
bars on release 1.2's configuration in the functional and the shift IR
case, and then every own check on release 1.2's design. It did not run the
sign-off of releases 1.0 and 1.1 (``make signoff-rel11``), which
signoff_rel11 passed at commit d959a16.

The target took 58 minutes (19:28 to 20:26): about 10 for the three
layouts and the views, 25 and 20 for the two sign-off runs, and 9 for the
own checks. It ended with status 0.

Verdicts::

  SIGNOFF PASS steatite_pcl_eco2-func: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS steatite_pcl_eco2-shift: 31 passed; not applicable: antenna, levels, faults

Both runs passed lock (the locked limits equal the shared ones), frozen (28
of 28: base layers, netlist, clock tree, ports, pins, pin order, outline and
all 20 routing and cut layers unchanged but for VDD and VSS), rebuilt (8 of
8: the LEF, release 1.0's, and release 1.2's Liberty and constraints equal
the ones just built), goals (13 of 13) and record (23 of 23: every recorded
figure of signoff_eco2 within 2%). The gate simulation ran the new bench,
with its check of every macro's enable, on the synthesized and routed
netlists (24 of 24 in each run). The own checks passed on r22_eco2: reset X
(3 of 3), scan through every chain of the routed netlist (16 chains of 729
and 730 flops), clock subtree spread 4.7 ps, floorplan and scan targets (38
of 38), SLVT share 2.7%, bump feeds, clock switch, the LEF check's bad
inputs and both update models.

=================================== ======================= =======================
figure                              signoff_rel11 (1.1)     signoff_rel12 (1.2)
=================================== ======================= =======================
IR drop, functional, VDD and VSS    2.38% and 1.99%         1.92% and 1.84%
IR drop, shift, VDD and VSS         1.70% and 1.46%         1.06% and 0.97%
worst setup, every mode (SS)        +3.257 ps               +3.257 ps
worst hold, every mode (FF)         +2.587 ps               +2.587 ps
power, functional and shift         80.9 and 31.7 mW        80.9 and 31.7 mW
cells added, removed, moved,        637, 328, 0, 0          0, 0, 0, 0
resized (against the start)         (against r22)           (against r22_eco1)
nets rerouted                       1,426                   2 (VDD and VSS)
mutants, all and control            28 of 30, 20 of 20      28 of 30, 20 of 20
lines and branches covered          99.0% and 98.2%         99.0% and 98.2%
DRC and routing markers             0 and 0                 0 and 0
=================================== ======================= =======================

The goals on IR drop held with the bounds of the release commit: 1.9233%
against 2.0% functional and 1.0637% against 1.15% in shift. The worst
points are the leaf clock buffer at (122.8, 153.4) um and the cells beside
it, and in shift VDD the FIFO macro's read clock buffer at (125.1, 280.8)
um. The surviving mutants are the two of release 1.1, the inverted input
of the shift_clk2 buffer and the clock switch's early release, and the
control draw set mutant 91 aside by the command's rule (a RAM's idle pins).

IR maps
-------

Drawn by ``make ir-maps IR_NAME=steatite_pcl_eco2`` from this run's voltage
tables, 1 um tiles with the worst pin of each, on the limit's scale. The
command FIFO macro (x 128.6 to 137.0 um, y 248.4 to 282.0 um) has no cell
pin of its own in the tables' tiles, and its own rows are in runs/eco2.rst.

.. image:: signoff_rel12_func_VDD.png
   :width: 300px
   :alt: functional IR drop on VDD, release 1.2

.. image:: signoff_rel12_func_VSS.png
   :width: 300px
   :alt: functional IR drop on VSS, release 1.2

.. image:: signoff_rel12_shift_VDD.png
   :width: 300px
   :alt: shift IR drop on VDD, release 1.2

.. image:: signoff_rel12_shift_VSS.png
   :width: 300px
   :alt: shift IR drop on VSS, release 1.2
