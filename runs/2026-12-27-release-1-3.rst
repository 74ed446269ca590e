Release 1.3: half-rate converter signed off
===========================================

Release 1.2 (commit 60a0765) had two misses: 0.401 ns of clock-tree slew at the
slow corner against 0.4 ns, and 25 of 30 mutants caught by the held bench,
which is what the mutant check counts at a release (bar 26). Release 1.3 closes
both at their causes. The RTL, constraints, floorplan and placement are release
1.2's, so synthesis and placement give the same databases. The tree stage and
the trunk stage changed, and everything from the tree on was built again.

Held bench
----------

The converter survivor (pair bank 7's Kogge-Stone x adder, a level-0 propagate
input stuck at 1) moves a few points a run by about 750 units
without changing a support count in the held bench's scenes. The twin bench
caught it, but an extra bench does not count at a release. Its twin-return
frames now also run in the held bench. Each beam of such a frame carries a point
(r, e, a) and its twin (r, 32768 - e, a + 32768), which name one point by the
two fold paths and convert to within a few units of each other. With k at 0 and
a minimum radius of 8 range units, each twin is a hit of the other, so a
converter error of more than 8 units leaves a twin without support.

Only ``tb/orf_tb.sv`` changed, by additions alone (``git diff --stat 60a0765 --
tb/`` gives ``tb/orf_tb.sv | 120 +++``, 1 file changed, 120 insertions, no
deletions):

* twin parameters (k 0, minimum radius 8, minimum support 1), a frame
  generator with 5% empty and 5% full-scale ranges and angles on a fold edge
  (within 2 codes of an octant boundary) at a chosen rate, and a check that
  every present twin leaves kept with a support of at least 1, that the model
  finds its twin too, that as many twins were checked as sent, and that each
  twin frame sampled the twin settings;
* three twin frames of four columns at the end of ``config_frames`` (10% of
  angles on a fold edge), ``corner_cases`` (50%) and both ``random`` runs (10%,
  under the run's last output rate and register polling), after each run's own
  traffic and closing register reads, followed by the closing reads again.

Port activity of all twelve runs is unchanged up to and including their
original closing reads, and the workload run is unchanged to its end, so its
throughput figure and the power activity are those of release 1.2. The bench
stays at twelve runs. The sign-off command's RTL simulation time was 5.6 s on
the release build (bar 40 s), against 3.3 s for the bench of release 1.2 in a
run beside it on a loaded machine, where the new bench read 7.1 s.

The mutant check cannot be limited to one group at a release (``--only`` with
``--release`` stops with "a release runs every check: drop --only"), so the
held bench alone was first measured with a copy of the configuration without
the ``[[extra_bench]]`` table, outside the repository:

.. code-block:: text

   signoff run <configuration without [[extra_bench]]> --only mutants -j 4
   PASS  mutants      2 of 2 items passed, 243 s
         survivors 2, 7, 13, 20 (all) and 108, 109 (control)

That is 26 of 30 and 18 of 20. The six survivors are the six of the default
draw that survive every bench (record "Mutant survivors of the default draw").
The release run below counts the held bench the same way.

Clock-tree slew, skew and hold
------------------------------

The tree sizes each trunk driver to 0.20 pF of estimated load, with the wire at
a figure per micron of estimated length. Release 1.2's worst pin sat on
``clock_trunk_3_clk_core_1``, a ``clkbuf_16`` driving three second-level trunk
buffers far apart. The tree stage estimated its load at 0.190 pF. Its routed
trunk was 1,300 um long, 1.72 times the Steiner estimate of 755 um, because the
trunk router joins a few far sinks almost pin to pin. The trunk stage extracted
0.172 pF for it, since nothing else was routed yet, and the full route then
added signals beside and beneath it, which took it to 0.231 pF. Across the 100
trunk nets of that build (``flow/cts.tcl``'s estimate against the final
extraction):

.. code-block:: text

   ratio                                   median    90th pct   max
   routed length / Steiner estimate        1.177     1.509      1.721
   routed length / spanning tree           1.030     1.140      1.386
   final capacitance / trunk stage's       1.274     1.445      1.619
   final pF per um of max(Steiner, tree)   0.000187  0.000218   0.000246

The converter's move east of the lanes changed where the trunk groups fell, and
one group became such a three-sink span. The estimate would understate a span
like it in any placement, so the fix is the estimate, and the converter got
no placement region.

The same trunk explains the skew and the hold. The latest register of release
1.2 (3.325 ns) was clocked through ``clock_trunk_3_clk_core_1``, whose stage
took 0.62 ns against 0.41 ns for a normally loaded one, and through a
second-level buffer fed with a 0.40 ns edge, which took 0.59 ns. The worst hold
at the fast corner (+0.027 ns) was the scan hop from
``u_window_loader/current_beam_q[2]`` to the converter's ``product_tag_q[0]``,
whose capture clock ran through the other heavily loaded third-level trunk
(``clock_trunk_3_clk_core_3``, ten sinks) and arrived 0.158 ns after the
launch clock at the fast corner.

The tree stage now takes a trunk's length as the longer of the Steiner estimate
and the rectilinear spanning tree of its pins, and counts 0.000240 pF/um, which
97 of those 100 nets stay under. The first tree built that way needed a fourth
trunk level, because the root's run down the column was counted at the same
figure and seven column drivers came 0.2 fF over its budget:

.. code-block:: text

   clk_core: 7 column drivers down to y 1237 um give the root 0.200 pF
   clk_core: column of 2 drivers from y 1181 to 1208 um, trunk level 4 with 4 buffers pulled towards it
   clk_core: mean arrival 2.730 ns at the slow corner, 0.985 ns at the fast corner

That added 0.24 ns of mean arrival (2.490 ns on release 1.2), which would have
left the insertion delay at about 3.5 ns, so the tree was not routed. The root
runs down the trunk channel, where few signals pass, and release 1.2's routed
root read 0.000146 pF/um. The root is now counted at 0.000170 pF/um, and the
second tree has seven column drivers over twelve third-level buffers, three
trunk levels as before, and a mean arrival of 2.472 ns.

The trunk stage now also writes its parasitics raised by 1.45, the 90th
percentile of the full route's increase, and runs the clock checks on them as
well as on the trunks as extracted, so the tree is judged before the full
route:

.. code-block:: text

   trunks: clock_report, parasitics from build/orf/trunks/routed_estimate
   clk_core: 8462 registers from 2.532 to 3.264 ns, mean 2.967 ns, skew 0.732 ns
   trunks: clock_slew, parasitics from build/orf/trunks/routed_estimate
   slew slow func: 10630 tree pins, 8549 register and macro clock pins, worst 0.330 ns at clock_trunk_2_clk_core_13/A

On the same trunk stage, release 1.2's tree read 0.315 ns as extracted and
0.401 ns once fully routed. The new tree read 0.271 ns as extracted, 0.330 ns
on the raised estimate, and 0.344 ns once fully routed, at a clock-gate input
rather than on a trunk.

Same-net gap on a trunk
-----------------------

The first clean build of the release (commit aefaeb5, with the views of the
development build) passed every own check and failed the sign-off command on
one marker, found by both the routing check and DRC:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 381 s
           fail rules/Metal_Spacing/met5: 1 in .../routing/violations.txt: clock_trunk_2_clk_core_25_output at 1105.840 1031.900 um
   FAIL  drc          3 of 4 items passed, 1057 s
           fail rule/m5.2: 1 of 'm5.2 : min. m5 spacing : 1.6um' at (1105.84, 1031.90) in orf
   SIGNOFF FAIL orf (not signed off): 28 passed; failed: routing, drc; not applicable: frozen, levels, faults, record

The trunk router had brought two met5 branches of that trunk down to a sink on
either side of it, and their ends stood 1.40 um apart (met5 spacing 1.6 um).
The router allows such a gap within one net, and the trunk stage had already
written it. The final stage now spans every gap between two in-line wire
segments of one trunk net that is narrower than the layer's spacing with a
piece of the net's own wire at its rule's width. The first form of the fix
(cb5fd4d) laid a patch of special wiring over the gap instead. The router's
checker, which the routing check runs, still read the marker, because it does
not merge a net's special and regular shapes, and a patch of the wire's full
width read as two slivers under minimum width against its default-width view of
the trunk. That release build was stopped in placement. With the wire piece
the checker reads no marker around the gap. The final stage also prints four
gaps of 0.08 to 0.14 um between out-of-line segments on met1 and met4, which
neither check flagged, and leaves them alone.

Power by unit
-------------

From the sign-off command's per-instance power of the release build on the
workload (``make power-table``, typical corner). The SRAM rows are the
macros' own figures from their Liberty view, and the sign-off total adds the
limits' 5 mW for each of the six macros on top (30 mW).

Shares are of the 64.52 mW of the cells and the macros' own figures.

=====================  =========  ========  =========  =======  ======  =====
unit                   instances  internal  switching  leakage  total   share
=====================  =========  ========  =========  =======  ======  =====
converter              13500      6.334     5.652      0.000    11.985  18.6%
register array         12318      2.178     2.579      0.000    4.757   7.4%
lane 0                 4127       1.836     0.898      0.000    2.734   4.2%
lane 1                 4118       1.833     0.879      0.000    2.713   4.2%
lane 2                 4152       1.863     0.931      0.000    2.794   4.3%
lane 3                 4161       1.859     0.920      0.000    2.779   4.3%
window loader          3273       0.932     0.757      0.000    1.688   2.6%
column writer          940        0.297     0.040      0.000    0.336   0.5%
support counter        122        0.056     0.024      0.000    0.080   0.1%
input stream           1020       0.740     0.017      0.000    0.757   1.2%
output stream          2724       1.591     0.043      0.000    1.634   2.5%
registers              454        0.065     0.001      0.000    0.066   0.1%
radius                 3811       0.392     0.063      0.000    0.455   0.7%
reset synchronisers    4          0.009     0.000      0.000    0.009   0.0%
SRAM wrappers          1520       1.688     0.460      0.000    2.148   3.3%
SRAM macros            6          13.031    0.019      0.106    13.156  20.4%
clock tree             798        5.878     8.163      0.000    14.040  21.8%
port buffers           234        0.007     0.010      0.000    0.017   0.0%
repair buffers         2722       0.615     1.736      0.000    2.352   3.6%
hold buffers           193        0.009     0.006      0.000    0.015   0.0%
top-level logic        2          0.000     0.000      0.000    0.000   0.0%
fill, taps and diodes  362412     0.000     0.000      0.000    0.000   0.0%
=====================  =========  ========  =========  =======  ======  =====

=============================  =========  ========  =========  =======  ======  =====
group                          instances  internal  switching  leakage  total   share
=============================  =========  ========  =========  =======  ======  =====
clock network                  1011       6.346     8.176      0.000    14.522  22.5%
sequential                     8543       15.920    1.921      0.000    17.841  27.7%
combinational                  50639      5.917     13.080     0.000    18.997  29.4%
macros                         6          13.031    0.019      0.106    13.156  20.4%
no power (fill, taps, diodes)  362412     0.000     0.000      0.000    0.000   0.0%
=============================  =========  ========  =========  =======  ======  =====

.. code-block:: text

   total: 64.516 mW over 422611 instances
   largest units: converter 11.985 mW (18.6%), register array 4.757 mW (7.4%), lane 2 2.794 mW (4.3%)
   clock network: 14.522 mW (22.5%)
   macros: 13.156 mW (20.4%)
   with the limits' macro_mw added (30.0 mW): total 94.516 mW, macros 43.156 mW

The clock network (the tree's buffers and the clock gates) takes
14.52 mW (22.5% of the 64.52 mW, 15.4% of the 94.5 mW total), the converter 11.99 mW, the register array 4.76 mW and each lane
about 2.75 mW (11.0 mW for the four). Release 1.2's build gave the converter
11.98 mW, the clock network 13.74 mW and 93.7 mW in all, so the larger tree of
this release (135 trunk nets against 108) costs about 0.8 mW, the whole of the rise to 94.5 mW.

``make bank-occupancy`` binds a monitor into the converter on the workload run
and counts, over every ``clk_core`` cycle with the core reset released (27,597
cycles, the whole run, since the configuration sets no power window), the
cycles in which each bank holds no valid point:

.. code-block:: text

   bank                    idle cycles  idle   elevation pass  azimuth pass
   1 input                 17357        0.629
   2 to 9 (each)           7117         0.258  0.371           0.371
   10 iteration 15         7117         0.258  0.371           0.371
   2-9 angle path          966          0.035
   20 gain products        17357        0.629
   21 result               17357        0.629

The input, gain-product and result banks hold no point in 63% of cycles and
the shared rotation banks in 26%. The angle path has no valid bit of its own
and counts as idle only when every rotation bank is. No change was made for
power in this release.

Builds
------

A development build took release 1.2's build folder (its synthesis and
placement databases are this release's too, since their inputs did not change)
and ran the new tree stage, the trunk stage, the full route, the repair stage,
the final stage and the views at 8 threads. Its views were committed (aefaeb5),
and ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of aefaeb5 from an
empty build folder gave databases byte-equal to the development build's from
synthesis to the final database and the views (GDS and parasitics equal but
for their date stamps), and failed on the same-net gap above. The fix was run
on the development build's final stage, its views committed as 9a42f97, and
the sign-off command's layout checks passed on it (``--only
drc,routing,lvs,antenna,parasitics,slack,electrical,clocks``). The release
build is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 9a42f97
from an empty build folder at 8 threads, and the ``--release`` run used the
same build.

Results
-------

Figures of release 1.2 are from its release build (record "Release 1.2:
converter at half rate"), those of release 1.3 from this release build's
``make signoff``. Slacks are the sign-off command's, clock figures the
project's scripts' on the extracted final database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - block cells, synthesized (converter)
     - 52,031 (12,588)
     - 52,031 (12,588)
   * - block cells, placed and routed
     - 63,661
     - 63,491
   * - cell area
     - 570,831 um2
     - 570,452 um2
   * - utilization, routed
     - 49.7%
     - 49.7%
   * - power, workload (clock network)
     - 93.7 mW (13.7 mW)
     - 94.5 mW (14.5 mW)
   * - setup, slow corner
     - +0.716 ns
     - +0.706 ns
   * - hold, fast, typical, slow corner
     - +0.027, +0.104, +0.287 ns
     - +0.033, +0.087, +0.165 ns
   * - clk_core insertion (skew), slow
     - 3.325 ns (0.983 ns)
     - 3.240 ns (0.829 ns)
   * - clk_cfg insertion (skew), slow
     - 2.795 ns (0.131 ns)
     - 2.794 ns (0.133 ns)
   * - clk_cfg mean before clk_core
     - 0.143 ns
     - 0.126 ns
   * - clock-tree slew, slow, typical, fast
     - 0.401, 0.245, 0.178 ns
     - 0.344, 0.207, 0.152 ns
   * - register clock pins, typical
     - 114 ps
     - 112 ps
   * - trunk nets; met1 to met3 beyond pin access
     - 108; none
     - 135; none
   * - wire length
     - 2,889,509 um
     - 2,893,521 um
   * - SRAM address pins over 40 ps, slow
     - 2 of 54, at most 40.45 ps
     - 3 of 54, at most 40.41 ps
   * - static drop
     - 0.24% (4.31 mV)
     - 0.24% (4.36 mV)
   * - mutants by the held bench (control)
     - 25 of 30 (18 of 20)
     - 26 of 30 (18 of 20)

Every target of the release is met: no clock-tree pin over 0.38 ns at the slow
corner in either mode (0.344 ns), insertion within 3.5 ns on both clocks, skew
0.829 ns against 0.983 ns, the trunk check passing, hold +0.033 ns at the fast
corner against +0.027 ns, and setup +0.706 ns against +0.5 ns. The worst hold
is now an input port (``s_axis_tdata[25]``), and the loader-to-converter scan
hop no longer binds.

Verdicts
--------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 9a42f97 from an
empty build folder at 8 threads took 1 h 58 min. Excerpts of its log:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 615 s
   PASS  drc          3 of 3 items passed, 1366 s
   SIGNOFF PASS orf: 30 passed; not applicable: frozen, levels, faults, record
   floorplan check: 680 passed, 0 failed
   four-state reset: PASS, 7 of 7 flop-driven control outputs unknown before reset, all 15 control outputs known for 64 clk_core cycles after the later release
   internal checks: PASS, 12 runs
   scan shift: PASS, 8 chains, 1338 shifts
   clk_core: 8462 registers from 2.410 to 3.240 ns, mean 2.855 ns, skew 0.829 ns
   clk_cfg: 81 registers from 2.660 to 2.794 ns, mean 2.729 ns, skew 0.133 ns
   slew slow func: 10639 tree pins, 8549 register and macro clock pins, worst 0.344 ns at u_window_array/rows[1].points[5].u_point_gate.gate/CLK
   clock_slew: every clock pin within 0.4 ns at every corner and mode
   check_trunks: every trunk wire is on met4 or met5 at double width, beyond pin access
   negative tests: 26 passed, 0 failed
   check_views: 2832 figures of the models agree with the flat block within 1.0% or 0.5 ps
   make signoff: the command and every own check passed

``signoff run signoff/orf.toml --release -j 6`` on the same build, started
once the views were built and run beside the sign-off command of ``make
signoff``:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 867 s
   PASS  drc          3 of 3 items passed, 1357 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS orf: 31 passed; not applicable: frozen, levels, faults

The mutant check at the release counts the design's own bench alone: 86.7% of
30 and 90% of 20 in control logic, with the six survivors of the default draw.
Release 1.3 is signed off. The rows ``clock_slew`` and
``mutants_release_bars`` left ``signoff/pending``.

What was not done
-----------------

* The converter got no placement region (see above). The argument that its
  place is not the cause rests on the estimate's error, which shows in any
  placement; a region was not tried.
* The trunk stage's raised estimate uses one factor for every trunk, and the
  tree's trunk figure comes from one build, release 1.2's. The routed figures
  of this release were not fed back.
* Gate-level runs of the new twin frames are part of sign-off's gatesim, which
  passed; the internal checks were run on them in ``make signoff`` and passed.
  The seven-lane build was not run again.
* CI (``.ci/run``) passed in a clean clone of aefaeb5 with an empty HOME in
  722 s, beside the first release build, and in a clean clone of 0b4a9b4
  (the release commit with this record) in 886 s.

