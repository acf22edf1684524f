r16: scan input hold repaired apart
===================================

In r12 hold repair added about 17,700 buffers and in r15 14,620, nearly all
on scan inputs. With the buffers of r15 removed, 12,074 endpoints were under
the 20 ps margin at FF after the tree, and the scan inputs read::

  same_leaf=1: 8127 paths, 6932 under 20 ps, mean slack 16.8
  same_leaf=0: 3266 paths, 2982 under 20 ps, mean slack 8.0

These are the core_clk paths. A hop between two flops on one clock leaf has
a clock-to-QN of about 30 ps at FF, less a 5.3 ps hold time and 10 ps of
uncertainty, so it meets hold by about 16 ps and still fails the margin.
The shift clock paths through the same pins read the same. Stitching in
clock tree order would not help, since most hops already share a leaf.

Two changes were made. The flow's constraints time SI pins on the shift
clocks only, because a scan input is used only in shift mode. The repair
after the tree and at global route leaves the scan inputs out (their check
arcs disabled) and pads them afterwards to a margin of 10 ps, with one
BUFx2 a round at each scan input under it. Between global route and
extraction in r15 their hold slack moved by -4.3 ps at the 1st percentile
and by -21 ps at worst, on paths with over 100 ps. Netlist and other
settings are those of r15, with the selector chain of the tree engine
written as independent ANDs, which synthesis mapped back to the same chain.

================================== ============ ============
figure                             r15          r16
================================== ============ ============
hold buffers after the tree        8,759        3,367 + 2,369 on SI
hold buffers at global route       5,861        1,344 + 282 on SI
timing repair buffers, final       not kept     9,795
standard cell area, final          not kept     7,828 um2
final setup, worst                 -2.7 ps      -1.1 ps
final total negative slack         -55.8 ps     -1.1 ps
final hold at FF                   +6.9 ps      -9.5 ps
================================== ============ ============

Hold failed on a scan port::

  hold  FF   shift_clk2       -9.5  test_scan_in[11] -> u_lookup.u_ternary_array.g_entry[21].u_entry.must_be_zero[22]$_DFF_P_/SI

A scan port's budget counts from the mean clock arrival, which moves with
the routed trim of the subtrees, so paths from the scan ports keep the
20 ps margin since this run. The level 0 node read still failed by 1.1 ps,
with its SRAM clocked 61 ps after the registers that take its data.
