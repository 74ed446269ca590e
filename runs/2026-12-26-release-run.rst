Release run
===========

The release run built the block from an empty build folder in a fresh clone,
at 8 threads, and took the repair stage into the chain on the way.

Build
-----

* The clone started at commit bd6db88 with an empty build folder, and
  ``make route`` built synthesis to detailed routing from nothing: synthesis
  76 s, global placement 426 s, detailed placement 321 s, tree 211 s, global
  route 449 s, detailed route 1,013 s. The placed, globally routed and
  detailed-routed databases are byte for byte those of the closure run
  (``cmp``), so the closure layout repeats from committed files.
* The clone was brought to commit f40ae21, where the repair stage joins the
  chain, and ``make handoff`` ran what that changed: extraction 74 s, repair
  stage 1,124 s, final stage 114 s, then the views. Stages whose inputs had not
  changed were kept by their content hashes.
* The views it wrote were committed (0b08a0a), and
  ``make signoff SIGNOFF_ARGS=--record`` ran in the clone at that commit.

The repair stage on the routed layout:

.. code-block:: text

   eco: shift hold before repair slow -0.111 fast -0.124
   eco: shift hold after repair slow 0.214 fast 0.050
   eco: round 1, routing of 88 changed nets and 0 nets in conflict removed in 40 s
   eco: round 1, global route in 15 s, 347 nets to route
   eco: round 1, pass 1, detailed route in 337 s, 7 markers
   eco: round 1, pass 2, detailed route in 155 s, 0 markers
   eco: round 2, 6 nets over the antenna ratio
   eco: round 2, 1 transition and load pins over their limits
   eco: round 2, pass 1, detailed route in 201 s, 0 markers
   eco: round 3, 0 nets over the antenna ratio
   eco: round 3, 0 transition and load pins over their limits
   eco: done in 1124 s

Repair in round 1 put in 230 antenna diodes, resized 11 cells and added 10
wire buffers, 44 hold buffers in func and three delay cells ahead of the reset
synchronisers for shift; round 2 added 18 diodes and 3 buffers.

Sign-off at 0b08a0a
-------------------

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 113 s
           fail pending/nets: nothing fails under the pending row orf:antenna:nets: remove the row
   FAIL  electrical   19 of 20 items passed, 201 s
           fail pending/slew/*: nothing fails under the pending row orf:electrical:slew/*: remove the row
   FAIL  slack        36 of 37 items passed, 201 s
           fail pending/hold/shift/*: nothing fails under the pending row orf:slack:hold/shift/*: remove the row
   PASS  drc          3 of 3 items passed, 1211 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL orf (not signed off): 27 passed; failed: antenna, slack, electrical; not applicable: frozen, levels, faults, record

Antenna, transition and hold in every mode now pass: the three checks failed
only because their pending rows matched no miss any more. The rows were removed
and the figures recorded in ``runs/signoff.csv`` in the next commit, where the
command runs again (below).

The project's own checks in the same run passed but for two: clock-net slew,
0.402 ns on one trunk net at the slow corner (record "Clock-net slew: three
attempts"), and trunk layers, 345 trunk wires on met1 to met3 beyond pin
access (met3 9,115 µm, met2 2,234 µm, met1 1,841 µm), against 329 on the
closure run's routed layout. The repair stage routes again every net that gains
an antenna diode, and five trunk nets were over the antenna ratio on that
layout.

.. list-table::
   :header-rows: 1

   * - figure
     - closure run
     - release run
   * - setup, func, slow (ns)
     - +0.651
     - +0.651
   * - hold, func, worst (ns)
     - +0.018 (fast)
     - +0.049 (fast)
   * - hold, shift, worst (ns)
     - -0.144 (typical, reset inputs)
     - +0.049 (fast; +0.110 typical, +0.222 slow)
   * - data pins over 0.75 ns
     - 3 (worst 0.792 ns)
     - 0
   * - antenna nets
     - 89
     - 0
   * - router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - register clock pins, typical
     - 116 ps
     - 116 ps
   * - clk_core insertion, slow (ns)
     - 3.358 (skew 0.769)
     - 3.358 (mean 3.047, skew 0.743)
   * - clk_cfg insertion, slow (ns)
     - 2.855
     - 2.856, mean 0.274 ns before clk_core
   * - clock-net slew, slow (ns)
     - 0.402
     - 0.402
   * - trunk wires on met1 to met3
     - 329
     - 345
   * - cells placed, utilization
     - 70,961, 50.9%
     - 71,269, 50.9%
   * - power, IR drop
     - 92.9 mW, 0.23%
     - 92.9 mW, 0.23% (4.1 mV)

Sign-off at d8cf8f0
-------------------

With the three stale rows removed and the figures recorded, ``make signoff``
ran again in the clone at d8cf8f0, beside ``signoff run signoff/orf.toml
--release -j 6 --out build/signoff/release``. No stage was rebuilt. Both runs of
the command ended alike:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1257 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS orf: 31 passed; not applicable: frozen, levels, faults

The release run's report says ``release: true``. ``make signoff`` then ran the
own checks; clock-net slew and trunk layers failed again with the same figures
as at 0b08a0a, and every other own check passed. The block is released as 1.0
at d8cf8f0, not signed off, with those two misses listed in
``signoff/pending``.

The clock-domain crossing path
------------------------------

``scripts/crossing_path.tcl`` on the release build's final database at the slow
corner, with its extracted parasitics (the design review's R1 asks for this
report to be kept). The clock periods are exactly 1:2, and the capture edge is
one ``clk_core`` period after the launch edge. The worst path from a
``clk_cfg`` register into a ``clk_core`` register, shortened:

.. code-block:: text

   clk_core period 12.71565 ns, clk_cfg period 25.43130 ns, ratio 2.000000
   Startpoint: u_axil_regs/status_clear[0]$_SDFF_PN0_
               (rising edge-triggered flip-flop clocked by clk_cfg)
   Endpoint: u_axis_in/status[0]$_SDFF_PN0_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
      ...
               9.159   slack (MET)

The minimum radius, from its configuration register into the frame command
that the input unit takes at the start of a frame, in full:

.. code-block:: text

   minimum radius, 16 configuration registers into clk_core
   Startpoint: u_axil_regs/min_radius[9]$_SDFFE_PN0P_
               (rising edge-triggered flip-flop clocked by clk_cfg)
   Endpoint: u_axis_in/command_min_radius[9]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

      Delay     Time   Description
   -----------------------------------------------------------
      0.000    0.000   clock clk_cfg (rise edge)
      0.000    0.000   clock source latency
      0.047    0.047 ^ clk_cfg (in)
      0.177    0.224 ^ clock_balance_9_clk_cfg/X (sky130_fd_sc_hd__clkbuf_2)
      0.166    0.390 ^ clock_balance_8_clk_cfg/X (sky130_fd_sc_hd__clkbuf_2)
      0.166    0.555 ^ clock_balance_7_clk_cfg/X (sky130_fd_sc_hd__clkbuf_2)
      0.166    0.721 ^ clock_balance_6_clk_cfg/X (sky130_fd_sc_hd__clkbuf_2)
      0.166    0.887 ^ clock_balance_5_clk_cfg/X (sky130_fd_sc_hd__clkbuf_2)
      0.166    1.053 ^ clock_balance_4_clk_cfg/X (sky130_fd_sc_hd__clkbuf_2)
      0.166    1.219 ^ clock_balance_3_clk_cfg/X (sky130_fd_sc_hd__clkbuf_2)
      0.181    1.400 ^ clock_balance_2_clk_cfg/X (sky130_fd_sc_hd__clkbuf_2)
      0.217    1.617 ^ clock_balance_1_clk_cfg/X (sky130_fd_sc_hd__clkbuf_2)
      0.393    2.010 ^ clock_root_clk_cfg/X (sky130_fd_sc_hd__clkbuf_16)
      0.488    2.498 ^ u_axil_regs/u_config_gate.gate/GCLK (sky130_fd_sc_hd__sdlclkp_4)
      0.353    2.851 ^ clock_gated_1_clk_cfg_2/X (sky130_fd_sc_hd__clkbuf_16)
      0.003    2.853 ^ u_axil_regs/min_radius[9]$_SDFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
      0.780    3.633 v u_axil_regs/min_radius[9]$_SDFFE_PN0P_/Q (sky130_fd_sc_hd__sdfxtp_1)
      0.541    4.174 v u_axis_in/place8160/X (sky130_fd_sc_hd__buf_2)
      0.384    4.558 ^ u_axis_in/_1036_/Y (sky130_fd_sc_hd__a22oi_1)
      0.213    4.771 v u_axis_in/_1037_/Y (sky130_fd_sc_hd__o21ai_0)
      0.000    4.771 v u_axis_in/command_min_radius[9]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)
               4.771   data arrival time

     12.716   12.716   clock clk_core (rise edge)
      0.000   12.716   clock source latency
      0.070   12.785 ^ clk_core (in)
      0.437   13.223 ^ clock_root_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
      0.508   13.731 ^ clock_mouth_7_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
      0.471   14.203 ^ clock_trunk_3_clk_core_7/X (sky130_fd_sc_hd__clkbuf_16)
      0.431   14.633 ^ clock_trunk_2_clk_core_28/X (sky130_fd_sc_hd__clkbuf_16)
      0.439   15.072 ^ clock_trunk_1_clk_core_38/X (sky130_fd_sc_hd__clkbuf_16)
      0.337   15.410 ^ clock_leaf_clk_core_309/X (sky130_fd_sc_hd__clkbuf_16)
      0.002   15.411 ^ u_axis_in/command_min_radius[9]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
     -0.380   15.031   clock uncertainty
      0.000   15.031   clock reconvergence pessimism
     -0.459   14.573   library setup time
              14.573   data required time
   -----------------------------------------------------------
              14.573   data required time
              -4.771   data arrival time
   -----------------------------------------------------------
               9.802   slack (MET)
