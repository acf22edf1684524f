Steatite-PCL floorplan
======================

The block is a rectangle of 178.686 by 285.930 um with its long edge on the
west, where the key and result pins face the parser and the action stage.
Standard cells, taps and the ten SRAM macros fill 46% of the core. The
macros form a tree column in the middle of the core, two columns of rule
SRAMs in the south-east and two blocks against the north edge, so that the
west third is left to the key registers and the ternary array, which the
broadcast key makes wire-bound.

Outline
-------

The core is sized from the synthesized netlist at 24 ternary entries. The
scan flop (SDFHx1) is 0.0729 um2 larger than the flop it replaces
(DFFHQNx1), and repair and the clock tree are allowed 20% of the cell area,
the middle of the 8 to 24% seen on ASAP7 blocks between the scan netlist and
routing. Placement alone added 11% at 16 entries.

=============================================== ==============
item                                            area (um2)
=============================================== ==============
standard cells, synthesized (32,905 cells)      5,234
scan flops, 10,944 swapped at 0.0729 um2        798
repair and clock tree, 20% of the above         1,206
taps and end caps (6,074 of 0.029 um2)          177
SRAM macros                                     14,964
total                                           22,379
core at 46%                                     48,650
=============================================== ==============

The core is 174.366 um wide (3,229 sites of 0.054 um) and 278.910 um high
(1,033 rows of 0.27 um), 48,632 um2. Its aspect ratio is 1.600. The die adds
2.16 um at the west and east and 3.51 um at the south and north, which keeps
the core's corner on a multiple of 2.16 um, where the M4 tracks (0.048 um)
and the rows meet, and gives the die an aspect ratio of 1.600. The outline
is recomputed whenever the synthesized cell area changes by more than 5%.

At RTL freeze the routed layout r22 measured 7,657 um2 of standard cells
(32,206 synthesized cells, with scan, clock tree and repair), 177 um2 of taps
and 14,964 um2 of macros, 22,798 um2 in all. That fills the core to 46.9%.
At exactly 46% it would need a core of 49,562 um2, 1.9% more than the
present one and within the 5% above, so the outline stays as it is.

Macros
------

All macro pins lie on the macro's left edge in M4, and the macros block M1
to M4. Each macro is turned so that its pin edge faces the logic that reads
it. Every macro's pin edge sits on an M5 track and its M4 pins on M4
tracks.

=================== ================================================ ====== =============== ======================
macro               instance                                         orient origin (um)     pins face
=================== ================================================ ====== =============== ======================
fakeram_256x64      u_lookup.u_tree_engine.g_level[0].u_memory       R0     68.208 207.360  west, level 0 select
fakeram_256x64      u_lookup.u_tree_engine.g_level[1].u_memory       R0     68.208 164.160  west, level 1 select
fakeram_256x64      u_lookup.u_tree_engine.g_level[2].u_memory       R0     68.208 120.960  west, level 2 select
fakeram_256x64      u_lookup.u_tree_engine.g_level[3].u_memory       R0     68.208 77.760   west, level 3 select
fakeram7_256x256    u_lookup.u_leaf_match.g_slot[0].u_memory         R180   86.006 88.584   east, compare channel
fakeram7_256x256    u_lookup.u_leaf_match.g_slot[1].u_memory         MY     86.006 4.320    east, compare channel
fakeram7_256x256    u_lookup.u_leaf_match.g_slot[2].u_memory         MX     143.232 88.584  west, compare channel
fakeram7_256x256    u_lookup.u_leaf_match.g_slot[3].u_memory         R0     143.232 4.320   west, compare channel
fakeram_256x64      u_location_map                                   MY     87.944 239.760  east, update channel
fakeregfile_128x64  u_cmd_fifo.u_ram                                 R0     128.640 248.400 west, update channel
=================== ================================================ ====== =============== ======================

Each macro's pin edge holds, from bottom to top, its read data, its write
data and then its address, enables and clock in the top 5 um. The
arrangement follows from where these meet the next stage.

The rule SRAMs stand in two columns of two against the south half of the
east edge. The east column is flush with the core's east edge, and the
compare channel between the columns is 24 um wide. Its rows, 18 um wide
after the keep-outs, hold the four rule matchers, the bucket select and the
SRAM wrappers' BIST compares, and every one of the 2,056 pins of the four
macros faces it. The upper pair is flipped (R180 and MX), so the address
pins of all four macros meet in the stack's middle row, 84 to 94 um above
the core's bottom edge, and each matcher sits at its own macro's read data,
at the top and bottom of the channel.

The node SRAMs form one column, level 0 at the top, directly west of the
rule SRAMs. Their pins face west, where each level's select logic sits
beside its macro and the key pipeline runs alongside. Each level's read
pins, in the lowest 18 um of the macro, lie within 20 um of the next
level's address pins, and the column's height is set so that level 3's
read pins lie level with the rule SRAMs' address row. The tree winner
returns west across the column on M5 to M7.

The location map and the command FIFO stand against the north edge above
the rule SRAMs, with their pins facing a 24 um channel that holds the
update engine and the ring node, under the ring pins.

A vertical flip moves the M4 pins half a track, so a flipped macro's lower
edge sits 0.024 um above a multiple of 2.16 um.

Macros in one column are 1.08 um apart or more. Rows are cut 3 um from a
macro's sides and 2 um from its top and bottom (MACRO_ROWS_HALO_X and
MACRO_ROWS_HALO_Y), so no cell sits in these keep-outs, and no row segment
beside a macro is shorter than the 14 um that a tap needs.

Pins
----

================================================ ====== ===== =========================================
ports                                            edge   layer order
================================================ ====== ===== =========================================
key_data[127:64]                                 west   M4    bit 127 at the top
key_valid, key_tag, res_valid, res_hit,          west   M4    middle of the edge, core_clk at its centre
res_rule_id, core_clk, core_rst_n, res_action,
res_tag
key_data[63:0]                                   west   M4    bit 0 at the bottom
ring_in_*, ring_rst_n, ring_clk, ring_out_*      north  M5    72 um centred at 65% of the width, inputs west
test_clk, test_mode, test_scan_en, test_phase    south  M5    west quarter
test_scan_in[4g+c], test_scan_out[4g+c]          south  M5    quarter g, under scan group g
================================================ ====== ===== =========================================

The 191 west pins are spread evenly over the core's height, 1.46 um apart,
so that each key bit enters at the height of its slice of the ternary
array. All pins lie on routing tracks.

Fixed cells
-----------

Before global placement the port registers, the clock muxes and the test
clock divider are fixed in the rows next to the pins that they serve:

- every register that a ``key_`` or ``res_`` port reaches through at most two cells
  stands in the first free sites of the row at its pin's height, within
  3 um of the pin, so the 268 ps that the port budget leaves covers only the
  pin wire and the register;
- the five clock muxes (u_core_mux0 to u_core_mux3 and u_ring_mux, an AO22
  and an inverter each) stand together 6 um east of the core_clk pin, so
  that only the short wire from the pin is common to the five subtrees;
- the Johnson counter and the shift and phase clock buffers stand beside
  the test_clk pin at the south-west corner.

The rest of the logic is placed by the timing-driven placer, the ternary
entries within their columns (below) and the leaf match in the compare
channel without region constraints.

Ternary array
-------------

The ternary array is sliced by key bit. Each key bit runs east from its
register in its own row, across all 24 entries, and each entry is a narrow
column of its own. Before global placement every entry's cells join an
exclusive region over the column (``flow/ternary_columns.tcl``), entry 0 at
the west. An entry's cells are found by name and by connectivity:

- its pattern and field registers and their two clock gates
  (``u_lookup.u_ternary_array.g_entry[e].u_entry.*``), 297 cells;
- its compare and quarter-match logic, the fan-in of its four
  ``match_stage`` registers back to registers, less the key inverters that
  every entry shares, 116 cells.

The field registers (rule_id, priority, action) go with the pattern
registers, in the entry's column.
The match stage, the order registers and the winner select are shared by
all entries and are left to the placer.

=============================================== ==============
item                                            value
=============================================== ==============
cells of one entry                              125.0 um2
column height (the core's)                      278.9 um
width for the area at a density of 0.55         0.82 um
widest cell (SDFHx1)                            1.35 um
column width, a flop and five sites             1.620 um
channel between column pairs                    1.620 um
pitch of a column pair                          4.860 um
array, x from                                   5.508 to 62.208 um
=============================================== ==============

The area would fit in a column of 0.82 um, so the flop sets the width.
Five sites beside the flop leave room for a compare gate or a tap cell in
the same row. The columns stand back to back in pairs with a channel as
wide as a column between pairs. The channels take the key buffers, the
repair and clock buffers and the shared registers of the array, none of
which joins a region. A channel must hold a flop, because the global
placer spreads free cells over the columns and the legalizer moves them
to the nearest free site. With channels of 0.54 um between single columns
it moved the shared registers out of the array by up to 29 um, and setup
at SS was 60 ps worse. The array starts 0.54 um east of the fixed port
registers and ends 3 um short of the node SRAMs' keep-out.

Power grid
----------

The supplies are VDD and VSS. Bumps lie on a 50 um grid: bump (i, j) is at
(25 + 50i, 25 + 50j) um from the die's lower-left corner and is VDD where
i + j is even. The die holds 24 bumps, i from 0 to 3 and j from 0 to 5.

===== ========== ========== =========== ==============================================
layer direction  width (um) pitch (um)  role
===== ========== ========== =========== ==============================================
M1    horizontal 0.018      0.54        rails on the rows
M2    horizontal 0.018      0.54        rails on the rows, over M1
M5    vertical   0.12       5.4         straps, VDD and VSS 0.192 um apart
M6    horizontal 0.288      5.4         straps, VDD and VSS 0.384 um apart
M7    vertical   0.544      10.8        straps, VDD and VSS 5.4 um apart
M8    horizontal 2.0        6.25        mesh, a VDD and VSS pair 1 um apart
M9    vertical   2.0        6.25        mesh, a VDD and VSS pair 1 um apart
===== ========== ========== =========== ==============================================

One pair on M8 and one on M9 is centred on every bump line, with the VDD
strap 1.5 um below or west of the line and the VSS strap 1.5 um above or
east of it. Every bump therefore lies on the crossing of its own net's M8
and M9 straps, and sign-off feeds each rail there, at its own bumps. The
other pairs fill the 50 um between bump lines at a pitch of 6.25 um, so
the mesh covers 64% of M8 and M9, which carry no signals. 2 um is the widest
strap that M8 and M9 allow, and 1 um is their spacing at that width. The
mesh reaches into the die's margin, where the VSS straps of the bump
column at 175 um and the bump row at 275 um lie.

The pitch is set by the SRAMs. A macro's current rises through the M5 and
M6 straps above it to M7, which carries it along up to half the M8 pitch
of its net. On the r12 placement, with one pair every 25 um, the router's
static analysis found the worst drop of both rails at the rule SRAMs
(VDD 4.4% at 83 mW), and 1.7% with pairs every 6.25 um. M7 joins the M6 straps to the mesh and takes 10% of the
M7 tracks from signal routing. The M6 to M7 vias are placed at a cut pitch
of 0.078 um and the M8 to M9 vias at 0.114 um, since the default arrays
break the cut spacing rules. The grid's pins are on M9.

Each macro has a grid of its own that joins its M4 supply stripes to the
M5 straps that cross it.

The platform gives M8 and M9 no resistance, which stops the flow's power
analysis. The final report stage sets them to the extraction rules'
8.4e-3 and 8.9e-3 ohm/um.

Clocks
------

core_clk enters at the middle of the west edge, passes a port buffer
(BUFx12, ``core_clk_port_buffer``) fixed 2 um from the pin, and drives the
four core muxes, which stand beside it with the ring mux. ring_clk comes from
the north edge to the ring mux. Each mux feeds the subtree of one scan
group, and the tree builder balances the five subtrees to one insertion
delay. The clock gates sit below the muxes.

Each 256x64 SRAM (the four node SRAMs and the location map) is clocked
through a clock gate of its own, enabled by its chip enable. The registers
that launch a node SRAM's address and take its data sit behind clock gates
too, so both sides see a gate delay. The tree builder clocks these gates
like the register gates. The other SRAMs have no gate. Their clock
pins are taken off the tree before it is built and hung afterwards on the
branch whose registers arrive nearest to the mean of the registers that
launch their worst address paths.

Hold repair
~~~~~~~~~~~

Hold is repaired after the tree and again at global route, at FF, to a
margin of 20 ps. Scan inputs are repaired apart, after the rest, to a
margin of 10 ps, and paths from the scan ports keep 20 ps. A shift hop
between neighbouring flops on one clock leaf has about 16 ps of hold slack
at FF (clock-to-QN about 30 ps, less the 5 ps hold time and the 10 ps
uncertainty), so the common margin padded nearly every scan input. From
global route to extraction the scan inputs' hold slack moved by -4.3 ps at
the 1st percentile and by at most -21 ps, on paths with more than 100 ps of
slack.

The flow's constraints time SI pins on the shift clocks only. A scan input
is selected only with test_scan_en high, in shift mode, where the muxes pass
the shift clocks, so the functional clocks carry no path into it.

Scan
----

After the floorplan every DFFHQNx\ *n* whose clock comes from one of the
five muxes, through buffers, inverters and clock gates, is replaced by
SDFHx\ *n* of the same threshold voltage. D, CLK and QN keep their nets and
the instance keeps its name. The divider flops and the four scan enable
flops are clocked directly by test_clk and the shift clocks, so they stay
plain flops.

The chains are stitched after the first global placement, before the
resizer and the detailed placer (``flow/scan_stitch.tcl``).

Scan groups
~~~~~~~~~~~

The 16 chains must differ in length by at most one flop, so each group
holds four chains of 727 or 728 flops. Of the 11,640 scan flops, groups 0
and 1 hold 2,912 each and groups 2 and 3 hold 2,908 each. A clock gate is
never split between groups, because a copy of a gate has an enable latch
of its own, which the equivalence check cannot relate to the original. The groups are formed in
three steps:

1. the 292 ring registers join the group whose quarter of the flops, by x,
   holds most of them (group 3), and the ring mux takes that group's shift
   clock;
2. the clock gates, each with all of its registers, and the ungated core
   flops are sorted by mean x and fill the groups from the west. A gate
   that would overfill a group goes to the next one, and the group left
   short then takes whole units, among the eight westmost of the next
   group, while they fit;
3. ungated core flops (those directly on a core mux) are moved between
   neighbouring groups, nearest the shared edge first, until every group
   holds its exact count. Fixed flops, such as the port registers, are
   never moved.

Every flop and clock gate is then connected to its group's mux, and every
SE pin and clock gate test enable to its group's scan enable.

The groups are vertical bands of the core. The ternary entries stand in
columns, so the fill by mean x takes them whole from the west. Entries 0
to 7 fall in group 0, 8 to 14 in group 1 and 15 to 21 in group 2, and the
two east columns join group 3 with the tree and compare logic. The field
gates of entries 8 to 10 (38 flops each) stand at the west edge of group 1
and fill group 0. Groups 0 to 2 hold few ungated flops, so 71 to 304 of
them, from x = 39 to 102 um, are passed west into each.

===== ====== ========== ===================== ==================
group flops  mean x     middle 80% of x (um)  in its own quarter
===== ====== ========== ===================== ==================
0     2,912  14.5 um    4.3 to 22.4           83%
1     2,912  33.1 um    24.3 to 43.4          83%
2     2,908  51.4 um    41.8 to 64.0          73%
3     2,908  108.4 um   59.9 to 133.1         86%
===== ====== ========== ===================== ==================

The quarters are cut at x = 22.4, 41.9 and 61.5 um. Neighbouring groups
overlap by 0.0, 1.6 and 4.1 um, measured between the middle 80% of each
after detailed placement. An overlap must stay below 5 um, about one pair
of ternary columns.

Chains
~~~~~~

Each chain takes a quarter of its group's flops by x, runs north through
the west half of that strip and south through the east half, so both ends
lie near the scan pins on the south edge. Ring flops of a chain are kept
together at the north turn. Where a chain passes between the ring and core
subtrees, a lockup latch (DLLx1, on the launching side's clock) is
inserted. The first stage of every synchronizer stands directly ahead of
its own second stage, in the same chain, so its output feeds that flop
alone. A pair split between groups joins one of them, and the nearest
ungated flop goes the other way. Each test_scan_out is driven by an AND2
of the last flop and test_mode, through a port buffer (BUFx2) at the pin. The
chain order and the inversion at every position (SDFHx1 has only QN) are
written to ``scan_chains.tsv`` in the run's results, for the scan
simulation.

Checks
------

``scripts/check_floorplan.tcl`` holds the placed design and the flow's
settings to the floorplan:

- utilization (cells, taps and macros over the core, fill and decap left
  out) of 46% within 3 points;
- aspect ratio 1.6 within 1%, long edge west;
- every pin on the edge of its interface and on M7 or below;
- every macro in the plan above, in its orientation, inside the core, and
  with no cell or row in its keep-out;
- every key and result register within 20 um of its pin, and the five
  clock muxes within 15 um of core_clk;
- MAX_ROUTING_LAYER set to M7;
- only the divider and scan enable flops left as plain flops;
- 16 chains from test_scan_in to test_scan_out that differ in length by at
  most one flop, with every scan flop in exactly one chain of its own
  group and a lockup latch at each pass between the ring and core
  subtrees;
- groups of four chains each, in order from west to east by mean x, with
  no copied clock gate, and neighbouring groups overlapping by less than
  5 um between the middle 80% of each. Each group's share of its own
  quarter is reported, not limited.

``make flow-check`` runs it on the placed design, and
``make flow-check-bad`` shows it failing on a bad floorplan
(``tests/cases/floorplan_bad.def`` with ``tests/cases/floorplan_bad.mk``).

ECO 1: layout
-------------

The miss action of release 1.1 (see the specification, section ECO 1: miss
action) is built as an ECO on the routed database of r22, which stays
buildable as it is. ``make eco`` takes r22's final database and the
synthesis of the patched RTL (``make eco-synth``, with the frozen script)
through the stages below, each of which saves a database in
``build/eco/layout``. The flow's own final steps then write run r22_eco1
(fill, reports, DEF, netlist, GDS). A stage is rerun only when the content of
its scripts or of the stage before changes.

======= ======================== ============================================================
stage   script                   what changes
======= ======================== ============================================================
diff    scripts/eco_diff.py      nothing: finds the logic that differs and writes the edits
netlist flow/eco_netlist.tcl     new cells and nets, reconnected compare points, dead cells removed
place   flow/eco_place.tcl       new cells placed, fill around them taken out
scan    flow/eco_scan.tcl        clock, scan enable and scan-in pins of new and moved flops
route   flow/eco_route.tcl       the changed nets routed again
repair  flow/eco_repair.tcl      buffers and sizes on the ECO's own cells and nets
======= ======================== ============================================================

Logic difference
~~~~~~~~~~~~~~~~

The routed netlist of r22 and the patched synthesis are compared at every
compare point: register data pins, clock gate enables, macro inputs and
outputs. Both netlists are simulated from the same values at every register
output, input port and macro output (registers pair by their source name,
which both syntheses keep), over 12,288 random patterns in three batches
with a one probability of 0.5, 0.12 and 0.88, and with test_mode and
test_scan_en held low. A point whose values differ, or that only the patched
netlist has, is rebuilt from the patched netlist's fan-in cone. The cone
stops at registers, ports and macros, and at any routed net that carries the
same values over all patterns and is neither almost always 0 nor almost
always 1. Of several such nets the one nearest the old cell in the point's
old cone is taken, so that the buffers that r22's repair put in front of the
old cell stay in the path.

The edited netlist is then proved equal to the patched synthesis, register
by register, with the scan inputs held low. The patterns cannot show a
difference that needs many inputs at once, such as a push of a first word
that holds a MISS_WRITE header. Every point that the proof reports is added
and its cone is copied down to registers, ports and macros with no reuse, and
the proof is run again, at most four times. The database with the edits is
proved equal to the patched synthesis once more before placement. Cells that
drive nothing after the reconnection are removed, back to the registers.

Placement
~~~~~~~~~

Each new cell is placed at the mean of the cells on its nets, its loads
counted twice, so that registers stand next to their loads. Fill cells within
10 um of a new cell's place are taken out, every cell of r22 is locked, and
the detailed placer legalizes the new cells alone. No cell of r22 moves. The
two new clock gates are sized up to ICGx3. Their registers stand beside
their loads along the result pins, about 80 um apart, so each gate drives a
buffer (BUFx4f) for every four of its registers, sorted by y and placed at
their centre, which is legalized in the same way.

Clocks and scan
~~~~~~~~~~~~~~~

Every new register joins scan group 0, whose band holds the result
registers. The ungated new flops and the two new gates take the leaf net of
the nearest ungated flop of group 0, and every new scan enable pin the
nearest flop's scan enable net, so each new register hangs on group 0's
subtree. A flop counts as ungated when no clock gate stands between it and
its mux, traced through the tree's buffers.

The 35 new flops bring the scan flops to 11,675, so the 16 chains hold 729 or
730 flops. The groups to the west take the longer chains:

===== ======= ============ ============== ===========================
group start   new          moved          ECO 1
===== ======= ============ ============== ===========================
0     2,912   35           27 out         2,920 (4 of 730)
1     2,912                27 in, 19 out  2,920 (4 of 730)
2     2,908                19 in, 8 out   2,919 (3 of 730, 1 of 729)
3     2,908                8 in           2,916 (4 of 729)
===== ======= ============ ============== ===========================

As in the group formation, the ungated core flops nearest each band edge move
to the next group east, by their clock and scan enable nets alone: they take
the nets of the nearest ungated flop of the receiving group. No flop at a
chain's end, beside a ring flop or a lockup latch, or in a synchronizer
moves, nor any fixed flop. A moved flop leaves its chain by joining its two
neighbours. Each new or moved flop is spliced into the shortest chain of its
group, between the two neighbouring core flops where it adds the least wire,
never behind a synchronizer's first stage. The chain list is written to the
run's ``scan_chains.tsv`` for the scan simulation.

Routing and repair
~~~~~~~~~~~~~~~~~~

Every net whose pins changed loses its wires and is routed again, globally
and then in detail, with r22's other wires in place. The ECO's own repair
then works on extracted wires at both corners with the constraints as
sign-off reads them. Every cell of r22 and every net that the ECO did not
touch is held, so repair can only buffer the ECO's nets and size its new
cells, and the paths that the patch does not touch keep r22's repair. Repair
aims 5 ps past zero for setup and 3 ps for hold, as the flow's repair after
routing does. Its cells are legalized with every other cell locked, every net
of the ECO is routed again, and fill goes back.

ECO 2: supply grid at the command FIFO macro
--------------------------------------------

Release 1.2 changes only the supply grid over the command FIFO macro, on
the routed database of release 1.1 (run r22_eco1), which stays buildable as
it is. ``make eco2`` runs ``flow/eco2_grid.tcl`` on r22_eco1's final
database, which adds the straps of ``flow/eco2_straps.tcl``, and the flow's
final steps write run r22_eco2. Metal and vias are
added to VDD and VSS and nothing else changes: every cell, fill included,
keeps its place and size, and every signal wire stays where it is.

The macro draws about 8.8 mA in the functional case (5.53 mW, its Liberty
power with the specification's 1.5 mW added) and 7.0 mA in shift (4.39 mW),
the largest current of any point of the die for its size. In release 1.1
all of it rises through one M5 strap of each net, the core strap that
happens to cross the macro's 8.36 um width. Each of the macro's 44 M4
stripes of a net meets that strap in one V4 via of two cuts. The strap then
carries the current to the six M6 rows that cross the macro, and each row
carries it 2.4 um (VDD) or 3.2 um (VSS) to the nearest M7 strap of its net.
The split of the drop (the run record of r22_eco2, from release 1.1's
sign-off) puts 8.2 mV of the functional VDD drop of 15.0 mV in this
connection (7.9 to 8.5 mV over the six rows), of which the stripe runs with
their V4 vias take 3.3 to 3.7 mV and the M6 runs 3.1 to 3.3 mV, and 6.8 mV
in the grid from the M7 strap to the bumps. On VSS the connection holds 8.7
of 12.6 mV, with longer M6 runs to the M7 VSS strap at 129.06 um. The
grid's share comes mostly from the M8 and M9 mesh, which is already at its
widest strap and tightest pitch, so only the connection can be improved in
metal.

New M5 straps therefore cross the macro, one VDD and VSS pair every 1.08
um, a fifth of the core strap pitch, in the phase of the core strap:

=================== ===================================================
item                value
=================== ===================================================
width               0.12 um, as the core straps
pitch               1.08 um, VSS 0.192 um east of VDD
VDD straps (x)      130.98, 133.14, 134.22, 135.30, 136.38 um
VSS straps (x)      131.172, 133.332, 134.412, 135.492, 136.572 um
extent (y)          from the M6 row of the net below the macro (246.879
                    um VDD, 247.263 um VSS) to the top of the core strap
                    (281.904 um VDD, 281.52 um VSS)
M4 to M5            one VIA45 (two cuts) on every stripe of the net
M5 to M6            one bar via (two cuts) on every M6 row of the net
=================== ===================================================

Each stripe now meets six vias instead of one. East of 130.98 um (VDD) and
131.172 um (VSS) no point of a stripe is more than 0.57 um from a via,
while the stripes' west ends, 2.3 to 2.5 um long, still reach the nearest
via along the stripe. The static analysis takes each stripe's current in at
the stripe's centre (x 132.82 um), so it shows no drop along that strip.
The new VDD strap at 134.22 um lands its M5 to M6 vias 0.24 um from the M7
VDD strap at 134.46 um, and the VSS straps at 131.172 and 136.572 um stand
2.1 and 3.3 um from the M7 VSS straps at 129.06 and 139.86 um, so most of
the current reaches M7 over a short M6 run. The existing M6 rows, with
their stacks to M7 and M8, carry it on.

The straps start 2.0 um inside the macro's west edge. That strip holds the
M5 wires that reach the macro's pins (x 128.65 to 130.52 um). A pair at
129.90 um, one pitch further west, would short one of them and break the
spacing to another, and the router's check of the area finds exactly those
two nets, so the pair is left out. With it gone the check is clean and no
signal net has to be rerouted. ``flow/eco2_grid.tcl`` runs that check after
the change and stops on any violation.

The layout tool's static analysis of the supply grid, with release 1.1's
instance power, layer resistances and bump feeds, reproduced release 1.1's
drops at the macro (15.0 and 12.6 mV functional, 10.7 and 9.2 mV shift). On
the changed grid it gives the macro 8.9 mV (VDD) and 8.1 mV (VSS)
functional, and 5.9 and 5.6 mV in shift. The block's worst point then moves
to cell rows near (122.8, 153.4) um, at 12.1 mV (1.92%) and 11.6 mV
functional, which this change does not touch. These are estimates, and the
sign-off figures are in the run record. A pitch of 2.16 um gave the macro
9.4 mV and the same block figure. The finer pitch is kept, since it blocks
no more wires.

Two other changes were weighed and left out. M6 rows at half the pitch over
the macro lowered the macro's estimate by another 1.0 mV but not the
block's worst point, and M6 over the macro carries 42 wire segments of the
FIFO's pin nets, many of which they would block. A denser M7 grid around
the macro reaches only M7's share of the grid drop, under 0.8 mV by the
same analysis with M7's resistance halved.

Speed grade at 1.3 GHz
----------------------

The 1.3 GHz grade (release 2.1) is release 1.1's RTL with the write clock
switch's patch, laid out afresh on
release 1.0's outline, pins, bumps and floorplan, with core_clk at 769.2 ps
and 500 ps key and result budgets (Steatite-PCL specification, section Speed
grades). Its flow is the base flow with three changes, set in
flow/config_1300.mk:

- the grade's constraints (sdc/flow_1300.sdc) for the tree step and every
  repair;
- ECO 2's M5 straps over the command FIFO macro, placed after the grid by
  flow/eco2_straps.tcl, which finds the macro, its stripes and the core
  straps by query (section ECO 2 gives the geometry);
- SLVT pad chains on the key port paths after route repair
  (flow/key_pads.tcl, below);
- one more repair of slew, capacitance and fanout at the end of route
  repair, with 10% margin on each limit (ROUTE_DESIGN_MARGIN, below).

In the grade's flow mode alone, the constraints also derate the SRAM
macros' setup check as they derate the reads (below).

Macros, bands, fixed cells and keep-outs are release 1.0's. No path of the
grade's runs showed a wire or placement cause, so none was moved. Release
2.1 is run g8, laid out with g7's levers and settings from the synthesis of
the grade's patched RTL. Release 2.0 was run g7, and g4, on which it was
first declared, differs from g7 by g7's minimum delay on the switch's
crossing, which g8 no longer has, and its slew repair, which g8 keeps.

Synthesis at 769.2 ps gave 32,718 cells, 120 more than release 1.1's 32,598
at 833.3 ps, with SLVT on 2.9% of them.

Key port paths
~~~~~~~~~~~~~~

The key port paths are set by hold in shift mode at FF, not by logic. A
key port's budget counts from a reference register near shift_clk0's mean
arrival. The timer credits no common clock path between that register and
a key register, so the whole 5% derate on the trunk from test_clk to the
group 0 subtree (33 ps of the 57 ps between the two at FF in run g2) and the
key leaves' longer branch stand between them. In g1 the hold repair filled
that gap with RVT buffers, whose SS delay is about 2.47 times their FF delay
as timed, and 63 of the 68 setup ends that failed were key port paths
(-12.1 ps), while 106 hold ends on the same paths still failed (-5.9 ps).

Each key bit has a window ``W = S + r H``, with S its setup slack at SS, H
its hold slack at FF and r the ratio of the pads that hold repair would
add. A bit with W below zero cannot be closed by padding of that ratio.
In g2 ``key_data[70]`` had S = +13.1 ps and H = -9.5 ps, so W was -10.4 ps
with RVT pads. SLVT cells have the lowest ratio in the library (BUFx2 about
1.73 untimed, against 1.81 for LVT and 1.91 for RVT).

After route repair's hold pass, flow/key_pads.tcl makes every buffer and
hold cell between each of the 145 key ports and its registers SLVT of the
same size, bars every RVT and LVT cell, and repairs hold, then setup, three
times, before the flow's last setup pass. In g4 every one of the 895 cells on
the 145 chains is SLVT. The smallest window of a key bit in g4 is +24.6 ps
(``stage_valid[0]``, with r = 1.8), the flow reads +0.6 ps of setup and
+4.4 ps of hold, and sign-off reads +2.7 ps and +6.9 ps (signoff_g4); in g7
the flow reads -0.0 ps and +4.4 ps, and sign-off +1.7 ps and +7.9 ps
(signoff_g7).

The key registers' clock arrival was tried first (run g2): a step after the
tree moved late key clock leaves onto earlier tree nets, aimed at the
earliest key leaf. It moved 2 of the 18 leaves, and g2 routed worse than g1
within the repair's spread. As timed, an advance of 1 ps at SS gains about
0.74 ps of window, since the leaf branch scales by 1.42 from FF to SS and
the pads by 2.47, so the lever is real but was not needed once the chains
were SLVT. No clock skew is scheduled on purpose in the grade: the key and
result registers lie within 16.9 ps of the core_clk mean (limit 30 ps) and
the subtree means within 10.5 ps (limit 15 ps) in g4 and in g7.

SLVT budget
~~~~~~~~~~~

The cap is 25% of the cells that scripts/slvt_share.tcl counts, which
leaves out taps and macros: about 8,200 cells at synthesis and 11,500 on the
routed g4 (46,257 cells). The key port chains take 895 of them. The rest
comes from repair, which the flow cannot steer by group. g4 ends with 2,336
SLVT cells, 5.1%, and g7 with 2,185 of 46,456, 4.7%.

SRAM paths
~~~~~~~~~~

The flow plans SRAM reads at 320 ps and sign-off at about 240 ps. In g4
every read path meets at the flow's figure (worst +12.4 ps, rule SRAM 0's
read into ``match_stage[0]``), so none closes only at sign-off's. The
macros' views give a flat 50 ps setup at every pin, which sign-off's derate
does not touch; scaled to SS as the cells scale it would be about 73.5 ps.
From g8 on, the grade's flow mode derates that setup check by the reads'
1.47 (sdc/steatite_pcl.tcl), so the flow plans the paths into address,
enable and write data pins on the SS-like figure; sign-off still judges the
flat one. ``make grade-sram-setup`` lists the worst path into each macro's
pin groups at SS with both figures (runs/g8.rst); in g8 all of them meet
with the derate, the worst at +4.0 ps (leaf match slot 1's write data).
They are estimates, since the macros have a typical view only.

Write clock switch crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's switch registers ring_selected once more on ring_clk ahead of
the core-side synchronizer (the specification, section Speed grades). The
merged write clock's low phase after a handover to core_clk is then 3 x
769.2 ps plus half a ring_clk period (4307.6 ps), plus d - c - h, the
crossing from that register into the core-side first stage, plus g, the
core gate's rising edge at the merge less the ring gate's falling one.
``make grade-switch-phase`` finds the register by query and times the low
phase on g8 at 4337.5 ps at FF, 4355.2 ps at TT and 4382.8 ps at SS,
against half a core_clk period (384.6 ps). The crossing has the hold false
path of every synchronizer's first stage, as at 1.2 GHz; its setup bound,
one core_clk period without clock latency, is unchanged.

Release 2.0 (g4, g7) had release 1.1's switch, whose low phase is 3 x
769.2 ps less half a ring_clk period (307.6 ps) plus the same terms. g4
timed 365.7 ps at FF, and g7 carried a minimum delay of 117 ps on the
crossing, which route repair built as hold cells, for 446.3 ps at FF
(runs/g6.rst, runs/g7.rst). That delay is gone from the constraints.

Slew after route repair
~~~~~~~~~~~~~~~~~~~~~~~

In g6 route repair put a hold cell (hold19840) at the far end of a 68 fF
net that a BUFx6f drives to four SRAM data pins, and its input saw 336 ps of
slew at SS in sign-off against the specification's 320 ps (runs/g6.rst).
The timing repairs do not look at slew, so route repair now ends, in the
grade only, with one more repair of slew, capacitance and fanout with 10%
margin on each limit (ROUTE_DESIGN_MARGIN in flow/config_1300.mk). In g7 it
resized 21 cells, and the worst slew is 290 ps at SS in the flow's
extraction. Release 1.0's flow does not set it, so r22 is built as before.

ECO 3: layout
-------------

Releases 1.3 and 2.2 keep ``bist_refused`` through a ring reset (the
specification, section ECO 3). The change is built as an ECO on the routed
databases of release 1.2 (r22_eco2) and release 2.1 (g8), which stay
buildable as they are. ``make eco3`` and ``make grade-eco3`` run ECO 1's
stages and scripts (section ECO 1: layout) in a make of their own, with the
start's final database, the synthesis of its sources with ECO 3's patch on
top (at the grade's period for g8), the work folders ``build/eco3`` and
``build/grade_eco3``, and the name prefix ``eco3_``. The flow's final steps
then write runs r22_eco3 and g8_eco3.

The difference is one compare point, the data pin of
``u_ring_regs.bist_refused_flag``, whose cone cleared the flag with the ring
reset and now clears it with the ring reset and the ring side's
``core_busy`` together. The netlist stage gives the pin a new cone, two
gates on r22_eco2 and seven on g8, where the start's cone shares less with
the patched synthesis, and removes the old gates with the three hold buffers
that stood between them and the flop, which drive nothing once the pin is
reconnected. The edited database is proved equal to the patched synthesis
before placement. No flop is added, so the scan stage moves no flop and
writes the start's chain record unchanged. The router takes the nets whose
pins changed, 6 on r22_eco2 and 24 on g8, and the ECO's repair adds and
resizes nothing on either.

================================ ============ ============
figure, the flow's final report  r22_eco3     g8_eco3
================================ ============ ============
cells added, removed             2, 4         7, 6
start cells moved or resized     none         none
worst setup slack, SS            +0.0 ps      +0.1 ps
worst hold slack, FF             +3.7 ps      +3.6 ps
================================ ============ ============

Both slacks equal the start's in the flow's final report. Sign-off's figures
are in the run record (runs/eco3.rst).
