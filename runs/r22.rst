r22: repair on the extracted routed design, functional scan constraints
========================================================================

Three runs took the RTL of r19 through the whole flow with four threads,
each from a fresh synthesis, after the constraint changes that the closure
layout's sign-off called for:

- r20: the functional modes time the scan inputs on their shift clocks only
  where they can meet a register, and bound the lockup latches as crossings;
  the flow passes both write clocks to the FIFO macro, so that the march's
  writes get hold repair, and times the key, result, reset and ring ports on
  their groups' shift clocks as well as on the functional clocks. Repair
  aims 5 ps past zero for setup, and the pads behind registers that feed
  SRAM pins aim for 40 ps of hold.
- r21: a repair step after detailed routing extracts the design, repairs
  setup and then hold at both corners on those wires, and routes the
  changed nets again.
- r22: that step reads the constraints again on the extracted design, as
  the final report and sign-off do, and wins setup back after hold repair.

The three runs share the netlist and every stage up to detailed routing.
Synthesis gave 32,216 cells, against 32,510 for r19, since the flow's
constraints changed.

Cause
-----

On r20 the routed design met setup and hold at global route and missed both
once extracted (-19.4 ps and -4.9 ps). Margins at the earlier stages could
not cover that move without taking setup elsewhere. The key ports are the
tightest case: in shift mode their registers are clocked 52 ps after the
early mean of shift_clk0 at FF, since the shift clocks carry the divider and
its trunk (about 340 ps of insertion, against 200 ps for core_clk), and the
5% derates open on both sides of the reference. Their hold pads at FF cost
2.5 times as much at SS, where the 540 ps budget leaves about 185 ps for the
path.

r21's repair still judged the ports against the reference registers that
the written constraints kept from the tree step, so it saw +4.2 ps of setup
where the final report, reading the constraints afresh, found -8.8 ps at
``key_data[41]``. In r22 the repair reads the source constraints after
extraction and ends with a second setup pass.

Results
-------

================================== ============ ============ ============
figure                             r20          r21          r22
================================== ============ ============ ============
setup SS, flow                     -19.4 ps     -8.8 ps      +1.7 ps
total negative slack SS, flow      -229.2 ps    -25.6 ps     0 ps
hold FF, flow                      -4.9 ps      +2.6 ps      +3.1 ps
hold buffers, repair after route   none         1,124        1,147
cells changed, repair after route  none         2,448        2,476
standard cell area, final          7,783 um2    7,833 um2    7,835 um2
detailed route markers             0            0            0
================================== ============ ============ ============

The flow's figures come from one session with both corners loaded. Read
one corner at a time with the sign-off constraints (the way sign-off reads
them), r22 gives::

  func   SS  setup  +2.7 ps     func   FF  hold  +7.8 ps
  shift  SS  setup +370.5 ps    shift  FF  hold  +4.5 ps
  bist   FF  hold   +7.8 ps

.. image:: r22_route.png

Checks on r22
-------------

- Clock subtrees: spread of the five subtree means 5.1 ps (limit 15 ps),
  worst key or result register +6.1 ps from the core_clk mean (limit
  30 ps), at SS on extracted wires.
- Floorplan and scan: 38 of 38; 11,640 scan flops in 16 chains of 727 and
  728, no pass between subtrees without a lockup latch, band overlaps 3.0,
  3.2 and 0.0 um; placed utilization 44.9% and SLVT 6.3% of cells.
- Scan shift and capture on the routed netlist through every chain passed,
  with 0 flops capturing an unknown, and the exchanged-pair record failed
  as it must. The reset X check passed on the RTL and the netlist.

The sign-off runs on this layout are recorded in signoff_r22.rst.
