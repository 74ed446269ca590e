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

The picture is the routed block of release 1.1 (commit d46a13c), cells
coloured by unit and fill in grey (wires are not drawn): SRAM pairs in two rows, converter (orange),
register array (blue) and lanes (green) spread along the corridor between
them.

**Status: signed off, release 1.1 (commit d46a13c).** `make signoff` ran in a
clean clone of d46a13c at 8 threads, with synthesis to placement kept by content
hash from the release-1.0 run (their scripts are unchanged) and the clock tree,
trunk stage, routing, repair, final stage and views built by that checkout. Its
second, complete run on that build gave SIGNOFF PASS from the command, with 31
checks passed (frozen, levels and faults not applicable, record within 2%), and
every own check passed in the same run: floorplan, unit cells, aging derate,
four-state reset, internal checks and their planted faults, scan shift,
insertion delay (3.376 ns `clk_core`, 2.756 ns `clk_cfg`), clock-tree slew (at
most 0.358 ns at the slow corner), trunk layers (every trunk wire on met4 or met5
beyond pin access), the models against the flat block, and the negative cases
of the own checks, the clock checks and the models check. `signoff run
signoff/orf.toml --release` on the same build gave SIGNOFF PASS with the release
bars, 31 checks passed. A third `make signoff`, in a second clean clone of
d46a13c from an empty build folder, passed the same way in 2 h 34 min and
rebuilt the same databases and views. Figures in the table below come from
these runs (record "Release 1.1 sign-off").

**RTL freeze** is declared at commit 40a787b, the last change to `rtl/`. The
outline is fixed with it and stands as a limit: die 2594.4 x 1863.2 um
(4.834 mm², 1.392:1), core 2564.04 x 1825.12 um, 50.9% utilization on the routed
block (cells, taps and macros over the core, fill left out).

## Release

Release 1.1 is commit d46a13c. It adds the trunk routing stage and the clock
tree at the routed wire figure, and its views are in `views/`. Commits after it
change text only: records, the integration notes' tables printed from its
build, the README, the SRAM address-pin reason in `signoff/orf.toml`, which
gained its routed figures, and the removal of the two project-own rows
(`clock_slew`, `trunk_layers`) from `signoff/pending`, which the sign-off
command does not read, once their checks had passed.

Release 1.0 is commit d8cf8f0 and stays buildable there. There `make signoff`
gave SIGNOFF PASS from the command and failed on the own checks clock-slew and
trunks, and `signoff run signoff/orf.toml --release` gave SIGNOFF PASS. The
views and where each is built are listed in the integration notes in doc/
("Range-image outlier filter: integration notes", section "Views").

## Targets and results

Figures come from release 1.1: the second `make signoff` run at commit d46a13c
(sign-off command and own checks on one build, 8 threads) and the `--release`
run on the same build (record "Release 1.1 sign-off"). Release 1.0's figures
stand beside them where the issue at hand changed them.

| target | specification | measured | run |
|---|---|---|---|
| throughput | ceil(49/LANES) cycles a point, at most 15 | 13.000 at four lanes (goal 13) | bench `workload` |
| size | the size check holds synthesized cells to at most 1.5 times the limits' 72,000 (twice the planned 36,000), so at most 108,000 | 59,381 cells synthesized, 71,358 placed | `signoff` size, placement; runs/unit_cells.rst |
| outline | die 2594.4 x 1863.2 um, 1.4:1 within 1% | 2594.4 x 1863.2 um, 1.392:1, 50.9% routed | `signoff` goals, placement |
| setup, func, ss 1.60 V 100 C | no negative slack | +0.692 ns | `signoff` slack |
| hold, every mode and corner | no negative slack | func and shift: +0.047 ns (ff), +0.114 ns (tt), +0.255 ns (ss) | `signoff` slack |
| bench, gate-level | every run passes | 12 of 12 on RTL, synthesized and final netlists | `signoff` bench, gatesim |
| internal checks | ring and queue invariants hold in every run | 12 of 12 runs, 6 of 6 planted faults caught | `make internal-checks`, `make internal-check-faults` |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | `signoff` mutants, mutant-survivor record |
| coverage | 90% lines and branches | 100% lines (769), 100% branches (283) | `signoff` coverage |
| equivalence, RTL match | proved | pass | `signoff` equiv, rtl |
| four-state reset | no control output unknown after reset | 15 of 15 known | `make four-state` |
| scan shift | every chain delivers its pattern | 8 of 8 chains, 9,112 flops, final netlist | `scripts/scan_shift.sh` |
| insertion delay | at most 3.5 ns, both clocks, slow corner | 3.376 ns clk_core (skew 0.843 ns), 2.756 ns clk_cfg; release 1.0: 3.358 ns, 2.856 ns | `scripts/clock_report.tcl` |
| clock balance | clocks balanced to each other | clk_cfg mean 0.246 ns before clk_core; release 1.0: 0.274 ns | `scripts/clock_report.tcl` |
| transitions | 0.75 ns data, 0.4 ns clock | no data pin over 0.75 ns; clock tree at most 0.358 ns slow, 0.219 ns typical, 0.161 ns fast (release 1.0: 0.402 ns slow, one trunk net) | `signoff` electrical, `scripts/clock_slew.tcl` |
| register clock pins | 150 ps at typical | 118 ps | `signoff` clocks |
| clock trunks | met4 and met5 only, double width | 113 trunk nets, none beyond pin access on met1 to met3 (met1 362 um, met2 1,104 um, met3 1,221 um within a routing tile of their pins), met4 28,479 um, met5 27,674 um, none single width; release 1.0: 345 wires on met1 to met3 | `scripts/check_trunks.tcl` |
| routing | no overflow, no DRC marker, no antenna miss | 0 overflow, 0 router markers, 0 antenna nets, 0 opens and shorts | `signoff` routing, antenna |
| SRAM address pins | 40 ps, the macro's limit | 6 of 54 pins over 40 ps at the slow corner (at most 40.5 ps), at most 27.6 ps typical and 22.1 ps fast; a listed macro-pin exception | `signoff/orf.toml`, `signoff` electrical |
| static IR drop | 3% per rail | 0.23% (4.15 mV) at 93.5 mW | `signoff` power, ir |
| DRC, LVS | clean | clean | `signoff` drc, lvs |
| hand-off models | agree with the flat block | 2,832 figures within 1% or 0.5 ps at every port and corner | `make check-views` |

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
  test of every own check. `.ci/run` passed in a clean clone of commit 5ddf859
  with an empty HOME in 1,207 s (20 min 7 s), beside a rebuild of the block.
- `make synth`, `make floorplan`, `make pdn`, `make scan`, `make place`,
  `make cts`, `make trunks`, `make route`, `make final`, `make gds` build the
  stages into `build/orf/`. The trunk stage (`make trunks`,
  `flow/trunk_route.tcl`) routes the clock trunks alone on met4 and met5
  between global and detailed routing, settles their antennas with diodes at
  the sinks, and then runs the trunk check and the clock checks with the
  trunks extracted and every other net estimated. The full route and the
  repair stage hold the trunks as special wiring (`flow/trunk_hold.tcl`).
  `make views` writes the hand-off views (abstract LEF, a timing model per
  corner, the constraints of each mode, netlist) and `make handoff`
  copies the LEF and Liberty into `views/` and prints the scan-chain table.
  The repair stage (`make eco`) runs between detailed routing and the final
  stage: repair on the extracted layout, antennas, and routing of only what it
  changed, each step in a session of its own. A stage runs again only when the hash of its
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
  them failed. From empty it took 2 h 34 min at 8 threads for release 1.1.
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

Closed: specification, interface and design review record (every finding
closed); RTL of every unit at full size, frozen at 40a787b; reference model,
testbench (12 runs) and standing internal checks; constraints by mode; the flow
from RTL to GDS with scan chains, clock trees sized by load at the routed wire
figure, the trunk routing stage, the repair stage in the chain and hand-off
views; placement spread over the corridor; setup and hold in every mode and
corner, data transitions, capacitance, antennas, clock-tree slew within 0.4 ns
at every corner, clock trunks on met4 and met5, register clock-pin slew and
insertion delay on the routed layout; release 1.1 signed off with every own
check passing on the same run, and repeated from an empty build folder with
the same databases and sign-off figures (record "Release 1.1 sign-off"); CI
with coverage.

Open:
- The SRAM address pins: on release 1.1, 6 of the 54 pins read over the
  macro's 40 ps (10% to 90%) at the slow corner, at most 40.5 ps, and every pin
  meets it at the typical and fast corners (sign-off's electrical check reads
  the same figures). No cell arrangement tried meets it with margin at the slow
  corner, so the pins stay a listed macro-pin exception.
- The internal checks bind into the RTL, which sign-off's bench does not allow
  (bench/inside), so they run in the project's own bench build and in CI, not
  in sign-off's bench, gate-level or mutant runs. The six mutant survivors
  stay survivors there.
- Six mutants survive the default draw. Each changes no output, by the argument
  in the record "Mutant survivors of the default draw", and the bars are met.
