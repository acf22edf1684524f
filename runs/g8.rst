g8: the grade on its patched write clock switch
===============================================

g8 is the grade's layout from the synthesis of the grade's RTL with the
write clock switch's patch (grade/rtl.patch: ring_selected registered once
more on ring_clk ahead of the core-side synchronizer), with every lever and
setting of g7. The grade's constraints no longer hold a minimum delay on the
switch's crossing, and in the flow mode alone they derate the SRAM macros'
setup check by 1.47, as the reads are derated.

Flow
----

``make grade-final GRADE_RUN=g8`` (4 threads). Synthesis: 32,614 cells,
SLVT 3.1%. The scan swap found two scan enables in group 3, since synthesis
buffered test_mode into the ring gate's scan enable through two inverters;
flow/scan_swap.tcl now leaves out a clock gate's enable that comes from
test_mode, and the floorplan then passed. The flow's timing on the
extracted design::

  worst slack max 0.1
  worst slack min 3.6

The setup derate at the SRAM pins did not cost closure: every path into a
macro's address, enable and write data pins meets with it
(``make grade-sram-setup``, SS, flow constraints; estimates, the macros
have a typical view only). Worst path into each group, in ps, with the
views' flat setup and with it derated:

=========================== ============ ====== =======
macro                       pins         flat   derated
=========================== ============ ====== =======
command FIFO                address      +58.5  +35.0
command FIFO                enable       +95.0  +71.5
command FIFO                write data   +61.0  +37.5
location map                address      +173.3 +149.8
location map                enable       +258.6 +235.1
location map                write data   +287.8 +264.3
leaf match slot 0           address      +40.1  +16.6
leaf match slot 0           enable       +127.4 +103.9
leaf match slot 0           write data   +28.2  +4.7
leaf match slot 1           address      +42.9  +19.4
leaf match slot 1           enable       +153.9 +130.4
leaf match slot 1           write data   +27.5  +4.0
leaf match slot 2           address      +40.7  +17.2
leaf match slot 2           enable       +157.0 +133.5
leaf match slot 2           write data   +31.9  +8.4
leaf match slot 3           address      +39.8  +16.3
leaf match slot 3           enable       +146.0 +122.5
leaf match slot 3           write data   +36.5  +13.0
tree level 0                address      +35.5  +12.0
tree level 0                enable       +230.1 +206.6
tree level 0                write data   +82.7  +59.2
tree level 1                address      +63.1  +39.6
tree level 1                enable       +99.3  +75.8
tree level 1                write data   +95.2  +71.7
tree level 2                address      +47.7  +24.2
tree level 2                enable       +37.9  +14.4
tree level 2                write data   +88.8  +65.3
tree level 3                address      +43.0  +19.5
tree level 3                enable       +68.8  +45.3
tree level 3                write data   +80.4  +56.9
=========================== ============ ====== =======

Sign-off
--------

Both IR cases ran on a rebuild of g8 from the committed files on a new
machine, whose flow figures and views equal those above (the flow's worst
slack +0.1 and +3.6 ps, 2,319 scan input hold pads at the clock tree stage,
views/rel21 rebuilt byte for byte). ``signoff run
signoff/steatite_pcl_1300.toml -D run=g8 -j 14 --record`` (signoff_g8,
functional case, 13 minutes) and the same with ``-D ircase=shift -D
workload=test=shift -j 10`` (shift case) each ended ``SIGNOFF PASS``
with 29 checks passed, and wrote their figures to runs/signoff.csv; the
functional case's figures equal the record of the earlier functional run
of g8 in every column. Excerpt of the functional case::

  PASS  slack        72 of 72 items passed, 160 s
  PASS  crossings    15 of 15 items passed, 194 s
  PASS  ir           2 of 2 items passed, 753 s
  PASS  mutants      2 of 2 items passed, 782 s
  SIGNOFF PASS steatite_pcl_1300-func: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +2.64 ps at SS in func and bist (``key_data[118]`` into
``u_lookup.u_key_pipeline.key[118]``) and hold +8.54 ps at FF in every
mode (``u_cmd_fifo.u_fifo_reset_sync.stage1`` into the scan input of
``sync_out``); 22 timing exceptions, one fewer than g7 (the minimum delay
is gone); crossings 15 of 15 with ring_release_mirror as the switch
crossing's source; 88.1 mW on the functional workload and 34.0 mW in
shift; static drop 1.86% VDD and 1.98% VSS functional (limit 2.4%) and
1.18% and 1.09% in shift (limit 3%); the bench at 1.30005 G/s with 13
cycles in every run and the BIST march in 2,855 cycles; lines and branches
covered 99.0% and 98.2%; 28 of 30 mutants caught and 20 of 20 in control
logic. The two survivors are those of releases 1.1 to 2.0, the inverted
input of the shift_clk2 buffer (19) and the clock switch's early release
toward the ring (27), which the release notes explain.

.. image:: signoff_g8_func_VDD.png
   :width: 300px

.. image:: signoff_g8_func_VSS.png
   :width: 300px

.. image:: signoff_g8_shift_VDD.png
   :width: 300px

.. image:: signoff_g8_shift_VSS.png
   :width: 300px

eco2_slack, ``signoff run signoff/steatite_pcl_eco2.toml -D run=r22_eco2
--only slack --out build/signoff/eco2_slack``, timed release 1.2's layout
alone (``SIGNOFF PARTIAL``, setup +3.257 ps and hold +2.587 ps as in
signoff_rel12), for the integration notes' arrivals and port slack of
release 1.2, read from its timing tables as the grade's are.

Own checks
----------

``make grade-own-checks GRADE_RUN=g8`` ended with status 0 on the rebuilt
g8. The RTL switch check passes on the grade's RTL (841 handovers to the
core, 896 to the ring, 239 core resets, 59 and 54 inside a handover; low
phase after a handover to core_clk 4316 ps at ring_clk 4000 ps) and its bad
input, the unpatched RTL at 769 ps, fails on the write clock's pulse widths
alone. The timed check finds one ring_clk register (ring_release_mirror)
and reads 4382.8, 4355.2 and 4337.5 ps at SS, TT and FF against 384.6 ps;
its bad input, release 1.2's layout under the grade's constraints, fails at
343.0 ps. Reset X (3 of 3), the scan check through every chain of the
routed netlist (16 chains of 729 and 730 flops, and its swapped pair fails
as it must), clock subtree spread 8.8 ps and key and result registers
within 5.5 ps of the core_clk mean, floorplan and scan targets (38 of 38),
SLVT 11.4% of the routed cells, bump feeds, the LEF check's bad inputs and
both update models pass. Equivalence of g8's placed netlist to the patched
RTL passes.

The scan check's failure in the earlier session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the session that first built g8, the scan check failed on g8's routed
netlist (flop order, 88,414 faults): after the clock tree stage 8,185 of
11,676 scan-input hops differed from the chain record, which the placement
stage writes. On the rebuild from committed files, every hop of the routed
netlist follows the record (0 of 11,676 differ, traced through the hold
buffers from each scan input to the flop that drives it) and the check
passes, with the flow's figures unchanged. The target then had no
prerequisite and read whatever 6_final.v and scan_chains.tsv lay in the
build folder, so a record and a routed netlist of different placement runs
could meet; in that session the scan swap was changed while g8 was being
built, and targets that end at placement (equivalence, early checks) ran
beside the flow. Whether that is what happened was not established: that
build folder is gone. The grade's checks on the routed layout and its views
now bring the grade's flow up to date first (``grade-final``), so that the
record and the routed netlist come from one run of the flow.

Views
-----

``make grade-views GRADE_RUN=g8`` wrote views/rel21; rebuilt on the new
machine they equal the committed files byte for byte, and the LEF abstract
equals release 1.0's byte for byte.

.. image:: g8_route.png
   :width: 300px
