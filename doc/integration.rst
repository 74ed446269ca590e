Range-image outlier filter: integration notes
=============================================

The SoC carries two instances of ``orf``, one for each front lidar head. Each
instance is a hard block of 2594.4 x 1863.2 um on sky130hd with six SRAM macros
inside, and it is delivered as a GDS, a LEF abstract, a Liberty timing model per
corner, the scan-inserted netlist, the parasitics and the constraints of both
modes. This note says what the chip must provide at the block's pins and what it
can rely on there.

Every figure below comes from the build of release 1.3 (commit 9a42f97, its
``make signoff`` run in a clean clone from an empty build folder at 8 threads)
unless it names another run,
and is printed by the script or make target named beside it. The layout will be
rebuilt, so the figures of a later run are those that the same targets print for
it, and this note is brought up to date from them. The views in ``views/`` come
from the same build. The views of release 1.2 are those of commit 60a0765, of
release 1.1 those of commit d46a13c, and of release 1.0 those of commit d8cf8f0.

Pins
----

The input stream enters on the west edge and the output stream leaves on the
east edge, both on met3 around the middle of the die height. The AXI4-Lite,
reset and scan pins sit on the north edge in the east strip on met2, and both
clock pins are on the north edge on met4, above the channel that carries the
clock trunk. Positions count from the die origin, along x on the north edge and
along y on the west and east edges, and the count of a supply is its number of
strap ends. The table is printed by ``make pin-table``.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - count
     - from (um)
     - to (um)
   * - north
     - met4
     - ``clk_cfg``
     - 1
     - 1562.3
     - 1562.3
   * - north
     - met4
     - ``clk_core``
     - 1
     - 1534.7
     - 1534.7
   * - north
     - met2
     - ``rst_*``
     - 2
     - 2374.2
     - 2375.1
   * - north
     - met2
     - ``s_axil_*``
     - 98
     - 2310.7
     - 2559.1
   * - north
     - met2
     - ``scan_*``
     - 18
     - 2381.6
     - 2538.9
   * - west
     - met5
     - ``VGND``
     - 134
     - 31.8
     - 1827.0
   * - west
     - met5
     - ``VPWR``
     - 134
     - 45.4
     - 1840.6
   * - west
     - met3
     - ``s_axis_*``
     - 69
     - 885.5
     - 978.0
   * - east
     - met5
     - ``VGND``
     - 134
     - 31.8
     - 1827.0
   * - east
     - met5
     - ``VPWR``
     - 134
     - 45.4
     - 1840.6
   * - east
     - met3
     - ``m_axis_*``
     - 76
     - 880.1
     - 982.1

Signals inside the block use met1 to met4, met5 carries the power straps, and the
clock trunks run on met4 and met5 at double width. ``scripts/check_signal_layers.tcl``
in ``make signoff`` fails on any wire or via on met5 of a net other than a clock
trunk or a supply in the final database. The abstract obstructs met1 to met5
over the whole block, so the chip routes no wire across it.

Clocks
------

``clk_core`` runs at 78.6432 MHz (12.71565 ns) and ``clk_cfg`` at exactly half
that (25.4313 ns). Both must come from one source with their rising edges
aligned at the block's pins. Every path between the two domains is timed inside
the block as a single-cycle path with no synchroniser, with both pins taken as
aligned and 50 ps of hold uncertainty, so any offset that the chip leaves
between the two pins adds directly to those paths. In scan shift both pins run
at 20 MHz from the tester.

The chip balances its own sinks against the block's insertion delay. The table
gives it from an ideal edge at each pin to the register clock pins, with the
extracted parasitics of each corner and no derate, which is how the Liberty
models carry it: the earliest and latest register equal their
``min_clock_tree_path`` and ``max_clock_tree_path`` to the picosecond. The block's
own port budgets count from the mean. The table is printed by
``make clock-insertion``.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest register (ns)
     - mean register (ns)
     - latest register (ns)
     - macro clock pins (ns)
   * - ``clk_core``
     - slow
     - 2.095
     - 2.504
     - 2.857
     - 2.242 to 2.433
   * - ``clk_core``
     - typical
     - 1.149
     - 1.389
     - 1.569
     - 1.247 to 1.362
   * - ``clk_core``
     - fast
     - 0.772
     - 0.937
     - 1.048
     - 0.844 to 0.922
   * - ``clk_cfg``
     - slow
     - 2.290
     - 2.354
     - 2.413
     - none
   * - ``clk_cfg``
     - typical
     - 1.262
     - 1.285
     - 1.303
     - none
   * - ``clk_cfg``
     - fast
     - 0.848
     - 0.858
     - 0.865
     - none

The specification allows 3.5 ns of insertion delay at the slow corner. From an
ideal edge the latest ``clk_core`` register is at 2.936 ns. The block's own
insertion check (``scripts/clock_report.tcl``) drives the pin through the
``sky130_fd_sc_hd__buf_2`` of the port budgets and applies the 1.09 late derate,
and reads 3.325 ns, within the limit. The mean ``clk_cfg`` register is about
0.14 ns earlier than the mean ``clk_core`` register at the slow corner by that
check (0.17 ns from an ideal edge, in the table).

Resets
------

Both resets are active low. Each is synchronised in its own domain on assertion
and on release by a two-stage synchroniser, so the chip can assert and release
them at any time, but the clocks must run while a reset is low. Inside the
block each pin reaches its synchroniser within one ``clk_core`` period. Counting
the first rising edge at which a pin is seen high as edge 1, its domain leaves
reset at edge 3, and the interface specification (section Resets) gives the
first cycle in which each port accepts a transfer.

.. list-table::
   :header-rows: 1

   * - pin
     - clock
     - minimum length
     - asserted alone
   * - ``rst_core_n``
     - ``clk_core``
     - 4 cycles (50.9 ns)
     - clears the stream path, frames in progress, slots, counts and status, and
       holds ``s_axis_tready`` and ``m_axis_tvalid`` low. The configuration
       registers keep their values, and the block resumes at the next start of
       frame.
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - 4 cycles (101.7 ns)
     - returns the configuration registers to their defaults and holds the
       AXI4-Lite ready and valid outputs low. Frames in progress keep the
       configuration they sampled, and the counts and status are kept.

When both are asserted together, each still needs its own length.

Scan
----

Scan is full, with eight chains, each inside one clock domain, so no lockup
latch is needed. Each chain enters at ``scan_in[i]`` and leaves at
``scan_out[i]`` through a buffer next to the pin. The test pins take these values:

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - clocks
     - effect
   * - functional
     - 0
     - 0
     - 78.6432 and 39.3216 MHz
     - normal operation, ``scan_in`` ignored
   * - shift
     - 1
     - 1
     - 20 MHz on both pins
     - every register shifts along its chain, every clock gate is open, the
       SRAMs are deselected and each reset pin reaches its registers past the
       synchroniser

The functional mode is timed with ``scan_en`` and ``scan_mode`` at 0 and the scan
ports at half the period of their clock, and the shift mode with both at 1 and
10 ns of tester delay on every port. No capture mode with ``scan_mode`` at 1 and
``scan_en`` at 0 is constrained apart from these two. In functional use the chip
ties ``scan_en`` and ``scan_mode`` to 0. ``scan_out`` toggles in functional use,
since it follows the last register of its chain.

The chains, traced from the routed database by ``scripts/scan_chains.tcl``
(written to the handoff folder by ``make handoff``):

.. list-table::
   :header-rows: 1

   * - input
     - output
     - clock
     - length
     - first register
     - last register
   * - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk_core``
     - 1208
     - ``u_sram_angle_0/address_inverted_q[8]$_DFF_P_``
     - ``u_sram_angle_0/read_data[27]$_DFFE_PP_``
   * - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk_core``
     - 1209
     - ``u_sram_angle_0/read_data[29]$_DFFE_PP_``
     - ``u_sram_angle_1/address_inverted_q[8]$_DFF_P_``
   * - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk_core``
     - 1209
     - ``u_sram_angle_1/write_data_q[9]$_DFF_P_``
     - ``u_sram_angle_1/write_data_q[28]$_DFF_P_``
   * - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk_core``
     - 1208
     - ``u_sram_angle_1/read_data[24]$_DFFE_PP_``
     - ``u_sram_angle_1/read_data[30]$_DFFE_PP_``
   * - ``scan_in[4]``
     - ``scan_out[4]``
     - ``clk_core``
     - 1209
     - ``u_axis_in/column_count_q[6]$_SDFFE_PN0P_``
     - ``u_sram_angle_2/address_inverted_q[8]$_DFF_P_``
   * - ``scan_in[5]``
     - ``scan_out[5]``
     - ``clk_core``
     - 1209
     - ``u_sram_angle_2/write_data_q[11]$_DFF_P_``
     - ``u_sram_angle_2/read_data[24]$_DFFE_PP_``
   * - ``scan_in[6]``
     - ``scan_out[6]``
     - ``clk_core``
     - 1210
     - ``u_axis_in/clear_seen_q[3]$_SDFF_PN0_``
     - ``u_reset_core.stage2_q$_DFF_P_``
   * - ``scan_in[7]``
     - ``scan_out[7]``
     - ``clk_cfg``
     - 81
     - ``u_axil_regs/s_axil_rdata[8]$_SDFFCE_PN0P_``
     - ``u_axil_regs/s_axil_rdata[20]$_SDFFCE_PN0P_``

The chains hold every one of the 8,543 scan registers. The shift simulation of
the stitched netlist (``make scan-shift``) shifts a pattern through every chain.

Power
-----

The supplies are ``VPWR`` and ``VGND``. The block's grid has met1 rails, met4
vertical straps (1.6 um at a 27.14 um pitch) and met5 horizontal straps (1.6 um
at a 27.2 um pitch), and met5 crosses the macros to reach their met4 rings. Each
met5 strap ends in a pin at both the west and the east edge, 134 for each net
on each edge, and the chip's met5 grid connects there by abutment. The block's
drop analysis is fed at these strap ends alone, so the chip must bring both
edges to its supply.

Sign-off measured a static drop of 0.24% (4.36 mV) at 94.5 mW on the bench's
workload, with 5 mW added for each SRAM. The drops of the chip's grid and the
block's grid add. Taking the specification's 3% per rail as the budget from the
chip's supply down to the block's cells, the block uses 8% of that budget and
leaves 2.76% (about 50 mV at 1.8 V) for the chip's grid down to the strap ends.
The SRAM power comes from its typical-only Liberty view, so the drop is an
estimate.

SRAM address pins
-----------------

The SRAM's Liberty view limits the transition on its address pins to 40 ps,
which no cell of the library meets at the slow corner, so sign-off lists these
pins under ``[[timing.macro_pin]]`` with a written reason. The 40 ps is measured
from 10% to 90%, which is 30 ps in the cells' 20% to 80% terms. A
``sky130_fd_sc_hd__clkinv_16`` into the pin's 6.9 fF gives 27 ps from an ideal
edge and 29 to 32 ps from any register-fed stage tried, which is 39 to 43 ps in
the macro's terms with 3 fF of wire. Each address pin therefore has its own
``clkinv_16`` beside it, fed by a ``buf_16``. Sign-off holds the pins to the
constraints' 0.75 ns limit, and ``scripts/sram_pin_slew.tcl`` in ``make
signoff`` bounds them to what the exception's reason states: 41 ps at the slow
corner and the macro's 40 ps at the typical and fast corners, and fails on any
pin over its bound (OpenSTA on the final database with the flow's extraction
of each corner and the functional constraints). On the routed layout of commit
a59cfdc (the gated design), 3 of the 54 address pins read over 40 ps at the
slow corner, at most 40.43 ps, and every pin reads at most 27.54 ps at the
typical corner and 22.07 ps at the fast one. Release 1.3 (commit 9a42f97) read
40.41 ps, 27.5 ps and 22.0 ps. The exception is inside the block and needs nothing from the chip.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file in the build's handoff folder
     - kept in the repository
     - written
   * - GDS
     - ``orf.gds``
     - no
     - from the final database with the kit's cell and SRAM layouts
   * - LEF abstract
     - ``orf.lef``
     - ``views/orf.lef``
     - from the final database
   * - Liberty
     - ``orf_slow.lib``, ``orf_typical.lib``, ``orf_fast.lib``
     - ``views/``
     - one corner a session, see below
   * - netlist
     - ``orf.v``
     - no
     - the final scan-inserted netlist
   * - parasitics
     - ``orf_slow.spef``, ``orf_typical.spef``, ``orf_fast.spef``
     - no
     - extracted with the kit's maximum, nominal and minimum rules
   * - constraints
     - ``orf_func.sdc``, ``orf_shift.sdc``
     - sources in ``constraints/``
     - see below
   * - scan chains
     - ``scan_chains.rst``
     - no
     - traced from the final database

The Liberty models are written at these corners, each in a session with its own
corner alone, because a session with several corners gives the fast model the
slow clock-to-output and hides hold misses at the chip.

.. list-table::
   :header-rows: 1

   * - model
     - cells
     - parasitics
   * - ``orf_slow``
     - ss, 1.60 V, 100 °C
     - maximum RC
   * - ``orf_typical``
     - tt, 1.80 V, 25 °C
     - nominal RC
   * - ``orf_fast``
     - ff, 1.95 V, −40 °C
     - minimum RC

The models carry no derate, no outside driver and no outside load, because the
chip applies its own. A driving cell on the clock pin would otherwise count into
every arc, and a load left on an output would count again on top of the load
that the chip's timer looks up in the output tables. To reproduce the block's
sign-off, the chip applies the block's derates, which the handed-over
constraints list, to the models' arcs.

The constraints are handed over as written by the timer from
``constraints/func.sdc`` and ``constraints/shift.sdc`` on the routed block at the
slow corner. They keep the clocks, case analysis, derates, transition limits and
exceptions of the sources, and each port budget names the register clock pin
nearest the mean clock arrival at the slow corner, so they can be read without
the sign-off procedures that the sources call.

The abstract marks ``clk_core`` and ``clk_cfg`` as clock pins and the supply pins as
power and ground. Each signal pin carries the antenna gate and diffusion area of
the cells on its net inside the block, summed from the kit's figures, so the
chip's antenna check counts them. Partial metal areas inside the block are not
given.

Models against the flat block
-----------------------------

``make check-views`` times every port at each corner twice, once on the flat
routed block with its extracted parasitics and once through the Liberty model in
a wrapper, with the constraints the models were written with and the 10 fF
output load of the functional constraints on both sides, and compares setup and
hold at the inputs, the clock-to-output delays and the insertion delays. The
table is its result in the release run's ``make signoff``. It fails where the two differ by more than 1% or
0.5 ps, the tolerance that sign-off allows between a rebuilt Liberty view and
the committed one, and on anything that it cannot read. ``make
views-negative-tests`` runs it on a copy of the slow model whose setup arc on
``s_axis_tdata[0]`` reads 50 ps later, where the check must fail.

.. list-table::
   :header-rows: 1

   * - corner
     - figures
     - compared
     - over the tolerance
     - largest difference (ns)
   * - slow
     - setup and hold at inputs
     - 452
     - 0
     - 0.0000
   * - slow
     - clock to output
     - 484
     - 0
     - 0.0018
   * - slow
     - insertion delay
     - 8
     - 0
     - 0.0000
   * - typical
     - setup and hold at inputs
     - 452
     - 0
     - 0.0000
   * - typical
     - clock to output
     - 484
     - 0
     - 0.0017
   * - typical
     - insertion delay
     - 8
     - 0
     - 0.0000
   * - fast
     - setup and hold at inputs
     - 452
     - 0
     - 0.0000
   * - fast
     - clock to output
     - 484
     - 0
     - 0.0010
   * - fast
     - insertion delay
     - 8
     - 0
     - 0.0000

Every figure agrees, the inputs and the insertion delays to within 0.05 ps and
the clock-to-output delays to within 2 ps. The check first failed on the
outputs, with the models' rising delays up to 42 ps late at the slow corner,
because the constraints that the models were written with still held the 10 fF
output load, which the timer added to every load of the output tables. The
models are now written without it, and the chip applies its own load.

Figures that are estimates
--------------------------

The SRAM has a typical view only, which serves every corner and is derated by
1.14 late and 0.90 early. Every figure that passes through it is an estimate:
the static drop (the macros' power), the arrivals at the macro clock pins in the
insertion table (the pins' capacitance), and the block's own setup and hold on
the SRAM read and write paths. The port arcs and the register insertion delays
do not pass through a macro, since every input is registered at once and every
output comes straight from a register.

Rebuilding the views
--------------------

Every view is rebuilt from the final database with make. ``make final`` routes
the block and writes the database, the GDS, the netlist and the parasitics of
each corner. ``make handoff`` then writes the models, the abstract, the netlist
and the constraints into the handoff folder, traces the scan chains, copies the
abstract and the models into ``views/`` and links the GDS and the parasitics
beside the rest. ``make check-views``, ``make clock-insertion`` and
``make pin-table`` print the comparison and the tables of this note. The make
targets need no variable set by hand, and a rebuild that changes a committed
view shows in sign-off's ``rebuilt`` check until ``views/`` is committed again.
