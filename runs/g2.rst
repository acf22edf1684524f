g2: key register clock leaves moved earlier
===========================================

g2 is g1 with a step after the tree (flow/key_clock.tcl, commit cd79241)
that moved each key register clock leaf later than the earliest key leaf
onto another tree net, chosen among the nets that drive the key leaves'
buffers and the nets one level above them, that landed it nearest to that
leaf and no more than 4 ps ahead of it, bounded at 25 ps ahead of the
core_clk mean.

At the tree the key registers arrived at 318.6 to 335.2 ps against a
core_clk mean of 342.0 ps (SS, estimates). The step moved 2 of the 18 leaves
and the key mean by 1.7 ps; the other six late leaves found no net that
landed them near the goal. Routed, the result was worse than g1::

  worst slack max -14.5     tns max -284.7
  worst slack min  -9.5     tns min -684.9

The difference from g1 lies within the repair's run-to-run spread, so g2 did
not test the lever. The step was written off on a wrong estimate of what an
earlier key clock is worth (the floorplan description, section Speed grade at
1.3 GHz, gives the corrected figure) and removed before g3. The timed
breakdown of the worst hold path in g2 (``key_data[70]`` into
``tree_key[70]``, shift_clk0 at FF): reference register early 319.2 ps,
key register late 376.5 ps, of which 33.3 ps is the derate on the shared
trunk, 14.5 ps the longer branch and 9.5 ps the derate below the common
point, with 10 ps of uncertainty and 5.4 ps of hold time on top.
