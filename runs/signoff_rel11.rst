signoff_rel11: release 1.1 sign-off of r22 and r22_eco1, both IR cases
========================================================================

``make signoff FLOW_RUN=r22 SIGNOFF_RUN_ARGS="-j 12 --release"`` ran in a
clean checkout of commit d959a16 with an empty build folder, on a machine
with 15 cores and nothing else running. It synthesized the frozen RTL,
rebuilt layout r22 to GDS and wrote its views, synthesized the patched RTL
(``make eco-synth``), ran the ECO on r22 (``make eco``, run r22_eco1) and
wrote release 1.1's views (``make eco-views``), then ran the sign-off
command with its release bars four times (release 1.0's configuration on
r22 and the ECO's configuration on r22_eco1, each in the functional and the
shift IR case), and then every own check on each design.

The first attempt stopped at once at the target's check of its commands
(``make signoff needs rumur, which is not installed``), since this machine
had no rumur; it was installed from Debian (rumur 2025.02.02) and the target
run again. The second attempt took 108 minutes: 10 for both layouts and all
views, 94 for the four sign-off runs (24, 20, 23 and 26 minutes), and 4 for
the own checks.

Verdicts::

  SIGNOFF PASS steatite_pcl-func: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS steatite_pcl-shift: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS steatite_pcl_eco-func: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS steatite_pcl_eco-shift: 31 passed; not applicable: antenna, levels, faults

In each run, rebuilt held the eight committed views of its design (LEF,
Liberty at SS, TT and FF, four mode constraints) to the ones just built, and
record found the recorded figures within 2% (21 of 21 for r22, 22 of 22 for
r22_eco1 in each case). The ECO's runs also passed frozen (6 of 6) and its
goals (10 of 10). The make target ended with status 0: the reset X, scan,
clock switch, LEF abstract and its bad inputs, clock spread, floorplan and
scan (38 of 38 on each), SLVT share, bump feed and Murphi checks passed on
both designs.

====================================== ==================== ====================
figure                                 r22 (release 1.0)    r22_eco1 (release 1.1)
====================================== ==================== ====================
setup, every mode, worst               +4.9 ps              +3.3 ps
hold, every mode, worst (FF)           +7.8 ps              +2.6 ps
IR drop, functional, VDD and VSS       2.38% and 1.99%      2.38% and 1.99%
IR drop, shift, VDD and VSS            1.70% and 1.46%      1.70% and 1.46%
power, functional workload             80.9 mW              80.9 mW
power, shift workload                  31.7 mW              31.7 mW
synthesized cells                      32,206               32,598
standard cell area                     7,657 um2            7,693 um2
lines and branches covered             99.0% and 98.1%      99.0% and 98.2%
mutants, all modules                   28 of 30             28 of 30
mutants, control logic                 19 of 20             20 of 20
====================================== ==================== ====================

The release 1.0 configuration passed on r22 with the FIFO write clock
switch back in the mutant draw: 28 of 30 over all modules (bar 26) and 19 of
20 in control logic (bar 14), where signoff_rel10, with the switch kept
out, read 29 of 30.

Surviving mutants, from the runs' reports::

  survivor 19 (all): rtl/steatite_clock_buffer.sv:6: u_test_clocks.u_shift_buffer2.clk_in inverted at pin A of u_test_clocks.u_shift_buffer2.u_cell
  survivor 26 (all): rtl/steatite_clock_switch.sv:33: '~core_selected' stuck at 1, in the logic of u_cmd_fifo.u_ram.u_write_clock_switch.ring_release
  survivor 110 (control): rtl/steatite_sram_256x256.sv:30: u_lookup.u_leaf_match.g_slot[0].u_memory.read_en stuck at 1 in 'bist_en | write_en | read_en', in the logic of u_lookup.u_leaf_match.g_slot[2].u_memory.chip_enable

The ECO's runs name the same first two (numbered 19 and 27 in its draw) and
no control survivor. The test that fails on each of the first two is a
project check that ``make signoff`` runs: the routed scan simulation (run
scan_clk2) for the shift_clk2 buffer, and ``make switch-check`` for the
clock switch's early release. The third keeps a rule SRAM enabled in cycles
that neither read nor write it, which costs power only; no test of the
project catches it.

Not run: IR drop maps of this run (those of signoff_rel10 show r22; the
ECO changed the worst drop by under 0.01 mV, 1.9916% to 1.9921% on VSS).
