# orf: range-image outlier filter

`orf` removes isolated returns from one lidar head's range image. Points arrive
column by column on a 64-bit AXI4-Stream, the last six columns are kept in three
pairs of 512x32 SRAMs, and for each point the block counts how many of its 49
neighbours in a 5-beam by 5-column dual-return window lie within a radius that
grows with range. Every point leaves in input order with its keep flag and
support count in TUSER. An AXI4-Lite slave sets k, the minimum radius and the
minimum support, and returns per-frame dropped and empty counts. The block is
built flat on sky130hd (sky130_fd_sc_hd and sky130_sram_macros) at 78.6432 MHz.

![Routed block](doc/layout_routed_1_4.png)

The picture is the routed block of the gated design from the layout run of
commit ceddd1c (not signed off), drawn by `scripts/layout_picture.py` from that
run's final DEF (byte for byte the picture of a59cfdc's run), cells coloured by unit and fill in grey (wires are not drawn):
SRAM pairs in two rows, and along the corridor between them the register array
(blue), the lanes (green) and the converter (orange). `doc/layout_routed.png`
is the same picture of release 1.3 (commit 9a42f97).

**Status: release 1.4 (clock gating for power) is in progress and not signed
off. Release 1.3 (commit 9a42f97) is the signed-off release and stays buildable
there.** Release 1.4 puts the converter banks, the stream queue entries and the
SRAM request registers behind clock gates (commits c2a5a3c to d48f0ad). Its RTL
passes the held bench, the four-state reset check, the internal checks and the
mutant bars of the held bench (26 of 30, 17 of 20), and the saving derived from
release 1.3's power table is 7.6 mW (86.9 mW projected against the release's
goal of 90.0 mW). Release 1.4 is not signed off (record "Release 1.4: clock
gating for power", and `signoff/pending`).

Since commit 126630b signals stay on met1 to met4 in every routing step, and
`make signoff` checks that on the final database and bounds the SRAM address
pins at each corner. Since ceddd1c the repair stage routes up to eight rounds
of repairs in place of four. The latest figures of the gated design come from
one layout run from an empty build folder at 8 threads, ended by `make
signoff`, whose every stage had the inputs of commit ceddd1c (record "Repair
rounds and the bench at seven lanes"):

- antenna: passes; the net that broke the met1 ratio at a59cfdc (404.50
  against 400) was mended in the sixth round;
- signal layers: no wire or via of a net other than a clock trunk or a supply
  on met5 (`scripts/check_signal_layers.tcl`, passes);
- SRAM address pins: 3 of 54 over 40 ps at the slow corner, at most 40.43 ps,
  at most 27.54 ps typical and 22.07 ps fast, within the bounds of 41, 40 and
  40 ps (`scripts/sram_pin_slew.tcl`, passes);
- workload power 89.226 mW (goal 90.0 mW; release 1.3: 94.5 mW), setup
  +0.814 ns at the slow corner, hold +0.042 ns at the fast corner, DRC and LVS
  clean, 26 of 30 mutants by the held bench;
- the bench at seven lanes (`make lane-checks`): 11 of 12 runs pass and the
  workload run is its listed miss; both planted faults of the full-rate
  converter are caught (`make lane-check-faults`);
- the sign-off command: SIGNOFF FAIL on rebuilt (`views/` are release 1.3's)
  and record (power and wire length moved from release 1.3's recorded run),
  29 checks passed. Both are now rows of `signoff/pending` keyed to those
  items, with their figures; with them the same command on the same build
  gives SIGNOFF OPEN (29 passed; open: rebuilt, record);
- own checks that fail: the trunk check (three met3 wires of one kept trunk);
  clk_core insertion is 3.421 ns (within 3.5 ns) with 0.923 ns of skew
  (release 1.3: 0.829 ns; the release's target holds 0.9 ns).

Release 1.3:  It keeps release 1.2's
half-rate converter and RTL, sizes the clock trunks from their routed length
and capacitance, and adds twin-return frames to the held bench. `make signoff
SIGNOFF_ARGS=--record` ran in a clean clone of 9a42f97 from an empty build
folder at 8 threads and gave SIGNOFF PASS from the sign-off command (30 checks passed; frozen, levels and faults not applicable, and record not applicable because the run recorded its figures),
with every own check passing. `signoff run signoff/orf.toml --release` on the
same build gave SIGNOFF PASS (31 checks passed, frozen, levels and faults not applicable; the held bench alone caught 26 of 30 mutants and 18 of 20 in control logic). Figures come from these runs (record
"Release 1.3: half-rate converter signed off"). Release 1.2 (commit 60a0765)
was not signed off, and release 1.1 (commit d46a13c) was and stays buildable
there.

**RTL freeze** was declared at commit 40a787b and lifted once, for the
half-rate converter of release 1.2 (commits c6287df and 465f933). The outline
is fixed in the flow settings and stands as a limit: die 2594.4 x 1863.2 um
(4.834 mm², 1.392:1), core 2564.04 x 1825.12 um, 49.7% utilization on the routed
block of release 1.3 (cells, taps and macros over the core, fill left out).

## Release

The commits from c2a5a3c on are release 1.4 work: gated RTL, new own scripts
(`make gating-estimate`, `make trunk-calibration`, `make gate-enable-slack`,
the gate table of `make bank-occupancy`, `make power-table` beside release
1.3's summary in `runs/power_release_1_3.tsv`), the tree and trunk stages with
release 1.3's routed trunk figures fed back (0.000274 pF/um, routed factor
1.53, root 0.000160 pF/um), a second root at the pin, and the power goal in
`signoff/orf.toml`; from 126630b on, signals held to met1 to met4 in every
routing step with the signal-layer check, the SRAM address-pin check with its
bounds, and (a59cfdc) a buffer beside a driver that repair leaves over its
transition limit. `views/` holds release 1.3's views.

Release 1.3 is commit 9a42f97: release 1.2's RTL, the held bench with
twin-return frames in four runs, the clock tree sized by spanning-tree length
at the routed trunk figure, the trunk stage's clock checks on parasitics raised
to the full route's, the final stage's bridging of same-net gaps on the trunks,
the power table and bank occupancy in `make signoff`, and the views, which a
development build of the same flow wrote and the release build rebuilt byte for
byte. Commits after it change text only: the record, the run table, the
specification's clock-tree text, the
README, the integration notes' tables printed from its build, the layout
pictures, `runs/signoff.csv` from its recorded run, the SRAM address-pin reason
in `signoff/orf.toml`, the report script `scripts/sram_pin_slew.tcl` that gives
those figures, and the project's own rows in `signoff/pending`, which the
sign-off command does not read.

Release 1.2 is commit 60a0765 (record "Release 1.2: converter at half rate"),
not signed off on clock-tree slew and the mutant count at the release bars,
both closed by release 1.3. Release 1.1 is commit d46a13c and stays buildable
there, with the views of that commit. It gave SIGNOFF PASS from `make signoff`
with every own check and from the `--release` run (record "Release 1.1
sign-off"). Release 1.0 is commit d8cf8f0. The views and where each is built
are listed in the integration notes in doc/ ("Range-image outlier filter:
integration notes", section "Views").

## Targets and results

Figures come from release 1.3: the `make signoff` run from an empty build
folder at commit 9a42f97 (sign-off command and own checks on one build, 8
threads) and the `--release` run on the same build. Release 1.2's figures
(commit 60a0765) stand beside each one that moved.

| target | specification | measured, release 1.3 | release 1.2 | run |
|---|---|---|---|---|
| throughput | ceil(49/LANES) cycles a point, at most 15 | 13.000 at four lanes (goal 13) | same | bench `workload` |
| size | at most 1.5 times the limits' 72,000 synthesized cells | 52,031 synthesized (converter 12,588), 63,491 placed | 63,661 placed | `signoff` size, placement; runs/unit_cells.rst |
| outline | die 2594.4 x 1863.2 um, 1.4:1 within 1% | 2594.4 x 1863.2 um, 1.392:1, 49.7% routed | same | `signoff` goals, placement |
| cell area | none | 570,452 µm² | 570,831 µm² | `signoff` power |
| setup, func, ss 1.60 V 100 C | no negative slack; 0.5 ns kept | +0.706 ns | +0.716 ns | `signoff` slack |
| hold, every mode and corner | no negative slack | +0.033 ns (ff), +0.087 ns (tt), +0.165 ns (ss) | +0.027, +0.104, +0.287 ns | `signoff` slack |
| bench, gate-level | every run passes | 12 of 12 on RTL, synthesized and final netlists; twin bench 4 of 4 | same | `signoff` bench, gatesim |
| internal checks | ring and queue invariants hold in every run | 12 of 12 runs, 6 of 6 planted faults caught | same | `make internal-checks`, `make internal-check-faults` |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 18 of 20 by the held bench alone, which the release bars count | 25 of 30 by the held bench (26 with the twin bench), 18 of 20 | `signoff` mutants |
| coverage | 90% lines and branches | 100% lines, 100% branches | same | `signoff` coverage |
| equivalence, RTL match | proved | pass | pass | `signoff` equiv, rtl |
| four-state reset | no control output unknown after reset | 15 of 15 known | same | `make four-state` |
| scan shift | every chain delivers its pattern | 8 of 8 chains, 8,543 flops, final netlist | same | `scripts/scan_shift.sh` |
| insertion delay | at most 3.5 ns, both clocks, slow corner | 3.240 ns clk_core (skew 0.829 ns), 2.794 ns clk_cfg | 3.325 ns (0.983 ns), 2.795 ns | `scripts/clock_report.tcl` |
| clock balance | clocks balanced to each other | clk_cfg mean 0.126 ns before clk_core | 0.143 ns | `scripts/clock_report.tcl` |
| transitions | 0.75 ns data, 0.4 ns clock (0.38 ns kept) | no data pin over 0.75 ns; clock tree 0.344 ns slow, 0.207 ns typical, 0.152 ns fast | 0.401, 0.245, 0.178 ns | `signoff` electrical, `scripts/clock_slew.tcl` |
| register clock pins | 150 ps at typical | 112 ps | 114 ps | `signoff` clocks |
| clock trunks | met4 and met5 only, double width | 135 trunk nets, none beyond pin access on met1 to met3 (met1 407 um, met2 1,051 um, met3 1,231 um within a routing tile of their pins), met4 29,943 um, met5 33,365 um, none single width | 108 nets, none | `scripts/check_trunks.tcl` |
| routing | no overflow, no DRC marker, no antenna miss | 0 overflow, 0 router markers, 0 antenna nets, 0 opens and shorts | same | `signoff` routing, antenna |
| wire length | none | 2,893,521 um | 2,889,509 um | `signoff` routing |
| SRAM address pins | 40 ps, the macro's limit | 3 of 54 pins over 40 ps at the slow corner (at most 40.41 ps), at most 27.5 ps typical and 22.0 ps fast; a listed macro-pin exception | 2 of 54 over 40 ps (at most 40.45 ps) | `scripts/sram_pin_slew.tcl`, `signoff` electrical |
| power, workload | none | 94.5 mW (converter 11.99 mW, clock network 14.5 mW) | 93.7 mW (converter 11.98 mW, clock network 13.7 mW) | `signoff` power, `make power-table` |
| static IR drop | 3% per rail | 0.24% (4.36 mV) | 0.24% (4.31 mV) | `signoff` power, ir |
| DRC, LVS | clean | clean | clean | `signoff` drc, lvs |
| hand-off models | agree with the flat block | 2,832 figures within 1% or 0.5 ps at every port and corner | 2,832 figures | `make check-views` |

## Build and test

The tools the project needs are on the machine image: Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff`
command, which is the project's sign-off. Only its SIGNOFF PASS counts as signed
off. The PDK is read from `$PDK_ROOT/sky130A`.

- `make ci` is the test command, and `.ci/run` calls it: the bench, mutants
  and coverage through `signoff run --only lock,design,bench,mutants,coverage`
  beside synthesis, floorplan and global placement, then `signoff run --early`
  on the placed database, the floorplan check, the aging-derate check, the
  four-state reset check, the internal checks, the same bench at seven lanes
  (`make lane-checks`) with its planted converter faults (`make
  lane-check-faults`), scan shift, and the negative test of every own check.
  `.ci/run` passed in a clean clone of commit f259de3 (the last commit apart
  from text) with an empty HOME in 982 s, beside a sign-off command run, and
  of ceddd1c in 1,419 s, beside a layout run's placement and global route. It
  passed in a clean clone of commit 4d5877b with an empty HOME in 790 s on an
  idle machine, in a clean clone of 126630b
  in 950 s (beside a layout run's trunk stage), in a clean
  clone of commit d48f0ad in 1,499 s (25 min, beside a development build's
  repair and sign-off stages), and in a clean clone of commit 0b4a9b4
  with an empty HOME in 886 s (14 min 46 s), in 722 s at aefaeb5 beside a
  release build, and in 642 s at 55ae023 on an idle machine.
- `make synth`, `make floorplan`, `make pdn`, `make scan`, `make place`,
  `make cts`, `make trunks`, `make route`, `make final`, `make gds` build the
  stages into `build/orf/`. The trunk stage (`make trunks`,
  `flow/trunk_route.tcl`) routes the clock trunks alone on met4 and met5
  between global and detailed routing, settles their antennas with diodes at
  the sinks, and then runs the trunk check and the clock checks with the
  trunks extracted and every other net estimated, once as extracted and once
  with the trunk capacitance raised by 1.53 to what the full route adds
  (`build/orf/trunks/routed_estimate/`), which is what the tree is judged on.
  A failed check there is printed and the stage goes on; `make signoff` runs
  the trunk and clock checks again on the final database. The full route and the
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
  internal checks and their planted faults, the bench at seven lanes and its
  planted faults, scan shift on the final netlist,
  insertion delay and skew, clock-net slew, trunk layers, signal layers (no
  signal wire on met5), the transition at the SRAM address pins against 41 ps
  at the slow corner and 40 ps at the typical and fast corners, the hand-off
  models against the flat block, and the negative case of each), prints the workload
  power by unit and group (`make power-table`) and the idle cycles of each
  converter bank (`make bank-occupancy`), and fails if any of them failed.
  From empty it took 2 h 34 min at 8 threads for release 1.1, 1 h 46 min for
  release 1.2 and 1 h 58 min for release 1.3; for the gated design at
  a59cfdc the stages took 1 h 39 min (sum of stage times) and the sign-off
  command 24 min, and at ceddd1c 2 h 12 min (the repair stage 63 min in six
  rounds, placement and global route beside a CI run) and the command 23 min.
  `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`. Items
  not met yet are listed in `signoff/pending` with their figure and cause.
- `LANES=5 scripts/internal_checks.sh` and `LANES=7 scripts/internal_checks.sh`
  build the bench with the internal checks at another lane count. Five lanes
  pass all twelve runs at 10.000 cycles a point. Seven lanes build the
  full-rate converter in place of the half-rate one; `make lane-checks` runs
  them in CI and in `make signoff`: eleven runs pass, and the workload run is a
  listed miss in `tests/listed_misses.tsv` (7.164 cycles a point against 7,
  listed under Open), which may fail with that one error and no other. `make
  lane-check-faults` plants two one-line faults of the full-rate converter
  (`tests/cases/lanes7_*.patch`), and the bench at seven lanes must fail on
  each; the residual case runs the workload alone, so it also shows that the
  listed miss hides no other error. `scripts/converter_banks.tcl` prints the
  worst slack between the converter's register groups on a placed database,
  which chose the adder forms; it is a report, not a check.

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
| `tests/` | the twin bench (`orf_scene_tb.sv`), bench files of the own checks and their cases, the listed bench misses at other lane counts (`listed_misses.tsv`) |
| `views/` | hand-off views: abstract LEF and timing models (slow, typical, fast), generated by `make views` |

## Closed and open

Closed: specification, interface and design review record; RTL of every unit,
with the half-rate converter of release 1.2 (design review R14 and R15 closed);
reference model, testbench (12 runs, with twin-return frames in four of them
since release 1.3), the twin bench and standing internal checks; constraints
by mode; the flow from RTL to GDS with scan chains, clock trees sized by load
at the routed wire figure and spanning-tree length, the trunk routing stage
judged on the full route's capacitance, the repair stage in the chain and
hand-off views; setup and hold in every mode and corner, data transitions,
capacitance, antennas, clock trunks on met4 and met5, clock-tree slew with
margin, register clock-pin slew and insertion delay on the routed layout; the
mutant count at the release bars by the held bench; the converter at 12,588
cells, bit for bit the model's; releases 1.1 and 1.3 signed off; the
repeatability of the flow (every database and view of the release build of
release 1.3 byte-equal to the development build's, GDS and SPEF but for their
date stamps); the power table by unit and group; CI with coverage; signals on
met1 to met4 in every routing step, checked on the final database (126630b,
layout run of a59cfdc); the SRAM address pins checked against their bounds at
each corner in `make signoff` (a59cfdc); the interface specification's reset
assertion, AXI4-Lite ready after a response, `s_axis_tready` at a busy column
slot and `STATUS` clear, and the specification's trunk factor (2fec140); the
bench at seven lanes, where the full-rate converter is built, with its listed
miss and two planted converter faults, in CI and `make signoff` (64c4be4); the
antenna miss of a59cfdc's layout, mended by up to eight repair rounds
(ceddd1c, layout run of ceddd1c).

Open:
- Release 1.4's power goal (90.0 mW) is met only on development builds
  (89.226 mW on the layout runs of ceddd1c and a59cfdc, 89.17 mW on fe611cb), not on a
  release build. The gate-enable timing (design review R18) and the netlist
  benches of the gated design were not read.
- The gated clock tree misses insertion delay and skew on the trunk stage's
  raised estimate: 3.649 ns and 0.977 ns at ceddd1c and a59cfdc (3.640 ns and
  0.981 ns at d48f0ad) against 3.5 ns and 0.9 ns. As extracted on the final
  layout of ceddd1c, clk_core reads 3.421 ns of insertion and 0.923 ns of skew. The 102
  new gate inputs and the fed-back trunk figure need twelve column drivers; a
  second root keeps three trunk levels, but the latest registers (the input
  stream's head entry behind its gate) still arrive late.
- The trunk stage keeps met3 steps beyond pin access on a trunk that met the
  same marker in three sessions routed alone, so the trunk check fails on it
  (three wires of one trunk at ceddd1c and a59cfdc). On fe611cb such a trunk
  had a met5 spacing marker to a VGND strap; the layout runs of a59cfdc and
  ceddd1c passed DRC.
- The repair stage mends antennas with diodes that `repair_antennas` places
  at free sites near the gate. At ceddd1c five diodes on one net landed
  beside the gate but off its met1 piece and did not lower its ratio; the
  sixth, routed in the sixth round, landed under the met1 run and mended it. A layout
  whose diodes keep landing off the piece would end the eight rounds with the
  miss, which the sign-off command's antenna check fails.
- The sign-off command's rebuilt and record checks fail on builds of the gated
  design: `views/` and `runs/signoff.csv` are release 1.3's until a release
  build of release 1.4 (pending rows `orf:rebuilt`, `orf:record:power_mw` and
  `orf:record:wire_length_um`, with the figures of ceddd1c).
- Six lanes, which also build the full-rate converter, are not run by any
  test.
- Mutant 105 of the draw (``product_valid_q`` stuck at 1) is a gate-enable
  survivor (design review R19), listed until the bench can change.
- The converter stays above the plan's 12,000 cells, because timing kept
  Kogge-Stone in the pair banks.
- Seven lanes (not built) give 7.164 cycles a point against 7 (design review
  R16), a limit of that lane count, listed in `tests/listed_misses.tsv` for
  `make lane-checks`. An eighth ring row would remove the bubble.
- The SRAM address pins stay a listed macro-pin exception: every cell arrangement
  tried misses the macro's 40 ps at the slow corner on some pins (3 of 54, at
  most 40.43 ps at a59cfdc), and every pin meets it at the typical and fast
  corners. `make signoff` bounds them to 41 ps at the slow corner.
- The internal checks bind into the RTL, which sign-off's bench does not allow
  (bench/inside), so they run in the project's own bench build and in CI, not
  in sign-off's bench, gate-level or mutant runs.
- Six mutants of the default draw survive every bench, by the argument in the
  record "Mutant survivors of the default draw". The held bench catches the
  twin-return survivor of release 1.2 on a few points a run, so a change of
  the random traffic ahead of the twin frames can move that catch.
- The trunk stage's raised estimate takes one factor (1.53) for every trunk,
  the 90th percentile of release 1.3's build, and the tree's trunk figure
  comes from the same build (`make trunk-calibration`). A placement whose
  trunks pick up more coupling than that can exceed the estimate.
