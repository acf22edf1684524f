signoff_rel10: release 1.0 sign-off of r22, both IR cases
==========================================================

``make signoff FLOW_RUN=r22 SIGNOFF_RUN_ARGS="-j 12 --release"`` ran in a
clean checkout of commit 492378b with an empty build folder. It synthesized
the RTL, rebuilt layout r22 to GDS, wrote the views, ran the sign-off
command with its release bars for the functional IR case and then for the
shift IR case, and then the project's own checks. The final DEF and every
committed view equal those of the build of signoff_release byte for byte,
so the floorplan script's change (macro sizes read from their masters) did
not move the layout.

The first attempt also passed ``--record``. The sign-off command refuses it
in a release ("CI and releases compare figures with the record; write it
in a run of your own"), so both sign-off runs stopped before any check, and
the layout and views built in those 11 minutes were kept. The second
attempt ran without ``--record``, and its record check compared the figures
with runs/signoff.csv as signoff_release wrote it. The sign-off runs and own
checks took 71 minutes.

Verdicts::

  SIGNOFF PASS steatite_pcl-func: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS steatite_pcl-shift: 30 passed; not applicable: frozen, antenna, levels, faults

Against signoff_release, two checks now pass where they were not
applicable. rebuilt holds the eight committed views (the LEF abstract,
three Liberty models and four mode constraints) equal to the ones just
built, and record finds the 21 recorded figures of each case within 2%.
Not applicable: frozen, levels and faults (nothing listed) and antenna
(the kit has no antenna rules).

============================ ==================== ====================
figure                       signoff_release      signoff_rel10
============================ ==================== ====================
setup, func and bist, SS     +4.9 ps              +4.9 ps
setup, shift and capture, SS +378.0 ps            +378.0 ps
hold, every mode, FF         +7.8 ps              +7.8 ps
IR drop, functional, VDD     2.38% (15.0 mV)      2.38% (15.0 mV)
IR drop, functional, VSS     1.99% (12.5 mV)      1.99% (12.5 mV)
IR drop, shift, VDD          1.70% (10.7 mV)      1.70% (10.7 mV)
IR drop, shift, VSS          1.46% (9.2 mV)       1.46% (9.2 mV)
power, workload              80.9 mW              80.9 mW
power, shift                 31.7 mW              31.7 mW
die area                     51,092 um2           51,092 um2 (goal 51,080 to 51,100)
synthesized cells            32,206               32,206 (bar 96,000)
mutants, all modules         28 of 30             29 of 30
mutants, control logic       19 of 20             19 of 20
committed views              none                 8 of 8 equal
============================ ==================== ====================

Report lines::

  PASS  rebuilt      8 of 8 items passed, 2 s
  PASS  slack        72 of 72 items passed, 678 s
  pass drop/VDD: 2.3783 % (at most 2.4), 15 mV at u_cmd_fifo.u_ram.u_macro (132.82, 265.344)
  pass drop/VSS: 1.9916 % (at most 2.4), 12.5 mV at u_cmd_fifo.u_ram.u_macro (132.82, 264.96)
  pass keep/steatite_clock_switch: the design has 1 instances of this module
  pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
  pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
  PASS  record       21 of 21 items passed, 0 s

and in the shift case::

  pass drop/VDD: 1.6962 % (at most 3), 10.7 mV at u_cmd_fifo.u_ram.u_macro (132.82, 265.344)
  pass drop/VSS: 1.4608 % (at most 3), 9.2 mV at u_cmd_fifo.u_ram.u_macro (132.82, 264.96)

The mutant draw changed because the FIFO write clock switch is now kept out
of it. The switch's release mutant (26 in signoff_release) left the draw,
and its replacement was caught. The survivors are the shift_clk2 buffer's
inverted input (19), which the routed netlist's scan simulation catches
(run scan_clk2), and a rule SRAM chip enable in control logic (110).

IR maps
-------

Drawn by ``make ir-maps`` from the run's voltage tables, 1 um tiles with the
worst drop in each, the scale in mV and in percent of the 0.63 V supply up
to the case's limit, the bump feeds of both rails, each rail's M8 and M9
strap centre lines, and the worst spot. Grey tiles hold no cell pin, as
over the macros.

.. image:: signoff_rel10_func_VDD.png
.. image:: signoff_rel10_func_VSS.png
.. image:: signoff_rel10_shift_VDD.png
.. image:: signoff_rel10_shift_VSS.png

Own checks
----------

All passed on the same build:

- reset X check on the RTL and the synthesized netlist, with the lost-reset
  case failing as it must;
- scan shift and capture on the routed netlist through all 16 chains, with
  the exchanged-pair record failing as it must;
- clock subtrees: spread 5.1 ps (limit 15 ps), worst key or result register
  +6.1 ps from the core_clk mean (limit 30 ps);
- floorplan and scan targets 38 of 38, SLVT 6.3% of placed cells, bump feed
  points equal to the die's bump grid;
- the FIFO write clock switch over 881 handovers to the core and 896 to the
  ring, with 116 core resets;
- the LEF abstract read back against the routed DEF (as part of the views),
  and the two bad abstracts (a pin on the wrong layer, a supply pin moved off
  its bump) refused;
- both Murphi models: ``No error found``.

Not checked
-----------

The DRC deck ran on 105 of the die's 522 windows. LVS traced metal and vias
to the cells' pins with no device extraction, since the kit has no LVS deck.
Paths through the SRAMs are estimates, since their timing views are typical
only. Activity for power comes from a run without cell delays, so glitch
power is left out. No scan-mode Liberty model was written (the integration
notes give the reason), and the supply netlist was not run through LVS.
