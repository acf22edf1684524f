signoff_eco1: sign-off of the ECO on r22, both IR cases
=======================================================

``signoff run signoff/steatite_pcl_eco.toml -j 12 --record`` ran on run
r22_eco1, built by ``make eco`` from r22 (rebuilt from a clean build folder)
at commit 48203e2, with release 1.1's views built by ``make eco-views``. It
recorded its figures in runs/signoff.csv and took 41 minutes with twelve
jobs. The same configuration with ``-D ircase=shift -D workload=test=shift``
was started next and was cut off unfinished when the machine stopped, so it
gave no verdict and recorded nothing. It ran again with ``--record`` on a new
machine, after r22, r22_eco1 and release 1.1's views were rebuilt there from
a clean build folder at commit c74d1fd (same sources as 48203e2 for the
layout; the flow's last figures again +1.7 and +3.1 ps for r22, +0.0 and
+3.7 ps for r22_eco1), and took 23 minutes with twelve jobs.

Verdicts::

  SIGNOFF PASS steatite_pcl_eco-func: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS steatite_pcl_eco-shift: 30 passed; not applicable: antenna, levels, faults, record

Report lines of the functional case::

  PASS  frozen       6 of 6 items passed, 379 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  rebuilt      8 of 8 items passed, 2 s
  PASS  slack        72 of 72 items passed, 816 s
  PASS  gatesim      24 of 24 items passed, 1974 s
  pass drop/VDD: 2.3786 % (at most 2.4), 15 mV at u_cmd_fifo.u_ram.u_macro (132.82, 265.344)
  pass drop/VSS: 1.9921 % (at most 2.4), 12.6 mV at u_cmd_fifo.u_ram.u_macro (132.82, 264.96)
  pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
  pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
  pass lines: 99.034 % (at least 90), 615 of 621 covered

The frozen check compares r22_eco1 with r22's final DEF. No start cell moved
or changed size, the 328 removed cells are those that the frozen table names,
and the ports, pins, their order and the outline are unchanged. The goals
held the frozen figures to their bounds (runs/eco1.rst).

====================================== ==================== ====================
figure                                 signoff_rel10 (r22)  signoff_eco1 (r22_eco1)
====================================== ==================== ====================
setup, func and bist, SS               +4.9 ps              +3.3 ps
setup, shift and capture, SS           +378.0 ps            +381.3 ps
hold, every mode                       +7.8 ps (FF)         +2.6 ps (FF)
IR drop, functional, VDD               2.38% (15.0 mV)      2.38% (15.0 mV)
IR drop, functional, VSS               1.99% (12.5 mV)      1.99% (12.6 mV)
IR drop, shift, VDD                    1.70% (10.7 mV)      1.70% (10.7 mV)
IR drop, shift, VSS                    1.46% (9.2 mV)       1.46% (9.2 mV)
power, workload                        80.9 mW              80.9 mW
power, shift                           31.7 mW              31.7 mW
standard cell area                     7,657 um2            7,693 um2
synthesized cells                      32,206               32,598
mutants, all modules                   29 of 30             28 of 30
mutants, control logic                 19 of 20             20 of 20
cells added, removed                                        637, 328
cells moved, resized                                        0, 0
nets rerouted                                               1,426
====================================== ==================== ====================

Hold fell from +7.8 to +2.6 ps, at FF in func and bist, on
``u_update_engine.slot_data[65]`` to ``slot_data[129]``. The capturing flop
is one of the eight that the chain rebalance moved from group 2 to group 3,
so it now takes its clock from group 3's subtree, and the ECO's repair, which
aims for 3 ps of hold as the flow's repair after routing does, padded the
path only to that margin. r22's other paths keep their own margins.

In the shift case the same checks passed with the same survivors (19 and
27), setup +3.3 ps and hold +2.6 ps as in the functional case, since both
cases sign off the same four modes; only the IR drop and the power workload
differ.

Not run here: the release 1.0 configuration on r22 after the FIFO write
clock switch went back into the mutant draw; the release run from a clean
checkout.
