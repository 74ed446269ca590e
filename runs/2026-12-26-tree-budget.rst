Clock tree at the routed wire figure
====================================

The release-1.0 tree sized trunk drivers at 0.000170 pF/µm of wire, and routed
trunk wire came out at a median 1.23 times that. Attempt 2 of the clock-net slew
record took the routed figure and read 0.447 ns at the first driver below the
root, because the root's budget counted the channel but not the met4 run down
the column of drivers. On the spread placement each of the seven column drivers
fed a single third-level buffer, some 0.42 ns of insertion for nothing.

``flow/cts.tcl`` now counts trunk wire at 0.000210 pF/µm. The root's budget
covers the channel, the column and the drivers' pins, and a column too long for
the root is shortened from below and its groups formed again. Second-level
buffers far from the mouth move towards it as far as their own load allows (95%
of the budget), but no nearer than half a driver's reach. The level between the
column and those buffers stands at points where the driver and the buffer see
about the same load, rather than at group centres. Trunk groups are cut at 97%
of the budget, because legalisation moved some drivers to 0.202 to 0.206 pF. A
column driver that would feed a single buffer drives that buffer's sinks itself
where they fit, a case that did not arise on this placement.

Tree-stage trials on the release placement (4 threads, tree only):

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - column drives the second-level buffers, cut until each half fits
     - 15 column drivers, root 0.381 pF, eight stages
   * - the fewest groups, a repeater where a group is far
     - 12 drivers, root 0.340 pF, a repeater on every column driver, seven stages
   * - a level between column and second-level buffers at load-balanced points
     - 8 drivers, root 0.2000 pF, the far west buffer still at 0.205 to 0.209 pF
   * - the same with far second-level buffers pulled towards the mouth (kept)
     - 4 column drivers over 10 buffers, six stages, every driver within budget
       (highest 0.195 pF)

.. code-block:: text

   load clock_root_clk_core              4 sinks 0.184 pF of 0.200 pF
   load clock_mouth_1_clk_core           3 sinks 0.185 pF of 0.200 pF
   load clock_root_clk_cfg               2 sinks 0.053 pF of 0.200 pF

On placement estimates after repair (``scripts/clock_report.tcl`` and
``scripts/clock_slew.tcl`` on the stage's database, 8 threads, commit 32ede93):

.. list-table::
   :header-rows: 1

   * - 
     - release-1.0 tree
     - new tree
   * - drivers below the ``clk_core`` root
     - 7, each feeding one buffer
     - 4, feeding 2, 2, 3 and 3 buffers
   * - ``clk_core`` insertion / mean / skew (ns)
     - 3.157 / 2.891 / 0.691
     - 2.947 / 2.717 / 0.646
   * - ``clk_cfg`` insertion (ns), delay buffers
     - 2.900, 9
     - 2.768, 6
   * - worst tree slew, slow (ns)
     - 0.371 at ``clock_mouth_1_clk_core/A``
     - 0.299 at ``clock_leaf_clk_core_182/A`` (4 threads)
   * - setup / hold after repair (ns)
     - +0.044 / +0.046
     - +0.018 / +0.050

Setup after the tree's repair is 26 ps worse than before: the worst path,
``u_window_loader/centre_row[0]`` to ``u_window_array/rows[1].column_hot_q[4]``,
launches 0.49 ns after it captures. Repair closed it with TNS 0. The pulled
second-level buffers sit near their budget (0.19 to 0.195 pF on the routed
figure), which leaves less room for nets that route longer than the median.
