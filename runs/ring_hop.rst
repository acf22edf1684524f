Ring hop counts: own check and a planted ring node that ignores bit 31
======================================================================

A ring node that compares only bits 30:24 of a header's hop count with zero,
instead of bits 31:24, passes every bench run; the ring hop check fails on
it. Such a node takes a frame at a hop count of 128 for its own: it
replaces a read's data word with the register's value and writes a write's
data word into the register, while it still forwards the header with a
count of 127. Both
show at the ports of the block: the read's data word comes back changed on
``ring_out_data``, and a write of CONTROL or PUSH_FIRST starts a BIST run or
takes FIFO space, which STATUS and FIFO_FREE show. So an output can show
the fault, and the ring hop check is its test. The RTL is that of releases
1.3 and 2.2.

Cause
-----

The bench's ring run sends headers at hop counts 0, 1, 2 and 255 and its
reads at 0. Of the 256 counts, only 128 differs from zero in bit 31 alone,
so none of them tells the two compares apart. The bench's ring monitor
compares every forwarded word with the word sent, so one frame at 128 would
catch it, but the bench is locked and can't take one.

Change
------

- ``tests/ring/ring_hop_tb.sv``, run by ``make ring-hop-check`` with the
  simulator on the sources of a design description (release 1.0's
  design.json by default; ``RING_HOP_DESIGN`` names an ECO's or the grade's)
  at its first clock's period. After both resets it sends, at every hop
  count from 1 to 255, a read of STATUS with a data word of its own, a write
  of 1 to CONTROL (BIST start) and a write of a NODE_WRITE header to
  PUSH_FIRST. Every header must leave one ring_clk cycle later with its
  count less one and its other bits, reserved bits included, unchanged;
  every read's data word must come back unchanged; and STATUS and FIFO_FREE
  must then read as before. The same frames at a count of zero show that
  each would be seen: the read returns STATUS, the start runs BIST to
  bist_done, and the push then takes a FIFO word.
- ``tests/cases/ring_node_hop_bit31.patch`` plants the fault in the frozen
  RTL. Every sign-off configuration lists it as a ``[[fault]]`` whose test
  is the ring hop check on that release's sources; those of the ECO
  releases and the grade remake their patched sources from the faulted RTL
  first (``make eco-src``, ``eco3-design``, ``grade-design``,
  ``grade-eco3-design``).
- The function checks that CI and ``make bench``, ``eco-bench`` and
  ``eco3-bench`` run include the faults check, and CI's bench lane runs
  ``make ring-hop-check``.

Runs
----

At commit 0445592, ``make ring-hop-check`` passed on the sources of release
1.0 (design.json), release 1.3 (build/eco3/design.json) and release 2.2
(build/grade_eco3/design_1300.json, core_clk 0.7692 ns)::

  ring hop check: 0 of 9 checks failed

and ``signoff run CONFIG -j 2 --only faults`` passed on all six
configurations (steatite_pcl, steatite_pcl_eco, steatite_pcl_eco2,
steatite_pcl_eco3, steatite_pcl_1300 and steatite_pcl_1300_eco3), each
with::

  pass ring_node_hop_bit31: the command exited with 2 and printed 'FAIL read data word kept at counts 1 to 255'

On the faulted sources the check reports::

  FAIL read data word kept at counts 1 to 255 at 4956.000 ns: read of STATUS at count 128: data word 5a5aa525 came back as 00000001
  FAIL STATUS kept by writes at counts 1 to 255 at 9640.000 ns: STATUS 0000010d, 00000001 before

(the write of CONTROL at 128 started a BIST run, and the push at 128 was
then dropped, setting push_dropped).

That the bench misses it was seen twice. With the simulator, each of the
ten bench runs of 8ac5edd ends ``BENCH PASS`` on the faulted RTL. And on a
clean clone of 8ac5edd, with a ``[[fault]]`` that asked bench run
``test=ring`` to fail, ``signoff run signoff/steatite_pcl.toml --only
bench,faults`` passed every bench run (15 of 15) and failed the faults
check::

  fail ring_node_hop_bit31: no item of bench:run/test=ring went from pass to fail

Not checked
-----------

The ring hop check runs on RTL alone; the gate-level runs of the sign-off
command run the locked bench, which has no frame at 128, on each netlist.
