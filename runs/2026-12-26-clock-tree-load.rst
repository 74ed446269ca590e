Clock trees sized by load
=========================

After routing, the first full pass had 3.840 ns of ``clk_core`` insertion at the
slow corner (limit 3.5 ns), 0.981 ns of slew on a clock net (limit 0.4 ns), 210 ps
at typical register clock pins (limit 150 ps) and 96 trunk wires on met1 to met3.
Its tree had six ``clkbuf_16`` stages of 0.45 to 0.65 ns, gates sat between
buffers that lay far apart, and the leaf clusters had been sized on placement
estimates.

Structure
---------

``flow/cts.tcl`` was rewritten so that every driver is sized to a load budget
that includes its estimated wire: 0.090 pF for a leaf buffer, 0.065 pF for a clock
gate and 0.20 pF for a trunk buffer. The wire estimate was set from the routed
leaf nets of the first pass. Each clock gate is copied once for each group of its
leaf buffers and placed at the group's centre, at the depth of the first trunk
level. Each SRAM clock pin gets a ``clkbuf_8`` beside it. Trunk levels follow by
load until the groups fit the drivers that the root can feed, and far groups get
a repeater. ``clk_cfg`` gets ``clkbuf_2`` delay cells ahead of its root until its
mean arrival matches that of ``clk_core``. The cells on the trunks are locked
before global routing (``hold_trunks``): on the old tree the first global route
kept every trunk on met4 and met5, and the 58 met3 trunk wires of the routed
layout came from the later incremental passes.

The clock checks now run before extraction on estimates (placement, or the
global route's guides when the database has them) and say which, and the trunk
check judges guides with ``CHECK_GUIDES=1``. A new negative case plants a met3
guide on the ``clk_core`` pin net.

Runs at the tree stage
----------------------

On the placement of the first full pass, 4 threads, placement estimates:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clk_core insertion / mean / skew (ns)
     - worst clock slew, slow (ns)
     - setup / fast hold (ns)
   * - first full pass tree
     - (reference)
     - 3.430 / 2.956 / 0.954
     - 0.561
     - +0.094 / +0.043
   * - 2
     - new structure
     - 2.798 / 2.473 / 0.680
     - 0.515, one driver 2,060 µm from a sink
     - +0.213 / +0.040
   * - 3
     - repeater for any group over budget
     - 3.023 / 2.521 / 0.905
     - 0.356
     - +0.213 / +0.040
   * - 4
     - repeater only above 1.2 times the budget
     - 2.861 / 2.496 / 0.760
     - 0.356
     - +0.082 / +0.047
   * - 5
     - mouth drivers stacked up the channel
     - 2.847 / 2.525 / 0.681
     - 0.356
     - +0.071 / +0.045
   * - 6
     - stacked by their groups' heights, a met5 strap pitch apart
     - 2.846 / 2.534 / 0.717
     - 0.365 (0.166 fast, 0.234 typical)
     - +0.241 / +0.045

Run 6 put typical register clock pins at 124 ps (192 ps for the first pass tree)
and ``clk_cfg`` 0.068 ns before ``clk_core`` on the mean.

Global route
------------

With every trunk at double width and spacing on met4 and met5, run 2's tree did
not route: ``[ERROR GRT-0116] Global routing finished with congestion`` after
704 s and two rounds of 50 extra iterations, overflow 1,830 (met5 610), and the
router dropped the rule from four trunk nets (GRT-0273, a warning only, while the
database keeps the rule). With the rule removed it converged in 20 extra
iterations but left 116 trunk guides on met3 beyond pin access. Read on the
guides of run 6 with congestion allowed, 89 met5 tiles carried two trunks, all
pairs of the 15 drivers' nets at the channel mouth (x 1,250 to 1,530 µm,
y 1,290 to 1,410 µm). A met5 routing tile (6.9 µm, two 3.4 µm tracks) holds one
trunk at 3.2 µm width and double spacing, and none where a strap runs.

So the drivers below the root moved out of the channel into a column in the
corridor, each at its group's height and at least one met5 strap pitch from the
next. The root runs down the column on met4 and each trunk leaves along the
corridor in tiles of its own.

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - trunk levels below the drivers
     - mean arrival, slow (ns)
     - global route
   * - column, old placement
     - first full pass
     - 2, 15 drivers
     - 2.412 (clk_cfg 2.460)
     - 50 extra iterations, overflow 1,887 (met1 514, met3 699, met5 634), GRT-0116
   * - column, spread placement
     - density 0.35
     - 3, 7 drivers
     - 2.665 (clk_cfg 2.640)
     - 19 extra iterations, no overflow, every trunk with its rule

On the spread placement the tree needs a third trunk level, so ``clk_core`` reads
3.157 ns at the slow corner on placement estimates (mean 2.891, skew 0.691) and
``clk_cfg`` 2.900 ns, 0.058 ns before ``clk_core`` on the mean
(``scripts/clock_report.tcl`` on the tree stage's database). Each of the seven
column drivers then feeds a single third-level buffer, because the partition
anchored at the column leaves every far group alone. That stage buys nothing and
is the first thing to remove.

What was not tried
------------------

A planned fishbone trunk (a met4 spine down the channel and one met5 rib for
each strap-free row, pre-routed or set by guides), inverter pairs in place of
``clkbuf_16`` stages on the trunk, and balancing to measured arrivals below the
column were not built. Skew of about 0.7 ns remains from gates that run faster
than first-level buffers and lightly loaded groups.

One variant was tried on the spread placement at the tree stage: a lone
third-level buffer that could drive its group from the column moved there in
place of a driver in front of it. Four of the seven groups qualified, and the
mean arrival fell from 2.891 to 2.712 ns, but the latest register
(``u_radius/out_radius_sq[16]``, behind a group that could not move) stayed at
3.146 ns and the skew grew from 0.691 to 0.873 ns, so it was not kept. On the
latest path of the committed tree the stages read, at the slow corner: root
0.500 ns (0.226 pF), column driver 0.417 ns (0.031 pF), third level 0.465 ns,
second level 0.595 ns, first level 0.593 ns, leaf 0.434 ns.

On the routed layout
--------------------

In the closure run (runs/2026-12-26-closure-run.rst) the committed tree read, on
extracted parasitics at the slow corner, 3.358 ns of ``clk_core`` insertion
(mean 3.046, skew 0.769 ns) and 2.855 ns for ``clk_cfg``, whose mean lies
0.274 ns before that of ``clk_core``. Register clock pins read 116 ps at the
typical corner and sign-off's clocks check passed. The worst clock-net slew was
0.402 ns at the slow corner on ``clock_trunk_2_clk_core_25_output``, which
drives four first-level buffers and clock-gate copies and carries 8 antenna
diodes that the tree's budget does not count.

Trunk layers
------------

Global routing left 29 trunk guide pieces on met3 beyond pin access
(``CHECK_GUIDES=1``), but the routed trunks had 329 wires on met1 to met3 beyond
pin access (met3 9.6 mm). Reading the guides of the failing nets against their
wires showed that the detailed router takes guides as a preference: on
``clock_trunk_1_clk_core_2_output`` the span from x 445.6 to 583.0 µm at
y 670.7 µm has only a met5 guide, yet the router laid met3 along all of it.

.. list-table::
   :header-rows: 1

   * - where the failing lower-layer wires lie
     - met3
     - met1
     - met2
   * - wholly outside any guide on their layer
     - 89 wires, 3.18 mm
     - 13
     - 10
   * - starting in a pin-access guide and running out of it
     - 124 wires, 4.43 mm
     - 41
     - 36
   * - inside a met3 guide left by the repair passes
     - 16 wires, 0.92 mm
     - none
     - none

Trimming guides would have removed only the last row. A third attempt routed
the trunks alone ahead of every other net, with met1 to met3 blocked over the
die except for holes around each trunk pin, and then held the trunk wires as
blockages for the rest (4 threads, a copy of the closure run's global route).
The trunk pass left 11 wires beyond pin access (met3 9, met1 1, met2 1), all
where one trunk drops into another trunk's pin hole, with 0 markers in about
3 minutes. The full route after it tracked the normal one (29,622, 13,024,
11,366, 1,521, 215, 48, 15 markers) and then stuck at 4 met1 markers from the
ninth to the sixteenth iteration, probably pins next to held trunk vias that
lost their access, and it was stopped after 54 minutes. That change was not
kept. Pin access for every net before the trunk pass, and trunks routed in
groups so that none uses another's pin hole, are the next steps.
