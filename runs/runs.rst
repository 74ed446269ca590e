Runs
====

One row per run that decided something. Figures are at the slow corner in
``func`` unless a column says otherwise. Hold, overflow and DRC need the clock
tree and routing. The first routed run was exploratory, on an earlier
placement. The first full pass is the first run of ``make signoff`` from a
clean checkout.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - synthesis recipes, five lanes
     - 4d6e76e
     - synthesis
     - +2.64 to +3.16 (no wires)
     - 0
     - not run
     - not run
     - not run
     - 63,623 to 92,135 cells
     - synthesis recipe and lane count
   * - first placement, four lanes
     - 8d2a754
     - detailed placement
     - +0.291
     - 0
     - not run
     - not run
     - not run
     - 59,327 cells, 2.308 mm² of instances, 49.4%
     - first placement at four lanes
   * - first route, exploratory (earlier recipe)
     - a78f21b (drafts)
     - GDS
     - +0.904
     - 0
     - -0.018 (ff)
     - 0
     - 0 markers, 85 antenna nets
     - about 94,600 cells, 48.8% before the tree
     - first routed run, exploratory
   * - clock-tree structures, tree stage only
     - 8d2a754 placement
     - clock tree
     - not repaired
     - not repaired
     - not run
     - not run
     - not run
     - worst insertion 3.54 to 4.16 ns (estimate)
     - clock tree structure
   * - routability-driven placement
     - 40a787b (variant)
     - global route
     - -0.562 (detailed placement)
     - -5.658
     - not run
     - 48 extra iterations, stopped
     - not run
     - 49.5%
     - first full pass
   * - first full pass, ``make signoff``
     - aca7b76
     - GDS, sign-off
     - +0.233
     - 0
     - -0.072 (shift, tt)
     - 0
     - 0 router markers, 0 DRC, 69 antenna nets
     - 69,721 cells, 50.4%
     - first full pass
   * - placement spread, repair at global route
     - 452fda0 (worktree)
     - global route
     - -0.013
     - not read
     - +0.050 (ff)
     - 0 after 19 extra iterations
     - not run
     - 50.8%
     - placement spread and repair at global route
   * - clock trees sized by load, tree stage
     - 2ffdef3 (variants)
     - clock tree, global route
     - +0.071 to +0.241 (tree stage)
     - not read
     - +0.040 to +0.047 (ff)
     - 1,830 to 1,932 with the mouth at the channel, 0 with the column on the spread placement
     - not run
     - not read
     - clock trees sized by load
   * - repair stage, incremental route
     - 2d27c39 routed database
     - repair, detailed route
     - no miss (repair's estimate)
     - 0
     - +0.050 (ff)
     - 4,093 (incremental, allowed)
     - 926 markers, stopped
     - 3,592 nets routed again
     - repair stage on the routed layout
   * - closure run, ``make signoff``
     - 440215f, 861d508
     - GDS, sign-off
     - +0.651
     - 0
     - -0.144 (shift, tt, reset inputs); +0.018 func (ff)
     - 0 after 19 extra iterations
     - 0 router markers, 0 DRC, 89 antenna nets
     - 70,961 cells, 50.9%
     - closure run
   * - trunks routed first
     - closure run's global route
     - detailed route, stopped
     - not read
     - not read
     - not read
     - not run
     - 4 markers, stopped; trunk pass 11 wires beyond pin access
     - not read
     - clock trees sized by load
   * - repair stage on the closure run
     - d0109f1
     - repair, detailed route, stopped
     - not read
     - 0
     - +0.214 / +0.050 shift (repair's estimate)
     - not run
     - 6 markers after three passes, stopped
     - 348 nets routed again
     - repair stage on the routed layout
   * - trunk wire from the routed run, tree stage only
     - closure run's placement, working copy
     - clock tree
     - not repaired
     - not repaired
     - not run
     - not run
     - not run
     - 0.447 ns clock slew at a driver below the root on estimates, not routed
     - clock-net slew, three attempts
   * - repair stage in sessions, probes on the closure run
     - bd6db88 to f40ae21, working copies
     - repair stage
     - +0.651
     - 0
     - +0.049 (ff)
     - not run
     - 0 markers, 0 antenna nets, 0 data pins over 0.75 ns; clock slew 0.407 ns with the diodes removed (not kept)
     - 348 nets routed again in 913 s
     - repair stage in sessions, in the chain
   * - release run, ``make signoff`` from an empty build, SIGNOFF PASS at d8cf8f0
     - bd6db88, f40ae21, 0b08a0a, d8cf8f0
     - GDS, sign-off
     - +0.651
     - 0
     - +0.049 func and shift (ff)
     - 0 after 19 extra iterations
     - 0 router markers, 0 DRC, 0 antenna nets
     - 71,269 cells, 50.9%
     - release run
   * - tree at the routed wire figure, tree stage
     - cd1ad6b, 32ede93
     - clock tree and repair
     - +0.018 (estimates)
     - 0
     - +0.050 (ff, estimates)
     - not run
     - not run
     - clk_core insertion 2.947 ns, worst tree slew 0.299 ns on estimates
     - clock tree at the routed wire figure
   * - trunk stage on the release-1.0 global route
     - working copies, 32ede93
     - trunk stage, full route stopped
     - not read
     - not read
     - not read
     - not run
     - trunk check passes; full route stuck at 4 met1 markers, stopped
     - trunk slew 0.350 ns with trunks extracted
     - trunk routing stage
   * - trunk stage and full route on the new tree
     - 32ede93 to 7e19b78
     - detailed route, repair stage
     - not read
     - not read
     - not read
     - 0
     - 2 met1 markers at trunk via stacks, then 0 with access-point keep-outs
     - trunk check passes, tree slew 0.300 ns with trunks extracted
     - trunk routing stage
   * - trunk build, ``make signoff`` in a clean clone, SIGNOFF PASS from the command
     - d46a13c (flow of fa27795)
     - GDS, sign-off
     - +0.692
     - 0
     - +0.047
     - 0 (global route)
     - full route 0 markers in 755 s; DRC, LVS, antenna pass; trunk check passes; clock-tree slew 0.358 ns
     - 627,442 µm² of cells, 93.5 mW
     - trunk routing stage
   * - release 1.1, second ``make signoff`` on the trunk build and ``--release`` run, SIGNOFF PASS on both, every own check passes
     - d46a13c (flow of fa27795)
     - GDS, sign-off, release bars
     - +0.692
     - 0
     - +0.047
     - 0 (global route)
     - DRC, LVS, antenna pass; trunk check passes; clock-tree slew 0.358 ns; models agree
     - 627,442 µm² of cells, 93.5 mW
     - release 1.1 sign-off
   * - release 1.1 rebuilt from an empty build folder, ``make signoff`` in a second clean clone, SIGNOFF PASS, every own check passes
     - d46a13c (flow of fa27795)
     - GDS, sign-off
     - +0.692
     - 0
     - +0.047
     - 0 (global route)
     - every database byte for byte equal to the release build's from global route on; GDS equal by KLayout's comparison
     - 627,442 µm² of cells, 93.5 mW
     - release 1.1 sign-off
   * - converter at half rate, Kogge-Stone throughout, synthesis and placement
     - c6287df
     - detailed placement
     - -0.541
     - -3.397
     - not run
     - not run
     - not run
     - converter 12,724 cells, block 52,062 synthesized; converter +0.030 ns at worst
     - release 1.2: converter at half rate
   * - Brent-Kung in the fold, iteration-15 and angle adders, synthesis and placement
     - 465f933, 09c2daa
     - detailed placement
     - -0.794 (converter pair bank 2)
     - -7.306
     - not run
     - not run
     - not run
     - converter 12,588 cells, block 52,031 synthesized; fold bank +1.376 ns, angle path +1.550 ns
     - release 1.2: converter at half rate
   * - function checks of the half-rate RTL (``--only design,bench,coverage,mutants``)
     - 465f933, edcf5c0
     - sign-off function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 25 of 30 with the held bench; 26 of 30 with the twin bench beside it; 18 of 20 control
     - release 1.2: converter at half rate
   * - bench at five and seven lanes, internal checks bound
     - edcf5c0
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - five lanes 12 of 12, 10.000 cycles a point; seven lanes 11 of 12, workload 7.164 against 7
     - release 1.2: converter at half rate
   * - first release-1.2 build, ``make signoff`` in a clean clone
     - edcf5c0, then b2a5861
     - repair stage stopped (DRT-0626); after the fix, GDS and sign-off
     - +0.716
     - 0
     - +0.027
     - 0 (global route)
     - DRC, LVS, antenna pass; SIGNOFF FAIL on rebuilt alone (views of 1.1 committed); clock-slew 0.401 ns
     - 570,831 µm² of cells, 93.7 mW
     - release 1.2: converter at half rate
   * - release 1.2, ``make signoff`` in a clean clone from an empty build folder
     - 60a0765
     - GDS, sign-off
     - +0.716
     - 0
     - +0.027
     - 0 (global route)
     - SIGNOFF PASS from the command (30 passed); every own check passes but clock-slew (0.401 ns); databases and views byte-equal to the first build's
     - 570,831 µm² of cells, 93.7 mW
     - release 1.2: converter at half rate
   * - release 1.2, ``--release`` run on the release build
     - 60a0765
     - release bars
     - +0.716
     - 0
     - +0.027
     - 0 (global route)
     - SIGNOFF FAIL on mutants alone (25 of 30 by the held bench); DRC, LVS, rebuilt and record pass
     - 570,831 µm² of cells, 93.7 mW
     - release 1.2: converter at half rate
   * - release 1.3, tree counted by spanning tree at 0.000240 pF/µm, root at the same figure
     - uncommitted (6c2cfec without the root's own figure)
     - clock tree (not routed: a fourth trunk level, mean arrival 2.730 ns against 2.490 ns)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - release 1.3: half-rate converter signed off
   * - release 1.3, development build from release 1.2's placement
     - 6c2cfec
     - GDS and views; trunk stage judged on its raised estimate (0.330 ns, 3.264 ns)
     - +0.706
     - 0
     - +0.033
     - 0 (global route)
     - not run
     - clock slew 0.344 ns, clk_core 3.240 ns (skew 0.829 ns)
     - release 1.3: half-rate converter signed off
   * - release 1.3, first release build, ``make signoff`` in a clean clone from an empty build folder
     - aefaeb5
     - GDS, sign-off
     - +0.706
     - 0
     - +0.033
     - 0 (global route)
     - SIGNOFF FAIL on routing and DRC: one met5 same-net gap of 1.40 um on a trunk; every own check passes; databases and views byte-equal to the development build's
     - 570,452 µm² of cells, 94.5 mW
     - release 1.3: half-rate converter signed off
   * - release 1.3, special-wiring patch over the gap
     - cb5fd4d
     - development final stage; release build stopped in placement
     - +0.706
     - 0
     - +0.033
     - 0 (global route)
     - the router's checker still reads the marker (routing check, ``--only`` on the development build)
     - 570,452 µm² of cells
     - release 1.3: half-rate converter signed off
   * - release 1.3, ``make signoff`` in a clean clone from an empty build folder
     - 9a42f97
     - GDS, sign-off
     - +0.706
     - 0
     - +0.033
     - 0 (global route)
     - SIGNOFF PASS from the command (30 passed); every own check passes; clock slew 0.344 ns, clk_core 3.240 ns (skew 0.829 ns)
     - 570,452 µm² of cells, 94.5 mW
     - release 1.3: half-rate converter signed off
   * - release 1.3, ``--release`` run on the release build
     - 9a42f97
     - release bars
     - +0.706
     - 0
     - +0.033
     - 0 (global route)
     - SIGNOFF PASS (31 passed); mutants 26 of 30 and 18 of 20 by the held bench
     - 570,452 µm² of cells, 94.5 mW
     - release 1.3: half-rate converter signed off
   * - release 1.4, mutants of the held bench on the first gated RTL
     - c2a5a3c
     - RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - 24 of 30, 17 of 20; prover stopped on multi-clock memories
     - release 1.4: clock gating for power
   * - release 1.4, mutants of the held bench with packed bank fields
     - a304475
     - RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - 26 of 30, 17 of 20; one equivalent, one set aside; 105 a gate enable
     - release 1.4: clock gating for power
   * - release 1.4, gated tree with two roots, trunk stage
     - fe611cb
     - trunk stage
     - +0.012 (global route)
     - 0
     - +0.276 (global route)
     - 0 (global route)
     - not run
     - insertion 3.648 ns, skew 0.929 ns, slew 0.550 ns on the raised estimate; trunk check fails on one kept step
     - release 1.4: clock gating for power
   * - release 1.4, column driver with a buffer on the way, trunk stage
     - d48f0ad
     - trunk stage
     - not read
     - not read
     - not read
     - 0 (global route)
     - not run
     - insertion 3.640 ns, skew 0.981 ns, slew 0.359 ns on the raised estimate; trunk check fails on two kept steps
     - release 1.4: clock gating for power
   * - gated design, signals on met1 to met4, global route to trunk stage
     - 126630b
     - trunk stage
     - -0.007 (global route)
     - -0.008 (global route)
     - +0.025 (global route, ff)
     - 0 (global route; 415 nets off met5)
     - not run
     - insertion 3.649 ns, skew 0.977 ns, slew 0.367 ns on the raised estimate; trunk check fails on three wires of one kept trunk
     - signal layers and SRAM address pins on the gated layout
   * - gated design, layout run with make signoff
     - a59cfdc
     - GDS and sign-off
     - +0.814
     - 0
     - +0.042 (ff)
     - 0
     - DRC and LVS clean; 1 antenna net (404.50 against 400)
     - 89.226 mW; signal layers and SRAM pins pass; insertion 3.421 ns, skew 0.923 ns; SIGNOFF FAIL on antenna, rebuilt, record
     - signal layers and SRAM address pins on the gated layout
   * - gated design, up to eight repair rounds, layout run with make signoff
     - ceddd1c
     - GDS and sign-off
     - +0.814
     - 0
     - +0.042 (ff)
     - 0
     - DRC and LVS clean; 0 antenna nets (the net of a59cfdc mended in round 6)
     - 89.226 mW; insertion 3.421 ns, skew 0.923 ns; trunk check fails on three wires; SIGNOFF FAIL on rebuilt and record, both now pending rows
     - repair rounds and the bench at seven lanes
