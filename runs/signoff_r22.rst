signoff_r22: whole sign-off of r22, functional IR case
======================================================

The r22 layout was given to the sign-off command for the functional IR case
with ``signoff run signoff/steatite_pcl.toml -D run=r22 -j 10``, from a clean
clone at commit 6e70ffd, on an otherwise idle machine. The run took 40
minutes (the timing group 16 of them, against more than an hour for the
closure layout) and ended SIGNOFF FAIL with 23 checks passed.

Every timing, electrical and crossing item that the design itself failed
before now passes. What failed was the pending list, whose rows for those
items had nothing left under them, and one constraint item:

- constrained (31 of 33): in func and bist the scan inputs are timed on the
  shift clocks into the first registers of their chains, which core_clk
  loads, and the clock groups that had cut those paths also removed their
  bound as crossings. The constraints now bound them with a maximum delay
  of one shift_clk period and no hold relation (commit c33016f). Read one
  corner at a time on r22 this leaves setup and hold as below.
- slack, electrical and crossings: eight pending rows with nothing failing
  under them, removed (commit f1738e6).
- mutants (open, 24 of 30) and record (open, no runs/signoff.csv yet). The
  bench now catches 28 of 30 mutants.

Results
-------

============================ ======================= =======================
figure                       SS                      FF
============================ ======================= =======================
setup, func and bist         +4.9 ps                 +136.0 ps
setup, shift and capture     +378.0 ps               +752.7 ps
hold, func and bist          +24.6 ps                +7.8 ps
hold, shift and capture      +24.6 ps                +7.8 ps
============================ ======================= =======================

TT lies between the two (setup +93.1 ps in func, hold +13.5 ps). Other
figures: power 80.9 mW on the workload run (66.1 mW in the SRAMs, 1.8 mW
leakage), IR drop 2.38% (15.0 mV) on VDD against 2.4%, clock slew 25.7 ps,
port skew 27.2 ps, utilization 46.9% with cells, taps and macros over the
core, 32,206 synthesized cells, 0 router and 0 DRC violations beyond the
stock rules, 14 of 14 bench items and 18 of 18 gate simulations (BIST
among them on both netlists), lines 98.7% and branches 97.8%.

Report lines::

  FAIL  slack        72 of 78 items passed, 993 s
          fail pending/setup/func/*: nothing fails under the pending row steatite_pcl:slack:setup/func/*: remove the row
  FAIL  crossings    15 of 17 items passed, 1211 s
          fail pending/unlisted/bist: nothing fails under the pending row steatite_pcl:crossings:unlisted/bist: remove the row
  PASS  gatesim      18 of 18 items passed, 1884 s
  PASS  ir           2 of 2 items passed, 2149 s
  PASS  drc          3 of 3 items passed, 2285 s
  figures: ... setup_slack_ns=0.004905 hold_slack_ns=0.007769 power_mw=80.864 ir_drop_pct=2.378

The shift IR case was not run on this configuration; it runs in the
recorded sign-off of the same layout.
