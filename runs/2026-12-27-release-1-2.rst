Release 1.2: converter at half rate
===================================

Release 1.1 took a point into the converter every cycle, while four lanes need
ten points in a 26-cycle beam step. The converter was therefore 20,378 of the
block's 59,327 synthesized cells, with 1,639 flops, 2.5 times the requirements'
estimate (``runs/unit_cells.rst`` at 8d2a754). Release 1.2 shares one rotation
datapath between the two rotations and takes a point every second cycle. The
function, outline, pins, macros, clocks, modes and budgets are those of release
1.1.

Design
------

The fold bank runs iteration 0, seven banks run two iterations each, and a
bank after them runs iteration 15 for either pass. A new point enters the fold
bank on one parity, its elevation result comes back on the other with the
azimuth, and the azimuth result goes on to the gain products, so the latency is
21 cycles (specification, Unit operation). The loader issues window loads on
every second cycle and the centre re-reads between them. The package picks the
half-rate form where 20 issue cycles, the load latency of 25 and a margin of 4
fit in ``5*ceil(49/LANES)`` cycles, which holds at four and five lanes
(specification, Converter rate and fill budget).

Adder forms
-----------

The shared banks were first built with Kogge-Stone adders throughout, as the
full-rate converter had them, and placed (``scripts/converter_banks.tcl`` on the
detailed placement, slow corner with derates and uncertainty, before the
tree and timing repair):

.. code-block:: text

   slack (ns)  from -> to                                  bank
      +0.030  pairs[6] direction -> y_q bank 6           pair, worst
      +0.294  pairs[7] direction -> x_q bank 7           pair
      +1.515  last_valid_q -> y_q bank 0                 fold, source multiplexer
      +2.082  last_positive -> last_x_q                  iteration 15
      +2.082  pairs[2] direction -> residual             angle path
      +1.161  last_x_q -> x_low_q                        gain products

The pair banks, two adders in series, had no room for the extra prefix level of
Han-Carlson. The fold bank with its 2:1 source and angle multiplexer, the
iteration-15 bank and the angle path had 1.5 ns or more, so they take
Brent-Kung, the sparsest form, at four more prefix levels. Synthesis gave
12,724 converter cells with Kogge-Stone throughout, 12,588 with Brent-Kung in
those banks, and 11,891 with Han-Carlson in the pair banks as well. At the same
point of the flow the chosen forms read:

.. code-block:: text

   slack (ns)  from -> to                                  bank
      -0.794  pairs[2] direction -> x_q bank 2           pair, worst (Kogge-Stone)
      -0.252  pairs[6] direction -> y_q bank 6           pair
      +1.376  last_azimuth_pass_q -> x_q bank 0          fold, Brent-Kung
      +1.966  last_positive -> last_x_q                  iteration 15, Brent-Kung
      +1.550  pairs[2] direction -> residual             angle path, Brent-Kung
      +0.417  last_y_q -> y_high_q                       gain products

The pair banks' own figures moved with the placement (-0.79 ns at bank 2 this
time), and the tree stage's timing repair closed them (slow corner +0.010 ns
after the tree).

Flow changes
------------

The core is now fixed at release 1.1's outline (2564.04 by 1825.12 um in the
settings), because the outline followed the synthesized area and the smaller
netlist would have shrunk it. The converter has no placement region of its own,
so there was none to resize. In the placed picture it sits east of the lanes,
where release 1.1 had it west of the register array. Its nets to the register
array have 7.4 ns of slack after placement, and those from the loader 4.6 ns.

The tree stage no longer mirrors cells after its repair. Two clean builds of
d46a13c differed in three bytes of ``cts/cts.odb``: one cell
(``u_axis_in/_1197_``) was flipped MX in one build and R180 in the other.
OpenROAD's ``optimize_mirroring`` visits cells in an order that follows where
the nets created by repair lie in memory. Replays at one and two threads gave
one build's flips every time, and the other's with glibc's tcache off, and
valgrind found no read of uninitialised memory. Global routing's legaliser
resets every unlocked cell to its row's orientation, which is why every later
database was equal. Locked trunk cells keep theirs, though, so a flip landing on
one of them would have reached the GDS. Both clean builds of this release gave
byte-equal databases, as the section Builds shows.

The repair stage's detailed route left three spacing markers between two held
met5 trunk wires and the VGND and VPWR straps, 1.64 um apart, which neither the
router nor the stage may move. The stage tried to route their nets again, found
none that it may clear, and ran the router with no guide, which stopped with
DRT-0626. Such markers are now printed and left to sign-off's DRC, and a pass
that can clear no net stops with a message.

Builds
------

Two clean clones were built at 8 threads from empty build folders. The first
(commit edcf5c0, with the repair stage's fix of b2a5861 pulled in after the
stage stopped) wrote the views, which were committed as 60a0765. The second, a clean clone of 60a0765,
ran ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder and is
the release build. Netlist, detailed placement, detailed route, repair stage,
final database and every view of the two builds are byte for byte equal. The
first build's tree, global-route and trunk databases were overwritten before
they were compared, by a later ``make pin-table`` given 4 threads, which reran
those stages at that count, so they were not compared.
Stage times of the release build, which shared the machine with the first
build's sign-off for most of its run:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1 (s)
     - release 1.2 (s)
   * - synthesis
     - 119
     - 58
   * - global placement
     - 638
     - 437
   * - detailed placement
     - 490
     - 241
   * - clock tree
     - 196
     - 167
   * - global route
     - 596
     - 375
   * - trunk stage
     - 562
     - 368
   * - detailed route
     - 848
     - 753
   * - extraction
     - 65
     - 50
   * - repair stage
     - 2,695
     - 1,690
   * - final stage
     - 160
     - 118
   * - views, three corners
     - 93
     - 68

Results
-------

Figures of release 1.1 are from its rebuild (record "Release 1.1 sign-off"),
those of release 1.2 from the release build's ``make signoff``. Slacks are the
sign-off command's, clock figures the project's scripts' on the extracted final
database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - converter cells (flops), synthesized
     - 20,378 (1,639)
     - 12,588 (1,069)
   * - register array cells (flops)
     - 10,804 (3,529)
     - 11,008 (3,529)
   * - lane cells (flops), each
     - 3,872 (432)
     - 3,926 (432)
   * - rest cells (flops)
     - 12,711 (2,216)
     - 12,731 (2,217)
   * - block, synthesized
     - 59,381
     - 52,031
   * - block, placed and routed
     - 71,358
     - 63,661
   * - cell area
     - 627,442 um2
     - 570,831 um2
   * - utilization, routed
     - 50.9%
     - 49.7%
   * - power, workload
     - 93.5 mW
     - 93.7 mW
   * - converter power
     - 11.95 mW
     - 11.98 mW
   * - setup, slow corner
     - +0.692 ns
     - +0.716 ns
   * - hold, fast corner
     - +0.047 ns
     - +0.027 ns
   * - clk_core insertion (skew)
     - 3.376 ns (0.843 ns)
     - 3.325 ns (0.983 ns)
   * - clk_cfg insertion (skew)
     - 2.756 ns (0.047 ns)
     - 2.795 ns (0.131 ns)
   * - clk_cfg mean before clk_core
     - 0.246 ns
     - 0.143 ns
   * - clock-tree slew, slow, typical, fast
     - 0.358, 0.219, 0.161 ns
     - 0.401, 0.245, 0.178 ns
   * - register clock pins, typical
     - 118 ps
     - 114 ps
   * - trunk nets; met1 to met3 beyond pin access
     - 113; none
     - 108; none
   * - wire length
     - 3,049,381 um
     - 2,889,509 um
   * - static drop
     - 0.23% (4.15 mV)
     - 0.24% (4.31 mV)

The converter fell by 7,790 cells and 570 flops, and the block by 7,350
synthesized and 7,697 placed cells. It stays above the plan's 12,000 because
the pair banks keep Kogge-Stone, which their timing held there (Han-Carlson in
them gave 11,891 at synthesis), and the three gain multipliers and the side
words of the shared banks did not shrink.

Power did not fall. The sign-off command's per-instance figures put the
converter at 11.98 mW against 11.95 mW in release 1.1: the shared banks carry
a point on both parities, and no bank has an enable. Our reading, not
measured cell by cell, is that each of the fewer flops and gates now switches
about twice as often. Gating the input, product and
result banks with the valid bits is the obvious next step and was not tried.
The 43.2 mW of the macros are unchanged.

Verdicts
--------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 60a0765, from an empty
build folder, took 1 h 46 min (05:34 to 07:20): 74 minutes to the views, 19
for the sign-off command, and the rest for the own checks. Excerpts of its log:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        36 of 36 items passed, 267 s
   PASS  mutants      2 of 2 items passed, 563 s
   PASS  lvs          10 of 10 items passed, 678 s
   PASS  drc          3 of 3 items passed, 1157 s
   SIGNOFF PASS orf: 30 passed; not applicable: frozen, levels, faults, record
   floorplan check: 680 passed, 0 failed
   four-state reset: PASS, 7 of 7 flop-driven control outputs unknown before reset, all 15 control outputs known for 64 clk_core cycles after the later release
   internal checks: PASS, 12 runs
   scan shift: PASS, 8 chains, 1338 shifts
   clk_core: 8462 registers from 2.342 to 3.325 ns, mean 2.875 ns, skew 0.983 ns
   clk_cfg: 81 registers from 2.665 to 2.795 ns, mean 2.732 ns, skew 0.131 ns
   clock_report: insertion delay within 3.5 ns on every clock
   FAIL: slow func slew 0.401 ns at clock_trunk_2_clk_core_5/A, over 0.40 ns
   clock_slew: 2 of 6 corner and mode runs failed
   check_trunks: every trunk wire is on met4 or met5 at double width, beyond pin access
   negative tests: 24 passed, 0 failed
   check_views: 2832 figures of the models agree with the flat block within 1.0% or 0.5 ps
   make signoff: failed: clock-slew

The sign-off command passed, with the record check not applicable because the
run recorded its figures. Every own check passed but clock-net slew, and the
negative cases of the own checks, the clock checks and the models check all
failed as they must. ``signoff run signoff/orf.toml --release -j 6`` on the same
build:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        36 of 36 items passed, 324 s
   FAIL  mutants      1 of 2 items passed, 709 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  lvs          10 of 10 items passed, 688 s
   PASS  drc          3 of 3 items passed, 1293 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL orf (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

Release 1.2 is therefore not signed off. Its two misses are listed in
``signoff/pending`` with their figures and causes.

What failed
-----------

* The own clock-slew check fails by 0.6 ps. ``clock_trunk_3_clk_core_1``, a
  clkbuf_16, drives 0.231 pF of routed trunk wire to three second-level trunk
  buffers and an antenna diode, and its far pins read 0.4006 ns at the slow
  corner against 0.4 ns (0.245 ns typical, 0.178 ns fast). The sign-off
  command's electrical check passes. A clkbuf_16 is the largest clock buffer,
  so sizing can't help. Why this trunk span is longer than its budget on this
  placement was not traced, and no attempt fitted in the session. The fix is
  a trunk buffer half way along that net, or a trunk budget with margin for
  the longest second-level span.
* At the release bars the mutant check counts the held bench alone, which
  catches 25 of 30. The converter mutant that it misses (pair bank 7's
  Kogge-Stone x adder, a level-0 propagate input stuck at 1) moves a few
  points a run by about 750 units without changing a support count in its
  scenes. The twin bench (``tests/orf_scene_tb.sv``), run beside it as an
  extra bench, catches it in all four seeds, so the ordinary sign-off run
  counts 26 of 30. The held bench can't take a new check without a change to
  a locked file.
* The first build's repair stage stopped in the router (see Flow changes), and
  its ``make signoff`` failed ``rebuilt`` (views of release 1.1 still
  committed), clock-slew and the scan-shift negative case, whose expected
  message still named release 1.1's chain length. The case was corrected
  before the release commit, and the release build's negative tests pass.

Lane counts
-----------

The bench was built with the internal checks bound at five and seven lanes
(``LANES=5`` and ``LANES=7`` with ``scripts/internal_checks.sh``) at commit
edcf5c0. At five lanes the package builds the half-rate converter and all
twelve runs pass at 10.000 cycles a point. At seven lanes it builds the
full-rate converter, eleven runs pass, and the workload gives 7.164 cycles a
point against 7:

.. code-block:: text

   LANES=5  FIGURE cycles_per_point 10.000
            internal checks: PASS, 12 runs
   LANES=7  orf_tb edge 15287: 7.164 cycles per point, expected 7 at 7 lanes
            internal checks: FAIL, 1 of 12 runs failed

The seven-lane figure is the bubble of that lane count (design review R16),
listed as open. An eighth ring row is its fix.
