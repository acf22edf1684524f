Steatite-PCL release notes
==========================

Each release names its commit, its layout run and the sign-off run that
passed it with ``--release`` from a clean checkout of that commit. A figure
names the run it comes from: the run records are in runs/, the run table is
runs/runs.csv, and the recorded figures are in runs/signoff.csv. The limits
are those of the targets table in README.rst. The pending list, now
tb/pending, was empty at releases 1.1, 1.2, 2.1, 1.3 and 2.2.

Ring hop check after releases 1.3 and 2.2
-----------------------------------------

Commit 0445592 adds a test and changes no design, so releases 1.3 and 2.2
are those declared at 7071fa3. The locked bench sends ring frames at hop
counts 0, 1, 2 and 255 only, so a ring node that compared bits 30:24 of the
count with zero, instead of bits 31:24, passes it: 128 is the one count
that tells the two apart. ``make ring-hop-check`` (tests/ring/ring_hop_tb.sv)
sends a read and writes at every count from 0 to 255 on a release's sources
and checks the forwarded words, STATUS and FIFO_FREE at the ports. Every
sign-off configuration plants that node as a fault
(tests/cases/ring_node_hop_bit31.patch), which the check must catch, and CI
runs the faults check with the bench's (runs/ring_hop.rst). The check runs
on RTL alone: the gate-level runs use the locked bench, which has no frame
at 128. The release run signoff_rel13b (runs/signoff_rel13b.rst), ``make
signoff FLOW_RUN=r22 SIGNOFF_RUN_ARGS="-j 14 --release"`` from a clean
checkout of 3b9a245, ended ``SIGNOFF PASS`` for both releases in both IR
cases, with the faults check passing and every figure equal to
signoff_rel13's; every own check passed, and make exited with status 0.

Releases 1.3 and 2.2: BIST refusal kept through a ring reset
------------------------------------------------------------

Commit 7071fa3, layouts r22_eco3 (release 1.3) and g8_eco3 (release 2.2),
release run signoff_rel13 (runs/signoff_rel13.rst). ``make signoff
FLOW_RUN=r22 SIGNOFF_RUN_ARGS="-j 14 --release"`` from a clean checkout of
7071fa3 rebuilt every layout and ended ``SIGNOFF PASS`` for both releases in
both IR cases, with the figures of signoff_eco3's and signoff_g8_eco3's
records. Every own check passed on both designs, and make exited with
status 0. A change to either design after 7071fa3 takes the next release
number; the commits after it change only records, documents and tests. CI of
7071fa3 on a clean clone with an empty HOME: 18 passed, 0 failed, in about
19 minutes.

Releases 1.2 and 2.1 lose the outcome of a BIST start that the core refuses
just before or during a ring reset: the ring reset cleared
``bist_refused``, so STATUS never showed the refusal, or showed an earlier
run's pass. ECO 3 mends it in the RTL (eco/eco3/rtl.patch, on top of each
release's patches in a copy): CONTROL bit 1 clears the flag, and a ring
reset clears it only while the ring side sees ``core_busy`` high, as with
both resets at power-on (the specification, sections BIST and ECO 3). The
change is an ECO on each release's routed database, run with ECO 1's
stages (the floorplan description, section ECO 3: layout). Function,
ports, port events, latency, outline, pins, bump sites, power grid and LEF
abstract are those of releases 1.2 and 2.1, and so are the clock arrivals
and port slack to 0.5 ps (the integration notes, section Releases 1.3 and
2.2). Each has its own views (views/eco3/, views/rel22/).

Changes
~~~~~~~

- eco/eco3/rtl.patch: the flag's reset, with ``core_busy_seen`` brought
  from the command FIFO to the ring registers.
- eco/eco3/tb.patch: the bench's ring reset run goes on with refused starts
  around ring resets and the cases that keep or clear the flag; it fails on
  release 1.2's sources with 15 errors. The reset check reads STATUS in the
  first frame that the ring allows.
- ``make eco3`` and ``make grade-eco3`` (ECO 1's stages on r22_eco2 and g8):
  r22_eco3 adds 2 cells and removes 4, g8_eco3 adds 7 and removes 6, no
  start cell moves or changes size, and the chain records are the starts'.
  ECO 1's scan stage no longer stops on a group that moves no flop.
- Sign-off configurations with [frozen] tables on the starts and goals: no
  start cell moved or resized, the counts of added and removed cells, and
  the start's worst setup and hold slack as floors. ``make signoff`` signs
  off releases 1.3 and 2.2, and ``make signoff-rel21`` releases 1.2 and 2.1.

Figures
~~~~~~~

signoff_eco3 and signoff_g8_eco3, both IR cases: setup +3.257 and
+2.640 ps at SS, hold +2.587 and +8.542 ps at FF, static drop 1.92% and
1.98% functional and 1.06% and 1.18% in shift, 80.9 and 88.1 mW functional
and 31.7 and 34.0 mW shift,
the bench at 1.2001 and 1.30005 G/s with 13 cycles in every run, gate
simulation 24 of 24, lines and branches covered 99.0% and 98.2%, 28 of 30
mutants and 20 of 20 in control logic, 32,639 and 32,531 synthesized cells,
the views held by rebuilt, and the LEF abstract equal to release 1.0's.
Every figure but the synthesized cells equals that of signoff_rel12 and
signoff_g8. Utilization is 47.0% on both, from the runs' 7,692.5 and
7,721.7 um2 of cells as in section Figures by release.

Surviving mutants
~~~~~~~~~~~~~~~~~

Those of releases 1.1 to 2.1 (numbers 19 and 27 in both draws): the
inverted input of the shift_clk2 buffer, which the routed scan simulation
catches, and the switch's early release toward the ring, which ``make
switch-check`` catches.

Open and not checked
~~~~~~~~~~~~~~~~~~~~

tb/pending holds no row. The weaknesses of release 2.1 (below) stay on both
designs: the switch after a core reset in the middle of a handover, the
key ports' setup margins, and the SRAM pins' flat setup. A ring reset
during a BIST run or a FIFO clear clears a refusal that is already set, as
the rule says, and no test covers it. The clear at power-on rests on the
ring reset overlapping ``core_busy`` on the ring side, three ring_clk edges
in the bench with both resets asserted for four cycles; a ring reset that
ends before the core is busy leaves the flag unknown until CONTROL bit 1 is
written (by reasoning). The bench's ring reset task still predicts that a
ring reset clears the flag, and the ECO 3 cases set the prediction back
case by case.

Release 2.1: the grade's write clock switch
-------------------------------------------

Commit 66c0d48, layout g8, release run signoff_rel21
(runs/signoff_rel21.rst). ``make signoff FLOW_RUN=r22 SIGNOFF_RUN_ARGS="-j
14 --release"`` from a clean checkout of 66c0d48 rebuilt every layout and
ended ``SIGNOFF PASS`` for the grade and for release 1.2 in both IR cases,
with the grade's figures equal to signoff_g8's record and release 1.2's to
signoff_rel12's. Every own check passed on both designs, and make exited
with status 0. A change to the grade after 66c0d48 takes the next release
number; the commits after it change only records and documents.

Release 2.1 is the 1.3 GHz speed grade of release 2.0 with the write clock
switch fixed at its cause, in the RTL: the switch registers ring_selected
once more on ring_clk (``ring_release_mirror``, a rising-edge flop with no
reset) and feeds that register, not ring_selected, to the core-side
synchronizer, so that the core side sees the ring gate closed only after its
last pulse has ended (grade/rtl.patch, on top of ECO 1's patch in a copy for
the grade only; the specification, section Speed grades). This is the one
RTL change that the grade allows beyond release 1.1's RTL. Function, ports,
port events, 13-cycle latency, outline, pins, bump sites and LEF abstract
are release 2.0's; the timing models, clock arrivals and supply current are
its own (the integration notes, section Release 2.1). Releases 1.0 to 1.2
keep their RTL, layouts, views and sign-off, and r22_eco2's views rebuild
byte for byte.

Changes since release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- The switch's RTL patch, above. With ideal clocks the merged write clock is
  now low for 2000 ps + 3 x core period after a handover to core_clk
  (4316 ps in the switch check at 769 ps), against 3 x core period -
  2000 ps (308 ps) before.
- The grade's constraints drop release 2.0's 117 ps minimum delay on the
  switch's crossing; its first stage has the crossings' hold false path
  again, as at 1.2 GHz. In the grade's flow mode alone the SRAM macros'
  setup check is derated by 1.47, as the reads are; every path into a
  macro's address, enable and write data pins meets with it (worst +4.0 ps,
  leaf match slot 1's write data; runs/g8.rst lists each group with both
  figures, as estimates).
- The switch check takes the number of ring_clk registers ahead of the
  core-side synchronizer (0 for releases 1.x, 1 for the grade), and has
  core resets inside each handover. The timed check finds those registers
  by query. The grade's sign-off configuration names ring_release_mirror as
  the crossing's source. The grade's checks on the routed layout bring the
  grade's flow up to date first.
- Layout g8 from the patched synthesis (32,614 cells), with g7's levers and
  settings.

Figures
~~~~~~~

signoff_g8, both IR cases: setup +2.64 ps at SS (``key_data[118]``) and
hold +8.54 ps at FF in every mode, static drop 1.98% functional (VSS) and
1.18% shift (VDD), 88.1 mW functional and 34.0 mW shift, the bench at
1.30005 G/s with 13 cycles in every run, crossings 15 of 15, 22 timing
exceptions, lines and branches covered 99.0% and 98.2%, 28 of 30 mutants
and 20 of 20 in control logic, the views held by rebuilt, and the LEF
abstract equal to release 1.0's. Own checks (``make grade-own-checks``):
the switch check passes on the grade's RTL and fails on the unpatched RTL
as its bad input; the timed low phase after a handover reads 4382.8, 4355.2
and 4337.5 ps at SS, TT and FF against 384.6 ps, and release 1.2's layout
under the grade's constraints fails at 343.0 ps as its bad input; scan
through every chain of the routed netlist, reset X, clock subtree spread
8.8 ps, floorplan and scan targets 38 of 38, SLVT 11.4%, bump feeds, the
LEF check's bad inputs and both update models pass.

Surviving mutants
~~~~~~~~~~~~~~~~~

The two survivors of releases 1.1 to 2.0 (numbered 19 and 27 in the
grade's draw): the inverted input of the shift_clk2 buffer, which no RTL run
can see and the routed scan simulation catches, and the switch's release
toward the ring launched one core_clk edge early, which no port of the
block shows and ``make switch-check`` catches (see Release 1.1). The
control draw set mutant 91 aside by the sign-off command's rule for a RAM's
idle pins.

Open and not checked
~~~~~~~~~~~~~~~~~~~~

tb/pending holds no row. Setup at sign-off is +2.64 ps, the key port
paths' margin, and hold +8.54 ps, inside the 4 to 6 ps by which flat timing
at a top has read worse than a block alone on this kit only with 2.5 ps to
spare. Paths into the SRAM pins rest on the views' flat 50 ps setup at
sign-off, so they are estimates; the flow plans them with the derate.
After a core reset in the middle of a handover the switch relies on the
core control's initialization (about 258 core_clk cycles) before
select_core rises again; the switch itself has no guard for it (found by
reasoning, and the switch check's reset cases pass). In the session that
first built g8 the scan check failed on a routed netlist and chain record
that very likely came from different placement runs; on the rebuild it
passes (runs/g8.rst). Besides these, the limits common to every release
(below) hold.

Release 2.0: 1.3 GHz speed grade
--------------------------------

Release 2.0 is commit b684092. A release number names one commit; its first
declaration, at commit 2e84887 on layout g4, was withdrawn, and a change
after b684092 takes the next number.

Commit b684092, layout g7, release run signoff_rel20b
(runs/signoff_rel20b.rst). ``make signoff FLOW_RUN=r22 SIGNOFF_RUN_ARGS="-j
14 --release"`` from a clean checkout of b684092 rebuilt every layout and
ended ``SIGNOFF PASS`` for the grade and for release 1.2 in both IR cases,
with the grade's figures equal to signoff_g7's record. Every own check
passed on release 1.2 and all but the switch check on the grade, so the
target failed, and the grade is declared but not signed off. make itself
exits with status 2 for a failed target; this note and the run record
first said 1.
Release 2.0 was first declared at commit 2e84887 on layout g4 (release run
signoff_rel20, runs/signoff_rel20.rst), with the same single own check
failing; g7 replaces g4 after three attempts on that check (runs/g6.rst,
runs/g7.rst).

Release 2.0 is a faster grade of release 1.1's function, for a part binned
at 1.3 GHz: core_clk at 769.2 ps, key and result budgets of 500 ps, and the
same function (with MISS_WRITE), ports, port events, 13-cycle latency,
outline, pins, bump sites and LEF abstract as releases 1.1 and 1.2. It
replaces them in the parent without a change to its floorplan or logic, but
its timing model, clock arrivals and supply current are its own (the
integration notes, section Release 2.0). It is layout g7, built by ``make
grade-final`` from release 1.1's RTL synthesized at 769.2 ps
(runs/g1.rst, runs/g2.rst, runs/g4.rst, runs/g6.rst, runs/g7.rst; the
floorplan description, section Speed grade at 1.3 GHz).

The sign-off command passed every check on g7 in both IR cases (signoff_g7,
recorded): setup +1.653 ps and hold +7.890 ps in every mode at SS, TT and
FF, static drop 2.14% functional and 1.21% shift, 86.7 mW on the
functional workload, the bench at 1.30005 G/s with 13 cycles in every run,
gate simulation with BIST on both netlists, 28 of 30 mutants and the views
held by rebuilt. Every own check passes on g7 but the switch check.

Changes since the first declaration (g4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The grade's constraints set a minimum delay of 117 ps from ring_clk on the
  crossing into the write clock switch's core-side first stage, in place of
  the crossings' hold false path there, and the flow's hold repair builds it
  (the specification, section Speed grades). The 1.2 GHz constraints and
  their stand-alone SDC are unchanged byte for byte.
- Route repair of the grade ends with one more repair of slew, capacitance
  and fanout with 10% margin, after g6 left one pin at 336 ps of slew
  against 320 ps.
- ``make grade-switch-phase`` times the write clock's low phase after a
  handover on the routed layout at SS, TT and FF, and
  ``make grade-switch-phase-bad`` shows it failing on release 1.2's layout
  read under the grade's constraints. Release 1.2's own checks run it too
  (``eco2-switch-phase``: 535.3 ps at FF against 416.6 ps).
- Setup at sign-off fell from +2.715 ps (g4) to +1.653 ps, on
  ``key_data[117]``; hold rose from +6.851 ps to +7.890 ps.

Open
~~~~

- The switch check fails at 1.3 GHz (tb/pending). It simulates the switch's
  RTL with ideal clocks, where after a handover of the command FIFO's write
  clock from ring_clk to core_clk the merged clock is low for 308 ps, against
  the check's bound of half a core period (385 ps): the core gate opens on
  the third core edge after the core side takes ring_selected low, and three
  periods of 769 ps less half a ring period leave 307 ps (at 1.2 GHz 500 ps
  against 417 ps). The macro's view sets no pulse width, so sign-off does
  not judge it. Three attempts were made. A fourth core edge (a third
  synchronizer stage, in a scratch copy) raises the low phase to 1,077 ps,
  but the check's bound on the handover's length fails and the RTL is no
  longer release 1.1's, which the grade keeps. Timed on g4, the low phase
  was 365.7 ps at FF. With the minimum delay on the crossing, g7's low phase
  timed at SS, TT and FF is at least 446.3 ps, 61.7 ps over the bound, but
  the RTL check cannot see a delay of the layout and stays failing, so the
  grade is not signed off while this stands.
- Setup at sign-off is +1.653 ps, the key port paths' margin.
- Paths into the SRAM pins rest on the views' flat 50 ps setup, which no
  derate touches, so they are estimates.

Release 1.2
-----------

Commit baed2fd, layout r22_eco2, signed off by run signoff_rel12
(runs/signoff_rel12.rst). ``make signoff FLOW_RUN=r22 SIGNOFF_RUN_ARGS="-j
12 --release"`` from a clean checkout of baed2fd rebuilt r22, r22_eco1 and
r22_eco2 and ended ``SIGNOFF PASS`` in both IR cases of release 1.2's
configuration, with every own check passing on its design. It repeated
every recorded figure of signoff_eco2 within 2%. The commits after baed2fd,
up to 832e44b, change only records and documents.

Changes
~~~~~~~

Release 1.2 is ECO 2: five VDD and VSS pairs of M5 straps over the command
FIFO macro, added as a metal-only ECO on release 1.1's routed database
(``make eco2``, ``flow/eco2_straps.tcl``; the floorplan description, section
ECO 2; runs/eco2.rst). The static drop at the macro falls from 15.0 mV
(signoff_rel11) to 8.9 mV (signoff_eco2), functional VDD, and the block's
worst point moves to cell rows that the change does not touch: 1.92%
functional and 1.06% shift (signoff_rel12), from 2.38% and 1.70%
(signoff_rel11).

Every cell, the netlist, the clock tree, the pins and the outline are
release 1.1's, no signal net was rerouted (2 nets rerouted, VDD and VSS,
signoff_rel12), and the LEF abstract is still release 1.0's. The straps add
up to 3.8% of capacitance to 30 of the FIFO's signal nets in the flow's
extraction (29 in the views'; ``make eco2-net-paths``, runs/eco2.rst), so
release 1.2 has its own Liberty models and parasitics (views/eco2/, ``make
eco2-views``; the integration notes, section Release 1.2).

Its configuration adds goals: no cell added, removed, moved or resized, at
most two rerouted nets, release 1.1's worst setup and hold slack (+3.257 and
+2.587 ps, signoff_rel11) as minimums, and the worse rail's IR drop at most
2.0% functional and 1.15% shift.

``make signoff`` signs off release 1.2 alone. ``make signoff-rel11`` repeats
release 1.1's sign-off of r22 and r22_eco1, which signoff_rel11 passed and
which was not run again for release 1.2.

New make targets: ``make ir-split`` splits the drop at the FIFO macro into
its connection's and the grid's share; ``make ir-estimate`` runs the layout
tool's drop analysis on a finished run's database, with a grid change
(``IR_EDIT``) or scaled layers (``IR_SCALE``); ``make eco2-net-paths`` times
the paths through the nets whose parasitics ECO 2 changed; ``make
eco2-picture`` draws the straps over the macro (runs/eco2_grid.png); ``make
eco2-design`` runs release 1.2's lock and design checks in CI's ECO lane.

Surviving mutants
~~~~~~~~~~~~~~~~~

signoff_rel12 reads 28 of 30 over all modules and 20 of 20 in control
logic. The two survivors are those of release 1.1, the inverted input of the
shift_clk2 buffer and the clock switch's early release (see Release 1.1).
The control draw set mutant 91 aside by the sign-off command's rule for a
RAM's idle pins.

The rule SRAM enable held on in cycles that neither read nor write it,
which survived r22's control draw in signoff_rel11, now fails the
testbench's check of every macro's enable (the specification, section
Memories; commit 4769d96) in every run. With the new bench, the bench,
coverage and mutant runs of both earlier configurations read 28 of 30 and
20 of 20 (commit 4769d96). The figures of releases 1.0 and 1.1 below keep
signoff_rel11's, since no whole sign-off of those releases was run again.

Not checked
~~~~~~~~~~~

Besides the limits common to every release (below): sign-off's DRC deck ran
on 105 of the die's 522 windows, and the draw of signoff_eco2 reached none
of the four windows that hold the new straps. Seeded runs of the DRC check
alone on r22_eco2 (seeds 9, 46 and 237, runs/eco2.rst) covered all four with
no violation. The IR analysis takes each macro stripe's current in at the
stripe's centre, so the drop along the stripes' west ends is not modelled,
and the macro's power is its Liberty power plus the specification's figure,
so every drop at the macro is an estimate. The geometry was chosen with the
layout tool's estimates (``make ir-estimate``), which signoff_eco2 matched.
The kit's technology LEF has no current density limits, so electromigration
in the new vias was not checked.

CI at baed2fd
~~~~~~~~~~~~~

``make ci`` runs three lanes side by side, on four cores each. The bench
lane runs the testbench, coverage and mutants through the sign-off command,
the self-tests of the own checks and the clock switch check. The ECO lane
runs ECO 1's bench, coverage and mutants on the patched sources (``make
eco-bench``) and release 1.2's lock and design checks (``make
eco2-design``). The flow lane runs synthesis, placement through scan
stitching, equivalence of the placed netlist to the RTL (``make equiv``),
the sign-off command's early run on the placed design, the floorplan and
scan check, the SLVT share and the bump feed points.

On a fresh clone of baed2fd with an empty HOME, with signoff_rel12 starting
beside it, the bench lane took 563 s, the ECO lane 601 s (its bench,
coverage and mutants 593 s, the lock and design checks 8 s) and the flow
lane 614 s (the early run 534 s of it): about 620 s in all, 10 passed and 0
failed.

Release 1.1
-----------

Commit d959a16, layout r22_eco1, signed off by run signoff_rel11
(runs/signoff_rel11.rst). ``make signoff FLOW_RUN=r22 SIGNOFF_RUN_ARGS="-j
12 --release"``, now ``make signoff-rel11``, from a clean checkout of
d959a16 rebuilt r22, ran the ECO on it and ended ``SIGNOFF PASS`` in all
four runs: release 1.0's configuration on r22 and the ECO's on r22_eco1,
each in both IR cases, with every own check passing on both designs. It
repeated every recorded figure of signoff_rel10 for r22 and of signoff_eco1
for r22_eco1 within 2%.

Changes
~~~~~~~

Release 1.1 is ECO 1: a programmable action for misses (MISS_WRITE; the
specification, section ECO 1: miss action) as an ECO on r22's routed
database. The RTL, bench and model changes are patches in eco/, and ``make
eco`` brings the logic that differs into r22 as run r22_eco1 (the floorplan
description, section ECO 1: layout; runs/eco1.rst). Since release 1.0: the
new command and the miss result at the ports, 35 new registers with two
clock gates of their own (runs/eco1.rst), 637 cells added and 328 removed
with no start cell moved or resized, 1,426 nets rerouted (signoff_rel11),
the scan chains rebalanced to 729 and 730 flops (runs/eco1.rst), and new
Liberty and constraints in views/eco1/ (``make eco-views``). The LEF
abstract is unchanged (the integration notes, section Release 1.1).

Its configuration adds a frozen table and goals: no start cell moved or
resized, at most 328 cells removed and 655 added, and at most two rerouted
nets per changed cell.

New make targets: ``make eco-frozen`` writes ECO 1's frozen table from the
cells that its netlist stage removed; ``make eco-picture`` draws its layout
with the new cells marked; ``make eco-bench`` runs its bench, coverage and
mutants on the patched sources; ``make eco-model`` runs its Murphi model.

Hold margin
~~~~~~~~~~~

The worst hold slack of releases 1.1 and 1.2 is +2.6 ps at FF, from +7.8 ps
in release 1.0 (signoff_rel11), on one update engine path
(``slot_data[65]`` to ``slot_data[129]``) whose capturing flop ECO 1's chain
rebalance moved to another clock subtree. ECO 1's repair aims for 3 ps of
hold, as the flow's does; a larger margin on its paths would have needed
another logic ECO round and release run, which was not made, and ECO 2 left
the path as it was. The integration notes tell the parent to check that
path in flat timing. The sign-off command's notes on closing put the hold
that flat timing at a top reads worse than the block alone at 4 to 6 ps on
this kit, so release 1.2's margin may not be enough there; release 2.0 has
+7.9 ps (signoff_g7).

Surviving mutants
~~~~~~~~~~~~~~~~~

signoff_rel11 reads 28 of 30 over all modules on both designs, and 19 of
20 in control logic on r22 and 20 of 20 on r22_eco1. Its survivors, numbered
as in r22's draw::

  survivor 19 (all): rtl/steatite_clock_buffer.sv:6: u_test_clocks.u_shift_buffer2.clk_in inverted at pin A of u_test_clocks.u_shift_buffer2.u_cell
  survivor 26 (all): rtl/steatite_clock_switch.sv:33: '~core_selected' stuck at 1, in the logic of u_cmd_fifo.u_ram.u_write_clock_switch.ring_release
  survivor 110 (control): rtl/steatite_sram_256x256.sv:30: u_lookup.u_leaf_match.g_slot[0].u_memory.read_en stuck at 1 in 'bist_en | write_en | read_en', in the logic of u_lookup.u_leaf_match.g_slot[2].u_memory.chip_enable

The ECO's runs name the first two (19 and 27 in its draw) and no control
survivor.

- The inverted input of the shift_clk2 buffer drives no register in the
  RTL, since the chains are stitched in the layout, so no RTL run can see
  it. The scan simulation of the routed netlist (``make scan-check
  SCAN_STAGE=final``, part of ``make signoff``) fails when that buffer is
  inverted in the routed netlist (run scan_clk2).
- The FIFO write clock switch's release toward the ring, launched one
  core_clk edge early, changes ring_selected only while the FIFO clear still
  refuses pushes, so no port of the block differs in a simulation without
  delays. ``make switch-check`` simulates the switch alone over five clock
  ratios and random phases and fails on a copy with that early release.
- The rule SRAM enable held on in cycles that neither read nor write it
  costs power only, and no test of the project caught it at this release.
  The bench catches it from release 1.2 on.

Not checked
~~~~~~~~~~~

Besides the limits common to every release (below): ECO 1's logic
difference takes the patterns' word for unchanged points and the
equivalence sweep's for the rest. The edited database is proved equal to
the patched synthesis, but its copied FIFO cones (copied whole, since the
patterns could not show their difference) make the ECO larger than the patch
strictly needs.

CI of commit 5fe3b08, between releases 1.0 and 1.1, took 1,186 s on an
earlier, slower machine with a sign-off run sharing it.

Release 1.0
-----------

Commit 492378b, layout r22, signed off by run signoff_rel10
(runs/signoff_rel10.rst): ``make signoff FLOW_RUN=r22 SIGNOFF_RUN_ARGS="-j
12 --release"`` from a clean checkout, ``SIGNOFF PASS`` in both IR cases.
Its RTL stays frozen at commit 993c9b4, and ``make`` still rebuilds r22 and
its views exactly.

Changes
~~~~~~~

The first release: the full-size RTL with its specification, reference
model and update model; the self-checking testbench, whose runs pass on RTL
and in gate simulation; placement, clock tree, routing with repair on the
extracted design, and the GDS with no router marker; scan stitching in four
bands with the placed netlist proved equal to the RTL; setup and hold in all
four modes at SS, TT and FF; IR drop in both cases; the views and the
integration notes; RTL freeze.

Make targets: ``make views`` writes the views of a routed run into
build/views/ (GDS, netlists with and without supplies, LEF, Liberty, SPEF
and SDC), which the integration notes describe; ``make ir-maps
IR_CASE=func`` (or ``shift``, with ``IR_NAME`` for another configuration)
draws the IR drop maps of a finished run into build/ir/; ``make model`` runs
the Murphi update models outside CI.

Surviving mutants
~~~~~~~~~~~~~~~~~

signoff_rel10 drew its mutants with the FIFO write clock switch kept out of
the draw and read 29 of 30 over all modules and 19 of 20 in control logic.
Its survivors were the shift_clk2 buffer's inverted input (19) and a rule
SRAM chip enable in control logic (110). The switch is back in the draw, and
signoff_rel11 reads 28 of 30 on r22, its early-release mutant (26)
surviving, as in r22_eco1 (see Release 1.1 for each survivor).

Figures by release
------------------

Figures of r22 and r22_eco1 come from signoff_rel11, and those of r22_eco2
from signoff_rel12, or from the records that these runs repeated within 2%
(signoff_rel10, signoff_eco1 and signoff_eco2, runs/signoff.csv), unless
named below.

==================================== ============== ============== ==============
figure                               r22 (1.0)      r22_eco1 (1.1) r22_eco2 (1.2)
==================================== ============== ============== ==============
lookup rate                          1.2001 G/s     1.2001 G/s     1.2001 G/s
latency, key to result               13 cycles      13 cycles      13 cycles
setup, every mode, worst (SS)        +4.9 ps        +3.257 ps      +3.257 ps
hold, every mode, worst (FF)         +7.8 ps        +2.587 ps      +2.587 ps
key and result port budgets          as specified   as specified   as specified
clock subtree spread                 5.1 ps         4.7 ps         4.7 ps
IR drop, functional, VDD and VSS     2.38%, 1.99%   2.38%, 1.99%   1.92%, 1.84%
IR drop, shift, VDD and VSS          1.70%, 1.46%   1.70%, 1.46%   1.06%, 0.97%
power, functional and shift          80.9, 31.7 mW  80.9, 31.7 mW  80.9, 31.7 mW
utilization, routed                  46.9%          47.0%          47.0%
die area                             51,092 um2     51,092 um2     51,092 um2
scan chains                          727 and 728    729 and 730    729 and 730
DRC, LVS, routing markers            none           none           none
BIST in netlist simulation           passes         passes         passes
synthesized cells                    32,206         32,598         32,598
coverage of lines and branches       99.0%, 98.1%   99.0%, 98.2%   99.0%, 98.2%
mutants caught                       28/30, 19/20   28/30, 20/20   28/30, 20/20
views equal to rebuilt ones          8 of 8         8 of 8         8 of 8
cells added, removed, moved, resized                637, 328, 0, 0 0, 0, 0, 0
nets rerouted                                       1,426          2
==================================== ============== ============== ==============

Setup and hold of r22_eco1 are signoff_rel11's as signoff_rel12's record
gives them (+3.3 and +2.6 ps in signoff_rel11's own table). The clock
subtree spread is signoff_rel10's for r22, runs/eco1.rst's for r22_eco1 and
signoff_rel12's for r22_eco2; the scan chains of r22 and r22_eco1 are
runs/eco1.rst's. The ECO rows count against each ECO's start: r22_eco1
against r22, r22_eco2 against r22_eco1.

Utilization of r22 is signoff_release's (cells, taps and macros over the
core). No run record quotes it for r22_eco1 or r22_eco2, though the
floorplan check held it in signoff_rel11 and signoff_rel12 (38 of 38):
47.0% follows from their recorded 7,692.69 um2 of cells (signoff_eco1,
signoff_eco2) with the 177 um2 of taps and 14,964 um2 of macros of
doc/floorplan.rst over the 48,632 um2 core, as r22's 7,657 um2 gives 46.9%.

Limits of what was checked
--------------------------

For every release:

- The sign-off command's DRC deck ran on 105 of the die's 522 windows in
  each run.
- LVS traced metal and vias to the cells' pins with no device extraction,
  since the kit has no LVS deck. The kit has no antenna rules.
- Every path through an SRAM is an estimate, since the macros have typical
  timing views only; their late delays are derated by 10%.
- The activity for power and IR drop comes from a simulation without
  delays, so glitch power is left out.
- There is no Liberty model of the scan modes, since a model cannot carry
  the shift clocks divided inside the block; the integration notes say how
  the parent times the scan ports instead.
- In the bench, one stuck bit in one macro model is the only fault that
  BIST is shown to catch in the regular runs; the tree copy limit test
  relies on PUSH_LOW keeping its value between commands; and the sweep of
  node shapes leads into the random tree below the shape under test, so a
  wrong child index is caught only where it reaches another bucket.

Where the sign-off command does not measure a target, a script of the
project stands in: scripts/check_floorplan.tcl (outline, utilization, pin
edges, macro orientation, routing layers, scan groups and chains),
scripts/slvt_share.tcl, scripts/clock_skew.tcl (subtree spread and port
register arrivals), scripts/power_sources.py (the bump feed points of the IR
analysis against the die size), scripts/views_lef.py (the LEF abstract read
back against the routed DEF), tests/reset_x (no unknown control output after
reset), tests/scan (shift, capture and shift through every chain) and
tests/switch (the FIFO write clock switch's handover). The block is one flat
level, so flat timing across a hierarchy does not apply.
