r19: power mesh on the bumps, port buffers, synchronizer stitch
===============================================================

r19 takes the RTL of commit f91a0c5 (the FIFO write clock switch forced to
the ring side in the scan modes) through the whole flow with four threads,
with the following layout changes against the closure run (r18.2):

- the M8 and M9 mesh has a VDD and VSS pair every 6.25 um, with one pair
  centred on each bump line, and sign-off feeds each rail where its own
  straps cross under its bumps;
- core_clk passes a BUFx12 fixed beside its pin ahead of the five clock
  muxes, and each test_scan_out a BUFx2 after its test_mode gate;
- each synchronizer's first stage is stitched directly ahead of its own
  second stage, and a scan group left short by a whole clock gate takes
  whole units from the next group's west edge.

Synthesis gave 32,510 cells. A later synthesis from the RTL with the
update engine's constant map slices (commit 993c9b4) gave the same netlist
byte for byte, and the placed netlist proves equivalent to that RTL.

Power grid
----------

In the first sign-off VDD dropped 12.44% (78.4 mV) with 56 mV on average,
and VSS 3.13%, on a grid that was the same for both rails. Sign-off turns
each source point into a 2 x 2 um pin on M9 and feeds the net there. Each
VSS point lay on a crossing of the VSS straps of M8 and M9, but each VDD
point lay 3 um from the nearest VDD crossing, on M9 alone, and the most
likely cause of the difference between the rails is that the VDD current
had to run along M9 to reach M8. The rest of the drop was in the mesh and
on M7, which carries an SRAM's current up to half the M8 pitch of its net.
A static analysis of the r12 placement in the router, with the SRAMs at
1.9 times their stated power (83 mW in all), read:

============================== ========== ==========
grid                           VDD        VSS
============================== ========== ==========
pairs every 25 um (r12)        4.36%      3.23%
pairs every 12.5 um            2.57%      2.23%
pairs every 6.25 um            1.71%      1.57%
6.25 um and M7 every 5.4 um    1.55%      1.36%
============================== ========== ==========

The 6.25 um mesh was taken. A denser M7 gains little and costs signal
tracks. At sign-off both functional items now pass, the worst point being
the FIFO macro on both rails::

  pass drop/VDD: 2.3892 % (at most 2.4), 15.1 mV at u_cmd_fifo.u_ram.u_macro (132.82, 265.344)
  pass drop/VSS: 2 % (at most 2.4), 12.6 mV at u_cmd_fifo.u_ram.u_macro (132.82, 264.96)

The average drop is 4.5 mV on VDD and 4.4 mV on VSS at 81.1 mW. The check
itself fails only on the two pending rows for these items, which must now
be removed.

Results
-------

================================== ============== ============== ==============
figure                             signoff_r12    r18.2          r19
================================== ============== ============== ==============
IR drop VDD, functional            12.44%         not run        2.39%
IR drop VSS, functional            3.13%          not run        2.00%
IR drop VDD, shift                 6.27%          not run        not finished
setup SS, flow                                    +3.7 ps        -1.7 ps
total negative slack SS, flow                     0 ps           -2.9 ps
hold FF, flow                                     +1.9 ps        -2.5 ps
hold and scan pads, tree                          3,348 + 2,002  3,519 + 2,259
hold and scan pads, global route                  1,697 + 272    1,586 + 294
standard cell area, final                         7,757 um2      7,767 um2
detailed route markers                            0              0
subtree spread                                    8.1 ps         9.9 ps
worst port register vs mean                       -25.0 ps       +12.7 ps
scan groups' overlap                              0.0, 3.3,      0.0, 1.6,
                                                  0.0 um         4.1 um
================================== ============== ============== ==============

The flow's worst paths after extraction::

  setup SS   core_clk   -1.7  key_tag[4] -> u_lookup.u_key_pipeline.input_tag[4]$_DFF_P_/D
  hold  FF   core_clk   -2.5  u_lookup.u_slot_control.slot_stage[4]$_DFF_P_/QN -> u_lookup.u_tree_engine.g_level[2].u_memory.u_macro/addr_in[6]

.. image:: r19_route.png

Checks
------

- The floorplan check passed 38 of 38 on the placed DEF.
- The placed netlist proved equivalent to the RTL
  (``Verdict: EQUIVALENT (exit 0)``).
- The scan check passed on the routed netlist (16 chains of 727 and 728,
  0 captured an unknown), and the record with two flops exchanged failed
  as it must. The 27 synchronizer pairs stand first stage ahead of second
  stage in their chains.
- The clock subtree check passed: spread 9.9 ps (limit 15 ps), worst port
  register 12.7 ps after the core_clk mean (limit 30 ps).
- The testbench passed (lock, design and bench, 3 of 3) on the RTL with the
  write clock switch change, and both Murphi models found no error.

Open
----

Setup and hold miss in the flow's own figures by 1.7 and 2.5 ps, where
r18.2 met both by a few ps. The netlist and the scan groups differ, and no
second run was made to separate the two.

The sign-off timing (slack in four modes) was started and stopped after
13 minutes, with only func at SS and TT under way, so the FIFO write pins'
hold in shift and capture is not yet measured at sign-off. OpenSTA, run
on the routed netlist and its extraction with the shift constraints,
passes no edge through a clock gate held open by a constant, so it times
no path into those pins, and it reads the worst shift hold as +37.9 ps at
SS.

The shift IR case was stopped while it built the gate-level workload, 15
minutes in, so its figure is still that of the first sign-off (6.27% at
the FIFO macro). The functional case now finds its worst point at the same
macro, with 2.39%. The sign-off electrical and crossings checks were
started too and stopped, since they wait for the same timing runs. Read from the
routed netlist, core_clk and each test_scan_out meet one buffer alone,
and each of the 27 synchronizer first stages feeds only its own second
stage (D through an inverter, and SI). Whether sign-off's port buffer and
synchronizer items pass is therefore expected but not shown.
