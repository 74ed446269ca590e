Closure run
===========

This run took the spread placement, the clock trees sized by load and the
repair at global route through detailed routing and sign-off. It ran at 8
threads in a clone with its own build folder. Synthesis, floorplan, power grid,
scan and placement were kept by their content hashes from the build of the
placement work, whose scripts are the committed ones; the tree and every later
stage ran afresh. The first attempt at commit 452fda0 stopped in the second
repair round at global route:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire12067
   [ERROR DPL-0036] Detailed placement failed.

The legaliser searched only its default reach (500 sites, 100 rows) for a wire
buffer that repair had put over a macro, with the trunk cells locked around it.
At commit 440215f both legalisations after repair reach 2,000 sites and 400
rows, and the run went through. Commit 861d508 changed only where the final
stage finds the GDS scripts, so the final stage ran again on the same routed
database.

Stage times: tree 325 s, global route 713 s (19 extra iterations, no
overflow), detailed route 1,357 s (31,474, 13,656, 11,118 markers in the first
three iterations, then 0), final 163 s. The first full pass took over two hours
in detailed routing.

Sign-off
--------

``make signoff`` at commit 440215f gave SIGNOFF FAIL: 25 checks passed, antenna,
slack and record were open, and clocks, electrical and rebuilt failed only
because two pending rows no longer matched a miss and the committed views were
the first pass's. The rows and views were brought up to date in commit 34f6207,
and ``make signoff SIGNOFF_ARGS=--record`` there gave SIGNOFF FAIL with 27 checks
passed: record failed only because its pending row still stood while the run
wrote ``runs/signoff.csv``. The own checks passed except clock-net slew and
trunk layers. With the file committed and the row removed (commit dced94a), the
command alone ran again on the same build and gave SIGNOFF OPEN: 28 checks
passed, antenna, slack and electrical open.

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - closure run
   * - setup, func, slow (ns)
     - +0.233
     - +0.651
   * - hold, func, fast (ns)
     - -0.045
     - +0.018
   * - hold, shift, worst (ns)
     - -0.072
     - -0.144 (typical, reset inputs only)
   * - data pins over 0.75 ns, slow
     - 1,629 (worst 3.048 ns)
     - 3 (worst 0.792 ns)
   * - capacitance misses
     - 5 and one SRAM read-data pin at 64.9 fF
     - 0
   * - antenna nets
     - 69
     - 89
   * - register clock pins, typical
     - 210 ps
     - 116 ps
   * - clk_core insertion, slow (ns)
     - 3.840
     - 3.358 (mean 3.046, skew 0.769)
   * - clk_cfg insertion, slow (ns)
     - 2.875
     - 2.855, mean 0.274 ns before clk_core
   * - clock-net slew, slow (ns)
     - 0.981
     - 0.402
   * - trunk wires on met1 to met3
     - 96
     - 329
   * - cells placed, utilization
     - 69,721, 50.4%
     - 70,961, 50.9%
   * - power (mW)
     - 88.4
     - 92.9
   * - DRC, LVS, IR drop
     - clean, clean, 0.23%
     - clean, clean, 0.23%

The shift hold misses are the two reset inputs into their synchronisers, which
only shift times. The repair stage pads them with delay cells, but it stays
outside the chain (runs/2026-12-26-repair-stage.rst). Antenna nets rose because
the spread layout has longer nets: repair at global route left none with its
30% margin, and the detailed router's wires differ from the global routes. The
clock-net slew misses by 2 ps on one second-level trunk net that also carries
8 antenna diodes. The trunk wires on met3 come from the detailed router, which
runs trunk spans on met3 outside their guides (runs/2026-12-26-clock-tree-load.rst).
