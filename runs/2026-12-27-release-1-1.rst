Release 1.1 sign-off
====================

Release 1.1 is commit d46a13c: the trunk routing stage, the clock tree at the
routed wire figure, and the views built from them. This record gives the runs
that sign it off, what stopped short of it, and the rebuild of the same commit
from an empty build folder.

Build
-----

* A clean clone at d46a13c, build folder outside the clone, 8 threads.
  Synthesis to detailed placement were kept by content hash from the
  release-1.0 run, whose scripts are unchanged. The clock tree, global route,
  trunk stage, detailed route, repair stage, final stage and views were built
  by that checkout. The views in ``views/`` at d46a13c are those it wrote.
* Stage times of that build are in the records "Trunk routing stage" and
  "Clock tree at the routed wire figure".

First ``make signoff`` on that build
------------------------------------

The sign-off command gave SIGNOFF PASS (31 checks passed; frozen, levels and
faults not applicable), and every own check up to the models against the flat
block passed. The run was stopped by the end of the working session while the
negative case of the models check was running, and a ``--release`` run started
beside it was stopped after its ``ir`` check, before ``lvs`` and ``drc``.
Neither run is counted.

Second ``make signoff`` on the same build
-----------------------------------------

``make signoff`` was run again in the same clone, with nothing to rebuild (every
stage kept by its content hash). It took 46 minutes; the sign-off command's
DRC was the longest step (1,573 s). Excerpts of its log:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        36 of 36 items passed, 260 s
   PASS  lvs          10 of 10 items passed, 938 s
   PASS  drc          3 of 3 items passed, 1573 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS orf: 31 passed; not applicable: frozen, levels, faults
   floorplan check: 680 passed, 0 failed
   four-state reset: PASS, 7 of 7 flop-driven control outputs unknown before reset, all 15 control outputs known for 64 clk_core cycles after the later release
   internal checks: PASS, 12 runs
   scan shift: PASS, 8 chains, 1419 shifts
   clk_core: 9031 registers from 2.533 to 3.376 ns, mean 2.980 ns, skew 0.843 ns
   clk_cfg: 81 registers from 2.709 to 2.756 ns, mean 2.734 ns, skew 0.047 ns
   clk_cfg mean arrival -0.246 ns from clk_core
   clock_report: insertion delay within 3.5 ns on every clock
   slew slow func: 11248 tree pins, 9118 register and macro clock pins, worst 0.358 ns at u_window_array/rows[4].points[9].u_point_gate.gate/CLK
   slew fast func: 11248 tree pins, 9118 register and macro clock pins, worst 0.161 ns at u_window_array/rows[4].points[9].u_point_gate.gate/CLK
   slew typical func: 11248 tree pins, 9118 register and macro clock pins, worst 0.219 ns at u_window_array/rows[4].points[9].u_point_gate.gate/CLK
   clock_slew: every clock pin within 0.4 ns at every corner and mode
   113 trunk nets
     met1 362 um
     met2 1104 um
     met3 1221 um
     met4 28479 um
     met5 27674 um
   check_trunks: every trunk wire is on met4 or met5 at double width, beyond pin access
   negative tests: 24 passed, 0 failed
   check_views: 2832 figures of the models agree with the flat block within 1.0% or 0.5 ps
   ok: tests/cases/views_setup_late.tcl
   make signoff: the command and every own check passed

The met1 to met3 lengths of the trunk nets are the pieces within one routing
tile of their pins, which the trunk check allows as pin access; none lies
beyond.

Release run
-----------

``signoff run signoff/orf.toml --release -j 4`` ran on the same build, with its
own output folder, beside the second ``make signoff``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 523 s
   PASS  slack        36 of 36 items passed, 524 s
   PASS  clocks       16 of 16 items passed, 653 s
   PASS  lvs          10 of 10 items passed, 1108 s
   PASS  drc          3 of 3 items passed, 1589 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS orf: 31 passed; not applicable: frozen, levels, faults

Its report names the release bars as applied and no check as left unrun.

Figures
-------

From the second ``make signoff`` (sign-off command and own scripts), slow
corner unless stated:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (d8cf8f0)
     - release 1.1 (d46a13c)
   * - setup, func
     - +0.651 ns
     - +0.692 ns
   * - hold, worst mode and corner
     - +0.049 ns (ff)
     - +0.047 ns (ff)
   * - cells placed
     - 71,269
     - 71,358
   * - power on the workload
     - 92.9 mW
     - 93.5 mW
   * - wire
     - not read here
     - 3,049,381 µm
   * - clk_core insertion (skew)
     - 3.358 ns (0.743 ns)
     - 3.376 ns (0.843 ns)
   * - clk_cfg insertion
     - 2.856 ns
     - 2.756 ns
   * - clock-tree slew, slow / typical / fast
     - 0.402 / 0.251 / 0.185 ns
     - 0.358 / 0.219 / 0.161 ns
   * - register clock pins, typical
     - 116 ps
     - 118 ps
   * - trunk wires on met1 to met3 beyond pin access
     - 345
     - 0
   * - SRAM address pins over 40 ps, slow
     - not read on the routed layout
     - 6 of 54, at most 40.47 ps (typical 27.62 ps, fast 22.12 ps)
   * - static drop
     - 0.23%
     - 0.23% (4.15 mV)

Sign-off's electrical check reads the SRAM address pins at 40.47 ps (slow),
27.62 ps (typical) and 22.12 ps (fast), the same figures as the flow's own
extraction gave for the address-pin reason in the configuration.

The two rows of ``signoff/pending`` at d46a13c (``clock_slew`` and
``trunk_layers``) are the project's own, which the sign-off command does not
read. They were taken out in a later commit on the strength of the first run's
own checks, and the second run confirms both checks pass.

Rebuild from an empty build folder
----------------------------------

A second clean clone at d46a13c, with an empty build folder, ran ``make
signoff`` at 8 threads, beside the runs above for its first hour. It took 2 h
34 min: every stage from synthesis to the views in 1 h 48 min, then the sign-off
command and the own checks. Stage times (s):

.. code-block:: text

   synth: 119 s floorplan: 4 s pdn: 19 s scan: 3 s global_place: 638 s
   scan_stitch: 3 s detailed_place: 490 s cts: 196 s global_route: 596 s
   trunk_route: 562 s detailed_route: 848 s extract: 65 s eco: 2695 s
   finish: 160 s views_slow: 25 s views_typical: 38 s views_fast: 30 s

It ended with SIGNOFF PASS (31 passed; ``rebuilt`` passes, so the views it
wrote equal those committed) and ``make signoff: the command and every own
check passed``. Each of the sign-off report's 87 figures equals the second run's
above, but for the bench's wall time. Against the build of the runs above
(``cmp``):

* the netlist, the placed, globally routed, trunk-routed, detailed-routed and
  repaired databases, the final database and netlist, the three timing models
  and the abstract are byte for byte equal;
* the tree stage's database differs in 3 bytes, inside the record of one
  instance (``u_axis_in/_1197_``); the global route database made from it is
  byte for byte equal, so nothing after it carries the difference. Its cause
  was not looked into;
* the parasitics differ only in their ``*DATE`` line, and the GDS only in its
  time stamps: KLayout's layout comparison finds the two GDS files equal
  (349 cells each).

So release 1.1 repeats from committed files and an empty build folder.

Not run
-------

* ``make signoff`` at the commits after d46a13c. They change text only
  (records, README, integration notes, the SRAM address-pin reason in the
  configuration, ``signoff/pending``); no stage's inputs changed.
