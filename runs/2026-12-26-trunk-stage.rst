Trunk routing stage
===================

On the release-1.0 layout 345 trunk wires ran on met1 to met3 beyond pin
access, and one trunk net read 0.402 ns of slew at the slow corner. The
detailed router takes guides as a preference, and it laid trunk spans on met3
wherever met4 and met5 were crowded. A trunk pass tried earlier, with the
lower layers blocked but for pin holes, left 11 wires where one trunk dropped
into another's pin hole, and the full route after it stuck at 4 met1 markers.

``flow/trunk_route.tcl`` is now a stage between global and detailed routing.
Each step is an OpenROAD session of its own. Pin access is computed for every
cell first and kept in the database. All trunks are routed in one session with
met1 to met3 blocked except for a hole around each trunk pin. A trunk with a
lower-layer wire beyond one routing tile of its own pins loses its wires and is
routed again in a later session, in a group whose nets keep 30 µm from each
other's holes. Sinks over 70% of the antenna rule get a diode, and the global
route's guides go back on every other net. The full route and the repair stage
hold the trunks as special wiring.

The stage was developed on a copy of the release-1.0 global route (101 trunk
nets, 4 threads) and then run on the new tree (113 trunk nets, 8 threads).

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - what the tool said
     - cause
     - what followed
   * - every group in one session, earlier trunks held as plain routed nets
     - the second group stayed at about 2,000 markers for ten iterations
       (1,289 ``Metal Spacing`` and 8 ``Short`` against ``obstruction:``)
     - the held trunks' met3 pad and vias lay under the blockages of the
       second group, and their shapes as the router sees them reach up to
       0.38 µm past the wire's recorded boxes
     - one group per session, holes around the held wires
   * - held trunks as plain nets, one group per session
     - ``[ERROR DRT-0206] checkConnectivity error``, ``clock_trunk_1_clk_core_3_output
       3 pin not visited``
     - the router finds met4 spacing markers inside a double-width trunk once
       it is read back from the database, reroutes the held net around them
       without guides, and leaves pins unconnected
     - held trunks become special nets with their shapes as special wiring,
       their wires detached meanwhile and attached again after the route,
       shape by shape compared (``flow/trunk_hold.tcl``)
   * - holes reaching past both edges of a met4 strap
     - ``clock_trunk_2_clk_core_12_output has 1 wires on met1 to met3 beyond
       its pins: met1 1182.36 1062.94 1191.24 1063.08``, the same three nets
       in every later session
     - two sinks on either side of a strap shared one hole, and the router
       linked them on met1 (8.9 µm, beyond one routing tile of either pin)
     - the hole reaches past the nearer strap edge only, and holes shrank
       from 3.0 to 2.5 µm
   * - the global route's antenna repair on the routed trunks
     - the same pin over the rule after three rounds, 1.52 of the ratio
     - ``repair_antennas`` placed its diodes 9 µm away at the far side of a
       ``clkbuf_16``, and the router joined them to the trunk on met5, above
       the gate's own met4 leg
     - diodes placed by the stage
   * - a met5 jumper: met4 blocked in a ring around the sink
     - 2 to 4 ``Short`` markers between the trunk's met4 and the ring after
       227 to 366 s, also with guides widened around the ring
     - the sink's met4 leg runs 220 µm up the column on met4, and the router
       kept it there rather than hop to met5 near a met5 strap
     - not kept
   * - a diode abutting the sink on the side of its pin
     - 0 pins over 70% of the rule after one more session, diodes 0.17 to
       1.65 µm from the sink's pin
     - the two pin holes meet, so the router joins the diode below met4
     - kept
   * - full route with the trunks held, first run on the new tree (commit 32ede93)
     - 2 ``Metal Spacing`` markers on met1 from the tenth iteration to the
       64th, 2,118 s (1,013 s before):
       ``net:clock_trunk_2_clk_core_5_output net:net11047``
     - the trunk's met1 ran over the ``SCE`` pin of its own clock gate, which
       no net had reached yet, and left that pin without access
     - met1 kept off the pins of other nets inside the holes, 0.2 µm around
       each (4,148 pins on the new tree)
   * - met1 blocked over the whole pins of other nets in the holes, 0.2 µm
       around them
     - 115 markers in the first session (56 ``Short``, 59 ``Metal Spacing``
       against ``obstruction:``), 333 s
     - the blocks reached the trunks' own via pads beside those pins
     - met1 kept free only at the other pins' access points
   * - access-point keep-outs at the points as stored
     - the same two markers to the end of the full route
     - an access point is stored relative to its instance's lower left
       corner, so the keep-outs lay at the die's corner
     - keep-outs placed from the instance's corner, the via pad with 0.1 µm
       around it (4,142 access points)
   * - pin access found again in the full route, release-1.0 copy
     - the same markers, iteration by iteration (29,810, 13,217, 11,321,
       1,201, 131, 34, 14, 13, 13, 4, 4)
     - pin access found again chose access that the held trunks still
       blocked
     - not kept
   * - the repair stage routing the other net of such a marker again
     - the same marker after its pass, then ``Signal 11`` in
       ``dbITerm::setAccessPoint`` as the router wrote access points back
     - the pin's only access lay under the trunk; the router's own pin access
       reached the held trunks' pins
     - pin access before the trunks are held, and the route without its own
       pin access (``flow/eco.tcl``)
   * - a second-level trunk routed alone beside the held root, new tree
     - ``Metal Spacing`` on met4 between ``clock_trunk_2_clk_core_29_output``
       and ``clock_root_clk_core_output`` in the column
     - the held root left no room at double spacing
     - both lose their wires and the next session routes them together
   * - the repair stage with held trunks, pin access found in its session
     - ``[ERROR DRT-0155] Guide in net lane_z\[15\] uses layer met5``, then
       every held trunk came back with a wire of the router's over its own
       shapes
     - the router kept the layer range that pin access was run with, and
       wrote the special wiring back as wires
     - routing layers set before pin access; the router's wire is dropped and
       the held one compared shape by shape
   * - the repair stage counting markers within held trunks
     - 7 met4 ``Metal Spacing`` markers, each inside one trunk, then
       ``[ERROR DRT-0626] Guide loading failed`` with no net left to route
     - the router's false spacing markers inside double-width trunks read back
     - markers within a held trunk alone are not the repair's
   * - clk_cfg delay buffers packed side by side, new tree
     - ``Metal Spacing`` on met4 between ``clock_root_clk_cfg_output`` and
       ``clock_balance_2_clk_cfg_output``
     - six short nets among overlapping pin holes could not all take met4 at
       double spacing
     - the delay buffers stand in a column 10 µm apart below the root
       (``flow/cts.tcl``)

Results
-------

.. code-block:: text

   trunks: 113 nets without wires in 12 groups, 113 routed now
   trunks: met1 kept free at 4142 access points of other nets in the holes
   trunks: 113 nets routed in 121 s, 0 markers, 0 on held wires only
   trunks: 12 nets to route again, 12 without wires
   ...
   trunks: 1 nets routed in 54 s, 1 markers, 0 on held wires only
   trunks: clock_trunk_2_clk_core_29_output clock_root_clk_core_output routed again together
   ...
   trunks: clock_macro_5_clk_core/A on clock_trunk_1_clk_core_20_output at 2.73 of its antenna ratio, diode trunk_diode_1
   trunks: trunk_diode_1 placed 0.17 um from the nearest pin of its net
   trunks: done in 458 s
   check_trunks: every trunk wire is on met4 or met5 at double width, beyond pin access
   slew slow func: 11239 tree pins, 9118 register and macro clock pins, worst 0.300 ns at clock_leaf_clk_core_182/A

Tree figures here have the trunks extracted and every other net estimated from
placement (``CHECK_ESTIMATES_BENEATH=1`` in the clock checks).

.. list-table::
   :header-rows: 1

   * - 
     - release-1.0 layout, final
     - release-1.0 global route, trunk stage
     - new tree (commit 7e19b78), trunk stage
   * - trunk wires on met1 to met3 beyond pin access
     - 345
     - 0
     - 0
   * - trunk wire by layer (µm), met1 / met2 / met3 / met4 / met5
     - 1,841 / 2,234 / 9,115 / not read / not read
     - 336 / 926 / 1,130 / 24,300 / 25,240
     - see the release-1.1 record
   * - sessions, stage time
     - 
     - 4 routing sessions, the first in 103 s at 4 threads
     - 9 routing sessions and one antenna round, 458 s at 8 threads
   * - worst clock-tree slew, slow / typical / fast (ns)
     - 0.402 / 0.251 / 0.185
     - 0.350 / 0.214 / 0.157
     - 0.300 / 0.186 / 0.138
   * - ``clk_core`` insertion, slow (ns)
     - 3.358
     - 3.078
     - 2.982
   * - ``clk_cfg`` insertion, slow (ns)
     - 2.856
     - 2.838
     - 2.734

The first column is the release run's extracted layout; the others are the
trunk stage's output. On the release-1.0 tree the trunk stage alone took the
worst net from 0.402 to 0.350 ns, so most of the routed excess was met3 detour.
