Repair rounds and the bench at seven lanes
==========================================

Two misses of the gated design are covered here: the antenna miss that the
layout run of a59cfdc left for the sign-off command, and two one-line faults of
the full-rate converter that no CI test could see. The layout run below is one
run of ``make signoff`` from an empty build folder at 8 threads, every stage with
the inputs of commit ceddd1c (the stages before the repair stage have the same
inputs as at a59cfdc and gave the same figures).

The antenna miss
----------------

The repair stage (``flow/eco.tcl``) repairs and routes in rounds; the rework
after a round checks antennas and transitions on that round's routes, and what
it repairs is routed by the next round. Until ceddd1c there were four rounds,
and the rework after the fourth only read what was left. On the layout run of
a59cfdc that left ``u_converter/half_rate.x_high_q[34]`` at a met1 side-area
ratio of 404.50 against 400 at the scan input (``SCD``) of
``lanes[1].u_lane/limit_q[0][88]``, which the sign-off command's antenna check
failed.

Read on this run's round databases (``build/orf/eco/round_N.odb`` and
``routed_N.odb``, scratch sessions outside the flow):

- The net runs about 90 µm on met1 from the scan input east to a met2 step
  beside its driver. That met1 piece touches only the scan input's gate, and
  the ratio is read on it.
- The net ends with six diodes (``diode_2``). Five of them lie west of the
  flop, where the next free sites were, and the router joined each to the net
  over met2, so none lay on the gate's met1 piece: the ratio read 404.50 after
  routing rounds 2, 3, 4 and 5 alike.
- The diode added after round 5 landed at x 1818.84 µm, east of the flop under
  the met1 run; after round 6 the rework read no antenna net.

Antenna nets read by the rework after each round on this run:

.. list-table::
   :header-rows: 1

   * - after round
     - antenna nets
     - transition or load pins
   * - 1
     - 13
     - 2 (one buffer beside a driver that repair left over its limit)
   * - 2
     - 2 (``x_high_q[34]`` and one window-array net)
     - 0
   * - 3
     - 1 (``x_high_q[34]``, 404.50)
     - 0
   * - 4
     - 1 (the same, 404.50)
     - 0
   * - 5
     - 1 (the same, 404.50)
     - 0
   * - 6
     - 0
     - 0

Change (ceddd1c): up to eight rounds. The stage still ends at the first round
that leaves nothing, and the rework after the last round still only reads what
is left, which the sign-off command's antenna and electrical checks then fail.

Weakness: more rounds only gave the repair more chances; the diode that mended
the net landed on the gate's side by where free sites were. A layout whose
diodes keep landing beside the gate but off its met1 piece would use all eight
rounds and still end with the miss. The net keeps the five diodes that did not
help. A route that lifts such a net off met1 near the
gate was tried once in a scratch session (met2 to met4 as the routing range for
the two unrouted nets of round 5's database); its detailed route still had 12
violations when it was stopped, and it is not in the flow.

The bench at seven lanes
------------------------

The package builds the half-rate converter at four and five lanes and the
full-rate converter at six and seven. CI and ``make signoff`` built the bench
only at four lanes, so two faults of the full-rate converter passed every CI
test:

- an angle bank reading its own residual register in place of the one before
  (``rtl/orf_converter.sv``, ``step_angle(residual[bank-0], 2 * bank)``);
- the azimuth rotation reading one bank past the azimuth's wait
  (``rotation_angle[1] = azimuth_q[AZIMUTH_BANK-0]``).

Change (64c4be4): ``make lane-checks`` builds the bench with the internal checks
at seven lanes. The workload run there fails on throughput (7.164 cycles a point
against 7, design review R16), so it is listed in ``tests/listed_misses.tsv``
with the one error it may give; any other error in it, or its passing, fails the
check. ``make lane-check-faults`` plants each fault
(``tests/cases/lanes7_converter_residual_bank.patch``,
``tests/cases/lanes7_converter_azimuth_bank.patch``) and must see the bench fail
with an output mismatch. Results, from this run's ``make signoff`` and from CI:

.. code-block:: text

   lane-checks        internal checks: PASS, 11 of 12 runs, 1 listed miss at 7 lanes
                      +test=workload: listed miss, orf_tb edge 15287: 7.164 cycles per point, expected 7 at 7 lanes
   residual fault     +test=workload: failed beyond its listed miss
                      orf_tb edge 637: frame 0 column 0 point 2 (beam 1 return 0): got ... support 7, expected ... support 9
   azimuth fault      all 12 runs failed
                      orf_tb edge 1227: frame 0 column 0 point 30 (beam 15 return 0): got ... support 2, expected ... support 1

The residual case runs the workload alone, so it also shows that the listed
miss hides no other error in that run. Both faults make every one of the twelve
runs fail when all are run (one bench build at seven lanes for each, all
twelve runs, before the cases were written). Six lanes, which build the same converter, are not run; no RTL was
changed.

Layout run of ceddd1c
---------------------

Stage times (``build/orf/times.txt``, 8 threads): global placement 628 s,
detailed placement 351 s, tree 282 s, global route 963 s, trunk stage 604 s,
detailed route 873 s, repair stage 3,783 s (six rounds), final stage 172 s; the
placement and global route ran beside a CI run, and the repair stage beside the
scratch route above.

``SIGNOFF FAIL orf (not signed off): 29 passed; failed: rebuilt, record; not
applicable: frozen, levels, faults``.

- antenna: passes (1 of 1 items);
- rebuilt: ``views/`` are release 1.3's, and the abstract LEF and the three
  timing models differ from the ones built;
- record: power 89.226 mW against 94.516 recorded, wire length 2,972,400 µm
  against 2,893,500 (release 1.3's recorded run);
- among the passed checks: slack (setup +0.814 ns slow, hold +0.042 ns),
  electrical (54 listed macro pins held to the constraints), DRC, LVS, routing,
  goals (power 89.226 mW within 90.0), mutants (86.7% of the draw and 85.0% in
  control by the held bench), gate-level benches 24 of 24, IR drop.

The rebuilt and record misses are now rows of ``signoff/pending`` keyed to
those items, with their figures (commit f259de3); the project's own row for
the antenna miss is gone. ``signoff run signoff/orf.toml`` on the same build
with those rows (6 jobs, its own output folder) gave ``SIGNOFF OPEN orf (not
signed off): 29 passed; open: rebuilt, record; not applicable: frozen, levels,
faults``.

Own checks of the same ``make signoff``: floorplan 680 passed (49.9%
utilization), four-state reset, internal checks 12 of 12, internal-check
faults, lane checks, lane-check faults, scan shift (8 chains, 1,338 shifts),
clock slew (0.329 ns slow, 134 ps at register clock pins typical), signal
layers (nothing on met5), SRAM address pins (at most 40.43 ps slow, 27.54 ps
typical, 22.07 ps fast), negative tests 30 of 30 pass; the trunk check fails
on the same three met3 wires of ``clock_trunk_2_clk_core_56_output`` as on
a59cfdc; clk_core insertion 3.421 ns with 0.923 ns of skew, clk_cfg 2.996 ns.
