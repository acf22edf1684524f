r22_fp: floorplan with macro sizes read from the masters
========================================================

The floorplan script placed the SRAMs with their sizes typed in (rule SRAM
33.25 by 84.0 um, node SRAM 16.72 by 42.0 um, FIFO height 33.6 um), so a
derivative with other memories would have been placed from the wrong
outlines. The script now reads width and height from each macro's master,
as it already finds the instances by query, and the map SRAM's offset uses
its own master instead of the node SRAM's (both are fakeram_256x64).

To show that the layout does not move, synthesis and the flow up to
placement were run from a clean clone of commit 1954605 with the change
(``make synth && make place FLOW_RUN=r22``), and the results compared with
those of the release sign-off's r22 build::

    649f26dc...aaf6aa83  release build, r22/3_place.def
    649f26dc...aaf6aa83  this run,      r22/3_place.def

The placed DEF, the placed netlist, the macro placement script that the
flow writes and the scan chain table are equal byte for byte. The stages
after placement were not run here; the next whole sign-off rebuilds them.
