g4: SLVT pad chains on the key port paths (release 2.0's layout)
=================================================================

g3 and g4 add a step to route repair (flow/key_pads.tcl): after the hold
pass, the buffers between each key port and its registers become SLVT of
the same size, and hold is repaired again with SLVT cells alone. Everything
else is g1's. The cause, the per-bit window and the derivation are in
Steatite-PCL floorplan, section Speed grade at 1.3 GHz.

g3: first attempt
-----------------

g3 barred only the RVT and LVT buffers during the second hold pass and ran
it once. The swap of 581 buffers, each faster at FF than the cell it
replaced, took hold from -5.9 to -21.5 ps. The repair then added RVT hold
cells (HB1xp67 and HB2xp67, which the bar did not name), stalled at
-7.4 ps, and the run ended at::

  worst slack max  0.0      tns max    0.0
  worst slack min -7.7      tns min -222.5

All 43 hold ends that failed were key port paths, each with more than 15 ps
of setup, so the hold pass had stopped on setup slack that the following
setup pass then won back.

g4: the fix
-----------

g4 bars every RVT and LVT cell while hold is repaired, takes the hold cells
and the input buffers into the chains, and alternates hold and setup repair
three times. Every one of the 895 cells on the 145 chains is SLVT
(BUFx2 460, HB3xp67 136, HB1xp67 130, BUFx4 99, HB2xp67 44, others 26). The
flow's timing on the extracted design::

  worst slack max  0.6      tns max 0.0
  worst slack min  4.4      tns min 0.0

The smallest window of a key bit (setup at SS plus 1.8 times hold at FF)
is +24.6 ps, at ``stage_valid[0]``.

Sign-off
--------

``signoff run signoff/steatite_pcl_1300.toml -D run=g4 -j 12`` (signoff_g4,
functional case) passed every check but record, which needs a recorded run
first::

  PASS  slack        72 of 72 items passed
  PASS  clocks       44 of 44 items passed
  PASS  ir           2 of 2 items passed
  PASS  bench        17 of 17 items passed
  PASS  gatesim      24 of 24 items passed
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for steatite_pcl_1300-func

The shift case (``-D ircase=shift -D workload=test=shift -j 11 --record``)
and the functional case again with ``--record`` then ended::

  SIGNOFF PASS steatite_pcl_1300-shift: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS steatite_pcl_1300-func: 29 passed; not applicable: frozen, antenna, levels, faults, record

=============================== ========= ========= =========
figure                          g1        g3        g4
=============================== ========= ========= =========
setup, flow (SS)                -12.1 ps  0.0 ps    +0.6 ps
hold, flow (FF)                 -5.9 ps   -7.7 ps   +4.4 ps
setup, sign-off (SS, func)                          +2.7 ps
hold, sign-off (FF)                                 +6.9 ps
SLVT, routed                    2.3%      3.5%      5.1%
cell area, routed                         7,848 um2 7,863 um2
=============================== ========= ========= =========

The cell areas include taps. Sign-off read 86.8 mW on the functional
workload (71.3 mW in the SRAMs at the specification's figures, 1.8 mW
leakage) and 33.1 mW in shift, a static drop of 2.14% VDD and 2.05% VSS
functional (limit 2.4%) and 1.21% VDD and 1.23% VSS in shift (limit 3%),
28 of 30 mutants caught (20 of 20 in control logic), lines and branches
covered 99.0% and 98.2%, and the core_clk mean arrival at 331, 241 and
189 ps at SS, TT and FF. The worst drop lies at a rule SRAM's clock buffer
and the leaf clock buffer beside it, (123.5, 88.6) and (122.8, 111.0) um.

.. image:: signoff_g4_func_VDD.png
   :width: 300px

.. image:: signoff_g4_shift_VSS.png
   :width: 300px

The own checks on g4 (``make grade-own-checks GRADE_RUN=g4``) passed but
one: reset X (3 of 3), scan through every chain of the routed netlist
(16 chains of 729 and 730 flops), clock subtree spread 10.5 ps and port
registers within 16.9 ps of the core_clk mean, floorplan and scan targets
(38 of 38), SLVT 5.1%, bump feeds, the LEF check's bad inputs and both
update models. The clock switch check at 769 ps failed::

  FAIL write clock pulse widths at 153493 ps: clk_out low for 365 ps
  FAIL write clock pulse widths: 25 faults

The shortest low phase is 308 ps against 385 ps. The cause does not lie in
the layout (tb/pending, and the release notes, section Release 2.0).

.. image:: g4_route.png

Paths into and out of the SRAMs
-------------------------------

Worst setup slack at SS in the flow's timing of g4 (reads at 320 ps); the
paths into SRAM pins rest on the views' flat 50 ps setup and are
estimates::

  node SRAM level 0     into +6.2 ps    read +47.6 ps
  node SRAM level 1     into +4.9 ps    read +32.2 ps
  node SRAM level 2     into +16.3 ps   read +44.6 ps
  node SRAM level 3     into +1.2 ps    read +42.7 ps
  rule SRAM 0 to 3      into +5.2 to +7.8 ps, read +12.4 to +18.9 ps
  location map          into +12.6 ps   read +39.4 ps
  command FIFO          into +12.9 ps   read +49.3 ps
  leaf winner stage     +18.1 ps
  merge stage           +2.3 ps
