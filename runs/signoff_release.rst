signoff_release: recorded sign-off of r22, both IR cases
=========================================================

``make signoff FLOW_RUN=r22 SIGNOFF_RUN_ARGS="-j 12 --record"`` ran in a
clean checkout of commit dc5df5b with an empty build folder. It synthesized
the RTL, rebuilt layout r22 to GDS (its final DEF equals that of the first
r22 run byte for byte), ran the sign-off command on it for the functional IR
case and then for the shift IR case, and then the project's own checks. Both
runs wrote their main figures to runs/signoff.csv, which later runs compare
against.

Verdicts::

  SIGNOFF PASS steatite_pcl-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS steatite_pcl-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Functional case
---------------

Every check passed: lock, placement, size, structure, design, grid, lvs
(7 of 7), crossings (15 of 15), parasitics, electrical (25 of 25), corners,
slack (72 of 72), macros, coverage, power, routing, gatesim (20 of 20),
bench (15 of 15), equiv, exceptions, clocks (44 of 44), constrained (33 of
33), sdc (40 of 40), rtl, ir, drc, mutants and goals. Not applicable: frozen,
rebuilt, levels and faults (nothing listed), antenna (the kit has no antenna
rules) and record (this run wrote the figures).

============================ ============== ============== ==============
figure                       SS             TT             FF
============================ ============== ============== ==============
setup, func and bist         +4.9 ps        +93.1 ps       +136.0 ps
setup, shift and capture     +378.0 ps      +622.1 ps      +752.7 ps
hold, every mode             +24.6 ps       +13.5 ps       +7.8 ps
============================ ============== ============== ==============

===================================== =========================================
figure                                value
===================================== =========================================
IR drop, VDD                          2.38% (15.0 mV) at the FIFO macro, limit 2.4%
IR drop, VSS                          1.99% (12.5 mV) at the FIFO macro
power on the workload run             80.9 mW, 66.1 mW of it in the SRAMs, 1.8 mW leakage
utilization                           46.9% (cells, taps and macros over the core)
standard cell area                    7,657 um2, 32,206 synthesized cells
clock slew, port skew                 25.7 ps, 27.2 ps
wire                                  437 mm, 0 router and 0 DRC violations
coverage                              lines 99.0%, branches 98.1%
mutants                               28 of 30 over all modules, 19 of 20 in control logic
lookup rate                           1.2001 G lookups/s, latency 13 cycles in every run
===================================== =========================================

Report lines::

  PASS  slack        72 of 72 items passed, 563 s
  PASS  gatesim      20 of 20 items passed
  pass drop/VDD: 2.3783 % (at most 2.4), 15 mV at u_cmd_fifo.u_ram.u_macro (132.82, 265.344)
  pass drop/VSS: 1.9916 % (at most 2.4), 12.5 mV at u_cmd_fifo.u_ram.u_macro (132.82, 264.96)
  pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
  pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

The IR maps below were drawn by scripts/ir_map.py from the run's voltage
tables (worst drop in each 1 um tile, blue at none, red at the limit, white
above it, black where no cell pin lies, such as over the macros; north up).

.. image:: signoff_release_func_VDD.png
.. image:: signoff_release_func_VSS.png

Shift case
----------

The shift case runs every check again with the bench's ``test=shift`` run
as the power workload and the shift case's IR limit of 3%. Every check
passed as in the functional case, with the same slack, and:

===================================== =========================================
figure                                value
===================================== =========================================
IR drop, VDD                          1.70% (10.7 mV) at the FIFO macro, limit 3%
IR drop, VSS                          1.46% (9.2 mV) at the FIFO macro
power on the shift workload           31.7 mW, 24.0 mW of it in the SRAMs, 1.8 mW leakage
===================================== =========================================

Report lines::

  pass drop/VDD: 1.6962 % (at most 3), 10.7 mV at u_cmd_fifo.u_ram.u_macro (132.82, 265.344)
  pass drop/VSS: 1.4608 % (at most 3), 9.2 mV at u_cmd_fifo.u_ram.u_macro (132.82, 264.96)

.. image:: signoff_release_shift_VDD.png
.. image:: signoff_release_shift_VSS.png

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
- both Murphi models: ``No error found``.

Not checked
-----------

The DRC deck ran on 105 of the die's 522 windows. LVS traced metal and vias
to the cells' pins with no device extraction, since the kit has no LVS deck.
Paths through the SRAMs are estimates, since their timing views are typical
only. Activity for power comes from a run without cell delays, so glitch
power is left out.
