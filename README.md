# orf: range-image outlier filter

`orf` removes isolated returns from one lidar head's range image. Points arrive
column by column on a 64-bit AXI4-Stream, the last six columns are kept in three
pairs of 512x32 SRAMs, and for each point the block counts how many of its 49
neighbours in a 5-beam by 5-column dual-return window lie within a radius that
grows with range. Every point leaves in input order with its keep flag and
support count in TUSER. An AXI4-Lite slave sets k, the minimum radius and the
minimum support, and returns per-frame dropped and empty counts. The block is
built flat on sky130hd (sky130_fd_sc_hd and sky130_sram_macros) at 78.6432 MHz.

![Placed block](doc/layout_placed.png)

The picture is the detailed placement of the run named below: SRAM pairs in two
rows, converter (orange), register array (blue) and lanes (green) in the
corridor between them.

**Status: not signed off.** The committed design is built through detailed
placement. The clock-tree, routing and GDS stages exist, and one exploratory
run took an earlier placement to GDS (runs/2026-12-25-first-route.rst), but no
whole sign-off run has been made.

## Targets and results

Figures come from commit 8d2a754 in a clean clone: `make ci` and then
`make place`, at 8 threads. Coverage comes from `signoff run --only
coverage,mutants` on the same RTL at commit 8b3e575.

| target | specification | measured | run |
|---|---|---|---|
| throughput | ceil(49/LANES) cycles a point, at most 15 | 13.000 at four lanes | bench `workload`, `signoff --only bench` |
| size | about 36,000 cells, limit 72,000 | 59,327 cells synthesized | `make synth`, runs/2026-12-25-synthesis-recipe.rst |
| outline | 1.4:1, 46% at first synthesis | 2562.2 x 1825.1 um core, 46.0% | `make floorplan` |
| placed setup, func, ss 1.60 V 100 C | WNS within 5% of 12.716 ns at placement | +0.291 ns WNS, TNS 0, 49.4% utilization (global placement -0.472 ns) | `make place` |
| bench | every run passes | 12 of 12 runs | `signoff --only design,bench` |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 18 of 20 caught | `signoff --only mutants` |
| coverage | 90% lines and branches | 100% lines, 99.6% branches (282 of 283) | `signoff --only coverage` |
| four-state reset | no control output unknown after reset | 15 of 15 known | `make four-state` |
| scan shift | every chain delivers its pattern | 8 of 8 chains, 9,112 flops | `make scan-shift` |
| hold at ff 1.95 V -40 C | no violation | -0.018 ns, exploratory run only | runs/2026-12-25-first-route.rst |
| insertion delay | at most 3.5 ns, both clocks | 3.923 ns clk_core, 3.316 ns clk_cfg, exploratory run only | `scripts/clock_report.tcl` |
| transitions | 0.75 ns data, 0.4 ns clock | 1.68 ns data and 1.68 ns clock, exploratory run only | `scripts/clock_slew.tcl` |
| clock trunks | met4 and met5 only, double width | 92 trunk wires on met1 to met3, exploratory run only | `scripts/check_trunks.tcl` |
| routing | no overflow, no DRC marker | 0 overflow, 0 router markers, 85 antenna nets, exploratory run only | `make route` |
| SRAM address pins | 40 ps, the macro's limit | 135 ps after placement, open | `make place`, runs/2026-12-25-first-placement.rst |
| static IR drop | 3% per rail | not yet measured | needs routing |
| DRC, LVS | clean | not yet run | needs GDS |

## Build and test

The tools the project needs are on the machine image: Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff`
command, which is the project's sign-off. Only its SIGNOFF PASS counts as signed
off. The PDK is read from `$PDK_ROOT/sky130A`.

- `make ci` is the test command, and `.ci/run` calls it: the bench and mutants
  through `signoff run --only lock,design,bench,mutants`, synthesis, floorplan
  and global placement, `signoff run --early` on the placed database, the
  floorplan check, the aging-derate check, the four-state reset check, scan
  shift, and the negative test of every own check. It took 19 minutes in a
  clean clone at 8 threads.
- `make synth`, `make floorplan`, `make pdn`, `make scan`, `make place`,
  `make cts`, `make route`, `make final` build the stages into `build/orf/`. A stage runs again only when the hash of its
  inputs changes. `NUM_THREADS` (default 8) is part of every stage's inputs,
  since results repeat exactly only at a fixed thread count.
- `signoff run signoff/orf.toml` is the whole sign-off. Items that are not met
  yet are listed in `signoff/pending` with their reason.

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

## Closed and open

Closed: specification, interface and design review record; RTL of every unit at
full size; reference model and testbench (12 runs); constraints by mode; flow
through detailed placement with scan replacement and stitching; the first
synthesis and the lane count; CI.

Open:
- The locked throughput goal of 10.0 cycles a point is the five-lane figure. The
  first synthesis set four lanes by the sizing rule, which gives 13, so the goal
  stays pending until the limits follow the lane count.
- Clock trees, routing and GDS: the stages (`make cts`, `make route`,
  `make final`, `make gds`, from `flow/backend.mk`) have run once, by hand, on an
  earlier placement. Insertion delay, clock slew and the trunk layers miss their
  targets there, and the fixes in `flow/cts.tcl` have not been rerun. The
  hand-off views (LEF, Liberty, netlist, SPEF) and a whole sign-off run are
  still to come. `make final` needs `FLOW_HOME` for the GDS streaming script.
- The SRAM address pins allow 40 ps of transition. The placed design reads more
  than that at some pins before routing, so the driver structure must be judged
  on the routed layout.
- Mutant survivors: three in the loader's window-ready logic (lines 277 and 278
  of `orf_window_loader.sv`), one in a lane-select constant, one in the output
  queue's write pointer, and a clock inversion on one point's clock gate, which a
  zero-delay simulation cannot see. The bars are met (26 of 30, 18 of 20), but
  each survivor wants a sharper bench case.
- Coverage joins CI at RTL freeze. The one branch not reached is the
  `scan_mode` bypass of the reset synchroniser.
