r22_eco3 and g8_eco3: ECO 3, BIST refusal kept through a ring reset (releases 1.3 and 2.2)
==========================================================================================

In releases 1.2 and 2.1 a BIST start that the core refuses just before or
during a ring reset left no trace. The ring reset held ``bist_refused_flag``
at zero while the core's four-phase reply dropped the pending start, so with
no earlier BIST run STATUS read 0x00000001 for good, and after a passing run
0x0000000d, which the integration notes' procedure takes as a finished,
passing run of this start. A refusal already read as set was lost to a ring
reset the same way. ECO 3 mends the flag's reset in the RTL, as a patch in
a copy (eco/eco3/rtl.patch), and brings the change into both routed
databases that ship.

Cause and fix
-------------

The flag was the only record of a refusal, and the ring reset cleared it
with the other sticky flags, although the start that it answers outlives
that reset. A first form of the patch reset the flag by the FIFO reset
alone, as the start request is. A review of that form (the design review,
section ECO 3) showed two faults in it: the flag was unknown in the first
STATUS frame after power-on (0x00000X10, since the FIFO reset comes one
ring_clk edge later than that frame), and the FIFO clear after a core reset
or at the end of a BIST run erased refusals that release 1.2 kept. In the
form that ships, CONTROL bit 1 clears the flag, and a ring reset clears it
only while the ring side's synchronized ``core_busy`` is high, as it is with
both resets asserted together at power-on. The FIFO reset leaves it.

The other requests that outlive a ring reset were read for the same fault
in the RTL. Commands committed before the reset are executed after it, and
each one's outcome is counted in COMMAND_COUNT, executed or flagged, which
the ring reset leaves; cmd_error is not set for a command flagged while the
ring is in reset or before the first mirror load, which the specification
now says (section Control ring). A MISS_WRITE's action stays in the miss
action register and shows on res_action. An accepted start ends with the
core's bist_done and BIST_RESULT, which are mirrored again after the reset.
None of them reports its outcome only through state that the ring reset
clears, so ECO 3 changes the refusal alone.

The bench's ring reset run goes on with two new parts: refused starts with
ring resets of 4, 9, 12 and 16 edges placed 1 to 5 ring_clk cycles after the
start, with and without an earlier run, and a refusal read before a ring
reset; and a refusal through a core reset alone, a start refused during the
clear after a core reset, a second start refused during a run, both resets
together, and a ring reset with the core idle (eco/eco3/tb.patch). They run
inside the ring reset run because the sign-off command allows twelve bench
runs, and two more runs made fourteen (design check: "14 runs (at most
12)"). On release 1.2's sources the ring reset run fails with 15 errors, for
example::

  BENCH FAIL at 20036.370 ns: refused start, reset at once for 4 edges: STATUS 00000001 after 30 reads, the start shows neither a finished run nor a refusal

The reset check (``tests/reset_x``) reads STATUS in the first frame that the
ring allows after the resets, with its header at edge 2, where it read at
edge 5 before. So read, it fails on the first form of the patch::

  FAIL ring data known while ring_out_valid at 38.364 ns: ring_out_data 00000X10

and passes on the form that ships, on both designs' sources and syntheses.

Layout
------

``make eco3`` (release 1.2's r22_eco2 to r22_eco3) and ``make grade-eco3``
(release 2.1's g8 to g8_eco3) run ECO 1's stages in makes of their own
(the floorplan description, section ECO 3: layout). The difference is one
compare point, the flag's data pin. On the first form the scan stage stopped
on a group that moves no flop (it formatted an empty list), which ECO 1
never met; the stage now reports the group and goes on.

============================== ============ ============
figure                         r22_eco3     g8_eco3
============================== ============ ============
cells added, removed           2, 4         7, 6
nets rerouted (sign-off)       10           30
chain record                   the start's  the start's
flow, worst setup at SS        +0.0 ps      +0.1 ps
flow, worst hold at FF         +3.7 ps      +3.6 ps
============================== ============ ============

The removed cells are the old gate that cleared the flag with the ring
reset and the three hold buffers between it and the flop; on g8 two more
gates of the old cone drive nothing and go too. The new cone has no hold
buffer, and the ECO's repair added none.

Sign-off
--------

signoff_eco3 and signoff_g8_eco3, both IR cases (``signoff run`` with
``--record`` on each configuration, ``-j 7`` for the functional cases and
``-j 4`` and ``-j 8`` for shift), ended ``SIGNOFF PASS``. A run of every
check but the function group on each design first (pre_eco3,
pre_grade_eco3) passed every check that it ran but goals, which failed only
on the bench's figures that such a run does not measure.

=================================== ================== ==================
figure                              signoff_eco3       signoff_g8_eco3
=================================== ================== ==================
setup, every mode, worst (SS)       +3.257 ps          +2.640 ps
hold, every mode, worst (FF)        +2.587 ps          +8.542 ps
IR drop, functional, VDD and VSS    1.92%, 1.84%       1.86%, 1.98%
IR drop, shift, VDD and VSS         1.06%, 0.97%       1.18%, 1.09%
power, functional and shift         80.9, 31.7 mW      88.1, 34.0 mW
bench                               12 runs, 1.2001    12 runs, 1.30005
                                    G/s, 13 cycles     G/s, 13 cycles
gate simulation                     24 of 24           24 of 24
lines and branches covered          99.0%, 98.2%       99.0%, 98.2%
mutants caught                      28/30, 20/20       28/30, 20/20
synthesized cells                   32,639             32,531
=================================== ================== ==================

The IR maps of the worse rail in each case are signoff_eco3_func_VDD.png,
signoff_eco3_shift_VDD.png, signoff_g8_eco3_func_VSS.png and
signoff_g8_eco3_shift_VDD.png, drawn by ``make ir-maps`` from the runs'
voltage tables.

Every figure but the synthesized cells equals that of the start's sign-off
(signoff_rel12 and signoff_g8). The synthesis is the patched RTL's, made
afresh as ECO 1's was. The survivors are those of releases 1.1 to 2.1: the
shift_clk2 buffer's inverted input (19) and the switch's early release
(27).

Own checks
----------

``make eco3-own-checks`` and ``make grade-eco3-own-checks`` passed every
check: the reset check, the scan check through every chain of the routed
netlists (and its swapped pair fails), the clock subtree spread (4.7 and
8.8 ps), the port registers against the core_clk mean (5.9 and 5.5 ps), the
floorplan and scan targets (38 of 38), the SLVT share (2.7% and 11.4%), the
bump feeds, the LEF check's bad inputs, the switch checks and their bad
inputs, the timed low phase after a handover (535.4 and 4337.5 ps at FF),
and both update models, each figure for r22_eco3 and then g8_eco3.

Not checked
-----------

The bench's flag model still takes a ring reset as clearing
``bist_refused`` (its ring reset task), and the ECO 3 cases set it back
case by case, so a later test that combines an idle ring reset with a set
flag must do the same. A ring reset during a BIST run or a FIFO clear clears
a refusal that is already set, as the rule says, and no test covers that.
The clear at power-on rests on the ring reset overlapping ``core_busy`` on
the ring side: with both resets asserted together for four ring_clk cycles
they overlap for three edges in the bench, and a ring reset that ends before
the core is busy leaves the flag unknown until CONTROL bit 1 is written (by
reasoning; not simulated at the two-edge minimum).
