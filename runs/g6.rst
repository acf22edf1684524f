g6: a minimum delay on the write clock switch's crossing
========================================================

Release 2.0 was declared on g4 with one own check failing: the switch check
simulates the command FIFO's write clock switch (its RTL with the kit's gate
cells and ideal clocks) and reads the merged write clock low for 308 ps
after a handover from ring_clk to core_clk, against half a core_clk period
(385 ps at 769 ps). The switch drops ring_selected on a ring_clk edge, the
ring gate ends its last pulse half a ring_clk period (2,000 ps) later, and
the core gate opens on the third core_clk edge after the one at which the
core side's first synchronizer stage takes ring_selected low, so with ideal
clocks the low phase is 3 x 769.2 - 2,000 = 307.6 ps at the least. Three
attempts were made on it; the RTL check itself stays in tb/pending.

Attempt 1: a third synchronizer stage
-------------------------------------

Made on a scratch copy of the RTL before release 2.0 was declared: the core
gate opens one core edge later and the low phase becomes 1,077 ps, but the
switch check's three-edge handover bound fails (882 faults) and the RTL is
no longer release 1.1's, which the grade keeps. Not taken.

Attempt 2: the low phase timed on the layout
--------------------------------------------

With delays, the core gate opens at the earliest 3 x core_period after
R + d - c - h, where R is the ring_clk edge that drops ring_selected, d is
ring_selected's earliest arrival at the first stage's D pin, c that stage's
latest clock arrival and h its hold time, and the merged clock's edges carry
the gates' own delays. scripts/switch_phase.tcl (``make switch-phase``,
one corner a session, the flow mode's constraints, the flow's extracted
wires) reads d - c - h as the slack of a zero minimum delay on the crossing
from a copy of ring_clk, which also counts core_clk's 10 ps hold
uncertainty, and the gates' edges at the merge from report_arrival. On g4::

  switch phase FF: 3 x core less half ring 307.6 ps, crossing d - c - h less uncertainty 72.7 ps, gates at the merge -14.7 ps
  switch phase FF: write clock low for at least 365.7 ps after a handover to core_clk, bound 384.6 ps (half a core_clk period), margin -18.9 ps
  switch phase TT: write clock low for at least 398.5 ps ..., margin 13.9 ps
  switch phase SS: write clock low for at least 450.6 ps ..., margin 66.0 ps

The layout's delays add 58 ps at FF, not enough: the crossing is one
inverter and one hold cell (the synchronizer's first stage had no hold
relation, so nothing lengthened it). Release 1.2's layout r22_eco2 at its
own period reads 535.3 ps at FF against 416.6 ps, and under the grade's
constraints 343.0 ps, which ``make grade-switch-phase-bad`` keeps as the
check's bad input.

Attempt 3: a minimum delay on the crossing
------------------------------------------

The grade's constraints (sdc/steatite_pcl.tcl, sdc_grade 1300 only) take the
switch's first stage out of the crossings' hold false path and give it
``set_min_delay 117`` from ring_clk: half a core_clk period less 307.6 ps,
plus 40 ps. Met, it holds d - c - h - 10 ps at 117 ps or more, so the low
phase is at least 384.6 ps + 50 ps + g, where g, the core gate's rising edge
at the merge less the ring gate's falling one, is -15 to -9 ps here. The
1.2 GHz constraints keep the false path; their stand-alone SDC is unchanged
byte for byte, and the grade's gains the same lines. The flow's hold repair
built the crossing as an inverter, three BUFx2, two HB2xp67 and a BUFx4
(397 ps at SS against the 769.2 ps bound of the crossing, 685 ps arrival
for 492.5 ps required at SS on the minimum delay).

The grade's flow run g6 (``make grade-final GRADE_RUN=g6``, 4 threads, 3 min
53 s) kept g4's synthesized netlist byte for byte, and its timing on the
extracted design moved a little from g4's (+0.6 ps)::

  worst slack max -0.0      tns max -0.0
  worst slack min  4.4      tns min  0.0

Timed on g6, the low phase is at least 446.3 ps at FF (margin 61.7 ps),
508.2 ps at TT and 606.9 ps at SS. The switch's RTL check, with ideal
clocks, still reads 308 ps.

Sign-off of g6
--------------

``signoff run signoff/steatite_pcl_1300.toml -D run=g6 -j 10 --record``
(functional case) passed lock, placement, design, lvs, crossings (15 of 15,
the delayed crossing included), slack (72 of 72), corners, coverage, bench
and exceptions, and failed electrical, so it was stopped before its end and
nothing was recorded::

  FAIL  electrical   21 of 25 items passed, 314 s
        fail slew/func/SS: 1 pins over; worst hold19840/A 0.3361 ns (at most 0.32)

hold19840 (HB1xp67) is a hold cell that route repair put at the far end of
net2737, which a BUFx6f drives over 68 fF to four SRAM data pins (the leaf
SRAMs' wd_in[40] and a node SRAM's); its input's slew at SS is 335 ps in
the flow's own extraction, which the timing repairs do not look at. g4 had
no such pin by chance. The fix is in g7.
