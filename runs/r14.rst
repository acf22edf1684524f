r14: ternary entries in columns
===============================

In r13 the scan groups kept every clock gate whole, and the placer spread
each ternary entry's 257 pattern registers, behind one gate, over x = 3 to
55 um. No vertical edge could cut the array between whole gates, so groups
0, 1 and 2 overlapped by up to 37.5 um. Each entry now stands in a column
of its own. Before global placement its registers, its two clock gates and
its compare logic join an exclusive region 1.62 um wide over the core's
height, entry 0 at the west. The run took the committed netlist (32,736
cells) through floorplan and placement in the ``columns`` run on four
threads. Synthesis was not rerun.

The netlist changed after r13, and the same flow without columns places it
at -73.1 ps (the level 2 node address into level 3), so a reference
placement of this netlist (``columns_ref``) is given beside r13.

Columns
-------

An entry holds 297 named cells (108.1 um2) and 116 compare cells
(16.9 um2), the fan-in of its four match stage registers less the 128 key
inverters that all entries share::

  ternary columns: 24 entries of 414 cells and 125.0 um2, 0.82 um wide for the area, 1.620 um wide, pairs 4.860 um apart
  ternary columns: x 5.508 to 62.208 um, 278.9 um high

The first layout had a channel of 0.54 um between single columns, x from
5.5 to 56.8 um. The bands came out clean (5.7, 0.0 and 0.0 um of
overlap), but setup fell to -133.3 ps. The global placer spreads the free
cells at its bin size and puts them over the narrow columns, and the
legalizer then moved 1,655 cells by more than 3 um. Registers that fit in
no channel, such as the order compare registers, key pipeline copies and
the order pair registers, went out of the array by up to 29 um, and the
worst path became the update engine's header into ``u_order.write_above``.
Regions of type INCLUSIVE gave -121.8 ps with the same legalizer moves
(0.8 um on average), so the legalizer keeps free cells out of either
kind.

The columns now stand back to back in pairs, with a channel as wide as a
column between pairs, so a free register fits in every channel. The array
grows by 5.4 um to end 3 um short of the node SRAMs' keep-out.

Results
-------

Timing is at SS with ideal clocks. Overlaps are between the middle 80% of
neighbouring groups. Those of the reference and r14 come from the
floorplan check on the placed DEF, those of r13 and the narrow run from
the stitch after global placement.

=================================== ============ ============ ============ ============
figure                              r13          reference    narrow       r14
=================================== ============ ============ ============ ============
netlist                             r13          current      current      current
worst setup slack                   +0.2 ps      -73.1 ps     -133.3 ps    -19.0 ps
total negative slack                0 ps         -656.5 ps    -3,645.3 ps  -45.9 ps
worst hold slack, scan ports        -2.4 ps      -2.4 ps      -2.4 ps      -2.4 ps
final global placement overflow     0.099        0.099        0.096        0.094
cells moved over 3 um, legalizer    not counted  269          1,655        121
standard cell area                  6,904 um2    6,909 um2    6,921 um2    6,922 um2
utilization                         45.0%        45.0%        45.0%        45.0%
overlap, groups 0-1, 1-2, 2-3       37.5, 31.4,  35.6, 27.5,  5.7, 0.0,    0.0, 3.5,
                                    7.3 um       44.2 um      0.0 um       0.0 um
share in own quarter, groups 0..3   45, 40, 42,  45, 41, 38,  89, 86, 83,  83, 76, 77,
                                    84%          78%          92%          90%
=================================== ============ ============ ============ ============

The average legalizer move is 0.2 um, as in the reference, and the
largest in both is a scan output gate's.

Entries 0 to 7 fall in group 0, 8 to 13 in group 1, 14 to 21 in group 2
and 22 and 23 in group 3. The reference's worst path, the level 2 node
register into the level 3 address, no longer limits, and the cause of
that gain was not traced. The worst path is now the level 0 node
address::

  u_lookup.u_key_pipeline.tree_key[123]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    71.4
  load_slew6385/Y (BUFx2_ASAP7_75t_R)                                    219.1
  _40213_/Y (AO21x2_ASAP7_75t_SL)                                        776.4
  u_lookup.u_tree_engine.g_level[0].u_memory.u_macro/addr_in[7]          777.3
  slack (VIOLATED)                                                       -19.0

With a 320 ps access the location map's read into the update engine
misses by 10.1 ps (14.1 ps in the reference), and the other SRAM reads
meet with 32.4 ps or more.

.. image:: r14_place.png

Checks
------

The floorplan check now limits the overlap of neighbouring groups to
5 um, and passes 38 of 38 on this placement::

  PASS scan_bands: ... overlaps of neighbours 0.0 3.5 0.0 um (limit 5.0); 83 clock gates, 0 copied; 0 faults

On the reference placement it fails the band rule (35.6, 27.5 and 44.2 um)
and ``port_registers``, since key_valid there has no register within two
cells of its pin. ``make flow-check-bad`` still fails the bad floorplan.
The placed netlist proves equivalent in 19 s::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants:
    test_mode=0, test_scan_en=0; ...

Open
----

Setup at SS is -19.0 ps, within the placement target of -42 ps but not
met. The comparison with r13 is across netlists. Against r13 alone the
columns lose 19.2 ps, and against this netlist's reference they gain
54.1 ps.

The back end was not run on the columns. The regions stay in the
database, so the clock tree builder and hold repair must find room for
their buffers in the channels, which is unchecked. The scan simulation, the early sign-off and CI
were not run. The scan ports' hold (-2.4 ps) is still left to the repair
after the clock tree.
