eco1: ECO 1, the miss action, on the routed layout r22
======================================================

``make eco`` took r22's final database (rebuilt from a clean build folder,
flow timing +1.7 ps setup and +3.1 ps hold as recorded) and the synthesis of
the patched RTL (32,598 cells, 35 new registers and 2 new clock gates)
through the ECO's stages into run r22_eco1. Four versions were built before
the one that was signed off. Each failed in a way that the next one fixed.

First build (r22_eco1, early scripts)
-------------------------------------

The diff found 56 changed and 39 new compare points from the patterns: the
16 result action registers, the 40 address, chip enable and write enable
pins of the four rule SRAMs (opcode 7 no longer decodes to the rule kind)
and the new registers and gates. The proof of the edited netlist then named
34 more, the FIFO's write pointer, commit pointer, commit count, push flags
and the FIFO macro's write enable and address, whose difference needs a push
of a first word with opcode 7 and length 1. With those the edited database
was proved equal to the patched synthesis: 400 cells added, 328 removed, 90
pins reconnected. A sign-off run of the layout groups then failed on four
counts::

  ERROR power  error run: the workload test=workload fails on the final netlist: BENCH FAIL at 2627.395 ns:
               key 5bc598c7ab88d7e2ce5326993f086571 ... seen hit 0 rule 0 action 0000, expected hit 1 rule 5
  FAIL  slack  fail hold/func/SS: -0.00098 ns, u_lookup.u_miss_action.next_action[11]$_DFF_P_/QN to
               u_lookup.u_miss_action.miss_action[11]$_DFF_P_/D
  FAIL  electrical  fail slew/func/SS: worst eco1__34040_/Y 0.3564 ns (at most 0.32)
  FAIL  parasitics  fail SS: 85 of 47877 loaded nets have no or partial parasitics

The workload failure came from the chain rebalance. A flop counted as
ungated when its clock net was not driven by a clock gate, but on the routed
design the tree's buffers stand between a gate and its flops, so gated flops
(``g_winner[9].winner_copy[17]`` among them) were moved to the next group's
ungated leaf and lost their gate. The equivalence tool named the point at
once (``winner_copy[17]:clock differs``). A flop now counts as ungated only
where no gate stands above it through the buffers.

Placement and repair
--------------------

The first placement put each new cell at the mean of all its neighbours,
loads counted twice, and its repair could size start cells on the touched
paths. It moved six start cells (``_33602_ was 104.76 177.12, is 104.598``)
and so failed frozen placement. A second version placed new cells at their
loads alone and held every start cell in repair. Its cells crowded the
result pins (118 cells legalized more than 12 rows away, one by 56 um) and
setup stood at -357 ps before repair and -13.2 ps after it. The mean of all
neighbours with every start cell held gave -88.8 ps before repair and +0.3
ps after, and this is the placement kept. A hold margin of 10 ps on the
ECO's nets padded the FIFO's write address until its bound from the BIST
controls failed by 16.4 ps (``u_bist.bist_en -> u_cmd_fifo.u_ram.u_macro/
waddr_in[5]``, seven hold buffers behind the address mux), so repair keeps
the flow's 3 ps.

The partial parasitics were the 35 new registers. They were created with
plain brackets in their names, where the start's names hold escaped ones, so
the DEF named them differently from the netlist and the extracted
parasitics did not find them (``STA-1650 net u_lookup.u_miss_action.
miss_action\[7\]$_DFF_P_ not found``). New cells now take escaped names.

The last failure was clock slew on the miss action's registers, 121.5 ps
against 60 ps at TT. They stand beside their loads along the result pins,
about 80 um apart, on one gated net. Each new gate now drives a buffer for
every four of its registers, placed at their centre.

Result
------

Figures of r22_eco1 from the ECO's stages, with every start cell held:

================================== ============ ============
figure                             before repair after repair
================================== ============ ============
setup, flow, extracted, SS and FF  -82.4 ps     +0.0 ps
hold, flow, FF                                  +3.7 ps
cells added by repair                           229
cells resized by repair (new only)              38
nets routed again                               1,021
================================== ============ ============

Against release 1.0 (signoff_rel10 for r22; sign-off of r22_eco1 in
signoff_eco1):

================================ ==================== ====================
figure                           r22 (signoff_rel10)  r22_eco1
================================ ==================== ====================
setup, func and bist, SS         +4.9 ps              +3.3 ps
setup, shift and capture, SS     +378.0 ps            +381.3 ps
hold, every mode                 +7.8 ps (FF)         +2.6 ps (FF)
IR drop, functional, VDD         2.38%                2.38%
IR drop, shift, VDD              1.70%                1.70%
power, workload                  80.9 mW              80.9 mW
cells added                                           637
cells removed                                         328
cells resized, start cells                            0
cells moved, start cells                              0
nets rerouted                                         1,426
DRC markers judged               0                    0
scan chains                      16 of 727 and 728    16 of 729 and 730
clock subtree spread             5.1 ps               4.7 ps
port register arrivals, worst    +5.8 ps              +5.9 ps
LEF abstract                                          equal byte for byte
================================ ==================== ====================

Bounds on the frozen figures
----------------------------

The ECO's sign-off configuration holds these as goals. No start cell may
move or change size. The removed cells are exactly the old logic that the
patch leaves driving nothing, 328, and each is named in the frozen table.
The added cells are the patched cones (400, of which 35 registers and 2
gates), the gates' clock buffers (8, one for four registers) and the
repair's buffers. Repair mostly pads hold into the rebuilt macro inputs,
the 40 rule SRAM pins and the FIFO's 8 address and write enable pins, and
about five buffers an input are what such a pin needs (the platform's
fakeram pins need 50 ps of hold), so 400 + 8 + 49 x 5 = 653 and the bound is
655. Every rerouted net joins an added, removed or moved cell, and such a
cell has two or three signal nets, so the rerouted nets are held to two for
each changed cell.

Not checked
-----------

The new cells' placement was judged by timing only; no congestion map was
read, since the ECO adds 637 cells to 46,000 and the router reported no
overflow. The sign-off runs of the earlier versions were stopped before
their DRC deck ended.
