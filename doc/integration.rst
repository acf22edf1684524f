Steatite-PCL integration notes
==============================

steatite_pcl is one flat hard block in ASAP7, 178.686 by 285.930 um, with
signal routing on M1 to M7 and its power mesh on M8 and M9. The chip carries
two instances of it: the receive classifier and the transmit classifier,
which is an exact copy built from the same views. Ports, registers and
formats are given in Steatite-PCL interface and Steatite-PCL specification,
and the layout in Steatite-PCL floorplan. Figures below come from the
release sign-off, signoff_rel10, of layout r22.

Releases 1.3 and 2.2
--------------------

Releases 1.3 and 2.2 are ECO 3 on releases 1.2 and 2.1 (Steatite-PCL
specification, section ECO 3), on their routed layouts (r22_eco3 and
g8_eco3). Each replaces its predecessor in the parent with no change to the
parent's floorplan, logic or timing. Ports, port events, the latency, the
outline, pins, bump sites and the power grid are unchanged, and the LEF
abstract is release 1.0's byte for byte. The parent sees the change only at
the ring: STATUS.bist_refused keeps a refusal through a ring reset, so the
BIST procedure ends with the start's outcome after a ring reset too (section
BIST). Release 1.3's Liberty models and stand-alone constraints are in
views/eco3/ and release 2.2's in views/rel22/, which ``make eco3-views`` and
``make grade-eco3-views`` build with the GDS, both netlists and the SPEF
into build/views_eco3/ and build/views_grade_eco3/.

The figures come from the sign-off runs signoff_eco3 and signoff_g8_eco3 in
both IR cases (runs/eco3.rst). The clock arrivals equal those of releases
1.2 and 2.1 in section Release 2.1 to 0.1 ps, and the worst port slack of
each port group to 0.5 ps, so the tables there hold for releases 1.3 and
2.2. Setup is +3.257 ps and +2.64 ps at SS, and hold +2.587 ps and
+8.54 ps at FF, as in releases 1.2 and 2.1.

The power was measured at SS with the testbench's workloads, and the supply
current is the power divided by 0.63 V. Every figure rests on the SRAM
power of Steatite-PCL specification, section Budgets, so all of them are
estimates. Each equals its predecessor's in section Release 2.1 to the
digits given, and release 2.2's worst points lie where release 2.1's do.

=============================== ================== ==================
case                            release 1.3        release 2.2
                                (signoff_eco3)     (signoff_g8_eco3)
=============================== ================== ==================
functional power                80.9 mW            88.1 mW
functional supply current       128.4 mA           139.8 mA
shift power                     31.7 mW            34.0 mW
shift supply current            50.3 mA            54.0 mA
leakage, functional and shift   1.81 and 1.82 mW   2.05 and 2.07 mW
drop, functional, VDD and VSS   1.92% and 1.84%    1.86% and 1.98%
drop, shift, VDD and VSS        1.06% and 0.97%    1.18% and 1.09%
=============================== ================== ==================

No item is open for the parent.

Release 2.1
-----------

Release 2.1 is the 1.3 GHz speed grade with its write clock switch fixed in
the RTL (Steatite-PCL specification, section Speed grades), laid out afresh
as layout g8. It replaces release 2.0 in the parent, as release 2.0 replaced
release 1.1 or 1.2: function, MISS_WRITE included, ports, port events, the
latency of 13 core_clk cycles, outline, pins, bump sites and the power grid
are release 2.0's, and the LEF abstract is byte for byte release 1.0's.
core_clk runs at 769.2 ps, and the key, result and core_rst_n budgets are
500 ps; every other budget and uncertainty is as given in Port budgets and
Clocks. Release 2.1 has its own Liberty models and stand-alone constraints
in views/rel21/, which ``make grade-views`` builds with the GDS, both
netlists and the SPEF into build/views_grade/.

One register is new. The write clock switch of the command FIFO registers
ring_selected once more on ring_clk (``ring_release_mirror``, a rising-edge
flop with no reset) and synchronizes that register into core_clk, so that
after a handover to core_clk the merged write clock stays low for about a
ring_clk period more than before (at least 4337.5 ps on the layout at FF,
against 385 ps, half a core period). The handover happens at each BIST
start and end, inside the block. The parent sees it only in the march's
length: the bench's BIST run takes 2,855 core_clk cycles against release
2.0's 2,850 (signoff_g8 and signoff_g7), about one ring_clk period more. Release 2.0's
minimum delay of 117 ps on the switch's crossing is gone: the first stage
of ``u_cmd_fifo.u_ram.u_write_clock_switch.u_ring_seen_sync`` has the hold
false path of every other first stage again, and the stand-alone
constraints of views/rel21/ carry no minimum delay. A flat timing run at the
top needs nothing for the switch.

The figures in this section come from the sign-off runs of g8 in both IR
cases, signoff_g8 (runs/g8.rst). Release 1.2's figures of clock arrivals
and ports come from a timing-only run of the sign-off command on r22_eco2 in
the same session (eco2_slack, runs/g8.rst), read in the same way; its power
and drop figures from signoff_rel12.

The mean arrivals below are the means of the sign-off timing's arrivals at
the clock pins of each clock's registers and macros, measured from the clock
port (from test_clk for the shift clocks, in shift mode). The grade's tree
is new and its core_clk arrivals are 1.5 to 3.5 ps later than release 1.2's,
its ring_clk arrivals 6 to 11 ps later. Every port budget counts from these
arrivals, so the parent balances core_clk and ring_clk to them.

=============== ========================= =========================
clock           release 1.2, SS/TT/FF     release 2.1, SS/TT/FF
                (eco2_slack)              (signoff_g8)
=============== ========================= =========================
core_clk        343.2 / 250.2 / 197.6 ps  346.7 / 252.3 / 199.1 ps
ring_clk        411.3 / 310.9 / 252.6 ps  422.4 / 319.0 / 258.9 ps
shift_clk0 to 3 579 to 611 / 420 to 445 / 600 to 618 / 436 to 452 /
                330 to 351 ps             340 to 358 ps
=============== ========================= =========================

The key and result registers of release 2.1 lie within 18.7 ps of the
core_clk mean at SS, 13.2 ps at TT and 11.4 ps at FF, and the ring port
registers within 1.2 ps of ring_clk's (sign-off's port skew items, limits
38.5 ps and 200 ps). The table gives the worst port slack at sign-off in
func and bist (the two modes read equal), from the run's timing tables.

======================= =============== ================= =================
ports                   budget          worst setup, SS   worst hold, FF
                        (1.2; 2.1)      (1.2; 2.1)        (1.2; 2.1)
======================= =============== ================= =================
key_*, core_rst_n       540; 500 ps     +3.3; +2.6 ps     +33.0; +30.4 ps
res_*                   540; 500 ps     +109.1; +53.3 ps  +55.7; +55.8 ps
ring_rst_n, ring_in_*   1,800 ps        +1,125; +1,195 ps +79.4; +58.9 ps
ring_out_*              1,800 ps        +1,859; +1,873 ps +55.8; +53.2 ps
======================= =============== ================= =================

Release 2.1's worst key setup path is ``key_data[118]`` into
``u_lookup.u_key_pipeline.key[118]`` (+2.64 ps at SS), and its worst result
setup path ``res_tag[5]`` (+53.3 ps). Its worst hold slack in every mode is
+8.54 ps at FF, inside the block, on the command FIFO's reset synchronizer
(``u_cmd_fifo.u_fifo_reset_sync.stage1`` into the scan input of
``sync_out``).

The power was measured at SS with the testbench's workloads, and the supply
current is the power divided by 0.63 V. Every figure rests on the SRAM
power of Steatite-PCL specification, section Budgets, so all of them are
estimates.

=============================== ================== ==================
case                            release 1.2        release 2.1
                                (signoff_rel12)    (signoff_g8)
=============================== ================== ==================
functional power                80.9 mW            88.1 mW
functional supply current       128.4 mA           139.8 mA
shift power                     31.7 mW            34.0 mW
shift supply current            50.3 mA            54.0 mA
leakage, functional and shift   1.8 mW             2.05 and 2.07 mW
drop, functional, VDD and VSS   1.92% and 1.84%    1.86% and 1.98%
drop, shift, VDD and VSS        1.06% and 0.97%    1.18% and 1.09%
=============================== ================== ==================

The leakage in release 1.2's column is release 1.0's (signoff_release). The
drop limits are 2.4% functional and 3% shift. Release 2.1's worst drops lie
at the clock buffer of leaf match slot 1's SRAM, (123.4, 88.6) um, on VDD
(11.7 mV) and at a leaf clock buffer, (82.1, 75.3) um, on VSS (12.5 mV) in
the functional case, and at the command FIFO macro's clock buffer,
(125.1, 280.8) um, on VDD (7.4 mV) and the same leaf clock buffer on VSS
(6.9 mV) in shift.

No item is open for the parent.

Release 2.0
-----------

Release 2.0, which release 2.1 replaces, is the 1.3 GHz speed grade of the
block (Steatite-PCL specification, section Speed grades). Release 1.1's RTL is synthesized at a
core_clk period of 769.2 ps and laid out afresh, and the grade replaces
release 1.1 or 1.2 in the parent with no change to the parent's floorplan or
logic. The function, MISS_WRITE included, the ports, the edge of every port
event and the latency of 13 core_clk cycles are release 1.1's. Outline, pins
and bump sites are unchanged, the LEF abstract is byte for byte release
1.0's, and the power grid is release 1.0's with ECO 2's M5 straps over the
command FIFO macro.

Only core_clk is faster. The key, result and core_rst_n budgets become
500 ps, 65% of the shorter period, and every other budget and uncertainty is
as given in Port budgets and Clocks. The grade has its own Liberty models and
stand-alone constraints in views/rel20/, and ``make grade-views`` builds
them with the GDS, both netlists and the SPEF into build/views_grade/.

The figures in this section come from layout g7 and its sign-off runs
signoff_g7, which passed every check in both IR cases (runs/g7.rst); the
release run, signoff_rel20b at commit b684092, repeated them. Release
2.0 was first declared on layout g4 (signoff_g4, runs/g4.rst); g7 adds a
minimum delay on the write clock switch's crossing and one more slew repair
(the floorplan description, section Speed grade at 1.3 GHz), and its clock
arrivals equal g4's within 0.5 ps. The grade's stand-alone constraints
carry that minimum delay: 117 ps from ring_clk to the D pin of
``u_cmd_fifo.u_ram.u_write_clock_switch.u_ring_seen_sync.stage1``, in place
of the hold false path that the other first stages keep.

The grade's clock tree is new. Its mean arrivals at the registers, measured
from the clock pin (from test_clk for the shift clocks), are earlier than
release 1.2's by 8 to 11 ps on core_clk and 4 to 6 ps on ring_clk. Every
port budget counts from these arrivals, so the parent must rebalance
core_clk and ring_clk to them. A parent left balanced to release 1.2 loses
about 11 ps of its 500 ps key budget at SS, and as much hold margin on the
results. Release 1.2's column holds release 1.0's arrivals (signoff_rel10),
which ECO 1 moved by less than 2 ps.

=============== ========================= =========================
clock           release 1.2, SS/TT/FF     release 2.0, SS/TT/FF
                (signoff_rel10)           (signoff_g7)
=============== ========================= =========================
core_clk        342 / 249 / 197 ps        331 / 241 / 189 ps
ring_clk        411 / 311 / 252 ps        405 / 306 / 248 ps
shift_clk0 to 3 580 to 610 / 420 to 443 / 569 to 617 / 411 to 442 /
                330 to 349 ps             321 to 344 ps
=============== ========================= =========================

The key and result registers lie within 18.0 ps of the core_clk mean at SS,
and the port registers of every clock within 20.2 ps of their clock's mean.
The table gives the worst port slack at sign-off in func and bist, for the
outputs from the report's lines and for the inputs from the run's timing
tables.

======================= ======== ================= =================
ports                   budget   worst setup, SS   worst hold, FF
======================= ======== ================= =================
key_*, core_rst_n       500 ps   +1.7 ps           +27.3 ps
res_*                   500 ps   +71.3 ps          +52.3 ps
ring_rst_n, ring_in_*   1,800 ps +1,249 ps         +45.3 ps
ring_out_*              1,800 ps +1,865 ps         +54.9 ps
======================= ======== ================= =================

The worst key setup path is ``key_data[117]`` into ``tree_key[117]``. In
shift and capture every port keeps its 2,500 ps budget, and the worst port
hold slack is +18.4 ps (``core_rst_n`` at FF).

The power was measured at SS with the testbench's workloads, as for release
1.0, and the supply current is the power divided by 0.63 V. Every figure
below rests on the SRAM power of Steatite-PCL specification, section Budgets
(for the grade 6.5, 2.708 and 1.625 mW in the functional case, and 0.5 mW
each in shift), and all of them are therefore estimates.

=============================== ================== ==================
case                            release 1.2        release 2.0
                                (signoff_rel12)    (signoff_g7)
=============================== ================== ==================
functional power                80.9 mW            86.7 mW
functional supply current       128.4 mA           137.7 mA
shift power                     31.7 mW            33.1 mW
shift supply current            50.3 mA            52.5 mA
leakage, functional and shift   1.8 mW             1.83 and 1.84 mW
drop, functional, VDD and VSS   1.92% and 1.84%    2.14% and 2.02%
drop, shift, VDD and VSS        1.06% and 0.97%    1.21% and 1.21%
=============================== ================== ==================

The leakage in release 1.2's column is release 1.0's (signoff_release),
because signoff_rel12 does not list leakage. The drop limits are 2.4%
functional and 3% shift. The grade's worst drops lie at the clock buffer of
leaf match slot 0's SRAM, (123.5, 88.6) um, on VDD and at a leaf clock
buffer, (122.8, 111.0) um, on VSS, in both cases (13.5 and 12.8 mV
functional, 7.6 and 7.6 mV shift).

The worst setup slack is +1.7 ps at SS in func and bist
(``key_data[117]`` into ``tree_key[117]``), and the worst hold slack
+7.9 ps at FF in every mode (``u_update_engine.header[51]`` into the scan
input of ``header[7]``). Release 1.2 had +3.3 ps and +2.6 ps (signoff_rel12).

One item is open for the parent and is a listed miss of release 2.0. The
grade fails its clock switch check (``make grade-switch-check``), which
simulates the switch's RTL with ideal clocks. At each BIST start the command
FIFO's write clock is handed over from ring_clk to core_clk, and with ideal
clocks the merged write clock is then low for 308 ps, less than half a core
period (385 ps): the core side opens its gate on the third core_clk edge
after it takes ring_selected low, which leaves 500 ps at 1.2 GHz but 308 ps
at 1.3 GHz. The grade's constraints hold a minimum delay of 117 ps on that
crossing, inside the block, so that timed on g7 the low phase is at least
446.3 ps at FF, 508.2 ps at TT and 606.9 ps at SS (``make
grade-switch-phase``). The parent need not do anything for it, but a flat
timing run at the top that reads the block's netlist must keep that minimum
delay from the grade's stand-alone constraints. The macro's timing view sets
no minimum pulse width, so sign-off does not judge the phase.

Release 1.2
-----------

Release 1.2 is ECO 2 on release 1.1's routed layout (run r22_eco2): five VDD
and VSS pairs of M5 straps over the command FIFO macro, with their vias, and
nothing else (Steatite-PCL floorplan, section ECO 2). Logic, netlist, clock
tree, every cell and its place, ports, pins, outline, bump sites and the M8
and M9 mesh are release 1.1's, and the LEF abstract is byte for byte release
1.0's. The static drop at the macro falls from 2.38% to 1.41% (8.9 mV) in
the functional case, and the block's worst point moves to cell rows west of
the macro, at 1.92% functional and 1.06% shift (signoff_rel12), so a parent
that shares out the IR budget between the levels gets more of it back from
this block.

The straps add capacitance to the signal wires beside and over them. The
extracted parasitics change on 29 nets (30 in the flow's extraction), by up
to 3.8% (net318), and the Liberty models move by up to 0.8 ps at SS, 0.5 ps
at TT and 0.35 ps at FF, so release 1.2 has Liberty models of its own in
views/eco2/, and its parasitics and every other view come from ``make
eco2-views`` (build/views_eco2/).
The stand-alone constraints are release 1.1's. Both netlists are release
1.1's apart from their first line, and the GDS differs only in VDD's and
VSS's metal. Release 1.1's worst hold path (``slot_data[65]`` to
``slot_data[129]``, +2.6 ps at FF) does not pass any of the 29 nets, and the
advice below on timing it flat stands.

Release 1.1
-----------

Release 1.1 is ECO 1 on layout r22 (run r22_eco1): a programmable action for
misses. For the parent two things change. A new command, MISS_WRITE (opcode
7, one word, the action in header bits 19:4), is pushed over the ring like
every other command, and on a miss ``res_action`` carries the miss action
instead of zero. It is zero after a core reset, so a parent that never sends
MISS_WRITE sees release 1.0's behaviour. Ports, pins, outline, bump sites and
power grid are unchanged, and the LEF abstract of release 1.1 is byte for
byte the one of release 1.0. The Liberty models and the stand-alone
constraints are rebuilt from the ECO's routed database and committed in
views/eco1/ (``make eco-views`` builds every view into build/views_eco1/).
Their reference arrivals moved by less than 2 ps. Inside the block the worst
hold slack fell from +7.8 ps to +2.6 ps at FF, on the update engine's
``slot_data[65]`` to ``slot_data[129]``, whose capturing flop the chain
rebalance moved to group 3's clock subtree. A parent that times the block
flat should check that path first, since a few picoseconds of difference
between flat and stand-alone timing would use up its margin. Figures in the
rest of these notes are release 1.0's unless a figure names release 1.1.

Views
-----

The corners are those of the ASAP7 libraries: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, and FF at 0.77 V and 0 C. The modes are func (functional
traffic), bist (the march on core_clk), shift and capture.

``make views FLOW_RUN=r22`` builds every view from the routed database into
build/views/. The LEF, Liberty and SDC views are also committed in views/,
and sign-off holds them equal to the ones it rebuilds.

================================ =============================================== ========== ===========================
view                             contents                                        corner or  file
                                                                                 mode
================================ =============================================== ========== ===========================
GDS                              routed layout with metal fill, the file that               steatite_pcl.gds
                                 sign-off's DRC and LVS read
netlist                          Verilog without supply ports, for timing and               steatite_pcl.v
                                 simulation
netlist with supplies            Verilog with VDD and VSS on every cell, taps               steatite_pcl.pg.v
                                 and decaps included, fillers left out, for chip
                                 LVS
LEF abstract                     outline and site, signal pins on their edges,              steatite_pcl.lef
                                 VDD and VSS pins on M9 under the bumps,
                                 obstructions on M1 to M8 and on M9 around the
                                 supply pins
Liberty                          timing model of the functional modes, arcs      SS, TT, FF steatite_pcl_func_ss.lib,
                                 against core_clk and ring_clk                              _tt.lib, _ff.lib
SPEF                             extracted parasitics                            SS, TT, FF steatite_pcl_ss.spef,
                                                                                            _tt.spef, _ff.spef
SDC                              stand-alone constraints of each mode            func,      steatite_pcl_func.sdc,
                                                                                 bist,      _bist.sdc, _shift.sdc,
                                                                                 shift,     _capture.sdc
                                                                                 capture
================================ =============================================== ========== ===========================

The kit's extraction rules hold one RC model, so the three SPEF files carry
the same parasitics. Each SDC sources nothing. The port budgets' reference
arrivals, which the block's own constraints take from the built clock tree,
are written in it as numbers for SS, TT and FF, and the variable
steatite_pcl_corner (SS by default) selects the corner. Every exception
carries its reason. The SDC needs a Tcl 8.6 reader.

There is no Liberty model of the scan modes. A timing model relates every
arc to a clock port, while in shift and capture the registers run on
shift_clk0 to shift_clk3, which the block divides from test_clk by four and
staggers by a quarter of the 5 ns shift period. In a model each scan port
would be checked against every rising edge of test_clk, 1.25 ns apart, with
the shift clocks' insertion delay but without the division or the group's
phase, so the 2.5 ns scan budgets would be applied on the wrong edges. The
parent times the scan ports with the stand-alone shift and capture SDC on
the netlist and its SPEF.

The model's delay arcs carry no derate, while its setup and hold arcs
already include the block's 5% derate. The parent applies its own cell
derate to the model as to any other cell. Read back at SS and FF with that
derate, key_data[0] and res_valid agreed with flat timing of the routed
block within 0.7 ps (run views_readback). The model gives test_scan_in setup
and hold arcs against core_clk and ring_clk, while the block bounds those
paths at 5,000 ps with no hold check in the functional modes. The parent
sets the same bound on them.

The SRAM macros have typical timing views only, so every path through an
SRAM in the Liberty models is an estimate (their late delays are derated by
10%).

Instances
---------

The two copies have the same netlist, layout and views, and each has its own
bumps, SRAMs and scan chains. They are joined by the control ring and may
share clocks, resets and test controls.

===================================== =============================================================
signals                               between the two copies
===================================== =============================================================
key_*, res_*                          own, the receive copy facing the receive parser and action
                                      stage and the transmit copy the transmit ones
core_clk, core_rst_n                  shared or separate, as the chip's clocking decides
ring_clk, ring_rst_n                  shared, since the ring is reset as a whole with its master
ring_in_*, ring_out_*                 chained from the master through the first and the second
                                      copy back to the master
test_clk, test_mode, test_scan_en     shared
test_scan_in, test_scan_out           own, 16 chains in each copy
test_phase                            equal in both copies, so the tester needs it from one only
VDD, VSS                              own bumps over each copy
===================================== =============================================================

A ring frame reaches the copy whose position matches its hop count: the
first copy after the master acts on a count of zero, the second on a count
of one. No strap pins are needed. Each copy delays every ring word by one
ring_clk cycle. The ring master must reset with the ring and must not resume
a frame that a ring reset cut.

With shared test controls both copies shift group *g* on the same test_clk
edge. Each copy draws that current from its own bumps, so its shift IR
figure holds for each copy, but the package carries both.

Placement and keep-out
----------------------

Both copies are placed unflipped (R0). The power mesh, the bump feeds and
the IR analysis assume the block's own orientation. A flip would put each
rail's straps on the other side of its bumps and move the bump sites off
their 25 um distance from the block's corner.

The chip's bumps must fall on the block's bump sites, at (25 + 50\ *i*,
25 + 50\ *j*) um from the block's lower-left corner, with VDD where *i* + *j*
is even. The block's pins lie on M4 and M5 tracks at 0.012 + 0.048\ *k* um
from the same corner. Where the parent's M4 and M5 tracks have the same
offset from its own origin, the block's origin must lie on a multiple of
0.048 um. Both conditions hold for two copies only where their origins
differ by multiples of 150 um in x and in y (the least common multiple of
50 um and 0.048 um) and the two offsets, counted in bump pitches, add up to
an even number.

=================================== ====== ===== ================================================
ports                               edge   layer placement
=================================== ====== ===== ================================================
key_*, res_*, core_clk, core_rst_n  west   M4    191 pins over the core's height, 1.46 um
                                                 apart, key_data[127] at the top and
                                                 key_data[0] at the bottom, results and
                                                 core_clk in the middle
ring_*                              north  M5    72 um centred at 65% of the width, inputs
                                                 west
test_*                              south  M5    test_clk and controls in the west quarter,
                                                 the ports of group *g* under quarter *g*
=================================== ====== ===== ================================================

Every pin is 0.4 um long, ends on the die edge and must be reached on its
own layer from outside. Inside the block the core stands 2.16 um from the
west and east edges and 3.51 um from the north and south edges, and no cell
stands in that margin. The parent keeps this keep-out around each copy:

=================== ============================ ==============================================
keep-out            extent                       reason
=================== ============================ ==============================================
parent rows         3 um from the west and east  the halo that the block keeps around its own
                    edges, 2 um from the north   macros, enough for the router to reach every
                    and south edges              pin on M4 or M5 without a detour, and small
                                                 enough for the parser's and action stage's
                                                 registers to stand close to the west pins
row segments        at least 14 um long beside   shorter segments get no tap cell
                    the block, or left empty
parent wires        none over the block on any   M1 to M7 carry the block's signals and its M5
                    layer                        to M7 straps, and the M8 and M9 mesh covers
                                                 64% of each of those layers up to the edge
parent M8 and M9    1 um from the block's edge   1 um is their spacing at the 2 um strap
                                                 width. A parent strap that continues one of
                                                 the block's on the same line may abut it.
=================== ============================ ==============================================

The block's M8 and M9 strap pairs are centred on the rows and columns of its
bump sites and repeat every 6.25 um, so a parent mesh built on the same bump
grid continues them across the edge.

Power
-----

The supplies are VDD and VSS at 0.63 V (SS). The block is fed only from the
bumps over it, 12 for each rail in a die of 4 by 6 bump sites. Each bump
lies on the crossing of its own net's M8 and M9 straps (VDD 1.5 um below
and west of the bump line, VSS 1.5 um above and east of it), and sign-off
feeds each rail there. The grid's pins are on M9. Steatite-PCL floorplan,
section Power grid, gives the layers and the derivation.

The power per mode was measured at SS with the testbench's activity: the
sustained random workload for functional operation, and for shift a pattern
that toggles every scan flop in each cycle with every clock gate open.

================================ =============== ===================== ===================== =========
case                             power           drop, VDD             drop, VSS             limit
================================ =============== ===================== ===================== =========
functional workload, full load   80.9 mW (66.1   2.38% (15.0 mV)       1.99% (12.5 mV)       2.4%
                                 mW in SRAMs)
scan shift                       31.7 mW         1.70% (10.7 mV)       1.46% (9.2 mV)        3%
================================ =============== ===================== ===================== =========

Leakage is 1.8 mW in both cases. The drop limit is 3% per rail, applied at
1.25 times full-load power, so at the measured full load the functional
limit is 2.4%. The worst drop of both rails and both cases lies at the
command FIFO's macro, (132.8, 265.3) um. The figures come from the run
signoff_rel10 and its IR maps.

These drops are measured from ideal sources at the block's own bump feeds.
The drop between the package and the bumps adds to them and must be held
within the chip's share of the supply budget.

The maps give the worst drop in each 1 um tile on a scale in mV and in
percent of the supply, up to the case's limit, with the bump feeds of both
rails, the rail's M8 and M9 straps and the worst spot marked. Grey tiles
hold no cell pin, as over the SRAMs.

.. figure:: ../runs/signoff_rel10_func_VDD.png
   :width: 560px

   Functional workload, VDD

.. figure:: ../runs/signoff_rel10_func_VSS.png
   :width: 560px

   Functional workload, VSS

.. figure:: ../runs/signoff_rel10_shift_VDD.png
   :width: 560px

   Scan shift, VDD

.. figure:: ../runs/signoff_rel10_shift_VSS.png
   :width: 560px

   Scan shift, VSS

Clocks
------

================ ========== ======================= ==================== ================================
clock            period     uncertainty, setup/hold mean arrival at the  source and use
                                                    registers, SS/TT/FF
================ ========== ======================= ==================== ================================
core_clk         833.3 ps   25 ps / 10 ps           342 / 249 / 197 ps   port, func and bist
ring_clk         4.0 ns     120 ps / 10 ps          411 / 311 / 252 ps   port, asynchronous to core_clk,
                                                                         func and bist
test_clk         1.25 ns    25 ps / 10 ps                                port, shift and capture only
shift_clk0 to 3  5.0 ns     25 ps / 10 ps           580 to 610 /         test_clk divided by four inside,
                                                    420 to 443 /         shift and capture
                                                    330 to 349 ps
================ ========== ======================= ==================== ================================

The arrivals are measured from the clock pin (from test_clk for the shift
clocks) in signoff_rel10, and every port budget below counts from them.
The parent must therefore balance its own clock to the block's arrival, not
to the clock pin. The key and result registers lie within 6.1 ps of the
core_clk mean, and the means of the five clock subtrees (the four groups'
and the ring's) within 5.1 ps of one another.
The clocks' jitter and skew outside the block must fit in the uncertainties
above, which sign-off applied.

Resets and power-on
-------------------

Both resets are synchronous and active low and are synchronized inside the
block, each on its own clock, so each clock must run while its reset is
asserted. core_rst_n is taken when it is low at one core_clk edge, and
ring_rst_n must be low for at least two ring_clk edges. At power-on:

1. test_mode and test_scan_en are held low and test_clk is stopped. While
   test_mode is low the test clock divider is cleared and the clock muxes
   pass core_clk and ring_clk.
2. core_clk and ring_clk run, and core_rst_n and ring_rst_n are asserted
   together for at least four ring_clk cycles. The ring side's FIFO
   registers have no reset of their own and become known only at the
   core's first FIFO clear.
3. ring_rst_n is released, then core_rst_n, as in the testbenches.
4. Words on the ring in the first two ring_clk cycles after the ring reset
   ends are dropped, and mirrored core values read as zero until the first
   mirror load (Steatite-PCL specification, section Ring reset).
5. After the core reset the block drops keys for 260 core_clk cycles while
   it clears its tables (edges 0 to 259, edge 0 being the first to sample
   core_rst_n high) and gives no result for them. STATUS.ready shows when it
   accepts keys. Pushes are refused while STATUS.fifo_clearing is set.
6. The ring master loads the tables through the command FIFO, and traffic
   starts.

In a simulation of the chip, test_mode should be pulsed high once with
test_clk stopped before it settles low. The divider's model is cleared on
the falling edge of test_mode, which a simulation that starts from random
values or from zero does not otherwise see.

A later reset of one domain alone is specified in Steatite-PCL
specification, section Resets and initialization. In short, a ring reset
drops only a command that is being pushed. Commands committed before it are
kept and executed, and a BIST start that was written before it stays
pending, so the ring master must not push them again. A core reset
discards every command in the FIFO and a pending BIST start, and pushes are
refused until the block has cleared its FIFO.

Port budgets
------------

Every budget is the time that the parent may take outside the block,
counted from the clock's mean arrival at the block's registers. For an
input it is the parent's delay from the clock edge to the pin, which must
lie between 0 ps and the budget. For an output it is the parent's delay
from the pin to its capturing register, setup included, and the parent's
hold requirement at the pin may not exceed 0 ps. Every input must be driven
at least as strongly as a BUFx4_ASAP7_75t_R at the pin, and every output
may be loaded with at most 10 fF.

=========================== =============== ============= ======================= ===================
ports                       modes           clock         inputs, outside         outputs, outside
=========================== =============== ============= ======================= ===================
key_*, core_rst_n           func, bist      core_clk      0 to 540 ps
res_*                       func, bist      core_clk                              540 ps
ring_rst_n, ring_in_*       func, bist      ring_clk      0 to 1,800 ps
ring_out_*                  func, bist      ring_clk                              1,800 ps
test_scan_in[4g + c]        shift, capture  shift_clk *g* 0 to 2,500 ps
test_scan_out[4g + c]       shift, capture  shift_clk *g*                         2,500 ps
key_*, core_rst_n           shift, capture  shift_clk0    0 to 2,500 ps
res_*                       shift, capture  shift_clk0                            2,500 ps
ring_rst_n, ring_in_*       shift, capture  shift_clk3    0 to 2,500 ps
ring_out_*                  shift, capture  shift_clk3                            2,500 ps
test_mode, test_scan_en     every mode      none          constant in each mode
test_phase                  shift, capture  test_clk                              forwarded clocks
=========================== =============== ============= ======================= ===================

The periods are 833.3 ps for core_clk, 4.0 ns for ring_clk and 5.0 ns for
the shift clocks, so the key and result budgets give the parser and the
action stage 65% of the core cycle. test_phase[0] and test_phase[1] carry
shift_clk0 and shift_clk1, generated from test_clk.

A result follows its key by exactly 13 core_clk cycles. The key budget
leaves about 270 ps inside the block from the pin to the first register,
so the port registers stand within 3 um of their pins.

core_rst_n and ring_rst_n enter two-flop synchronizers, so they may also
be driven asynchronously. Their budgets matter only where they are driven
from the block's own clock.

In functional operation the block does not read test_scan_in, and its
constraints only bound those paths, so the scan inputs may be held at any
level.

A direct wire from one copy's ring_out to the other copy's ring_in is not
covered by the two budgets alone. Each side may use 2,200 ps of the 4.0 ns
period inside its block, so the parent must time that connection with both
copies' timing models. Where it fails, a register on ring_clk between the
copies is allowed, because every ring word carries its own valid and last
bits and frames are addressed by hop count, not by cycle.

BIST
----

The march BIST covers all ten SRAMs and is started and read over the ring.
Keys are dropped during the test, and the test ends with the same table
initialization as a core reset, so the tables must be loaded again after
it. Steatite-PCL specification, section BIST, gives the conditions under
which a start is refused. The start must come while no command is open and
every committed command has been read by the core (FIFO_FREE reads 128).
The core also refuses it while its engine still executes a command, and a
refused start may be written again.

1. Clear the sticky flags: write 0x2 to CONTROL.
2. Start the test: write 0x1 to CONTROL.
3. Read STATUS until bist_refused is set, or until ready and bist_done are
   set and bist_busy is clear. If bist_refused is set, the start was refused
   and no test ran, and a bist_done beside it is that of an earlier run. In
   releases 1.3 and 2.2 this holds across a ring reset at any time after the
   start, and the master keeps reading STATUS after the reset.
4. Wait 64 ring_clk cycles, the longest age of a mirrored value, then read
   STATUS.bist_pass and BIST_RESULT. A set bit of BIST_RESULT names the
   failing macro (Steatite-PCL interface, section Registers).

From the start being accepted to ready the test takes about 2,800 core_clk
cycles (2,848 in the testbench), about 2.4 us.

The frames for the copy at hop count *n* are:

===================== ========================= ==================
operation             header                    second word
===================== ========================= ==================
write CONTROL         0x\ *nn*\ 200001          0x00000001 or 0x00000002
read STATUS           0x\ *nn*\ 100000          any, replaced by the value
read BIST_RESULT      0x\ *nn*\ 100006          any, replaced by the value
===================== ========================= ==================

Here *nn* is the hop count in hexadecimal. The word order and the header
fields are given in Steatite-PCL interface, section Ring frames.

Scan test
---------

The block has full scan in sixteen chains, four in each of four groups.
test_clk divides by four inside the block into four 200 MHz shift clocks,
one for each group, rising 1.25 ns apart. The stagger exists because the
package cannot supply every flop shifting on one edge. The groups are
vertical bands of the core, group 0 at the west edge. The chains of each
release that ships follow, printed by ``scripts/chain_table.py`` from the
chain record and the routed netlist of its layout.

Release 1.3 (layout r22_eco3, whose chains are those of releases 1.1 and
1.2), 11,675 flops in chains of 729 and 730:

======== ========= ============ ======= =========== ======== =========================
chain    group     shift clock  flops   ring flops  lockup   scan-out against scan-in
                                                    latches
======== ========= ============ ======= =========== ======== =========================
0 to 3   0         shift_clk0   730     0           0        equal
4 to 7   1         shift_clk1   730     0           0        equal
8 to 10  2         shift_clk2   730     0           0        equal
11       2         shift_clk2   729     0           0        inverted
12       3         shift_clk3   729     0           0        inverted
13       3         shift_clk3   729     49          2        inverted
14       3         shift_clk3   729     226         2        inverted
15       3         shift_clk3   729     17          2        inverted
======== ========= ============ ======= =========== ======== =========================

Release 2.2 (layout g8_eco3, whose chains are those of release 2.1), 11,676
flops in chains of 729 and 730:

======== ========= ============ ======= =========== ======== =========================
chain    group     shift clock  flops   ring flops  lockup   scan-out against scan-in
                                                    latches
======== ========= ============ ======= =========== ======== =========================
0 to 3   0         shift_clk0   730     0           0        equal
4 to 7   1         shift_clk1   730     0           0        equal
8 to 11  2         shift_clk2   730     0           0        equal
12       3         shift_clk3   729     0           0        inverted
13       3         shift_clk3   729     73          2        inverted
14       3         shift_clk3   729     205         2        inverted
15       3         shift_clk3   729     15          2        inverted
======== ========= ============ ======= =========== ======== =========================

Chain *c* of group *g* runs from test_scan_in[4\ *g* + *c*] to
test_scan_out[4\ *g* + *c*]. A bit applied in one shift period leaves the
chain as many periods later as the chain has flops, inverted on the chains
of an odd number of flops, as the tables give. The lockup latches hold a bit
for half a cycle where a chain passes between the ring and core subtrees of
group 3, and add no period. The order of the flops and the inversion at
every position are in the chain record, scan_chains.tsv, written with the
layout.

The divider is a Johnson counter that is cleared while test_mode is low.
test_phase[1:0] carries shift_clk1 and shift_clk0 to the tester, and
shift_clk2 and shift_clk3 are their inverses. A shift period is four
test_clk cycles, and after its *k*\ th rising edge test_phase reads 01, 11,
10 and 00 for *k* from 1 to 4. Group *g* shifts or captures at edge
*g* + 1, so group 0 acts first. The tester times test_scan_in and
test_scan_out of group *g* against shift clock *g*. The scan inputs may
change up to 2.5 ns after that clock rises, which is when it falls, and the
scan outputs are valid from its fall to its next rise.

Each group's scan enable is a flop on its shift clock that samples
test_scan_en, ANDed with test_mode. A group therefore follows test_scan_en
one period late: it still shifts in the period in which test_scan_en first
reads low, and captures in the next. The scan simulation on the routed
netlist, which passes through every chain, runs this sequence:

1. With test_clk stopped, and core_clk and ring_clk held low throughout,
   raise test_scan_en and then test_mode. test_phase reads 00, and the
   first test_clk edge is group 0's shift edge.
2. Load: run shift periods. The simulation, which has no delays, changes
   the inputs and samples the outputs while test_clk is low before the
   period's first edge.
3. Stop test_clk and lower test_scan_en. Run one period, in which every
   chain shifts once more and takes the last bit of the load.
4. Stop test_clk and raise test_scan_en. Run one period, in which each
   group captures on its own edge, group 0 first. A path from one group into
   a later one sees the value just captured, so test generation must model
   the four groups as four clocks in this order.
5. Unload: run shift periods. The last flop of each chain is seen at
   test_scan_out before the first edge of the first unload period.

test_mode and test_scan_en must change only while test_clk is stopped.
When test_mode rises, groups 2 and 3 and the ring registers see one clock
edge, since their shift clocks rest high. This comes before the load and
does no harm. After test_mode falls, every register holds scan data, so
both resets must be asserted before functional use.

Not checked
-----------

- The sign-off DRC deck ran on 105 of the die's 522 windows, as the sign-off
  command runs it.
- LVS traced metal and vias to the cells' pins with no device extraction,
  since the kit has no LVS deck. The kit has no antenna rules.
- Every path through an SRAM is an estimate from typical timing views
  (see Views).
- The scan sequence was simulated without delays. Its timing rests on the
  static analysis of the shift and capture modes.
- The activity for power and IR drop comes from a simulation without cell
  delays, so glitch power is left out.
- The two copies were not analysed together, neither for IR drop through
  the package nor for the timing of the ring between them.
