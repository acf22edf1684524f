r22_eco2: ECO 2, M5 straps over the command FIFO macro (release 1.2)
=====================================================================

Release 1.1 (run r22_eco1, signed off by signoff_rel11) met every limit, but
its worst static drop in all four IR results was at the command FIFO macro
(u_cmd_fifo.u_ram.u_macro), with the functional VDD drop 0.02% under its
limit. ECO 2 adds metal and vias to VDD and VSS over that macro on r22_eco1's
routed database and changes nothing else. ``make eco2`` builds it in about a
minute.

Diagnosis
---------

The split was made from signoff_rel11's IR outputs of r22_eco1 (its
current and voltage tables and the IR script's layer resistances) and
r22_eco1's routed DEF, with ``make ir-split``, for both cases and rails. The
voltage table gives the macro one row, at the mean of its pin shapes
(132.82, 265.344 um for VDD). That point falls on a VSS stripe, but the
value is the one node at which the analysis ties all of the macro's stripes
of that net, since the current of each stripe runs from the stripe's centre
to its via. So the figure is the macro's own supply voltage, and metal in
series with the stripes does reach it.

The macro's power is 4.03 mW from its Liberty model plus the
specification's 1.5 mW in the functional case (5.53 mW, 8.78 mA at
0.63 V), and 3.89 plus 0.5 mW in shift (4.39 mW, 6.97 mA), from the runs'
instance power. The 1.5 mW alone would have bounded the connection's share
at about 6.5 mV. With the real current that bound is loose, and the split
gives the share directly.

Each path runs from the macro's node along a stripe to its one V4 via on the
core M5 strap (9.76 ohm), down or up the strap to an M6 row (V5, a pair of
bar cuts, 0.74 ohm, derived from the loop through two rows with unequal
currents), along the row to the M7 strap of the net (2.4 um for VDD, 3.2 um
for VSS, to the west strap at 129.06 um), and through the V6 array. The
rest, from the M7 strap to the bumps, is the grid's. The rows give::

  func  VDD  drop 14.99 mV, connection 8.17 mV (7.95 to 8.53), grid 6.81 mV (6.45 to 7.04)
  func  VSS  drop 12.55 mV, connection 8.70 mV (7.54 to 9.78), grid 3.85 mV (2.77 to 5.01)
  shift VDD  drop 10.69 mV, connection 6.45 mV (6.27 to 6.74), grid 4.24 mV (3.95 to 4.41)
  shift VSS  drop  9.21 mV, connection 6.85 mV (6.27 to 7.39), grid 2.35 mV (1.82 to 2.93)

        row y stripe y   M4+V4     M5     V5     M6     V6 connection   grid   (mV, func VDD)
      252.423  252.672    3.33   0.75   1.01   3.19   0.25       8.53   6.45
      279.423  279.552    3.67   0.00   1.01   3.29   0.27       8.23   6.75

The connection holds more than half of every drop, and most of it is in the
stripe runs with their V4 vias (2.6 to 3.8 mV in the functional case) and in
the M6 runs (3.1 to 4.6 mV). The grid's share comes mostly from the M8 and M9 mesh: halving one
layer's resistance at a time in the layout tool's analysis of the same
database lowered the functional VDD drop by 1.9 mV for M8, 1.3 mV for M9
and 0.4 mV for M7. The mesh is at its widest strap and tightest pitch, so
the fix is in the connection.

Fix
---

Five VDD and VSS pairs of M5 straps cross the macro at a pitch of 1.08 um,
with a via on every stripe of their net and on every M6 row they cross
(``flow/eco2_straps.tcl``; the floorplan description, section ECO 2, gives
the geometry and why M6 and M7 stay as they are). The layout tool's
analysis of signoff_rel11's database with the straps added
(``make ir-estimate IR_EDIT=flow/eco2_straps.tcl``), which reproduced
release 1.1's four drops at the macro exactly without them, gave:

============================ ============= =============== ==================
estimate                     macro, VDD    macro, VSS      block, worse rail
============================ ============= =============== ==================
functional, release 1.1      14.99 mV      12.55 mV        14.99 mV (2.38%)
functional, straps as built  8.90 mV       8.06 mV         12.1 mV (1.92%)
shift, release 1.1           10.69 mV      9.21 mV         10.69 mV (1.70%)
shift, straps as built       5.89 mV       5.63 mV         6.70 mV (1.06%)
============================ ============= =============== ==================

After the change the block's worst functional point is in cell rows near
(122.8, 153.4) um, which the change does not touch. No metal over the macro
can take the functional figure below about 1.92%, so the goal is the aim
of 2.0%. The shift goal is 1.15%, below release 1.1's 1.70%.

.. image:: eco2_grid.png
   :width: 200px
   :alt: M5 straps over the command FIFO macro in r22_eco2

The picture (``make eco2-picture``) shows the macro's outline with the six
VDD and VSS pairs of M5 straps over it, the core pair and the five new ones
(red), the M6 rows (wide, blue) and the signal wires on M5 and M6.

Failed attempt
~~~~~~~~~~~~~~

The first geometry started 1.0 um inside the macro's west edge and so had a
sixth pair at 129.90 um. The router's check of the area found::

  violation type: Metal Spacing
      srcs: net:VSS net:eco1__14993_
      bbox = (130.1520, 265.0120) - (130.1760, 268.3320) on Layer M5
  violation type: Short
      srcs: net:VDD net:eco1__14991_
      bbox = (129.9360, 246.8790) - (129.9600, 264.4280) on Layer M5

Both nets run on M5 into the macro's pins. The pair was dropped by starting
2.0 um inside the edge, and the check is clean, so no signal net is
rerouted. The stage script stops on any violation of that check.

Sign-off
--------

Both IR cases were signed off with ``--record`` on r22_eco2 (signoff_eco2),
from a clone of commit 849cb08 whose build folder linked to the built
layouts. The clone stood outside the shared tree, so lock had nothing to
compare, and the shift goal was still release 1.1's 1.70%::

  SIGNOFF PASS steatite_pcl_eco2-func: 29 passed; not applicable: lock, antenna, levels, faults, record
  SIGNOFF PASS steatite_pcl_eco2-shift: 29 passed; not applicable: lock, antenna, levels, faults, record

  PASS  frozen       28 of 28 items passed
          pass base_layers: 0 changes
          pass netlist: 0 changes
          pass clock_tree: 0 changes
          pass listed: 0 frozen.except names that match no change
          note: layer/M4: frozen.except allows 2 changes
          note: layer/V4: frozen.except allows 2 changes
          note: layer/M5: frozen.except allows 2 changes
          note: layer/V5: frozen.except allows 2 changes
          note: layer/M6: frozen.except allows 2 changes
  drop/VDD 1.9233 % (at most 2.4), 12.1 mV at clkbuf_leaf_0__13056_ (122.796, 153.36)
  drop/VSS 1.8352 % (at most 2.4), 11.6 mV at clkbuf_leaf_0__13056_ (122.796, 153.09)
  drop/VDD 1.0637 % (at most 3), 6.7 mV at clock_u_cmd_fifo_u_ram_u_macro_rclk5853 (125.064, 280.8)
  drop/VSS 0.97286 % (at most 3), 6.13 mV at clkbuf_leaf_0__13056_ (122.796, 153.09)

Every one of the 20 routing and cut layers, from V0 to Pad, is unchanged but
for VDD and VSS. M6 changes only by the M6 enclosures of the new M5 to M6
vias, which lie inside the rows. The drops equal the estimates to the
microvolt. The macro's own rows of the voltage tables, the figures that the
change was made for, are in the table below with release 1.1's from
signoff_rel11.

================================= ======================= =======================
figure                            r22_eco1 (release 1.1)  r22_eco2 (release 1.2)
================================= ======================= =======================
drop, functional, VDD, block      15.0 mV, 2.38% (macro)  12.1 mV, 1.92% (cells)
drop, functional, VSS, block      12.6 mV, 1.99% (macro)  11.6 mV, 1.84% (cells)
drop, shift, VDD, block           10.7 mV, 1.70% (macro)  6.70 mV, 1.06% (cells)
drop, shift, VSS, block           9.21 mV, 1.46% (macro)  6.13 mV, 0.97% (cells)
drop at the macro, functional     14.99 and 12.55 mV      8.90 and 8.06 mV
drop at the macro, shift          10.69 and 9.21 mV       5.89 and 5.63 mV
setup, every mode, worst (SS)     +3.257 ps               +3.257 ps
hold, every mode, worst (FF)      +2.587 ps               +2.587 ps
power, functional and shift       80.93 and 31.72 mW      80.93 and 31.72 mW
cells added, removed, moved,                              0, 0, 0, 0
resized
nets rerouted                                             2 (VDD and VSS)
signal wire, vias                 449,400 um, 484,827     449,400 um, 484,827
DRC, routing markers              0 and 0                 0 and 0
DRC windows                       105 of 522              105 of 522, and the
                                                          seeded runs below
================================= ======================= =======================

The drops at the macro are VDD and VSS. The block's worst point moved off
the macro in every case: to the leaf clock buffer at (122.8, 153.4) um and
the cells beside it in three, and in shift VDD to the macro's own read clock
buffer at (125.1, 280.8) um, beside the VSS bump at (126.5, 276.5) um and
41 um from the nearest VDD bump. No rail rose. The goals held: no cell
changed, nets_rerouted 2, worst setup and hold slack at release 1.1's
figures (the worst setup path, ``key_valid`` to ``stage_valid[0]``, and the
worst hold path, ``slot_data[65]`` to ``slot_data[129]``, keep their slack to
the femtosecond), and the IR goals (1.92% against 2.0%, and 1.06% against
the 1.70% then set, now 1.15%).

No signal net was rerouted, so there is no path through a rerouted net to
compare. The straps do change the extracted capacitance of the wires beside
them: 30 signal nets in the flow's extraction (29 in the views'), by up to
3.8%, all of them pin nets of the FIFO macro or ECO 1's FIFO cones. ``make
eco2-net-paths`` times the worst setup path at SS and hold path at FF
through each of them, in the flow's own timing of r22_eco1 and r22_eco2
(slack in ps; the worst of each kind, and the largest changes)::

  net              cap before    after  change   setup SS before   after   hold FF before   after
  net318                1.88f    1.95f    3.8%           1862.51 1861.66             64.8   65.14
  eco1__14990_          2.56f    2.64f    2.7%            191.76  191.21            49.43   49.68
  eco1__14156_          7.49f    7.68f    2.5%            236.06  235.06            47.17   47.68
  _00011_               2.85f    2.90f    1.9%           1876.03  1875.6            24.11   24.24
  eco1__14933_         17.35f   17.37f    0.1%             33.88    33.8            72.65   72.84

Setup through these nets lost at most 1.0 ps and stays above +33 ps, and
hold gained up to 0.5 ps, so none of them comes near the block's worst
paths. Release 1.2's Liberty moves by up to 0.8 ps at SS, 0.5 ps at TT and
0.35 ps at FF against release 1.1's. rebuilt held the
committed LEF (release 1.0's, byte for byte), Liberty and constraints of
release 1.2 to the ones built from r22_eco2 (8 of 8). The release run from
a clean checkout, signoff_rel12, repeated every figure of this section, with
the shift goal at 1.15% (runs/signoff_rel12.rst).

DRC of the change
-----------------

Sign-off's DRC deck runs on 105 of the die's 522 windows (a grid of 18 by
29, 9.93 by 9.86 um), drawn with a weight that follows signal wiring. Every
new shape lies in column 13 (x 129.05 to 138.98 um), rows 25 to 28 (y 246.49
to 285.93 um), four windows that hold few signal wires, and the draw of
signoff_eco2 reached none of them. Seeds were drawn with the DRC check alone
(``--only drc --seed N``, each with its own ``--out``): a run writes the
clips of its windows before the deck starts, and the window of each clip was
read from its shapes. Seeds 1 to 8, 10 to 14, 17, 34 and 35 reached none of
the four and were stopped after their draw. Seed 9 reached row 25, 46 row
26, 49 row 27, 43 row 28 and 237 rows 27 and 28. Seeds 9, 46 and 237 were
then run whole, side by side, on r22_eco2::

  seed 9    PASS  drc  3 of 3 items passed, 1246 s   window (13, 25), clip 128.8 245.9 139.5 257.0
  seed 46   PASS  drc  3 of 3 items passed, 1208 s   window (13, 26), clip 128.8 256.8 139.5 266.8
  seed 237  PASS  drc  3 of 3 items passed, 1229 s   windows (13, 27) and (13, 28)

So every window that holds a new shape was checked, with no violation, and
no signal net was rerouted, so there is no other window to check. Of the
markers in the classes that stock blocks break too, which sign-off counts
and does not judge, the four windows hold mostly V4.M5.AUX.2 (204 to 348)
and V5.M6.AUX.2 (31 to 71) at the supply vias. Every one of the 105 windows
of seed 9 holds V4.M5.AUX.2 markers (164 in window 0, away from the macro),
so these are the same kind of marker that the grid's vias draw everywhere.

What was not checked
--------------------

The static analysis takes each macro stripe's current in at the stripe's
centre, so the drop along the stripes' west ends (2.3 to 2.5 um west of the
westmost new via) is not modelled, and the macro's power is its Liberty
power plus the specification's figure, so every drop at the macro is an
estimate, as sign-off notes. The kit's technology LEF has no current
density limits, so electromigration in the new vias was not checked. The
layout tool's estimates (``make ir-estimate``) were used to choose the
geometry; the table above compares them with sign-off, which gave the same
figures. DRC covered the four windows of the change and 105 sampled windows
in each run, not the whole die. LVS traced metal and vias with no device
extraction, as for every release.
