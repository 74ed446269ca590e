Signal layers and SRAM address pins on the gated layout
=======================================================

The requirements (Layers) put signals on met1 to met4, clock trunks on met4 and
met5 and the power grid on met4 and met5, and the specification (Floorplan) and
the integration notes (Pins) say that signals use met1 to met4. Until commit
126630b nothing measured that on the routed block: only the global route was
given met1 to met4 for signals, the detailed route and every routing step of
the repair stage ran with met5 open to signals, and no check read the layers of
signal wires. The SRAM address pins were a listed timing exception held only to
the functional constraints' 0.75 ns, while its reason states a few picoseconds
over the macro's 40 ps at the slow corner, and the script that reads the pins
printed figures and passed whatever it read. This record covers the change
(commit 126630b) and one layout run of the current gated design with it.

What the global router did
--------------------------

With ``set_routing_layers -signal met1-met4 -clock met4-met5`` the global
router reports ``[INFO GRT-0021] Max routing layer: met5`` and takes met5 as the
top layer of every net, not only of the clock nets. Probes on the clock-tree
database of this build (``build/orf/cts/cts.odb``, each a scratch session
outside the flow, 3 or 4 threads):

.. list-table::
   :header-rows: 1

   * - probe
     - layers
     - nets other than trunks with a met5 guide
     - trunks with a met5 guide
   * - first global route as in the stage
     - signals met1 to met4, clocks met4 to met5
     - 159 signal nets, 161 leaf clock nets
     - 142 of 154
   * - fresh global route, signal range alone
     - met1 to met4 (GRT-0021 reads met4)
     - 0 (overflow 0, 52 s)
     - 0
   * - the first route, then only the nets on met5 routed again with
       ``set_nets_to_route``
     - met1 to met4 for both ranges
     - 19 signal nets and 124 leaf clock nets kept met5 guides
     - 142 of 154
   * - the first route, then every net routed again on met1 to met4 and the
       trunks' guides put back
     - met1 to met4 for both ranges, then the trunks' own guides
     - 0
     - 142 of 154

The met5 guides of signal nets were real spans along the corridor (for example
324 µm of met5 on a window-loader net at y 462 µm), not via access. The last
probe is what the flow now does.

Change (commit 126630b)
-----------------------

- Global route stage (``flow/global_route.tcl``): after its repairs and
  antenna rounds it saves the trunks' guides, routes every net again with
  met1 to met4 as both the signal and the clock range, puts the trunks' guides
  back and their rule, and stops if a net other than a trunk still has a guide
  above met4. The trunk stage routes the trunks along those guides as before.
- Detailed route and repair stage (``flow/detailed_route.tcl``,
  ``flow/eco.tcl``, ``flow/signal_layers.tcl``): every routing step, the
  router's baseline check and pin access set met1 to met4 for signals and
  clocks alike; the trunks are held as special wiring there and no router
  routes them again. A net other than a trunk guided above met4 loses its
  guides and is routed globally again; if one still is after a second global
  route, the stage stops. The router is no longer widened to met5.
- ``scripts/check_signal_layers.tcl``: fails on any wire or via on met5 of a
  net other than a clock trunk (the trace shared with the trunk check,
  ``scripts/trunk_nets.tcl``) or a supply, and on a database without routed
  signal nets. Negative case ``tests/cases/signal_layers_met5_wire.tcl`` (a
  42 µm met5 run on the ``m_axis_tvalid`` net). In ``make signoff`` and
  ``make clock-checks``.
- ``scripts/sram_pin_slew.tcl``: fails on an address pin over its corner's
  bound, 41 ps at the slow corner (slightly above the 40.41 ps that the reason
  gave for release 1.3) and the macro's 40 ps at the typical and fast
  corners, one OpenSTA session a corner on the flow's extraction. Negative
  case ``tests/cases/sram_pin_slew_loaded_pin.tcl`` (0.3 pF more on one
  address net). In ``make signoff``.
- The trunk stage prints a failed trunk check and goes on, so that the layout
  is finished and measured; ``make signoff`` runs the check again on the final
  database and fails on it.

Layout run
----------

``make signoff`` from an empty build folder at 8 threads. The stages up to
the clock tree ran from flow files that commits 126630b and a59cfdc leave as
they were; the global route and trunk stages ran with the files of 126630b;
the repair stage and everything after it ran in a clean worktree of a59cfdc,
from a copy of the build up to detailed routing. Every stage's inputs hash the
same as at a59cfdc, so ``make`` rebuilds this layout from that commit. Stage
times (``build/orf/times.txt``): global route 735 s, trunk stage 612 s,
detailed route 803 s, repair stage 2,607 s, finish 135 s; 1 h 39 min for all
stages, and 24 min for the sign-off command.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global route
     - 415 nets other than trunks had a met5 guide after the stage's repairs;
       none after the route on met1 to met4, overflow 0 (met4 5.20% used),
       no antenna violation left; setup -0.007 ns at the slow corner and hold
       +0.025 ns at the fast corner on global-route estimates
   * - trunk stage
     - two trunks met the same marker in three sessions and kept their met3
       steps (``clock_trunk_2_clk_core_56_output``,
       ``clock_trunk_2_clk_cfg_1_output``); the trunk check fails on three
       met3 wires of the first. Raised estimate: clk_core insertion 3.649 ns,
       skew 0.977 ns, clock slew 0.367 ns; as extracted 3.157 ns and 0.791 ns
   * - detailed route
     - 0 violations; ``scripts/check_signal_layers.tcl`` on its database:
       met1 1,172,623 µm, met2 944,177 µm, met3 716,195 µm, met4 143,655 µm,
       nothing on met5
   * - repair stage, first run (126630b)
     - rounds 2 and 3 left ``u_window_array/_10922_/Y`` (``nand4_4``) and its
       load ``place6193/A`` at 0.88 ns against 0.75 ns: repair_design
       reported three slew violations repaired and changed nothing. The run
       ended with an error in round 3, since its driver starts every step from
       the script file, which was edited while it ran. No figure of it is
       used.
   * - repair stage (a59cfdc)
     - round 2 put ``slew_buffer_2_1`` (``buf_4``) beside that driver, and
       rounds 3 and 4 read no transition or load miss; round 4 found one net
       over the antenna ratio and repaired it, but the stage keeps the routed
       database of its last round, so that diode is not routed
   * - final database
     - ``scripts/check_signal_layers.tcl``: 59,891 nets other than trunks and
       supplies, 59,869 routed, met1 1,188,218 µm, met2 947,665 µm, met3
       701,884 µm, met4 128,015 µm, nothing on met5 (passes)

SRAM address pins on the final database (``scripts/sram_pin_slew.tcl``):

.. code-block:: text

   sram address pins, slow: 0 of 54 over the bound of 41.0 ps, at most 40.43 ps (u_sram_range_2/macro/addr0[1])
   sram address pins, typical: 0 of 54 over the bound of 40.0 ps, at most 27.54 ps (u_sram_range_0/macro/addr0[8])
   sram address pins, fast: 0 of 54 over the bound of 40.0 ps, at most 22.07 ps (u_sram_range_0/macro/addr0[8])
   sram_pin_slew: every address pin within its corner's bound

Over 40 ps at the slow corner: ``u_sram_range_2/macro/addr0[1]`` 40.43 ps,
``u_sram_angle_2/macro/addr0[1]`` 40.38 ps, ``u_sram_range_0/macro/addr0[8]``
40.34 ps (a scratch OpenSTA session with the same inputs). Release 1.3 read 3
of 54, at most 40.41 ps, 27.5 ps and 22.0 ps.

Negative cases, run by hand on this build before ``make signoff`` ran them:
``tests/cases/sram_pin_slew_loaded_pin.tcl`` made the pin check fail at every
corner (439.48 ps slow, 272.49 ps typical, 211.83 ps fast on
``u_sram_angle_0/macro/addr0[8]``), and
``tests/cases/signal_layers_met5_wire.tcl`` made the signal-layer check fail
(``FAIL: net m_axis_tvalid has a wire on met5``) on a trunk-stage database.

Sign-off command
----------------

``SIGNOFF FAIL orf (not signed off): 28 passed; failed: antenna, rebuilt,
record; not applicable: frozen, levels, faults``.

- antenna: ``u_converter/half_rate.x_high_q[34]`` on met1 at a scan input,
  ratio 404.50 against 400.00;
- rebuilt: ``views/`` are release 1.3's and differ from this build's views;
- record: power 89.226 mW against 94.516 recorded, wire length 2,972,400 µm
  against 2,893,500 (release 1.3's recorded run);
- passed, among others: electrical (54 listed macro pins held to the
  constraints), DRC, LVS, routing, slack (setup +0.814 ns slow, hold +0.042
  ns), goals (power 89.226 mW within 90.0), mutants (26 of 30 by the held
  bench), gate-level benches 24 of 24, IR drop.

Own checks
----------

``make signoff: failed: sign-off trunks``. Every other own check passed:

- floorplan (49.9% utilization), unit cells, aging derate, four-state reset
  (15 of 15 control outputs known), internal checks (12 runs) and their six
  planted faults, scan shift (8 chains, 8,541 flops, 1,338 shifts);
- clock report: clk_core insertion 3.421 ns at
  ``u_axis_in/command_data[1]``, 8,460 registers from 2.498 to 3.421 ns, skew
  0.923 ns (the release's target holds 0.9 ns; the script checks insertion
  only); clk_cfg 2.996 ns, skew 0.102 ns, 0.035 ns after clk_core on average;
- clock slew: worst 0.329 ns at the slow corner, 0.143 ns at the fast corner;
- trunks: fails, three met3 wires of ``clock_trunk_2_clk_core_56_output``
  beyond pin access;
- signal layers and SRAM address pins: pass, as above;
- negative cases: 30 of 30 of the placement-level checks, and every case of
  the final-database checks, ``tests/cases/signal_layers_met5_wire.tcl`` and
  ``tests/cases/sram_pin_slew_loaded_pin.tcl`` among them;
- hand-off models against the flat block: 2,832 figures within 1% or 0.5 ps;
- power table: converter 9.738 mW, clock network 15.056 mW, SRAM wrappers
  1.380 mW, repair buffers 1.800 mW; bank occupancy passes.

What was not run
----------------

No release build and no ``--release`` run; ``views/`` were not rebuilt from
this layout and ``runs/signoff.csv`` was not renewed, so the sign-off
command's rebuilt and record checks fail. The antenna miss was not mended by
another repair round, and the clock tree was not changed. ``.ci/run`` passed
in a clean clone of 126630b with an empty HOME in 950 s, beside the trunk
stage; it runs no layout stage, so a59cfdc's change to the repair stage does
not reach it.
