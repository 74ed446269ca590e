Release 1.4: clock gating for power
===================================

Release 1.3 (commit 9a42f97) was signed off at 94.5 mW on the workload. Its
converter loaded every data register on every cycle although its input,
gain-product and result banks held no point in 63% of cycles and its rotation
banks in 26%, and the stream queues and the SRAM request registers clocked on
every cycle too. Release 1.4 puts those groups behind clock gates. The RTL freeze
was lifted for this change alone, and the testbench of release 1.3 is held: no
file under ``tb/`` changed (``git diff --stat 9a42f97 -- tb/`` is empty). The
release's own target is a workload power of at most 90.0 mW, a ``[[goal]]`` on
``power_mw`` in ``signoff/orf.toml``.

Saving derived before synthesis
-------------------------------

``make gating-estimate`` (``scripts/gating_estimate.py``) derives the saving of
each planned group from release 1.3's sign-off power table
(``power/instances.tsv`` of the release build), its routed database and its
bank occupancy. For each group it takes the flops' clock-pin power, the leaf
buffers that drive them and their share of the leaf wire (traced in the routed
database, shared by sink count), and the data-side power of the cells whose
whole fan-in comes from the group, and scales them by the share of cycles in
which the gate stays closed. The clock-pin power of an idle flop comes from
release 1.3's own gated flops: a ``sdfxtp_1`` behind a closed point gate of the
register array draws 0.140 uW against 3.378 uW for a free one. A new gate is
counted at 2.16 + 14.4 f uW, fitted over the 212 existing gates, for one gate
per 18.9 flops as the tree stage copies them. The converter banks' open
shares are their busy shares in release 1.3's occupancy, and the stream and
wrapper shares were measured by the gate monitor on the first gated RTL (whose
enables are the planned load conditions) before its synthesis.

.. code-block:: text

   make gating-estimate GATING_POWER=<release 1.3 power/instances.tsv> GATING_DB=<release 1.3 final/orf.odb> GATING_OCCUPANCY=<release 1.3 bank occupancy log>
   group                  flops  f      flop clock  leaf bufs  leaf int  leaf net  data side  gates  gate   saving
   converter.input        56     0.371  0.182       19         0.040     0.048     0.014      3      0.023  0.156
   converter.rotation0    91     0.742  0.331       24         0.077     0.081     0.750      5      0.064  0.255
   ...                    (rotation banks 1 to 7: 0.103 to 0.270 each)
   converter.iteration15  77     0.742  0.286       24         0.066     0.072     1.418      5      0.064  0.411
   converter.products     167    0.371  0.615       34         0.161     0.164     0.865      9      0.068  1.068
   converter.result       56     0.371  0.226       32         0.062     0.061     1.061      3      0.023  0.864
   input.head             105    0.074  0.319       23         0.138     0.109     0.000      6      0.019  0.505
   input.spare            105    0.003  0.314       17         0.100     0.098     0.000      6      0.013  0.497
   output.queue0 to 2     74     0.000  0.221       14 to 16   ~0.05     ~0.07     0.000      4      0.009  0.330 to 0.341
   sram.range0 to angle2  41     0.130 to 0.204  ~0.128  6 to 8  0.040 to 0.085  ~0.045  ~0.030  3  ~0.013  0.191 to 0.231
   total                  1735          5.929       423        1.659     1.655     8.910      102    0.829  7.591
   workload power: 94.516 mW before gating, 86.925 mW projected
   margin under the 90.0 mW target: 3.075 mW
   without the data side: saving 4.467 mW, projected 90.049 mW, margin -0.049 mW
   margin under 1.0 mW: no, the next groups are not needed

The derived saving is 7.6 mW, 86.9 mW projected and 3.1 mW under the target, so
the next groups of the plan (loader registers outside the existing gates, the
radius unit's registers, the frame counters) were not added. The data side,
3.1 mW of the total, is the weakest part: it assumes that release 1.3's
converter switched as much in its idle slots as in its busy ones. Without it the
saving is 4.5 mW and the projection 90.05 mW, so the target rests on the data
side. Stream and wrapper entries that already held their value through a load
enable (the queue entries) are given no data-side saving. The fit of the gate's
own power covers open shares of 0 to 0.076 only and is extrapolated for the
converter's 0.37 and 0.74.

Gates
-----

Every new gate is the existing ``orf_clock_gate`` wrapper, held open by
``scan_en`` in shift. Synthesis gives 105 gates in all (82 before), and the
tree stage copies them as their leaf buffers need. The open shares are those
of the gate monitor (``make bank-occupancy``, which now binds
``tests/gate_activity.sv`` into every ``orf_clock_gate``) on the workload run
of the gated RTL, 27,597 ``clk_core`` cycles:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
     - open
   * - ``u_converter`` input bank
     - range, elevation, azimuth, tag (56)
     - ``in_valid``
     - 0.371
   * - fold bank (``bank_gates[0]``)
     - x, y, side, tag, pass, residual, direction
     - ``reentry | input_valid_q``
     - 0.742
   * - banks 3 to 9 (``bank_gates[1..7]``)
     - the same fields
     - ``valid_q[k-1]``
     - 0.742 each
   * - bank 10 (``u_last_gate``)
     - x, y, side, tag, pass
     - ``valid_q[7]``
     - 0.742
   * - bank 20 (``u_product_gate``)
     - gain products, tag
     - ``last_valid_q & last_azimuth_pass_q``
     - 0.371
   * - bank 21 (``u_result_gate``)
     - results, tag
     - ``product_valid_q``
     - 0.371
   * - ``u_axis_in`` head entry
     - beat, last, user, configuration (105)
     - ``head_fill``: the head loads and a beat is there for it
     - 0.074
   * - ``u_axis_in`` spare entry
     - the same (105)
     - ``spare_load``
     - 0.003
   * - ``u_axis_out`` queue entries 0 to 2
     - beat, last, user (74 each)
     - a push into that entry
     - 0.000 (every beat goes straight to the head)
   * - each SRAM wrapper
     - address and write data (41)
     - ``select``
     - 0.204 (pair 0), 0.130 (pairs 1 and 2)

The input head's enable is narrower than the head's load condition: an empty
head loaded ``s_axis_tdata`` on every cycle before, valid or not, and now keeps
its last beat, which nothing reads while ``head_valid_q`` is low. The bench
passes on this RTL (16 of 16 items, 13.000 cycles a point), as do the
four-state reset check (15 of 15 control outputs known) and the internal checks
(12 runs).

Mutants on the first gated RTL
------------------------------

The mutant check was run with the held bench alone, as the release bars count
it (a copy of the configuration without the ``[[extra_bench]]`` table, outside
the repository), on the first gated RTL that passed the bench:

.. code-block:: text

   commit c2a5a3c: signoff run <configuration without [[extra_bench]]> --only mutants -j 6
   FAIL  mutants      1 of 2 items passed, 70 s
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
         note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model
         survivors 2, 7, 13, 20, 23, 27 (all) and 105, 107, 108 (control)

The full configuration, with the twin bench, gave the same survivors. The
prover stopped on a ``$mem_v2`` cell (``Cannot find the model for subcircuit
$mem_v2``): the converter's bank fields (``x_q``, ``y_q``, ``side_q``,
``tag_q``, ``azimuth_pass_q``, ``odd_positive_q``) and the output queue's
entries were unpacked arrays whose elements were now written under different
gated clocks, which Yosys reads as memories with a write port on each clock
(Verilator warned ``MULTIDRIVEN`` on the same arrays). Release 1.3's arrays had
one clock, and its prover ran. Commit a304475 declares those fields as packed
vectors, so that each bank's slice is a plain register. The function is the
same, and the bench, the four-state reset check and the internal checks pass on
it as on c2a5a3c. This change was made after the survivors above were seen,
and the draw moved with it (its numbers follow the design's cells). On the
packed RTL:

.. code-block:: text

   commit a304475: signoff run <configuration without [[extra_bench]]> --only mutants -j 8
   PASS  mutants      2 of 2 items passed, 159 s
         all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
         control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
         set aside by rule, without proof, and redrawn: 24 (bank_load[1] stuck at 1)
         equivalent: 27 (bit 18 of a generate term in bank 1's angle adder, which only reaches bits above the residual register's width)
         survivors 3, 7, 13, 21 (all) and 105, 107, 108 (control)

Survivors 3, 7, 13 and 21 (all) and 107 and 108 (control) are the default
draw's survivors of release 1.3 at their new numbers, or of the same kind
(record "Mutant survivors of the default draw"). Survivor 105 holds
``product_valid_q`` at 1, which is the enable of the result bank's gate as
well as the valid bit feeding ``result_valid_q``. With the gate held open the
result bank reloads the held gain products on every cycle and the register
array rewrites the last point with the same value, so no output of the held
bench changes. It is a gate-enable survivor (design review R19) and is listed
in ``signoff/pending``. A bench check that the converter's output valid rises
exactly once for each point the loader sends it would catch it, which needs a
probe inside the block and waits until the bench can change. Of the first
RTL's survivors, 23 (``bank_load[6]`` stuck at 1) was the other gate enable,
and 27 is the equivalent adder term above.
Clock tree
----------

Release 1.3's routed trunks were read back with ``make trunk-calibration``
(``scripts/trunk_calibration.tcl``, slow corner) on its release build, and on
release 1.2's build for comparison:

.. code-block:: text

   release 1.3: 135 trunk nets, 119 from trunk buffers, 2 roots
   ratio final/trunk stage over 121 trunk-buffer nets and roots: median 1.281, 90th percentile 1.527, max 1.691
   final pF/um over 119 trunk-buffer nets: median 0.000193, 97% stay under 0.000274, max 0.000324
   root clock_root_clk_core_output: 0.000151 pF/um
   release 1.2: median 1.283, 90th percentile 1.451; 97% under 0.000241; root 0.000146 pF/um

Both figures that size and judge the tree differ from release 1.2's, so the
tree stage now counts trunks at 0.000274 pF/um (was 0.000240) and the trunk
stage raises its parasitics by 1.53 (was 1.45). The root was counted at
0.000170 pF/um, above both routed figures, and is now counted at 0.000160.

The new gates add 102 gate inputs to the second trunk level (the tree copies
each gate once for every group of its leaf buffers that a gate can drive, and a
converter bank's registers spread over the whole converter, so its gate takes
five or six copies). With the new trunk figure the second level took 57
buffers (46 on release 1.3), the third 20 (12), and the column below the mouth
needed twelve drivers, twice what one root at the pin can carry:

.. code-block:: text

   clk_core: 2730 free registers behind 202 leaf buffers, 104 clock gates with 585 leaf buffers and 223 copies, 6 macro pins
   clk_core: trunk level 1 with 44 buffers
   clk_core: trunk level 2 with 57 buffers, 52 moved towards the mouth
   clk_core: trunk level 3 with 20 buffers, 18 moved towards the mouth
   clk_core: 12 column drivers down to y 798 um give the root 0.272 pF

The attempts, in order, each judged at the tree stage or on the trunk stage's
raised estimate before any full route:

1. The fed-back figures alone. One root could not carry the column, so the
   tree stage built a fourth trunk level (mean arrival 2.727 ns at the slow
   corner against 2.472 ns on release 1.3). It was stopped in global routing.
2. The root counted at 0.000160 pF/um. A column of six drivers with eight
   buffers of a fourth level pulled towards it (mean arrival 2.711 ns). Global
   routing passed after 32 of its 50 extra iterations, in 25 minutes against 6
   on release 1.3, and the trunk stage stopped on one met4 short between two
   trunks that its last antenna round left. On the trunks before that round,
   with every other net estimated from placement, the tree read 3.267 ns of
   insertion as extracted and 3.788 ns (skew 0.944 ns) on the raised estimate,
   against 3.5 ns. The latest register sat behind a pulled buffer of the fourth
   level and a third-level buffer driving a single second-level buffer.
3. Gates whose leaves need more than three copies driving first-level trunk
   buffers of their own and standing a level higher. Thirty-one gates moved,
   but their 75 inputs at the third level needed 31 buffers there, and a
   fourth level came back (mean arrival 2.728 ns). Reverted without routing.
4. A second root beside the pin for the lowest drivers of the column. Three
   trunk levels, twelve column drivers (nine and three on the two roots), mean
   arrival 2.538 ns. Global routing failed with 673 units of overflow after
   its layer assignment (310 on met5), the same after 100 iterations, with the
   second root legalised into the row above the first.
5. The second root placed 10 um below the first. Global routing passed with no
   overflow, and the first antenna repair then stopped in the router's maze
   step on a trunk net (GRT-0183, heap underflow). Antenna repair in the global
   routing stage now takes the trunks without their non-default rule and gives
   it back after, since the trunk stage routes them and repairs their antennas
   itself.
6. The trunk stage on that tree. One second-level trunk,
   ``clock_trunk_2_clk_core_25_output``, routed cleanly among all the trunks
   but with a met3 step 2.8 um beyond a routing tile of its pins, and every
   later session that routed it alone among the held trunks left a short to a
   met4 strap (19 sessions, then the session limit). The trunk stage now
   routes such a net, after three markers, together with the trunks across its
   pins, and lets it keep its step. That routed without a marker, and the
   trunk check then failed on the step, as it must:

   .. code-block:: text

      FAIL: trunk net clock_trunk_2_clk_core_25_output on met3 806.92 1094.31 to 812.97 1094.61, beyond pin access
      153 trunk nets: met1 462 um, met2 1125 um, met3 1485 um, met4 35292 um, met5 36196 um

   On this trunk stage the tree read, with every other net estimated from
   placement:

   .. code-block:: text

      as extracted:  clk_core 8460 registers from 2.361 to 3.046 ns, mean 2.731 ns, skew 0.685 ns; slew 0.372 ns
      raised by 1.53: clk_core insertion 3.648 ns at u_sram_range_0/macro/clk0, registers 2.665 to 3.594 ns, skew 0.929 ns
                      slew 0.550 ns at clock_trunk_3_clk_core_1/A, 0.542 ns at clock_mouth_1_clk_core/X

   The lowest column driver drives a single third-level buffer 820 um away
   across the corridor, which the tree stage had sized at 0.233 pF against
   0.20 pF and printed as over. Everything behind it is the late end of the
   tree. With it, the raised estimate misses insertion, skew and slew.
7. The lowest column driver given a buffer on the way to its far group
   (commit d48f0ad), trunk stage only, in a separate build folder. The slew
   falls to 0.359 ns on the raised estimate, but insertion stays over:

   .. code-block:: text

      as extracted:  clk_core 8460 registers from 2.357 to 3.151 ns, mean 2.715 ns, skew 0.794 ns; slew 0.296 ns
      raised by 1.53: clk_core insertion 3.640 ns at u_axis_in/command_data[13]$_DFF_P_/CLK, skew 0.981 ns; slew 0.359 ns
      trunk check: 8 wires beyond pin access on two nets that kept their steps

Release 1.3's tree read 3.264 ns on its raised estimate (factor 1.45) and
3.240 ns once fully routed. The gated design's tree, sized with the routed
figures fed back, reads about 0.4 ns more at three trunk levels, and the
latest registers are the input stream's head entry behind its gate. The tree
was not brought within 3.5 ns in this session.

Development build
-----------------

``make signoff`` was started at commit fe611cb (attempt 6) in the development
build folder at 8 threads, with the trunk stage's database written again by
hand from its last routing session after the trunk check had failed, so that
the later stages could run for their figures. Its repair stage reported a met5
spacing marker between the held trunk ``clock_trunk_2_clk_core_25_output`` and
a VGND strap, left to sign-off's DRC. Once the final stage had written the
database, the sign-off command's power check was run on it alone
(``signoff run signoff/orf.toml --only power -j 6`` with its own output
folder):

.. code-block:: text

   PASS  power        4 of 4 items passed, 357 s
   figures: power_mw=89.169

``scripts/power_table.py`` on that run's per-instance table, beside release
1.3's summary (``runs/power_release_1_3.tsv``), in mW:

.. code-block:: text

   unit                   before  this build  difference
   converter              11.985  9.747       -2.238
   register array         4.757   4.471       -0.286
   input stream           0.757   0.167       -0.590
   output stream          1.634   0.943       -0.691
   SRAM wrappers          2.148   1.392       -0.756
   clock tree             14.040  13.758      -0.282
   repair buffers         2.352   1.771       -0.581
   (lanes, loader, writer, radius and the rest within 0.03 each)

   group                  before  this build  difference
   clock network          14.522  15.036      +0.514
   sequential             17.841  14.022      -3.819
   combinational          18.997  16.954      -2.043
   macros                 13.156  13.156      0.000

   cells and macros           64.516  59.169      -5.347
   with the limits' macro_mw  94.516  89.169      -5.347

The workload power on this layout is 89.17 mW, 0.83 mW under the goal and
5.35 mW below release 1.3, against 7.6 mW derived. The clock network grew by
0.5 mW (the gates and their copies, and a tree with twelve column drivers)
where the derivation assumed 0.8 mW for the gates alone, and the data side came
in below its estimate. The layout is a development build of a tree that misses
insertion delay and carries a DRC marker, so the figure is not a release
figure, and the rest of that build's sign-off run had not finished when this
record was written.

What was not run
----------------

* The setup of the gate enables at the slow corner (``make
  gate-enable-slack``, design review R18), the netlist benches and the rest
  of the development build's sign-off run were not read before this record
  was written. The power goal was judged only on the development build's
  layout above.
* No release build and no ``--release`` run. Release 1.4 is not signed off,
  and the views in ``views/`` are still release 1.3's.
* The held bench alone was run for mutants on c2a5a3c and a304475, and the
  full configuration on c2a5a3c. CI passed at d48f0ad as given in the README.

Before and after
----------------

=====================================  ==========================  ==================================
figure                                 release 1.3 (9a42f97)       release 1.4 work (this session)
=====================================  ==========================  ==================================
synthesized cells                      52,031 (converter 12,588)   51,081 (converter 12,576)
clock gates (synthesized)              82                          105
mutants, held bench                    26 of 30, 18 of 20          26 of 30, 17 of 20 (a304475)
tree levels, clk_core                  3, 7 column drivers          3, 12 column drivers on two roots
insertion, trunk stage raised          3.264 ns (factor 1.45)       3.640 ns (factor 1.53)
skew, trunk stage raised               0.732 ns                     0.981 ns
clock slew, trunk stage raised         0.330 ns                     0.359 ns
workload power                         94.5 mW                      89.17 mW (development build)
=====================================  ==========================  ==================================
