Range-image outlier filter: integration notes
=============================================

The SoC carries two instances of ``orf``, one for each front lidar head. Each
instance is a hard block with six SRAM macros inside, delivered as the views
below. This note says what the top level must provide and what it can rely on.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - use
   * - GDS
     - ``make gds``
     - layout for the chip assembly
   * - LEF abstract
     - ``make views``
     - placement and routing of the top level
   * - Liberty, slow and fast
     - ``make views``
     - timing of the block at the top level, one corner per file
   * - scan-inserted netlist
     - ``make views``
     - top-level simulation, equivalence and scan
   * - SPEF
     - ``make views``
     - parasitics of the block, for flat timing
   * - SDC
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
     - the block's constraints with their derates, by mode

Each Liberty view is written in a session with only its own corner loaded,
because a session with several corners gives the fast view the slow
clock-to-output and hides hold misses at the top.

Clocks and resets
-----------------

``clk_cfg`` must be exactly half the frequency of ``clk_core`` with rising edges
aligned, from the same source, since the paths between them are timed as
single-cycle paths and have no synchroniser. The block's two trees are balanced
to each other inside the block, with at most 3.5 ns of insertion delay at the
slow corner, so the top level balances its own sinks to that latency.

Both resets are active low and are synchronised inside the block on assertion
and on release. The clocks must run while a reset is asserted, and each reset
must stay low for at least four cycles of its clock. The top-level reset nets
must reach the block's pins within one ``clk_core`` period.

Pins and power
--------------

The input stream enters on the west edge and the output stream leaves on the
east edge. Both clock pins, the AXI4-Lite port, the resets and the scan ports are
on the north edge. Signals use met1 to met4. The block's grid ends in met5
straps that reach the west and east edges, where the SoC's grid abuts, and its
supplies are ``VPWR`` and ``VGND``. Static drop inside the block is held to 3% of
the supply with 5 mW assumed for each SRAM, so the top level's own share of the
drop budget comes on top of that.

Test
----

With ``scan_mode`` and ``scan_en`` at 1, the eight chains shift from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are clocked by ``clk_core`` and
chain 7 by ``clk_cfg``, and both clocks run at 20 MHz from the tester in shift.
In functional use both scan controls must be tied to 0.
