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

``signoff run signoff/steatite_pcl_1300.toml -D run=g8 -j 10 --record``
(signoff_g8, functional case, about 19 minutes) ended ``SIGNOFF PASS
steatite_pcl_1300-func: 29 passed``, crossings 15 of 15 with
ring_release_mirror named as the switch crossing's source, setup +2.64 ps,
hold +8.54 ps, 88.1 mW, 1.3 G/s and 13 cycles, and wrote its figures to
runs/signoff.csv. The shift case was not run in this session.

Own checks
----------

Run on g8 (``make grade-own-checks GRADE_RUN=g8``): the RTL switch check
passes on the grade's RTL (841 handovers to the core, 896 to the ring, 239
core resets, 59 and 54 inside a handover; low phase after a handover to
core_clk 4316 ps at ring_clk 4000 ps) and its bad input, the unpatched RTL
at 769 ps, fails on the write clock's pulse widths alone. The timed check
finds one ring_clk register (ring_release_mirror) and reads 4382.8,
4355.2 and 4337.5 ps at SS, TT and FF against 384.6 ps; its bad input,
release 1.2's layout under the grade's constraints, fails at 343.0 ps.
Equivalence of g8's placed netlist to the patched RTL passes.

The scan check fails on g8's routed netlist: flop order and inversion
(88,414 faults) and unload after capture (4,758), while chain length and
inversion, and capture, pass. The chain record is written when the chains
are stitched after placement; the placed netlist follows it, but after the
clock tree stage 8,185 of 11,676 scan-input hops differ from it. In one
traced case the scan input hold buffer placed for the hop from
``u_merge.res_tag[2]`` to ``g_stage[12].tag_copy[2]`` drives
``tag_copy[1]``'s scan input. r22 and r22_eco2, built in the same session,
follow their record. The cause is open (tb/pending).

The other own checks ran in the same target: reset X (3 of 3), clock
subtree spread 8.8 ps and key and result registers within 5.5 ps of the
core_clk mean, floorplan checks, SLVT 11.4% of the routed cells, bump
feeds and the LEF check's bad inputs pass. The update model did not run:
the model checker (Debian's rumur) was not yet installed on this machine,
and it was installed afterwards; its run on g8 is open. The same holds for
release 1.2's own checks in that session (all but the model passed).

Views
-----

``make grade-views GRADE_RUN=g8`` wrote views/rel21; the LEF abstract
equals release 1.0's byte for byte.
