Clock tree structure
====================

The first routed run gave ``clk_core`` 3.923 ns of insertion against the 3.5 ns
limit. The latest registers sat behind clock gates whose registers are spread
over the die. Every gate hung one level above the leaf buffers whatever the
depth of its own branch, so a gate with a dozen leaf buffers below it added two
or three stages to its registers' path.

We reran only the tree stage (``flow/cts.tcl``) on the committed four-lane
placement of commit 8d2a754 with four threads, one change at a time, and read
the mean and worst arrival at the slow corner from the stage's own report
(placement parasitics, before timing repair). Each row below changes one thing
from the row above, except where noted.

.. list-table::
   :header-rows: 1

   * - tree
     - mean (ns)
     - worst (ns)
     - what the worst path showed
   * - gates one level above the leaves, trunk fan-out 4 (first routed run,
       its own placement)
     - 2.733
     - 3.51
     - centre gate of the loader behind three extra levels
   * - each gate hung where the trunk is as deep as its branch, gate and
       trunk fan-out 4
     - 3.005
     - 3.85
     - seven stages on the ungated side
   * - trunk and gate fan-out 8
     - 2.990
     - 4.16
     - a ``sdlclkp_4`` driving eight buffers, 1.146 ns and 1.174 ns of slew
   * - gate fan-out 2, trunk fan-out 8
     - 2.897
     - 3.79
     - a trunk buffer driving 0.47 pF spread over the die, 0.705 ns of slew
   * - gate fan-out 2, trunk fan-out 6
     - 3.056
     - 3.84
     - one more trunk level
   * - gate fan-out 2, trunk fan-out 8, trunk span at most 700 um
     - 3.228
     - 4.10
     - four trunk levels
   * - gate fan-out 2, trunk fan-out 8, trunk span at most 1100 um
     - 2.876
     - 3.54
     - three trunk levels, loads near 0.2 pF

Each ``clkbuf_16`` stage costs 0.45 to 0.65 ns at the slow corner with the
aging derate, so the number of stages sets the insertion delay. The gate is much
weaker than a ``clkbuf_16``, so it must drive only a couple of buffers beside
it. The last row is committed (``trunk_fanout 8``, ``trunk_extent 1100``,
``gate_fanout 2``). On the placement of commit 40a787b it gives a mean of 2.725
ns and a worst of 3.36 ns on ``clk_core`` and a mean of 2.677 ns on ``clk_cfg``
after eight balance buffers, before routing (tree stage of that build, 219 s at
eight threads).

What was not tried: clock gates cloned for each cluster, which would take a
stage off the gated side, and a tree built to measured arrivals rather than to
stage counts.
