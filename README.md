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

The picture is the routed block of release 1.2 (commit 60a0765), cells
coloured by unit and fill in grey (wires are not drawn): SRAM pairs in two rows,
and along the corridor between them the register array (blue), the lanes
(green) and the converter (orange).

**Status: release 1.2 (commit 60a0765) is not signed off; release 1.1 (commit
d46a13c) is, and stays buildable there.** Release 1.2 takes a point into the
converter every second cycle and shares one rotation datapath between the two
rotations, which takes the converter from 20,378 to 12,588 synthesized cells and
the block from 59,381 to 52,031. `make signoff` ran in a clean clone of 60a0765
from an empty build folder at 8 threads. The sign-off command gave SIGNOFF PASS
(30 checks passed; frozen, levels and faults not applicable, and record not
applicable because the run recorded its figures), and every own check passed
but clock-net slew, which reads 0.401 ns at the slow corner on one trunk net
against 0.4 ns. `signoff run signoff/orf.toml --release` on the same build gave
SIGNOFF FAIL (30 checks passed, mutants failed), because at the release bars the mutant check counts the held bench alone, which
catches 25 of 30 (bar 26). Both misses are listed in `signoff/pending` and under
Open below. Figures come from these runs (record "Release 1.2: converter at half
rate").

**RTL freeze** was declared at commit 40a787b and lifted once, for the
half-rate converter of release 1.2 (commits c6287df and 465f933). The outline
is fixed in the flow settings and stands as a limit: die 2594.4 x 1863.2 um
(4.834 mm², 1.392:1), core 2564.04 x 1825.12 um, 49.7% utilization on the routed
block of release 1.2 (cells, taps and macros over the core, fill left out).

## Release

Release 1.2 is commit 60a0765: the half-rate converter, the repair stage's
handling of markers between held trunks and the supply straps, the tree stage
without mirroring, the core fixed at the release-1.1 outline, the twin bench,
and the views, which a first clean build wrote and the release build rebuilt
byte for byte. Commits after it change text only: records, the design review,
the unit cell table, the layout pictures and the integration notes' tables
printed from its build, the README, the SRAM address-pin reason in
`signoff/orf.toml`, which gained release 1.2's routed figures,
`runs/signoff.csv` from its recorded run, and the project's own rows in
`signoff/pending`, which the sign-off command does not read.

Release 1.1 is commit d46a13c and stays buildable there, with the views of that
commit. It gave SIGNOFF PASS from `make signoff` with every own check and from
the `--release` run (record "Release 1.1 sign-off"). Release 1.0 is commit
d8cf8f0. The views and where each is built are listed in the integration notes
in doc/ ("Range-image outlier filter: integration notes", section "Views").

## Targets and results

Figures come from release 1.2: the `make signoff` run from an empty build
folder at commit 60a0765 (sign-off command and own checks on one build, 8
threads) and the `--release` run on the same build. Release 1.1's figures
(commit d46a13c) stand beside each one that moved.

| target | specification | measured, release 1.2 | release 1.1 | run |
|---|---|---|---|---|
| throughput | ceil(49/LANES) cycles a point, at most 15 | 13.000 at four lanes (goal 13) | 13.000 | bench `workload` |
| size | at most 1.5 times the limits' 72,000 synthesized cells | 52,031 synthesized (converter 12,588), 63,661 placed | 59,381 (converter 20,378), 71,358 | `signoff` size, placement; runs/unit_cells.rst |
| outline | die 2594.4 x 1863.2 um, 1.4:1 within 1% | 2594.4 x 1863.2 um, 1.392:1, 49.7% routed | 50.9% | `signoff` goals, placement |
| cell area | none | 570,831 µm² | 627,442 µm² | `signoff` power |
| setup, func, ss 1.60 V 100 C | no negative slack | +0.716 ns | +0.692 ns | `signoff` slack |
| hold, every mode and corner | no negative slack | +0.027 ns (ff), +0.104 ns (tt), +0.287 ns (ss) | +0.047, +0.114, +0.255 ns | `signoff` slack |
| bench, gate-level | every run passes | 12 of 12 on RTL, synthesized and final netlists; twin bench 4 of 4 | 12 of 12 | `signoff` bench, gatesim |
| internal checks | ring and queue invariants hold in every run | 12 of 12 runs, 6 of 6 planted faults caught | same | `make internal-checks`, `make internal-check-faults` |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 with the twin bench, 25 of 30 with the held bench alone (the release bars' count); 18 of 20 | 26 of 30, 18 of 20 | `signoff` mutants |
| coverage | 90% lines and branches | 100% lines, 100% branches | same | `signoff` coverage |
| equivalence, RTL match | proved | pass | pass | `signoff` equiv, rtl |
| four-state reset | no control output unknown after reset | 15 of 15 known | same | `make four-state` |
| scan shift | every chain delivers its pattern | 8 of 8 chains, 8,543 flops, final netlist | 9,112 flops | `scripts/scan_shift.sh` |
| insertion delay | at most 3.5 ns, both clocks, slow corner | 3.325 ns clk_core (skew 0.983 ns), 2.795 ns clk_cfg | 3.376 ns (0.843 ns), 2.756 ns | `scripts/clock_report.tcl` |
| clock balance | clocks balanced to each other | clk_cfg mean 0.143 ns before clk_core | 0.246 ns | `scripts/clock_report.tcl` |
| transitions | 0.75 ns data, 0.4 ns clock | no data pin over 0.75 ns; clock tree 0.401 ns slow (missed by 0.6 ps on one trunk net), 0.245 ns typical, 0.178 ns fast | 0.358, 0.219, 0.161 ns | `signoff` electrical, `scripts/clock_slew.tcl` |
| register clock pins | 150 ps at typical | 114 ps | 118 ps | `signoff` clocks |
| clock trunks | met4 and met5 only, double width | 108 trunk nets, none beyond pin access on met1 to met3 (met1 329 um, met2 982 um, met3 1,122 um within a routing tile of their pins), met4 28,076 um, met5 28,292 um, none single width | 113 nets, none | `scripts/check_trunks.tcl` |
| routing | no overflow, no DRC marker, no antenna miss | 0 overflow, 0 router markers, 0 antenna nets, 0 opens and shorts | same | `signoff` routing, antenna |
| wire length | none | 2,889,509 um | 3,049,381 um | `signoff` routing |
| SRAM address pins | 40 ps, the macro's limit | 2 of 54 pins over 40 ps at the slow corner (at most 40.45 ps), at most 27.3 ps typical and 22.0 ps fast; a listed macro-pin exception | 6 of 54 over 40 ps (at most 40.5 ps) | `signoff/orf.toml`, `signoff` electrical |
| power, workload | none | 93.7 mW (converter 11.98 mW) | 93.5 mW (converter 11.95 mW) | `signoff` power |
| static IR drop | 3% per rail | 0.24% (4.31 mV) | 0.23% (4.15 mV) | `signoff` power, ir |
| DRC, LVS | clean | clean | clean | `signoff` drc, lvs |
| hand-off models | agree with the flat block | 2,832 figures within 1% or 0.5 ps at every port and corner | same | `make check-views` |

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
  test of every own check. `.ci/run` passed in a clean clone of commit 55ae023
  with an empty HOME in 642 s (10 min 42 s) on an idle machine, and in 768 s at
  04a42e9 beside the release build's sign-off run.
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
  them failed. From empty it took 2 h 34 min at 8 threads for release 1.1 and
  1 h 46 min for release 1.2.
  `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`. Items
  not met yet are listed in `signoff/pending` with their figure and cause.
- `LANES=5 scripts/internal_checks.sh` and `LANES=7 scripts/internal_checks.sh`
  build the bench with the internal checks at another lane count. Five lanes
  pass all twelve runs at 10.000 cycles a point; seven lanes fail the workload
  at 7.164 against 7 (listed under Open), so neither is part of `make signoff`
  or CI. `scripts/converter_banks.tcl` prints the worst slack between the
  converter's register groups on a placed database, which chose the adder
  forms; it is a report, not a check.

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
| `tests/` | the twin bench (`orf_scene_tb.sv`), bench files of the own checks and their cases |
| `views/` | hand-off views: abstract LEF and timing models (slow, typical, fast), generated by `make views` |

## Closed and open

Closed: specification, interface and design review record; RTL of every unit,
with the half-rate converter of release 1.2 (design review R14 and R15 closed);
reference model, testbench (12 runs, held for release 1.2), the twin bench and
standing internal checks; constraints by mode; the flow from RTL to GDS with
scan chains, clock trees sized by load at the routed wire figure, the trunk
routing stage, the repair stage in the chain and hand-off views; setup and
hold in every mode and corner, data transitions, capacitance, antennas, clock
trunks on met4 and met5, register clock-pin slew and insertion delay on the
routed layout; the converter at 12,588 cells, bit for bit the model's; release
1.1 signed off; the repeatability of the clock-tree stage (one cell's mirroring
differed between two builds of d46a13c; the stage no longer mirrors, and the two
builds of release 1.2 are byte-equal in every database and view compared); CI with coverage.

Open:
- Clock-net slew of release 1.2: one trunk net (`clock_trunk_3_clk_core_1`, a
  clkbuf_16 into 0.231 pF of routed wire) reads 0.401 ns at its far pins at the
  slow corner against 0.4 ns. A trunk buffer half way along it, or a trunk
  budget with margin for the longest second-level span, is the fix; none was
  tried. The sign-off command's electrical check passes.
- Mutants at the release bars: the held bench catches 25 of 30, one short of
  the bar. The converter mutant that it misses moves a few points by about 750
  units without changing a support count in its scenes. The twin bench catches
  it, but an extra bench does not count at a release, and the held bench can't
  take a new check without a change to a locked file.
- Power did not fall with the cells (93.7 mW against 93.5 mW): the shared
  banks switch on both parities and have no enables. Gating the input,
  product and result banks is the next step.
- The converter stays above the plan's 12,000 cells, because timing kept
  Kogge-Stone in the pair banks.
- Seven lanes (not built) give 7.164 cycles a point against 7 (design review
  R16), a limit of that lane count. An eighth ring row would remove the
  bubble.
- The SRAM address pins stay a listed macro-pin exception: every cell arrangement
  tried misses the macro's 40 ps at the slow corner on some pins, and every pin
  meets it at the typical and fast corners.
- The internal checks bind into the RTL, which sign-off's bench does not allow
  (bench/inside), so they run in the project's own bench build and in CI, not
  in sign-off's bench, gate-level or mutant runs.
- Six mutants of the default draw survive every bench, by the argument in the
  record "Mutant survivors of the default draw", and a seventh, in the converter,
  survives the held bench alone (above).
