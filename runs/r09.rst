r09: first routes and the FIFO pin edge
=======================================

The r08 tree was routed with M2 to M7 for signals and M4 to M7 for clocks.
Global routing holds back 50% of M2, 30% of M3 and 20% of M4 to M7 for the
detailed router, and it converged in five rounds::

  [INFO GRT-9038] Overflow: 233 tracks on 226 gcell edges, 0 edges short of tracks.
  [INFO GRT-9038] Overflow: 6 tracks on 6 gcell edges, 0 edges short of tracks.
  Total          5837937        650164           11.14%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (69.5, 200.6) (71.8, 202.9) um: 104% of what detailed routing can fill; 0.1% of the die is above 100%.

The tightest spot is the level 0 select logic beside the node SRAM column.
Repair on the global routes left setup at +11.6 ps, and nothing stood in the
way of detailed routing. ASAP7 has no antenna rules, and the antenna repair
found nothing.

Detailed routing stopped after four rounds with 302 markers, all on M4 and
V5 at the pin edge of the command FIFO (x = 128.64 to 128.74 um)::

    173 violation type: Metal Spacing
     76 violation type: Short
     51 violation type: Lef58EolKeepOut
      2 violation type: Cut Spacing
  violation type: Metal Spacing
  	srcs: net:_11981_ net:VSS
  	bbox = (128.6750, 249.2640) - (128.6880, 249.3120) on Layer M4

The fakeregfile's pins are 24 nm squares 144 nm apart, and its own VDD and
VSS stripes begin 48 nm inside its edge. The router drops a V4 via on each
pin, and the via's M4 enclosure reaches the stripes. The fakeram macros,
whose pins are 288 nm apart, routed clean. Closing M4 between the FIFO's pins
and its obstruction alone only moved the markers onto that blockage (276
after five rounds, stopped). Closing V4 within 100 nm of the pin edge as well
makes the router reach each pin along M4 from a via outside the macro, and
the next route (r10) ended with no marker.

================================ ============ ============
route                            first        r10
================================ ============ ============
global route overflow            0            0
detailed route markers           302          0
antenna violations               0            0
================================ ============ ============

Not checked: timing on extracted wires for this run, which was stopped
before the final report.
