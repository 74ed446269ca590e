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

The picture is the routed block of the closure run, cells coloured by unit and
fill in grey (wires are not drawn): SRAM pairs in two rows, converter (orange),
register array (blue) and lanes (green) spread along the corridor between them.

**Status: not signed off.** `make signoff` runs every stage to GDS, the
sign-off command and the project's own checks. The closure run (record
runs/2026-12-26-closure-run.rst) built the layout at commit 440215f, and
`make signoff SIGNOFF_ARGS=--record` ran on it at commit 34f6207 in a clean
clone, with synthesis to placement kept by their content hashes. Every figure
below comes from that run. The command gave SIGNOFF FAIL there with 27 checks
passed, because the record's pending row still stood while the run wrote
`runs/signoff.csv`. With the file committed and the row removed (commit
dced94a), the command alone ran again on the same build: SIGNOFF OPEN, 28 checks passed (record included), antenna, slack and electrical open.
Open, and listed in `signoff/pending` with figure and cause: 89 antenna nets,
hold in shift on the two reset inputs (-0.144 ns) and three data pins over the
0.75 ns transition limit (worst 0.792 ns). Two own checks fail and are listed
there too: clock-net slew (0.402 ns against 0.4 ns) and trunk layers (329
trunk wires on met1 to met3). Every other own check passes, among them
insertion delay (3.358 ns), scan shift on the final netlist and the hand-off
models against the flat block.

**RTL freeze** is declared at commit 40a787b, the last change to `rtl/`. The
outline is fixed with it and stands as a limit: die 2594.4 x 1863.2 um
(4.834 mm², 1.392:1), core 2564.04 x 1825.12 um, 50.9% utilization on the routed
block (cells, taps and macros over the core, fill left out).

## Targets and results

Figures come from the closure run (layout of commit 440215f, sign-off at
34f6207, 8 threads) unless the run column names another.

| target | specification | measured | run |
|---|---|---|---|
| throughput | ceil(49/LANES) cycles a point, at most 15 | 13.000 at four lanes (goal 13) | bench `workload` |
| size | synthesized cells at most 1.5 times the limits' 72,000 (twice the planned 36,000) | 59,381 cells synthesized, 70,961 placed | `signoff` size, runs/unit_cells.rst |
| outline | die 2594.4 x 1863.2 um, 1.4:1 within 1% | 2594.4 x 1863.2 um, 1.392:1, 50.9% routed | `signoff` goals, placement |
| setup, func, ss 1.60 V 100 C | no negative slack | +0.651 ns | `signoff` slack |
| hold, every mode and corner | no negative slack | func +0.018 ns (ff); shift -0.144 ns on the reset inputs, open | `signoff` slack |
| bench, gate-level | every run passes | 12 of 12 on RTL, synthesized and final netlists | `signoff` bench, gatesim |
| internal checks | ring and queue invariants hold in every run | 12 of 12 runs, 6 of 6 planted faults caught | `make internal-checks`, `make internal-check-faults` |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | `signoff` mutants, runs/2026-12-26-mutant-survivors.rst |
| coverage | 90% lines and branches | 100% lines, 100% branches | `signoff` coverage |
| equivalence, RTL match | proved | pass | `signoff` equiv, rtl |
| four-state reset | no control output unknown after reset | 15 of 15 known | `make four-state` |
| scan shift | every chain delivers its pattern | 8 of 8 chains, 9,112 flops, final netlist | `scripts/scan_shift.sh` |
| insertion delay | at most 3.5 ns, both clocks, slow corner | 3.358 ns clk_core, 2.855 ns clk_cfg | `scripts/clock_report.tcl` |
| clock balance | clocks balanced to each other | clk_cfg mean 0.274 ns before clk_core | `scripts/clock_report.tcl` |
| transitions | 0.75 ns data, 0.4 ns clock | 0.792 ns data (3 pins), 0.402 ns clock (17 pins), open | `signoff` electrical, `scripts/clock_slew.tcl` |
| register clock pins | 150 ps at typical | 116 ps | `signoff` clocks |
| clock trunks | met4 and met5 only, double width | 329 wires on met1 to met3, none single width, open | `scripts/check_trunks.tcl` |
| routing | no overflow, no DRC marker | 0 overflow, 0 router markers, 89 antenna nets (open) | `signoff` routing, antenna |
| SRAM address pins | 40 ps, the macro's limit | 41 to 42 ps after placement, listed as a macro-pin exception | `signoff/orf.toml` |
| static IR drop | 3% per rail | 0.23% (4.1 mV) at 92.9 mW | `signoff` power, ir |
| DRC, LVS | clean | clean | `signoff` drc, lvs |
| hand-off models | agree with the flat block | within 1% or 0.5 ps at every port and corner | `make check-views` |

## Build and test

The tools the project needs are on the machine image: Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff`
command, which is the project's sign-off. Only its SIGNOFF PASS counts as signed
off. The PDK is read from `$PDK_ROOT/sky130A`.

- `make ci` is the test command, and `.ci/run` calls it: the bench, mutants
  and coverage through `signoff run --only lock,design,bench,mutants,coverage`
  beside synthesis, floorplan and global placement, then `signoff run --early`
  on the placed database, the floorplan check, the aging-derate check, the
  four-state reset check, the internal checks, scan shift, and the negative
  test of every own check. `.ci/run` passed in a clean clone of commit 6bb15d4
  with an empty HOME. It ran at low priority beside a routing run, so its
  1,573 s are no timing figure; the last measured run took 19 min 42 s (commit
  2d27c39), before the bench and the flow ran side by side.
- `make synth`, `make floorplan`, `make pdn`, `make scan`, `make place`,
  `make cts`, `make route`, `make final`, `make gds` build the stages into
  `build/orf/`. `make views` writes the hand-off views (abstract LEF, a timing
  model per corner, the constraints of each mode, netlist) and `make handoff`
  copies the LEF and Liberty into `views/` and prints the scan-chain table.
  `make eco` is the repair stage on the extracted routed layout, which the
  final stage does not take yet. A stage runs again only when the hash of its
  inputs changes. `NUM_THREADS` (default 8) is part of every stage's inputs,
  since results repeat exactly only at a fixed thread count. `PDK_ROOT`
  defaults to `/opt/pdk` and the ORFS install, whose GDS scripts the final
  stage uses, to `/opt/orfs/flow`.
- `make signoff` rebuilds every stage, runs `signoff run signoff/orf.toml`
  (about 30 minutes here, half of it DRC) and the project's own checks
  (floorplan and utilization, per-unit cells, aging derate, four-state reset,
  internal checks and their planted faults, scan shift on the final netlist,
  insertion delay and skew, clock-net slew, trunk layers, the hand-off models
  against the flat block, and the negative case of each), and fails if any of
  them failed. From empty it takes about two hours at 8 threads.
  `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`. Items
  not met yet are listed in `signoff/pending` with their figure and cause.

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
full size, frozen at 40a787b; reference model, testbench (12 runs) and standing
internal checks; constraints by mode; the flow from RTL to GDS with scan chains,
clock trees sized by load and hand-off views; placement spread over the
corridor; setup, functional hold, register clock-pin slew, capacitance and
insertion delay on the routed layout; CI with coverage.

Open (each with its figure in `signoff/pending`):
- 89 antenna nets, 3 data pins over 0.75 ns and hold in shift on the two reset
  inputs. The repair stage (`make eco`) fixes them on the extracted layout and
  now routes only what it changed (348 nets in under six minutes), but its
  route ends with six met1 shorts at three spots that further passes did not
  clear, so the final stage takes the routed database
  (runs/2026-12-26-repair-stage.rst).
- Clock-net slew of 0.402 ns against 0.4 ns on one trunk net that also carries
  antenna diodes.
- Trunk layers: the detailed router runs trunk spans on met3 outside their
  guides (329 wires). Three attempts are in runs/2026-12-26-clock-tree-load.rst.
- The SRAM address pins read 41 to 42 ps against the macro's 40 ps, which is
  10% to 90%; no cell arrangement meets it with margin at the slow corner, so
  the pins are a listed macro-pin exception.
- The internal checks bind into the RTL, which sign-off's bench does not allow
  (bench/inside), so they run in the project's own bench build and in CI, not
  in sign-off's bench, gate-level or mutant runs. The six mutant survivors
  stay survivors there.
- Six mutants survive the default draw. Each changes no output, by the argument
  in runs/2026-12-26-mutant-survivors.rst, and the bars are met.
- The release (1.0) waits for SIGNOFF PASS or for the closure's last attempts.
