r01: first floorplan of the full netlist
========================================

The first synthesized netlist (27,638 cells, 8,234 flops, 16 ternary entries)
went through the floorplan and stopped in global placement. The run used
OpenROAD itself, because the tool include was not loaded when the flow was
called on its own.

Floorplan
---------

Three faults of the flow's own scripts showed up on the way and were fixed
before placement:

- The stock metrics report after the floorplan timed every path of the
  unrepaired netlist and took 3.5 of the stage's 4 minutes.
  SKIP_REPORT_METRICS is now set, and the flow writes its own report after
  placement.
- Synthesis does not keep the scan_enable nets by name. The scan swap now
  takes each group's enable from the test enables of the group's clock
  gates, leaving out the two gates of the FIFO clock switch, which are tied
  low.
- The scan swap replaces each flop by a new instance, and the exceptions on
  the old flops were written back with empty lists::

    set_max_delay -ignore_clock_latency\
        -from \
        -to [get_clocks {ring_clk}] 833.3000

  The swap now clears the constraints and reads them again onto the new
  flops. The written SDC has the same 1,377 lines as the synthesized one.

Placement
---------

All clock wrapper cells (clock gates, muxes and buffers) had been marked
dont_touch, so that buffer removal would leave the shift clock buffers in
place. Global placement then could not buffer the nets that feed the gates::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_lookup.u_ternary_array.u_winner_gate.u_cell/SE' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net _18513_

Only the six BUFx4 clock buffers of the divider are now kept. The port
registers are fixed in place but no longer dont_touch, for the same reason.

Not checked: timing, since no placed design was written.
