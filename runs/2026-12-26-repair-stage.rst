Repair stage on the routed layout
=================================

The repair stage (``flow/eco.tcl``) reads the routed database and its extracted
parasitics, repairs what they still miss, legalises with every untouched cell
locked, removes the wires of the nets it touched, routes them again and repairs
antennas. In the first full pass it fixed 696 slew and 97 hold endpoints, but its
detailed route started from 53,946 markers and ran for over an hour, so the final
stage took the routed database instead.

We ran the stage at 4 threads on a copy of the first full pass's routed database.

Cause
-----

The earlier stage removed the wires of 2,092 nets, yet the router treated every
net as new:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     501704
   [INFO DRT-0184] Done with 250798 vertical wires in 8 frboxes and 157757 horizontal wires in 6 frboxes.
   [INFO DRT-0199]   Number of violations = 53946.

Every routed net still carried its guides from the global route, and in a new
session the detailed router rips up and routes again every net that has guides.
met4 wire fell from 217,434 to 166,350 µm, because the trunks were routed afresh
too. With the guides of the untouched nets removed and the wires of 66 nets
destroyed, the router read 43,244 guides, its first pass took 1 min 35 s with
63 markers, and the total wire stayed at 2,994,392 µm: nets without guides keep
their wires.

The incremental global route was slow for a related reason. On a routed
database it routes only the nets without wires and counts the others' wires as
blockages (met1 resources 686,453 against 966,100 at the global-route stage), so
it can never clear its overflow. A probe with 50 congestion iterations ran for
13 min 34 s and ended with 3,656 overflow, and it lifted the trunk rule from
congested nets (GRT-0273).

Fix
---

* Touched cells are found by place, master and pin connections, so pin swaps
  count too.
* The incremental global route stops after 5 congestion iterations with
  congestion allowed (18 s), every trunk rule is restored afterwards, and the
  guides of every net that still has wires are removed before detailed routing.
* Hold in shift is repaired in the same session: the functional hold waiver on
  the reset inputs is lifted, the shift constraints are read, and hold repair
  runs with the 0.05 ns margin. Where it leaves an endpoint (RSZ-0064) a
  ``dlygate4sd1_1`` goes ahead of it.
* Antennas are repaired on the routed wires, one iteration a round, three rounds
  at most.
* ``flow/extract.tcl`` writes the parasitics and a timing report of either the
  routed or the repaired database, in a session that never writes the database.
* The final stage finds the ORFS install at ``/opt/orfs/flow`` when
  ``FLOW_HOME`` is unset, and stops at the start if its files are missing.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - nets routed again
     - global route
     - markers by iteration
     - result
   * - full stage (antennas, slew, setup, hold in both modes)
     - 3,592 (3,246 wires removed)
     - 18 s, overflow 4,093
     - 22,912 (first pass, 9 min 52 s), 5,547, 4,617, 2,199, 1,820, 1,497, 1,330,
       1,173, 1,121, 1,085, 936
     - stopped at 926 after about 66 min
   * - hold only
     - 580 (382 wires removed)
     - 12 s
     - 3,594, 1,062, 1,021, 329, 196, 171, 132, 114, 100, 92, 92, 39, 39, 29, 29, 29
     - stopped at 29 after about 33 min

Repair itself took 64 s. On the extracted parasitics it reported 696 slew and 10
capacitance misses repaired (565 cells resized, 89 buffers in 365 nets), no setup
miss, 97 hold endpoints repaired with 95 buffers in func (fast +0.050 ns), and in
shift +0.126 ns slow and +0.050 ns fast with 5 hold buffers and 3 delay cells,
two of them on ``rst_cfg_n``. Antenna repair placed 193 diodes for 154
violations at 30% margin and refused nets that already had a diode (GRT-0243).
New nets have no parasitics in that session (EST-0027), so these are the
repair's own estimates, not routed results.

The markers that remain are mostly met1 and met2 shorts against untouched wires
near new or moved cells, which the router does not move because those nets have
no guides.

Second round of work
--------------------

Probes on the same database found the cause of markers that never cleared.
After the touched nets' wires were removed, and before any routing, the
router's own check (``drt::check_drc``) found 130 markers that the routed
database did not have: met1 shorts and spacing errors between kept wires and
the met1 pins of cells that legalisation had moved or sized up (``xor2_1`` to
``xor2_2`` 58 times, scan flops 36). A net without guides is never moved, so
those markers lasted to the last iteration. The stage now runs that check
after removing the wires and routes the kept nets that it names again. It also
routes again only the nets whose pins changed (a net gained or lost a pin, or
one of its cells moved, flipped or changed master), which cut the removed wires
from 3,246 to 2,078 on the first pass's database. On that database the route
still did not converge (4,734 markers after two iterations, 3,700 of them in the
register array, where repair of slews of up to 3 ns crowds in buffers). A
sparse change of 57 short nets spread over the die went 63, 7, 7, 0 markers in
395 s.

Then the stage ran on the closure run's routed database (commit 6b157a1 and
d0109f1, 8 threads), where repair touches far less. The router's own check of
that database, before any change, already finds 12 markers (nine li1 "NS Metal"
slivers 0.002 µm tall at row edges and three met4 spacing markers on trunk nets)
although the routing stage reported none and sign-off's DRC passes it. The stage
records them and judges only the markers that are not among them.

.. code-block:: text

   eco: 12 markers of the router's check on the routed database
   [INFO RSZ-0034] Found 21 slew violations.
   [INFO RSZ-0046] Found 44 endpoints with hold violations.
   eco: shift hold before repair slow -0.111 fast -0.124
   eco: shift hold after repair slow 0.214 fast 0.050
   eco: round 1, routing of 88 changed nets and 0 nets in conflict removed in 27 s
   eco: round 1, pass 1, detailed route of 348 nets in 335 s, 6 markers
   eco: round 1, pass 2, detailed route of 6 nets in 222 s, 6 markers
   eco: round 1, pass 3, detailed route of 6 nets in 209 s, 6 markers

So 348 nets were routed in under six minutes, but six met1 shorts at three spots
stayed, each between a rerouted net and a net of a new buffer
(``u_window_array/net6784`` and ``u_window_array/net10050`` near x 1,421 µm,
y 711 µm; ``u_sram_range_0/net5297`` and ``net11490`` near x 64.6 µm, y 917.8 µm;
``rows[6].coordinates[173]`` and ``net9155`` near x 1,633.5 µm, y 917.8 µm), and
routing the named nets again did not move them. The run was stopped in its
fourth pass. In an earlier run of the same repair the first antenna round left
9 of the 89 antenna nets. Until those shorts are understood the final stage
takes the routed database, and the stage is run by ``make eco`` only.
