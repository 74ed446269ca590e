# orf: range-image outlier filter

`orf` removes isolated returns from one lidar head's range image. Points arrive
column by column on a 64-bit AXI4-Stream, the last six columns are kept in three
pairs of 512x32 SRAMs, and for each point the block counts how many of its 49
neighbours in a 5-beam by 5-column dual-return window lie within a radius that
grows with range. Every point leaves in input order with its keep flag and
support count in TUSER. An AXI4-Lite slave sets k, the minimum radius and the
minimum support, and returns per-frame dropped and empty counts. The block is
built flat on sky130hd (sky130_fd_sc_hd and sky130_sram_macros) at 78.6432 MHz.

![Routed block](doc/layout_routed.png)

The picture is the routed block of the first full pass, cells coloured by unit
and fill in grey (wires are not drawn): SRAM pairs in two rows, converter
(orange), register array (blue) and lanes (green) in the corridor between them.

**Status: not signed off.** `make signoff` from a clean checkout runs every
stage to GDS, the sign-off command and the project's own checks. In a clone
with an empty build folder it ended with SIGNOFF OPEN at commit 2d27c39: 25
checks pass (among them gatesim, equivalence, crossings, routing, IR drop, DRC
and LVS), and antenna, slack (hold), clocks (register clock-pin slew), electrical,
the throughput goal and the record are open and listed in `signoff/pending`.
Three own checks fail and are listed there too: insertion delay, clock-net slew
and trunk layers. The record is runs/2026-12-26-first-full-pass.rst.

**RTL freeze** is declared at commit 40a787b, the last change to `rtl/`. The
outline is fixed with it: die 2594.4 x 1863.2 um (4.834 mm²), core 2564.04 x
1825.12 um, 49.4% utilization after detailed placement and 50.4% on the routed
block (cells, taps and macros over the core, fill left out). From here an RTL
change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the first `make signoff` of commit aca7b76 in a clean clone
at 8 threads, unless the run column names another.

| target | specification | measured | run |
|---|---|---|---|
| throughput | ceil(49/LANES) cycles a point, at most 15 | 13.000 at four lanes (the locked goal says 10, pending) | bench `workload` |
| size | about 36,000 cells, limit 72,000 | 59,381 cells synthesized, 69,721 placed | `make synth`, runs/unit_cells.rst |
| outline | 1.4:1, 46% at first synthesis | core 2564.04 x 1825.12 um, 50.4% routed | `signoff` placement |
| setup, func, ss 1.60 V 100 C | no negative slack | +0.233 ns | `signoff` slack |
| hold, every mode and corner | no negative slack | -0.072 ns (shift, typical), open | `signoff` slack |
| bench, gate-level | every run passes | 12 of 12 on RTL, synthesized and final netlists | `signoff` bench, gatesim |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | `signoff` mutants, runs/2026-12-26-mutant-survivors.rst |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | `signoff` coverage |
| equivalence, RTL match | proved | pass | `signoff` equiv, rtl |
| four-state reset | no control output unknown after reset | 15 of 15 known | `make four-state` |
| scan shift | every chain delivers its pattern | 8 of 8 chains, 9,112 flops (stitched netlist) | `make scan-shift` |
| insertion delay | at most 3.5 ns, both clocks, slow corner | 3.840 ns clk_core, 2.875 ns clk_cfg, open | `scripts/clock_report.tcl` |
| clock balance | clocks balanced to each other | clk_cfg mean 0.518 ns before clk_core | `scripts/clock_report.tcl` |
| transitions | 0.75 ns data, 0.4 ns clock | 3.048 ns data (1,629 pins), 0.981 ns clock, open | `signoff` electrical, `scripts/clock_slew.tcl` |
| register clock pins | 150 ps at typical | 210 ps, 1,619 of 9,112 pins over, open | `signoff` clocks |
| clock trunks | met4 and met5 only, double width | 96 wires on met1 to met3, open | `scripts/check_trunks.tcl` |
| routing | no overflow, no DRC marker | 0 overflow, 0 router markers, 69 antenna nets (open) | `signoff` routing, antenna |
| SRAM address pins | 40 ps, the macro's limit | 41 to 42 ps after placement, listed as a macro-pin exception | `signoff/orf.toml` |
| static IR drop | 3% per rail | 0.23% (4.1 mV) at 88.4 mW | `signoff` power, ir |
| DRC, LVS | clean | clean | `signoff` drc, lvs |

## Build and test

The tools the project needs are on the machine image: Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff`
command, which is the project's sign-off. Only its SIGNOFF PASS counts as signed
off. The PDK is read from `$PDK_ROOT/sky130A`.

- `make ci` is the test command, and `.ci/run` calls it: the bench and mutants
  through `signoff run --only lock,design,bench,mutants,coverage`, synthesis, floorplan
  and global placement, `signoff run --early` on the placed database, the
  floorplan check, the aging-derate check, the four-state reset check, scan
  shift, and the negative test of every own check (24 cases). `.ci/run` took
  19 min 42 s in a clean clone of commit 2d27c39 at 8 threads, with an empty
  HOME.
- `make synth`, `make floorplan`, `make pdn`, `make scan`, `make place`,
  `make cts`, `make route`, `make final`, `make gds` build the stages into
  `build/orf/`. `make views` writes the hand-off views (abstract LEF, a timing
  model per corner, netlist) and `make handoff` copies the LEF and Liberty into
  `views/`. `make eco` is the repair stage on the extracted routed layout,
  which the final stage does not take yet. `make final` needs `FLOW_HOME` for
  the GDS streaming script. A stage runs again only when the hash of its
  inputs changes. `NUM_THREADS` (default 8) is part of every stage's inputs,
  since results repeat exactly only at a fixed thread count.
- `make signoff` rebuilds every stage, runs `signoff run signoff/orf.toml`
  (the whole sign-off, about 25 minutes here) and the project's own checks
  (floorplan and utilization, per-unit cells, aging derate, four-state reset,
  scan shift, insertion delay and skew, clock-net slew, trunk layers, and the
  negative case of each), and fails if any of them failed. From empty it takes
  about three and a half hours at 8 threads, two of them in detailed routing.
  Items not met yet are listed in `signoff/pending` with their figure and
  cause.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `orf` the top |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one Tcl script per stage and the settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tests/` | bench files of the own checks and their cases |
| `views/` | hand-off views: abstract LEF and timing models (slow, typical, fast), generated by `make views` |

## Closed and open

Closed: specification, interface and design review record; RTL of every unit at
full size, frozen at 40a787b; reference model and testbench (12 runs); constraints
by mode; the flow from RTL to GDS with scan chains, hand-built clock trees and
hand-off views; the first full sign-off run from a clean checkout; CI with
coverage.

Open (where a check fails, the item and its figure stand in `signoff/pending`):
- The locked throughput goal of 10.0 cycles a point is the five-lane figure. The
  first synthesis set four lanes by the sizing rule, which gives 13, so the goal
  stays pending until the limits follow the lane count.
- Hold (-0.072 ns), data slew and capacitance, and 69 antenna nets on the routed
  layout. The repair stage (`make eco`) fixes them on the extracted layout, but
  its detailed route takes over an hour at this size, so the final stage does
  not take it yet.
- Clock insertion (3.840 ns against 3.5 ns), clock-net slew (0.981 ns), register
  clock-pin slew at typical (210 ps against 150 ps), the balance of the two
  trees (0.518 ns) and 96 trunk wires on met3. The diagnosis is in
  runs/2026-12-26-first-full-pass.rst and runs/2026-12-26-clock-tree.rst.
- The SRAM address pins read 41 to 42 ps against the macro's 40 ps, which is
  10% to 90%; no cell arrangement meets it with margin at the slow corner, so
  the pins are a listed macro-pin exception.
- runs/signoff.csv is not recorded yet.
- Six mutants survive the default draw. Each changes no output, by the argument
  in runs/2026-12-26-mutant-survivors.rst, and the bars are met.
- The one branch that coverage does not reach is the `scan_mode` bypass of the
  reset synchroniser.
- Scan shift is simulated on the stitched netlist, not yet on the final one.
