First routed run, exploratory
=============================

This run took the back-end stages (``flow/cts.tcl``, ``flow/global_route.tcl``,
``flow/detailed_route.tcl``, ``flow/finish.tcl`` of commit a78f21b, in earlier
drafts) from a copy of a detailed placement to GDS, by hand and not through
make. The placement came from the same four-lane RTL as the committed design,
but from the earlier synthesis recipe (Kogge-Stone adders, ``map -B 0.9``,
about 92,000 cells placed). The figures therefore show what the back end does,
and are not the committed design's. No sign-off run was made on it.

The tree builder of OpenROAD gave 4.2 to 4.6 ns of mean insertion, so the trees
are built by the script: a root buffer below each clock pin, buffers at the
west and east mouths of the trunk channel, trunk levels of up to four sinks,
clock gates one level above the leaf buffers, a ``clkbuf_4`` beside each macro
clock pin, and leaf clusters of at most 40 registers on a ``clkbuf_16``. Trunk
nets get a double-width, double-spacing rule on met4 and met5.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - result
   * - clock trees and repair
     - about 8 min
     - setup +1.192 ns (ss), hold +0.039 ns (ff); 1,635 repair and 374 hold buffers
   * - global route, repair, antennas
     - 263 s
     - no overflow on any layer; setup +0.095 ns, hold +0.015 ns; 960 antenna
       violations repaired to 0
   * - detailed route
     - 3,442 s
     - 14 iterations (49,841, 26,607, 25,435, 5,349 ... 37, 0 markers);
       85 nets with antenna violations left
   * - finish
     - 143 s
     - fill, netlist, parasitics at three corners, GDS

The finish stage's own timing report was wrong for the clock nets, since the
script named each new clock net after its buffer, and ``read_spef`` then left
about 700 clock nets without parasitics (STA-1652). The naming is fixed in
``flow/cts.tcl``, and the figures below come from a copy with the nets renamed
and extracted again::

   slow  setup  WNS +0.904 ns  TNS 0
   fast  hold   WNS -0.018 ns  (s_axil_wdata -> u_axil_regs/status_clear)
   data-net slew  worst 1.68 ns against 0.75 ns, about 1,165 pins over

.. list-table:: Clocks at the slow corner
   :header-rows: 1

   * - clock
     - insertion
     - register range
     - skew
   * - ``clk_core``
     - 3.923 ns, over the 3.5 ns limit
     - 2.797 to 3.923 ns
     - 1.127 ns
   * - ``clk_cfg``
     - 3.316 ns
     - 2.981 to 3.316 ns
     - 0.335 ns

The latest ``clk_core`` registers are behind the centre clock gate of the
loader, whose registers are spread over the die, so its branch gets extra
levels. The clock slew check fails at every corner, worst 1.68 ns on the
``clk_cfg`` trunk, where the balance buffer (``clkbuf_2``) drove the whole trunk.
The trunk check finds 92 trunk wires on met1 to met3 (8.4 mm of met3). The
guides after global routing already hold met3 pieces on these nets, and antenna
repair is the suspected cause, not yet confirmed.

Changes that follow, not yet run: balance buffers between the pin and the root
(a partial tree rerun builds and puts the two means 0.058 ns apart), the centre
gate hung higher in the trunk, antenna repair and another detailed route after
routing, and the trunk guides compared before and after antenna repair. The
SRAM address pins read 317 ps in this placement, against the macro's 40 ps.
