Range-image outlier filter: design review
=========================================

The plan was reviewed against the requirements before any design work. The
reviews worked concrete cases through it (area and pins against the floorplan,
timing budgets across boundaries and corners, clocks, power and the design's own
hazards) and reported only faults that they could show with a failing case.
Every finding was then fixed in the specification or kept with a written reason.
R1 to R13 come from the first review, S1 to S4 from a second review of the same
plan, and W1 was found while the specification was written. R14 to R16 come from
the review of the half-rate converter of release 1.2, and have a table of their
own below.

Findings
--------

Bench runs are named by their ``+test=`` plusarg. The bench rows were run at
commit 1ba494b (``signoff run --only design,bench``, twelve of twelve runs
passing at four lanes). Rows that name a later flow run stay open until it
passes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
     - status
   * - R1
     - Periods of 12.7157 and 25.4313 ns are not exactly 1:2. The timer pairs
       the ``clk_cfg`` edge at 25.4313 ns with the ``clk_core`` edge at
       25.4314 ns, which leaves 0.1 ps of setup on every ``clk_cfg`` to
       ``clk_core`` path.
     - high
     - The SDC periods are 12.71565 and 25.4313 ns, exactly 1:2
       (specification, Clocks, resets and modes).
     - timing report kept in runs/ of a configuration register into
       the frame register, showing a full ``clk_core`` period of setup window
     - closed: the release run's record keeps the path from the minimum
       radius register into the input unit's frame command on the final
       layout (section "The clock-domain crossing path"): capture one
       ``clk_core`` period after launch, +9.802 ns at the slow corner
   * - R2
     - Input at the sensor rate, one beat in 15 cycles. The loader overtakes
       the writer after about 750 centres and reads a slot that still holds
       the column from six columns earlier.
     - high
     - Each slot counts its written points, and the loader reads a point only
       once the count has passed it, or takes it as empty once the column is
       closed short of it. The filter waits for input at the sensor rate.
     - sensor_rate, at least four columns against the model
     - covered: the named runs pass
   * - R3
     - A beam with range 20,000 on return 0 and range 0 on return 1. R² is
       ready four or more cycles after the first compare, and the single
       centre copy in each lane is overwritten while 19 neighbours of the
       previous centre are still in the lane, so they are tested against the
       minimum radius.
     - high
     - Each centre's coordinates, R² and minimum support are prepared one
       centre ahead and travel down the lane pipeline beside their neighbours.
     - corner_cases (that beam), random (dual-return columns against
       the model)
     - covered: the named runs pass
   * - R4
     - Configuration copied at the start-of-frame beat reaches up to 770
       points of the previous frame that are still in the filter. Even a copy
       taken when the new frame's first centre starts reaches the support
       compare of the previous frame's last centre.
     - high
     - The values are sampled at the edge that accepts the start-of-frame beat
       and written into every column slot of that frame. Each centre takes
       them from its own slot. The counts close at the output beat that
       carries ``tuser[1]``.
     - config_frames (all three values changed between back-to-back
       frames at full rate), axil (per-frame counts)
     - covered: the named runs pass
   * - R5
     - A fixed goal of 10.0 cycles a point fails at four lanes (13 cycles),
       which the requirements accept, and a figure timed from first input to
       last output reads 10.003 at five lanes.
     - high
     - Throughput is the mean interval between output beats over whole
       columns inside a frame, after its first output. The goal follows
       ``ceil(49/LANES)``.
     - workload (``FIGURE cycles_per_point``), and the goal in the
       first full sign-off run
     - covered for the figure (13.000 at four lanes); the locked goal is pending
   * - R6
     - A start of frame inside an open column (at beat 100, or after a frame
       end without ``tlast``) is dropped as a long-column beat or written into
       the old column. Two frames merge and a column is lost.
     - high
     - A start of frame has the highest priority. It pads and closes the open
       column and frame and becomes point 0 of column 0. ``tlast`` and
       ``tuser[1]`` still act on a dropped long-column beat.
     - malformed (frame end without ``tlast``, start of frame at
       beat 100)
     - covered: the named runs pass
   * - R7
     - The macro allows 40 ps of transition on its address and mask pins, and
       no buffer meets that at the slow corner (``buf_16`` gives about 50 ps).
       The electrical check fails on 54 to 78 pins.
     - high
     - ``wmask0`` is tied high. The address register holds the inverted
       address and drives each pin through a ``buf_16`` and a ``clkinv_16``
       placed at the pin. The plan's 30 ps is in the cells' 20% to 80%
       terms, while the macro's 40 ps is from 10% to 90%, so the same edge
       reads 40 ps at the macro. No cell arrangement tried reaches the limit
       with margin at the slow corner (39 to 43 ps with 3 fF of wire), so the
       address pins are listed as macro-pin exceptions.
     - placed floorplan check in CI (inverter and buffer positions); the
       electrical check of the full sign-off run
     - the placed design reads 41 to 42 ps on every address pin; exception
       listed with its reason
   * - R8
     - Sign-off holds register clock pins to 150 ps at the typical corner,
       about 0.22 ns at the slow corner. A tree built to the 0.4 ns clock-net
       limit passes the project's own check and fails sign-off.
     - high
     - Each leaf buffer drives at most 0.090 pF including its estimated
       wire, a budget set from the routed leaf nets of the first full pass,
       and the 3.5 ns insertion limit is met with that tree.
     - sign-off's clocks check, the project's clock-slew and insertion
       scripts on the routed design
     - closed by the closure run: 116 ps at typical register clock pins and
       3.358 ns of insertion on the routed layout (the first full pass read
       210 ps and 3.840 ns)
   * - R9
     - Port 0's clock, chip select, write enable and address bits 2 to 8 are
       on the macro's west face. Pair 0 flush with the west core edge cannot
       be clocked or addressed, and the channels fill with port-0 wiring.
     - medium
     - Every macro has a west channel of at least 60 µm, pair 0 included, and
       the trunk channel between pairs 1 and 2 is 100 µm. The address
       inverters and request registers sit at the pins.
     - placed floorplan check in CI (channel widths, driver
       positions), a clean global route
     - floorplan check passes in CI; the first full pass routed with no
       overflow
   * - R10
     - Flat synthesis merges the equal centre copy registers of the five lanes
       into one broadcast net, which the copies exist to avoid.
     - medium
     - Synthesis keeps each lane as its own module with its own copy
       registers.
     - first synthesis (per-unit cell table in runs/, listing the
       copy registers of each lane)
     - covered: per-unit cell table in the runs record lists each lane
   * - R11
     - At seven lanes a beam step is 14 cycles, so refilling three rows of the
       next column in a column's last two beam steps needs 30 conversions in
       28 cycles.
     - medium
     - From beam 124 on, the ring rows of the absent beams 128 to 131 are
       loaded with beams 0 to 3 of the next column's window, one row per beam
       step, and the beam test hides them. The converter never needs more
       than ten points per beam step.
     - workload (across column boundaries), and the bench compiled
       once with ``LANES`` = 7, recorded in runs/
     - covered at four lanes by workload; the seven-lane figure (7.164) comes from a unit-level bench run, not from this bench
   * - R12
     - Range 65535 on a positive axis gives 32767.5 units, which wraps to
       −32768, and a bit-exact model wraps with it.
     - medium
     - The conversion saturates at ±32767 as part of the bit-exact rule
       (specification, Conversion to Cartesian coordinates).
     - corner_cases (range 65535 on each axis)
     - covered: the named runs pass
   * - R13
     - The limit of 72,000 cells admits 108,000 synthesized cells, because
       sign-off allows 1.5 times the limit.
     - medium
     - No change. The limit is a loose ceiling on purpose, twice the estimate,
       because synthesis settings alone move the count by half. The planned
       size is held by choosing ``LANES`` after the first synthesis and by the
       per-unit cell table.
     - first synthesis (per-unit cell table in runs/), repeated
       after each synthesis
     - covered: per-unit cell table in the runs record
   * - S1
     - Coordinates are in units of two range units but R is taken from range
       directly, so the radius is in effect doubled. With k = 0 and a minimum
       radius of 100, points at ranges 10,000 and 10,150 in one direction are
       75 units apart and pass d² ≤ R², although they are 150 range units
       apart.
     - high
     - R stays in range units and the lanes compare 4·d² with R², inclusive
       (specification, Radius and hit rule, with this example).
     - corner_cases (the pairs at 10,100 and 10,150), random against
       the model
     - covered: the named runs pass
   * - S2
     - ``rst_core_n`` asserted between edges clears core registers that a
       ``clk_cfg`` read or a stream partner is capturing (a count,
       ``s_axis_tready``), so the other domain or the port takes a value that
       changed inside its setup window. The same holds for ``rst_cfg_n``.
     - high
     - Each reset is synchronised on assertion and on release, and every flop
       is reset synchronously in its own domain. The minimum lengths, four
       cycles of the domain's clock (50.9 ns and 101.7 ns), include the
       synchroniser latency.
     - reset_core, reset_cfg, reset_both (at minimum length, in
       mid-traffic, from a random state, in each cycle of a transfer between
       the clocks, and with an access in the first cycle after release)
     - covered: the named runs pass
   * - S3
     - Two frames of one column back to back. The second start of frame
       replaces the single pending set before the first frame's centres take
       it, so the first frame is filtered with the next frame's values.
     - high
     - The values sampled at the start-of-frame edge are copied into the
       metadata of each of the frame's column slots, and each centre takes its
       own slot's copy.
     - config_frames (frames of one to four columns, each with its
       own values)
     - covered: the named runs pass
   * - S4
     - Repaired input had no single output framing. A column closed short
       could leave with fewer beats, and a frame closed by a new start of
       frame could leave without ``tuser[1]``, so a testbench and the RTL
       could disagree with both following the plan.
     - medium
     - Every column leaves as 256 beats with ``tlast`` on point 255.
       ``tuser[1]`` is on point 255 of a frame's last column however the
       frame was closed. Padded points are all zero and counted as empty
       (interface specification, Output stream).
     - malformed (every repair, with output framing and the
       ``EMPTY`` count checked)
     - covered: the named runs pass
   * - W1
     - With six ring rows, a row freed one beam step ahead must be read,
       converted and written within that step. The SRAM and converter take
       about 25 cycles, and a step lasts 20 cycles at five lanes, so a bubble
       appears at every beam step.
     - high
     - A seventh ring row, so each row is loaded two beam steps before it is
       needed. Four to six lanes then run without a bubble. At seven lanes a
       bubble of about 2.3 cycles per 14-cycle beam step remains, 7.164
       cycles a point against a goal of 7 (specification, Window and
       neighbour order).
     - workload (``cycles_per_point``), and the
       seven-lane bench run recorded in runs/
     - covered at four lanes by workload; at seven lanes 7.164 cycles a
       point in a unit-level run, still open there

Release 1.2: converter at half rate
-----------------------------------

The converter was 20,378 of 59,381 synthesized cells at release 1.1, because it
took a point every cycle while four lanes need ten points in a 26-cycle beam
step. Release 1.2 shares one rotation datapath between the two rotations and
takes a point every second cycle. The review of that plan found these faults.
The runs named here are those of commit edcf5c0 and its release build.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
     - status
   * - R14
     - A shared rotation of eight banks of two iterations with a plain holding
       register drops iteration 15 of each rotation, so every point differs
       from the bit-exact model. A ninth double bank instead brings the
       re-entry onto an even cycle, where it meets the next new point.
     - high
     - The fold bank runs iteration 0, seven banks run two iterations, and a
       bank after them runs iteration 15 for either pass. The elevation pass
       re-enters the fold bank on the parity that new points never use.
       Latency 21 (specification, Unit operation, Converter).
     - the twelve bench runs against the model on the RTL, the synthesized
       and the final netlist, at four lanes, and the RTL at five lanes; the
       twin bench (``tests/orf_scene_tb.sv``), which draws points at range
       65535 and in every octant of both angles
     - closed: twelve of twelve runs pass on the RTL at four and five
       lanes, and on the synthesized and final netlists in the release
       build's sign-off; the twin bench passes four of four
   * - R15
     - The plan gave the fill budget as one beam step, 26 cycles at four
       lanes. A package rule coded from it would pick the full-rate converter
       and recover nothing, and with six ring rows a half-rate row would be
       6 cycles late at every beam step.
     - medium
     - Seven ring rows, as built. The budget is five centres,
       ``5*ceil(49/LANES)`` cycles, against a fill count of 45 and a margin of
       4 (specification, Converter rate and fill budget).
     - workload (``cycles_per_point`` 13.000), the internal checks' load
       latency and hand-over margin in every run, the unit cell table
     - closed: 13.000 cycles a point; every run loads in 25 cycles and
       rewrites a ring point at least 25 cycles after its last read,
       against a margin of 12
   * - R16
     - At seven lanes the budget is 35 cycles and a full-rate row needs about
       35 with a centre re-read among its reads, so 7.16 cycles a point
       remains against 7.
     - medium
     - No change at four lanes. Listed as a limit of the seven-lane count,
       with an eighth ring row as its fix.
     - the bench built at seven lanes (``make lane-checks``, in CI and
       ``make signoff``), where the workload run is a listed miss
     - open at seven lanes: 7.164 cycles a point, the other eleven runs
       pass; four lanes are built

Release 1.4: clock gating for power
-----------------------------------

Release 1.3 drew 94.5 mW on the workload, and the converter's data registers,
the stream queues and the SRAM request registers loaded on every cycle although
they hold a point in only part of them. Release 1.4 puts those groups behind
clock gates. A review of that plan against the requirements found these faults.
The runs named here are those of commit c2a5a3c, the first gated RTL, and
a304475, the same RTL with packed bank fields.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
     - status
   * - R17
     - Gating whole queue entries and the output head, flags included, keeps
       ``m_axis_tvalid`` high after the DMA takes a beat, so the beat is taken
       again at every edge. On the input side the spare entry's valid flag
       stays set after it drains and holds ``s_axis_tready`` low for good.
     - medium
     - Only the data fields of queue entries are gated. Valid flags,
       pointers, counts, ``s_axis_tready``, ``m_axis_tvalid`` and the output
       head stay on the free clock with their reset.
     - the held bench's twelve runs (back-pressure and empty frames
       included) on the RTL and both netlists
     - closed on the RTL: twelve of twelve runs pass; netlists not yet run
   * - R18
     - The queue loads depend on ``s_axis_tvalid`` and ``m_axis_tready`` in the
       same cycle, so their enables cannot come from a register. A wrapper
       gate enabled by ``select_q`` instead of ``select`` lands a write at the
       previous read's address.
     - medium
     - Converter enables come from valid registers. Queue and wrapper enables
       are logic enables (``head_fill``, ``spare_load``, a push into an
       entry, ``select``), timed at each gate's own clock pin against the
       port budgets.
     - the held bench on the RTL and both netlists, and the setup of every
       gate enable at the slow corner, listed in the record
       "Release 1.4: clock gating for power"
     - open: twelve of twelve runs pass on the RTL; the netlists and the
       enable timing wait for a finished gated layout
   * - R19
     - A mutant that holds a converter or wrapper enable high changes no
       output. The held bench sits at the bar (26 of 30) and is not changed,
       and the mutant check cannot prove such a mutant equivalent on this
       design, so one in the draw fails the release bars.
     - medium
     - The mutant check runs on the first gated RTL. A gate-enable survivor is
       listed with its number and the test that would catch it, which waits
       until the bench can change. The design and the draw are not changed.
     - ``signoff run --only mutants`` on commits c2a5a3c and a304475
     - open: on a304475 the held bench catches 26 of 30 and 17 of 20;
       survivor 105 (``product_valid_q`` stuck at 1) is a gate enable and
       is listed; on c2a5a3c survivor 23 (``bank_load[6]`` stuck at 1) was
       the other
   * - R20
     - The 90.0 mW target sat inside the plan's 4 to 6 mW estimate with
       0.3 mW of margin at its low end, and the leaf buffers below each new
       gate were not counted.
     - low
     - Each group's saving is derived first from release 1.3's per-instance
       workload power, leaf buffers included. With less than 1 mW of margin
       the next groups are named before synthesis.
     - ``make gating-estimate`` beside the measured power table
       (``make power-table``)
     - derived 7.6 mW, 86.9 mW projected (3.1 mW margin), so no next
       group was added; measured 89.17 mW on a development build of
       fe611cb, not yet on a release build

Later changes
-------------

Any later change to the architecture, such as a new lane count, ring depth or
floorplan, gets the same review before it is built on, and its findings are
added to this table with their runs.
