signoff_r18: whole sign-off of the closure layout
=================================================

The closure layout (run r18.2, ``FLOW_RUN=closure``: 24 ternary entries, the
location map read registered, the 256x64 SRAMs behind their own clock gates,
setup +3.7 ps at SS and hold +1.9 ps at FF in the flow) was given to the
sign-off command for the functional IR case with
``signoff run signoff/steatite_pcl.toml -D run=closure -j 6``. The run
started on the power grid of r18.2, before the 6.25 um mesh of r19, and took
well over an hour on a loaded machine. The checks below had reported when
this record was written. The shift IR case was not run on this layout.

Results
-------

============== ======= ========================================================================
check          result  figures and cause
============== ======= ========================================================================
lock           pass
placement      pass    legal, taps within reach
size           pass    synthesized cells within 1.5 times the 100,000 ceiling
structure      pass    lockup latches allowed by name
design         pass
grid           pass    both supply nets in one piece, fed at their bumps
lvs            pass    7 of 7 items, SRAMs as black boxes
routing        pass    no router marker
power          pass    functional workload on the final netlist
equiv          pass    routed against synthesized netlist
rtl            pass    every register, clock and macro input matches the RTL; only the three
                       stale pending rows failed, and they are removed
bench          pass    nine runs
gatesim        pass    18 of 18: the nine runs, BIST among them, on the synthesized and the
                       routed netlist from three random starts and from all ones
coverage       pass    lines and branches; only a stale pending row failed, since removed
mutants        open    24 of 30 over all modules, 19 of 20 in control logic (pending row)
crossings      fail    13 of 17: ``u_ring_reset_sync.stage2`` into the FIFO write enable in
                       bist (now listed as static), and
                       ``u_status_mirror.u_acknowledge_sync.stage1`` feeding a lockup latch in
                       chain 12 (stitched as a pair in r19)
ir             fail    VDD 11.98% (75.5 mV) at rule SRAM 3, VSS 2.87%, on the old grid; r19
                       reads 2.39% and 2.0% with the 6.25 um mesh
============== ======= ========================================================================

Report lines::

  PASS  lvs          7 of 7 items passed, 457 s
  FAIL  crossings    13 of 17 items passed, 2040 s
  PASS  equiv        6 of 6 items passed, 2474 s
  PASS  routing      5 of 5 items passed, 4230 s
  fail drop/VDD: 11.981 % (at most 2.4), 75.5 mV at u_lookup.u_leaf_match.g_slot[3].u_memory.u_macro

drc passed (3 of 3) and goals passed (3 of 3). The timing group did not
finish: the openroad session for func at SS was still writing its path table
after 60 minutes, with the machine loaded by other runs, so slack, clocks,
electrical, sdc, constrained, exceptions, corners and parasitics ended as
errors, and the verdict is SIGNOFF FAIL. The sessions had written their
setup and hold reports before that. The worst paths in them (ns) are:

======= ========== ========= ========== =========
mode    setup SS   setup FF  hold SS    hold FF
======= ========== ========= ========== =========
func    -2.6795    -2.4391   -0.0040    -0.0051
bist    -2.6795    -2.4391   -0.0040    -0.0249
shift   +0.3788    +0.7215   -0.0911    -0.0691
capture +0.3788    +0.7215   -0.0911    -0.0691
======= ========== ========= ========== =========

The func and bist setup misses are the scan data into SI pins seen in
signoff_r12, and the shift and capture hold misses are the FIFO write pins
behind the write clock switch, which the RTL now forces to its ring side in
the scan modes (r19, not judged yet). These figures come from the reports,
not from the slack check's verdict. The first sign-off (signoff_r12) gives their figures
on the r12 layout, and signoff/pending keeps its rows for the items not yet
judged again.
