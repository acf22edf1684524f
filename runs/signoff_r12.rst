signoff_r12: first sign-off of the routed design
================================================

The r12 layout (run ``backend3``: 24 ternary entries, 32,406 synthesized
cells, no routing marker) was given to the sign-off command for the first
time. The functional IR case ran every check on that database, with the
bench's ``test=workload`` run as the power workload. It ends in
SIGNOFF FAIL, with 20 checks passed and 9 failed. The shift IR case ran
the power and IR checks alone on the same database, with the bench's
``test=shift`` run as the workload, and its IR check fails too.

The configuration now takes the layout run as ``run`` (FLOW_RUN) and the
workload as ``workload``, and names each IR case's run after it. The
functional case was run with ``-D run=backend3``, the shift case with
``-D run=backend3 -D ircase=shift -D workload=test=shift --only power,ir``.
The supplies were fed at all 24 bumps of the die (178.7 x 285.9 um), each
at the centre of its rail's M9 strap beside the bump. The configuration
listed only 15 before, which left out the east bump column and the north
bump row of the resized die.

Results
-------

========================= ======= ==================================================
check                     result  figures
========================= ======= ==================================================
setup, func               fail    -2,683 ps SS, -2,519 ps TT, -2,428 ps FF (scan data)
hold, func                fail    +1.2 ps SS, -3.2 ps TT, -1.5 ps FF
setup, bist               fail    -2,683 ps SS, -2,519 ps TT, -2,428 ps FF
hold, bist                fail    +1.2 ps SS, -3.2 ps TT, -5.7 ps FF
setup, shift and capture  pass    +401 ps SS, +606 ps TT, +678 ps FF
hold, shift and capture   fail    -65.7 ps SS, -62.1 ps TT, -61.0 ps FF
power, functional         pass    87.0 mW (72.6 mW SRAMs, 1.85 mW leakage)
IR drop, functional       fail    VDD 12.44% (78.4 mV), VSS 3.13% (19.7 mV), limit 2.4%
power, shift              pass    45.4 mW
IR drop, shift            fail    VDD 6.27% (39.5 mV), VSS within 3%, limit 3%
routing                   pass    0 violations, 422 mm of wire
DRC                       pass    0 markers beyond the stock rules (105 of 522 windows)
LVS                       pass    7 of 7 items, SRAMs as black boxes
antennas                  N/A     the kit has no antenna rules
coverage                  error   the run test=ring_reset fails in the coverage build
mutants                   error   the run test=updates fails on Yosys's reading of the RTL
bench                     fail    9 of 9 runs pass, 1.2001 G lookups/s, latency 13 cycles
gate simulation           pass    9 runs on each netlist, from three random starts and all ones
equivalence (equiv)       pass    routed against synthesized netlist
RTL match (rtl)           fail    502 of 11,607 registers differ
crossings                 fail    578 unlisted crossings, 2 synchronizer entries fail
electrical                fail    17 ports without a buffer
clocks, sdc, constrained  pass    clock slew 26.3 ps, port skew 35.1 ps
========================= ======= ==================================================

Utilization is 48.5%, and the standard cells take 8,448 um2. The size,
structure, placement, macros, grid, corners, parasitics, exceptions and
goals checks also pass. frozen, rebuilt, levels and faults have nothing to
judge. The record check fails, because runs/signoff.csv does not exist yet,
and it is not written from a failing run.

Timing
------

Almost all setup misses in func and bist are scan data. test_scan_in and
the lockup latches reach the SI pins of core_clk flops, and the functional
constraints time them because each group's scan enable comes from a flop
that case analysis on test_scan_en does not reach::

  Startpoint: test_scan_in[7] (input port clocked by shift_clk1)
  Endpoint: u_lookup.u_ternary_array.g_entry[7].u_entry.rule_priority[9]$_DFF_P_
    ... u_lookup.u_ternary_array.g_entry[7].u_entry.rule_priority[9]$_DFF_P_/SI
                                         -2.6829   slack (VIOLATED)

Without scan data, the worst functional path is the level 1 node SRAM
address at -3.6 ps (SS), the path that r12 left open at -10.9 ps on the
router's reading. In bist, the ring side's read pointer synchronizer reaches
the FIFO macro's write address at -811 ps (SS), because the bist
constraints time ring_clk into a write port that runs on core_clk.

In shift and capture, 70 ring registers on shift_clk3 miss hold into the
FIFO macro's write pins. The macro's write clock passes the write clock
switch and arrives 235 ps after the registers' clock::

  4.3212 ^ u_ring_regs.push_low[10]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
  4.5187 v u_cmd_fifo.u_ram.u_macro/wdata_in[10] (fakeregfile_128x64)
  4.5554 ^ u_cmd_fifo.u_ram.u_macro/wclk (fakeregfile_128x64)
  -0.0657   slack (VIOLATED)

Power and IR drop
-----------------

At 87.0 mW both rails exceed the functional limit, and VDD by five times::

  Net VDD  Average IR drop : 5.63e-02 V  Worstcase IR drop: 7.84e-02 V  Percentage drop : 12.44 %
  Net VSS  Average IR drop : 8.71e-03 V  Worstcase IR drop: 1.97e-02 V  Percentage drop : 3.13 %

The VDD drop lies over the whole rail, and no cell is within 40 mV of the
supply. Most of the VDD current enters M8 at the straps midway between the
bump rows, and carries up to 14.7 mA for about 20 um along M9 to reach
them. The straps also lie 1 um west and south of where flow/pdn.tcl states
them to be (VDD centred at 22 um for the bump at 25 um, VSS at 26 um), so
each VSS bump lands on the edge of its M8 and M9 straps, and each VDD bump
2 um from them. The cause of the VDD figure was not found further.

In the shift case the bench's test=shift run gives 45.4 mW, with 0.5 mW
for each SRAM. VDD drops 6.27% (39.5 mV) at the command FIFO macro, against
a limit of 3%, and VSS stays within it::

  FAIL  ir           1 of 2 items passed, 1091 s
          fail drop/VDD: 6.2665 % (at most 3), 39.5 mV at u_cmd_fifo.u_ram.u_macro (132.82, 265.344)

That run's report folder was emptied by a later run of the same case, so
its VSS figure was not kept. Whether test=shift toggles every scan flop in
each shift cycle with all clock gates open, as the shift case assumes, was
not checked here.

Other failures
--------------

The routed netlist was synthesized from the RTL before the RING_GROUP
change (commit 8014080), and the RTL changed again during this run. The rtl
check therefore finds 502 registers that differ, mostly in the command FIFO
and the ring. The equiv check, against the run's own synthesized netlist,
passes.

The crossings check finds the FIFO macro's write port timed across clocks
in both positions of the write clock switch: u_bist into the write
pins in func (214 crossings), and the ring side's pointers and data into them
in bist (364). Chain 14 passes through u_cmd_fifo.u_read_pointer_sync.stage1[4]
into a lockup latch, so that stage feeds a second load. The entry for the
FIFO clear still names clear_ack and core_needs_clear, and synthesis merged
the current clear_request and core_busy into clear_state.

core_clk drives the five clock muxes, and each test_scan_out its test_mode
gate, with no port buffer.

The coverage build fails test=ring_reset at 5,160 ns (STATUS 0x000 after
the ring reset), although that run passes in the bench check. The mutants
check stops before any mutant, because test=updates fails on Yosys's
reading of the RTL (63 of 64 commands executed).

The bench check failed only on the stale pending row for test=ring_reset,
which has since been removed. Every other miss stands in signoff/pending. The report lines that these figures
come from are in runs/signoff_r12_reports.txt.

Changes asked for
-----------------

=============================== ================================================================
owner                           change
=============================== ================================================================
constraints (sdc/func.sdc,      hold the scan enable flops' outputs at 0 in func and bist, or
sdc/bist.sdc)                   otherwise stop timing scan data into SI there (2,683 ps);
                                bound the ring_clk paths into the FIFO write port in bist
                                (-811 ps)
layout (flow/)                  repair hold on the FIFO macro's write pins in shift and capture
                                (-65.7 ps, 70 endpoints); buffer core_clk and test_scan_out;
                                keep synchronizer first stages out of chain positions before a
                                lockup latch; rebuild from the current netlist
power grid (flow/pdn.tcl)       bring VDD from 12.44% and VSS from 3.13% under 2.4%, and
                                place the straps where the script's comment states
RTL and synthesis               keep clear_request and core_busy as registers, and rename
                                the FIFO clear crossing entry to them; list the FIFO write
                                port's crossings with their scheme
testbench                       find why test=ring_reset fails in the coverage build and
                                test=updates on Yosys's reading
=============================== ================================================================

Not run: the shift IR case's other checks, which read the same database and
inputs as the functional case, and antenna rules, which the kit does not
have. SRAM timing, power and IR drop rest on the macros' typical-only views
and stated power, so they are estimates.
