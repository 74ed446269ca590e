First full pass to GDS and sign-off
===================================

``make signoff NUM_THREADS=8`` ran in a fresh clone with an empty build folder.
It started at commit 3c2a452. Three flow commits followed while it ran
(61392d9 hand-off views, f4ee5a0 extraction stage, aca7b76 final stage from the
routed database), and make was started again after each. Every stage whose
inputs were unchanged was kept by its hash, so the result is that of a clean
checkout of aca7b76. A second build folder, a stage ahead on the same commits
and thread count, gave identical reports at every stage that both ran
(placement WNS +0.322 ns, tree stage +0.094 ns setup and +0.043 ns fast hold),
and served to find faults before the clean run reached them.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 78 s
     - 59,381 cells, 9,112 flip-flops
   * - global placement
     - 538 s
     - WNS -0.034 ns, 49.1%
   * - detailed placement
     - 433 s
     - WNS +0.322 ns, TNS 0, 49.4%; SRAM address pins 41 to 42 ps
   * - clock trees and repair
     - 183 s
     - mean arrival 2.725 ns (``clk_core``) and 2.677 ns (``clk_cfg``), worst
       3.36 ns; setup +0.094 ns, fast hold +0.043 ns
   * - global route and repair
     - 265 s
     - no overflow after 32 extra iterations; setup -1.499 ns before repair,
       -0.240 ns after; hold -0.103 ns (fast); 3,343 diodes, 8 antenna nets left
   * - detailed route
     - 7,239 s (two builds sharing the machine)
     - 46,267 markers after the first pass, 0 after the last
   * - finish
     - 150 s
     - fill, netlist, SPEF at three corners, GDS
   * - sign-off command
     - 1,510 s (DRC the longest)
     - verdict below

The sign-off command
--------------------

The first run failed only where a pending row had nothing left under it, where
the hand-off views were not yet committed, and on the four constant and 22
unread AXI4-Lite ports, which are now listed under ``[[allow]]``. These checks
passed: lock, design, size, bench, coverage, mutants, gatesim (synthesized and
final netlists), equiv, rtl, crossings, placement, macros, grid, routing,
power, ir, drc, lvs, corners, parasitics, sdc, constrained and exceptions.

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2594.4 x 1863.2 um (4.834 mm²)
   * - core
     - 2564.04 x 1825.12 um
   * - utilization (cells, taps and macros over the core)
     - 50.4%
   * - placed cells
     - 69,721
   * - setup, func, slow
     - +0.233 ns
   * - hold, worst
     - -0.072 ns (shift, typical)
   * - power on the workload
     - 88.4 mW, 43.2 mW of it in the six SRAMs
   * - IR drop
     - 0.23% (4.1 mV)
   * - router markers, DRC
     - 0, 0

What stays open, from the run::

   antenna nets: 69 nets break an antenna rule ... ratio 617.67, at most 400.00
   slack hold/shift/tt_025C_1v80: -0.071734 ns, rst_cfg_n to u_reset_cfg.stage1_q$_DFF_P_/D
   slack hold/func/tt_025C_1v80: -0.045168 ns, ...rows[6].coordinates[37]$_DFF_P_/Q to ...rows[4].coordinates[122]$_DFF_P_/SCD
   clocks slew/func/tt_025C_1v80: 209.61 ps (at most 150) ...; 1619 of 9112 pins over
   electrical slew/func/ss_100C_1v60: 1629 pins over; worst u_window_array/_13542_/D1 3.048 ns
   goals bench_cycles_per_point: 13 (at most 10)

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, utilization and chains
     - pass (50.4%, 8 chains)
   * - aging derate
     - pass, both modes
   * - four-state reset
     - pass, 15 control outputs known after reset
   * - scan shift (stitched netlist)
     - pass, 8 chains, 1,419 shifts
   * - insertion delay and skew
     - fail: ``clk_core`` 3.840 ns (mean 3.294, skew 1.232 ns), ``clk_cfg``
       2.875 ns (mean 2.776 ns, 0.518 ns earlier than ``clk_core``)
   * - clock-net slew
     - fail: 0.981 ns at the slow corner on a leaf buffer behind a clock gate
   * - trunk layers
     - fail: 96 wires on met1 to met3 (7,640 um of met3)

Second run
----------

With the pending rows brought up to date, the two port lists under
``[[allow]]`` and the hand-off views committed, ``make signoff`` ran again in the
same clone at commit 2d27c39. No stage was rebuilt, since no stage's inputs had
changed, and the command gave::

   SIGNOFF OPEN orf (not signed off): 25 passed; open: antenna, slack, clocks,
   electrical, goals, record; not applicable: frozen, levels, faults

The own checks gave the same results as above, so make signoff itself still
fails on insertion delay, clock-net slew and trunk layers, which stand in
``signoff/pending`` under the project's own keys.

Diagnosis
---------

The data slews come from detours. Global routing needed 32 extra iterations to
clear overflow in small spots of the window array, where only met1 and met3
carry horizontal signals, and a two-pin net there ended with 0.27 pF of wire.
The layout picture shows why: the logic sits in one block in the middle of the
corridor at the placer's density of 0.55, while the rest of the core between the
SRAM rows is empty. A lower density spreads the window array over that space. A
routability-driven global placement (same density) was tried on the same
netlist and made it worse: 48 extra iterations at global route, and it skipped
the timing-driven repair (WNS -0.562 ns after detailed placement).

Clock insertion grew by about 0.5 ns from the placement estimate, mostly on the
leaf nets, which route on met1 to met3. The clock-pin slew at typical and the
clock-net slew both point at leaf clusters that are too large for routed wire and
at clock gates that drive two buffers far apart.

The repair stage after routing (``flow/eco.tcl``) repaired 696 slew misses and
97 hold endpoints on the extracted layout in its first run. Its detailed route
then started with 53,946 markers, as if routing afresh, and runs well over an
hour, so the final stage takes the routed database for this pass. Its first
version also extracted parasitics in the same session before routing, which
rewrote wires that the router then rejected (DRT-1010, 24 lines), so extraction
now runs in a session of its own (``flow/extract.tcl``).

Not run in this pass: the repair stage to its end, scan shift on the final
netlist (the check reads the stitched database), and ``--record``.
