g7: slew repair after route repair (release 2.0's layout)
=========================================================

g7 is g6 (runs/g6.rst: the grade's minimum delay on the write clock
switch's crossing) with one more step at the end of route repair: a repair
of slew, capacitance and fanout with 10% margin on each limit
(ROUTE_DESIGN_MARGIN = 10 in flow/config_1300.mk, read by
flow/route_repair.tcl; release 1.0's flow does not set it). It is release
2.0's layout.

Flow
----

``make grade-final GRADE_RUN=g7`` (4 threads, about 4 minutes) kept the
synthesized netlist of g4 and g6. The extra repair found 21 slew misses
with the margin and resized 21 cells; route repair then changed 3,560 cells
and rerouted 5,573 nets, against 3,549 and 5,559 in g6. The flow's timing
on the extracted design equals g6's::

  worst slack max -0.0      tns max -0.0
  worst slack min  4.4      tns min  0.0

The worst slew at SS in the flow's extraction is 289.9 ps (hold21312/Y),
against 334.9 ps at hold19840/A in g6. SLVT is on 2,185 of 46,456 cells
(4.7%). The write clock's low phase after a handover, timed by
``make grade-switch-phase``, is g6's: 446.3 ps at FF, 508.2 ps at TT and
606.9 ps at SS, against 384.6 ps.

Sign-off
--------

``signoff run signoff/steatite_pcl_1300.toml -D run=g7 -j 12 --record``
(signoff_g7, functional case, 18 minutes)::

  PASS  crossings    15 of 15 items passed
  PASS  electrical   25 of 25 items passed
  PASS  slack        72 of 72 items passed
  PASS  ir           2 of 2 items passed
  PASS  bench        17 of 17 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  exceptions   3 of 3 items passed
  SIGNOFF PASS steatite_pcl_1300-func: 29 passed; not applicable: frozen, antenna, levels, faults, record

and the shift case (``-D ircase=shift -D workload=test=shift -j 13
--record``)::

  PASS  slack        72 of 72 items passed
  PASS  ir           2 of 2 items passed
  PASS  bench        17 of 17 items passed
  PASS  gatesim      24 of 24 items passed
  SIGNOFF PASS steatite_pcl_1300-shift: 29 passed; not applicable: frozen, antenna, levels, faults, record

In shift sign-off read 33.1 mW and a static drop of 1.21% on VDD and on VSS
(limit 3%), at the same two points. Both runs wrote their figures to
runs/signoff.csv in place of signoff_g4's.

=============================== ========= ========= =========
figure                          g4        g6        g7
=============================== ========= ========= =========
setup, flow (SS)                +0.6 ps   -0.0 ps   -0.0 ps
hold, flow (FF)                 +4.4 ps   +4.4 ps   +4.4 ps
setup, sign-off (SS, func)      +2.7 ps             +1.7 ps
hold, sign-off (FF)             +6.9 ps             +7.9 ps
worst slew at SS, sign-off      under     336 ps    under
                                320 ps              320 ps
switch low phase, timed at FF   365.7 ps  446.3 ps  446.3 ps
SLVT, routed                    5.1%                4.7%
timing exceptions (sign-off)    22                  23
=============================== ========= ========= =========

The worst setup path at sign-off is ``key_data[117]`` into
``tree_key[117]`` (+1.653 ps at SS in func and bist), and the worst hold path
``u_update_engine.header[51]`` into the scan input of ``header[7]``
(+7.890 ps at FF in every mode). The added exception is the switch
crossing's minimum delay. Sign-off read 86.7 mW on the functional workload
(71.3 mW in the SRAMs at the specification's figures, 1.8 mW leakage), a
static drop of 2.14% VDD and 2.02% VSS functional (limit 2.4%) at the
clock buffer of leaf match slot 0's SRAM, (123.5, 88.6) um, and a leaf
clock buffer, (122.8, 111.0) um, 28 of 30 mutants caught (20 of 20 in
control logic), lines and branches covered 99.0% and 98.2%, and core_clk's
mean arrival at 331.5, 240.7 and 189.4 ps at SS, TT and FF (g4: 331.3,
240.6, 189.4).

.. image:: signoff_g7_func_VDD.png
   :width: 300px

.. image:: signoff_g7_shift_VSS.png
   :width: 300px

Own checks
----------

``make grade-own-checks GRADE_RUN=g7``: reset X (3 of 3), scan through every
chain of the routed netlist (16 chains of 729 and 730 flops), clock subtree
spread 10.5 ps and key and result registers within 16.9 ps of the core_clk
mean, floorplan and scan targets (38 of 38), SLVT 4.7%, bump feeds, the LEF
check's bad inputs, the timed switch phase at SS, TT and FF and its bad
input (release 1.2's layout under the grade's constraints, 343.0 ps at FF),
and both update models pass. The switch check, on the RTL with ideal clocks,
fails as on g4::

  FAIL write clock pulse widths at 153493 ps: clk_out low for 365 ps
  FAIL write clock pulse widths: 25 faults
  switch check: 1 of 9 checks failed, 882 handovers to the core, 896 to the ring, 116 core resets

Views
-----

``make grade-views GRADE_RUN=g7`` wrote the views in 20 s. The LEF abstract
equals release 1.0's byte for byte; the Liberty models at SS, TT and FF and
the four modes' stand-alone SDC in views/rel20/ are g7's, the SDC with the
switch crossing's minimum delay.

.. image:: g7_route.png
   :width: 300px
