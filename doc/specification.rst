Range-image outlier filter: specification
=========================================

The filter removes isolated returns from one lidar head's range image. Points
arrive column by column on a 64-bit AXI4-Stream, the last six columns are kept
in SRAM, and for every point we count how many of its 49 neighbours in a
5-beam by 5-column dual-return window lie within a radius that grows with
range. A point with enough support is marked kept. Every point leaves in input
order with its keep flag and support count in TUSER, so the SoC can drop or tag
outliers downstream. The block is the level ``orf``, built flat on sky130hd at
78.6432 MHz. What is seen at the ports and registers is given in the interface
specification (``doc/interface.rst``). This document says how the block
produces it, and fixes the arithmetic bit by bit so that the reference model and
the RTL agree exactly.

Data flow
---------

.. code-block:: text

   s_axis -> orf_axis_in -> orf_column_writer -> 3 SRAM pairs (6 x orf_sram_512x32)
                                                      |
                          orf_window_loader <---------+
                                 |
                          orf_converter (CORDIC, 1 point every 2 cycles)
                                 |
                          orf_window_array (7 ring rows x 10 points)
                                 |  lane muxes, centre copies
          orf_radius -> LANES x orf_distance_lane -> orf_support_counter
                                                      |
                                                orf_axis_out -> m_axis
   s_axil -> orf_axil_regs (clk_cfg): k, minimum radius, minimum support, counts, status

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - job
   * - input stage
     - ``orf_axis_in``
     - input registers and skid buffer, column and frame tracking, framing errors
   * - column writer
     - ``orf_column_writer``
     - six column slots, written-point counts, frame configuration, writes into the pairs
   * - SRAM wrapper
     - ``orf_sram_512x32``
     - one ``sky130_sram_2kbyte_1rw1r_32x512_8`` on port 0, request and read-data registers, address inverters, ties
   * - window loader
     - ``orf_window_loader``
     - read schedule, readiness, refill of the ring, absent-neighbour marking
   * - converter
     - ``orf_converter``
     - range, elevation and azimuth to saturated 16-bit x, y, z
   * - register array
     - ``orf_window_array``
     - seven rows of ten Cartesian points used as a ring, lane multiplexers
   * - radius
     - ``orf_radius``
     - R² = max(minimum radius, k·range)², one centre ahead
   * - distance lane
     - ``orf_distance_lane``
     - one neighbour a cycle against the centre that travels with it
   * - support counter
     - ``orf_support_counter``
     - lane-hit popcount, add and compare in one cycle
   * - output stage
     - ``orf_axis_out``
     - output buffer, per-frame dropped and empty counts
   * - register file
     - ``orf_axil_regs``
     - AXI4-Lite slave, configuration and status
   * - clock gate
     - ``orf_clock_gate``
     - wraps ``sky130_fd_sc_hd__sdlclkp_4``
   * - reset synchroniser
     - ``orf_reset_sync``
     - two-stage synchroniser of a reset pin, bypassed in scan

``LANES`` in ``orf_pkg`` sets the number of distance lanes (4 to 7). A centre
takes ``ceil(49/LANES)`` cycles. The plan had five lanes (10 cycles). The first
synthesis set ``LANES`` to 4 (13 cycles), the count that comes nearest the
estimated 36,000 cells (see the per-unit cell table in the runs record). Synthesis is
hierarchical and keeps every lane as its own module with its own copy of the
centre's values, because flat synthesis would merge the equal copy registers of
the lanes into one broadcast net.

Points, columns and frames
--------------------------

A point is one 64-bit beat: range in bits 15:0, intensity in 23:16, flags in
31:24, elevation in 47:32 and azimuth in 63:48. Range counts range units and 0
means that the beam had no return. Elevation is a signed binary angle and
azimuth an unsigned one, both 2π/65536 rad per LSB. A column holds 256 points in
the order beam 0 return 0, beam 0 return 1, beam 1 return 0 and so on, so the
point index is ``p = 2*beam + return`` and ``beam = p >> 1``.

The input stage follows the columns and frames itself and never stalls on a
malformed stream. Each rule below acts on an accepted beat, in this order of
priority:

1. A beat with ``tuser[0]`` (start of frame) always starts a new frame. If a
   column is open it is closed and padded, and the open frame is closed with it.
   The beat becomes point 0 of column 0 of the new frame.
2. A beat outside a frame without ``tuser[0]`` is dropped.
3. Inside a frame, a beat at point index 256 or more is dropped (a long column).
4. Otherwise the beat is written as the next point of the open column, opening a
   new column if none is open.
5. Then, on any beat that was not dropped by rule 2, ``tlast`` closes the open
   column and ``tuser[1]`` closes the column and the frame. A ``tuser[1]``
   without ``tlast`` is taken as both.

A column closed before its 256th point is padded with empty points (range 0,
every field 0). Padding is not written into the SRAM: the slot records the
column's length, and the loader returns an all-zero word for any point at or
past it. So padding costs no cycles and the input is never held for it.

Each rule that repairs the stream sets a sticky status bit, listed in the
interface specification: a column closed short, a dropped long-column beat, a
start of frame inside an open frame, a beat dropped outside a frame, and an end
of frame without ``tlast``. A start of frame inside an open frame sets the
early-start bit even when the open column happens to be full.

The output always carries whole columns of 256 points. ``tlast`` is set on point
255 of every column, ``tuser[0]`` on point 0 of a frame's column 0, and
``tuser[1]`` on point 255 of a frame's last column, however that frame was
closed. A frame may hold any number of columns from one upwards.

Configuration per frame
-----------------------

The register file holds k, the minimum radius and the minimum support in the
``clk_cfg`` domain. The input stage stores the three values, as they stand
before the ``clk_core`` edge that accepts a beat, beside that beat in its skid
buffer. When the writer takes a start-of-frame beat, it copies the values that
came with it into a frame register and into the metadata of the frame's first
column slot, and then into every further slot that the frame opens. Every centre takes k and the minimum radius for its radius, and
the minimum support for its keep decision, from its own column's slot. So each
frame is filtered with the values present when its first beat arrived, even
while earlier frames drain and however short the frames are. A register write
after the start-of-frame edge takes effect at the next frame.

Memories and column slots
-------------------------

Six column slots live in three pairs of 512x32 macros. Slot ``s`` is in pair
``s/2`` at address ``{s%2, p}``. The range macro of a pair holds ``tdata[31:0]``
and its twin, the angle macro, holds ``tdata[63:32]``. Both are written in the
same cycle at the same address, and read together. Only port 0 is used. Port 1
is tied inactive (``csb1`` high, ``clk1`` and ``addr1`` low) and ``wmask0`` is
tied high, since every write is a whole word.

The wrapper registers every request (chip select, write enable, address and
write data) at the rising edge, so the macro sees it one cycle after the
control logic asserts it. The macro latches the request at the next rising
edge, its read data appears after the falling edge, and the wrapper registers it
at the following rising edge in flops at the macro face. A read therefore
returns its word three cycles after the request. The address and write-data
registers are clocked through a clock gate enabled by ``select``, so they hold
between requests, while the chip-select and write-enable registers stay on the
free clock. The address register holds the
inverted address and drives each macro pin through a ``sky130_fd_sc_hd__buf_16``
and a ``sky130_fd_sc_hd__clkinv_16`` beside the pin, because the macro allows
only 40 ps of transition on its address pins. ``csb0``
is forced high while ``scan_en`` is high, so shift never disturbs the arrays.

Slots are used in rotation, 0 to 5 and round again, whatever the frame. A slot's
metadata holds:

.. list-table:: Slot metadata
   :header-rows: 1

   * - field
     - meaning
   * - busy
     - the slot holds a column that some centre still needs
   * - written
     - number of points written, 0 to 256
   * - closed
     - the column has ended, and ``length`` is final
   * - length
     - number of real points; points at or past it read as empty
   * - first
     - the column is column 0 of its frame
   * - last
     - the column is the last of its frame (valid once the frame's end is known)
   * - configuration
     - the frame's copy of k, minimum radius and minimum support

The writer takes a free slot when a column opens. If the next slot is still
busy the input stage holds ``s_axis_tready`` low. The loader reads a point only
once the slot's ``written`` count has passed it, or the slot is closed and the
point lies past ``length``, in which case no read is made and the point is
empty. The loader has priority on port 0 and the writer uses the free cycles. A
write that meets a read on its pair waits in the input stage's head register
while the pair is read, normally one or two cycles, and only a longer backlog
shows as ``s_axis_tready`` low. A read never addresses a word in the cycle it is
written, because the count passes a point only after its write request. A
column's slot is released when the last centre of the last column that needs it
has issued: at the issue of centre (127, 1) of column ``c``, the slot of column
``c-2`` is released if it belongs to the same frame, and when ``c`` ends its
frame the slots of ``c-1`` and ``c`` are released too.

Column ``c+1`` cannot be told from column ``c-5`` by the slot index alone, since
both map to the same slot. The loader needs no sequence tag for this, because
the slot of ``c-5`` is released at the end of column ``c-3``, before any row of
column ``c``'s window is loaded. Column ``c+1`` is absent when ``c`` is the last
column of its frame, or when the slot after ``c`` has opened as column 0 of a new
frame. While neither is known, the loader waits.

Window and neighbour order
--------------------------

The centre walks each column in point order. For a centre at column ``c``, beam
``b`` and return ``r``, the window is beams ``b-2`` to ``b+2`` of columns
``c-2`` to ``c+2``, both returns, 50 points. The 49 neighbours are the window
without the centre itself, so the centre's other return is a neighbour. They are
numbered in this fixed order, skipping the centre:

.. code-block:: text

   n = 0
   for dc in -2 .. +2:          column offset
     for db in -2 .. +2:        beam offset
       for ret in 0 .. 1:       return
         if (dc, db, ret) != (0, 0, r): neighbour n is (c+dc, b+db, ret); n += 1

A neighbour is absent, and never a hit, when its beam lies outside 0 to 127, its
column lies outside the centre's frame, or its range is 0. Padded points have
range 0.

The register array holds seven rows of ten Cartesian points, one row per beam
(five columns, two returns), used as a ring. Five rows form the window and two
are being filled. The row that held beam ``b-2`` is handed over at the issue of
centre (``b``, 1), the last centre that reads it, and is loaded with beam
``b+5``, which the window first needs at centre (``b+3``, 0). That leaves five
centres, ``5*ceil(49/LANES)`` cycles (65 at four lanes), between the hand-over
and the issue that needs the row. The hand-over can come before the lanes have
read the row for that centre, because a new point takes at least
``CONVERTER_LATENCY + 4`` cycles (25 with the half-rate converter) from its read
request to the ring, while the lanes are done with the row within
``ceil(49/LANES)`` cycles (13 at most).

From the hand-over at centre (123, 1) on, the rows handed over would be loaded
with beams 128 to 132, which do not exist, so the loader fills those ring rows
with beams 0 to 4 of the next centre column's window, and the beam test hides them until that column starts. The
converter therefore never needs more than ten points per beam step. The rows
for a new centre column are loaded from that column's own window, columns
``c-1`` to ``c+3`` of its frame, or fewer where its frame has fewer. The current
column's last centres never wait for these rows, since their window holds the
rows only as absent beams, so the last column of a frame is filtered even when
no further input comes.

In cycle ``j`` of a centre (``j = 0`` to ``ceil(49/LANES)-1``), lane ``i`` takes
neighbour ``n = j*LANES + i``. A lane whose ``n`` is 49 or more is idle in that
cycle and gives no hit.

Converter rate and fill budget
------------------------------

Four lanes need ten points every beam step of 26 cycles, so the converter is
built at half rate, taking a point on every second cycle, where the row fill
allows it. A row is issued on twenty load cycles (``2*ROW_POINTS``), and its
last point reaches the ring ``CONVERTER_LATENCY + 4`` cycles after its read
request: the request register, three cycles of SRAM and tracking, and 21 in the
converter. This fill count of 45 cycles must fit in the five centres from the
hand-over with ``FILL_MARGIN`` cycles to spare:

.. code-block:: text

   half rate  if  2*ROW_POINTS + HALF_RATE_LATENCY + 4 + FILL_MARGIN <= 5*ceil(49/LANES)
                  20 + 21 + 4 + 4 = 49 cycles

``FILL_MARGIN`` is 4 cycles. It covers the wait of up to one cycle for a load
cycle after the credit returns, the credit register, the register of the row's
loaded flag, and one spare cycle. The package derives ``CONVERTER_INTERVAL``
and ``CONVERTER_LATENCY`` from ``LANES`` by this rule:

.. list-table:: Converter form by lane count
   :header-rows: 1

   * - lanes
     - cycles a centre
     - budget, cycles
     - converter
     - latency
     - throughput, cycles a point
   * - 4
     - 13
     - 65
     - half rate, margin 20
     - 21
     - 13
   * - 5
     - 10
     - 50
     - half rate, margin 5
     - 21
     - 10
   * - 6
     - 9
     - 45
     - full rate
     - 20
     - 9
   * - 7
     - 7
     - 35
     - full rate
     - 20
     - 7.16

At seven lanes a full-rate row needs about 35 cycles, one of them given to a
centre re-read among its reads, so a bubble of about 2.3 cycles remains at each
beam step (7.16 cycles a point against 7). An eighth ring row would remove it.
Four lanes are built.

Throughput
----------

With input offered every cycle and no output back-pressure, the filter issues a
centre every ``ceil(49/LANES)`` cycles with no bubble at beam or column
boundaries inside a frame. Throughput is measured as the mean interval between
output beats over whole columns inside a frame, after the frame's first output.
At four lanes this is 13 cycles a point, and 10 at five. The sensor's 1,024 columns at 20 Hz need
15 at most. At the sensor's rate the filter is faster than its input and waits for
rows to be written. The first centre of a frame waits until the rows it needs
from columns 1 and 2 are written (or the frame is known to end sooner), and the
last two columns of a frame are filtered as soon as the frame's end is known.

Conversion to Cartesian coordinates
-----------------------------------

Coordinates are 16-bit signed in units of two range units, so that range 65535
fits. All shifts below are arithmetic (floor), and all widths are wide enough
that nothing wraps: the rotation datapath is 24-bit signed and the angle
accumulator 21-bit signed. The angle unit inside the rotation is 2π/2^20 rad.

**Rotation.** ``rotate(x0, y0, angle)`` rotates the vector by a 16-bit binary
angle:

1. Take ``a = angle`` as a signed 16-bit value (azimuth 32768 to 65535 is read
   as negative, which is the same direction) and set ``t = 16*a``.
2. If ``a >= 16384`` or ``a < -16384``, negate ``x0`` and ``y0`` and move ``t``
   by half a turn towards zero (``t = t - 2^19`` if ``a > 0``, else
   ``t = t + 2^19``).
3. For ``i = 0`` to ``15``: if ``t >= 0`` then
   ``x, y, t = x - (y >>> i), y + (x >>> i), t - A[i]``, else
   ``x, y, t = x + (y >>> i), y - (x >>> i), t + A[i]``.
   ``A[i]`` is atan(2^-i) in angle units rounded to nearest:
   131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81,
   41, 20, 10, 5.
4. The result is the final ``(x, y)``, scaled by the rotation gain
   K = 1.6467602578654548.

**Conversion.** For a point with range ``r``, elevation ``e`` and azimuth ``a``:

.. code-block:: text

   (xe, ye) = rotate(16*r, 0, e)          r cos e, r sin e, times 16 K
   (xa, ya) = rotate(xe, 0, a)            r cos e cos a, r cos e sin a, times 16 K^2
   X = sat((xa * 193334 + 2^23) >>> 24)   193334 = round(2^24 / (32 K^2))
   Y = sat((ya * 193334 + 2^23) >>> 24)
   Z = sat((ye * 318375 + 2^23) >>> 24)   318375 = round(2^24 / (32 K))
   sat(v) = min(32767, max(-32767, v))

The rounding adds half an LSB and floors, so halves round upwards. Saturation
at ±32767 keeps range 65535 on an axis (32767.5 units) from wrapping to
−32768. Against the exact formula (x = r cos e cos a / 2 and so on) the result is
within 2 units on random points. Examples: (r, e, a) = (10000, 0, 0) gives
(5000, 0, 0); (65535, 0, 0) gives (32767, −1, −1); (65535, 0, 32768) gives
(−32767, 1, −1); (3, 0, 0) gives (2, 0, 0).

Radius and hit rule
-------------------

k is unsigned 0.16 fixed point (k = value/65536), and the minimum radius is in
range units. For a centre of range ``r``:

.. code-block:: text

   kr = (k * r) >> 16                     floor, range units
   R  = max(minimum radius, kr)           16 bits
   R2 = R * R                             32 bits

Neighbour distances are in coordinate units of two range units, so the lane
compares four times the squared distance with R²:

.. code-block:: text

   d2  = (Xn - Xc)^2 + (Yn - Yc)^2 + (Zn - Zc)^2
   hit = present(n) and 4*d2 <= R2

The test is inclusive. For example, with k = 0 and a minimum radius of 100, a
centre at range 10,000 and a neighbour at 10,150 in the same direction are
(5000, 0, 0) and (5075, 0, 0): 4·75² = 22,500 > 10,000, so no hit. A neighbour
at 10,100 gives 4·50² = 10,000 ≤ 10,000, a hit.

Support and keep
----------------

The support counter adds the lane hits of each cycle of a centre, 0 to 49 in
all, and in the centre's last cycle compares the total with the centre's
minimum support: ``keep = support >= minimum support``. A centre with range 0 is
empty. It leaves with keep 0 and support 0 whatever its neighbours, and is
counted as empty, not as dropped. A present centre with keep 0 is counted as
dropped. A minimum support of 0 keeps every present centre, and one above 49
keeps none.

Unit operation
--------------

**Input stage.** Every beat enters a two-entry skid buffer, so ``s_axis_tready``
comes from a flop and falls only while the spare entry is full. Each entry also
holds k, the minimum radius and the minimum support as they stood at the edge
that accepted the beat. The head beat is decoded against the open frame, the
open column and a 9-bit point count into one command for the writer: write a
point, open a column (column 0 or a later one), close the open column, end the
open frame, or close and end after this beat. The framing state and the sticky
status bits change at the edge where the writer takes the command. A status
clear acts at the first ``clk_core`` edge that sees it, and an event at that
edge wins. The data fields of each entry (beat, last, user and configuration)
are clocked only at the edge that fills the entry, so an empty head keeps its
last beat, which nothing reads while the head is not valid.

**Column writer.** Columns take slots 0 to 5 in rotation. A slot holds busy,
the written count (0 to 256), closed, first, last and its frame's
configuration. Since writes and closes are applied in input order, the length of
a closed column is its written count, and no separate length is kept. The writer
drives the request ports of all three pairs from the head beat. The loader's
registered read owns a pair for its cycle, so a write that meets it stays in
the head register. The written count moves at the write request's edge, always
before a read of that word can reach the macro. Each slot's configuration and
the frame register sit behind their own clock gates.

**Window loader.** The loader walks each centre column's window one beam row
at a time, in the order (column −2 to +2, return 0 and 1). Each point is read,
marked absent, padded without a read, or waits until it is written or until it
is known whether its column belongs to the frame. Reads and absent points pass
through a three-stage tracking pipe that matches the SRAM's latency, then enter
the converter with a tag of present bit, ring row and position. With the
half-rate converter, window loads are requested only on every second cycle
(the load cycles) and centre re-reads only on the cycles between, so a row takes
20 cycles to issue and a re-read never costs a load. With the full-rate
converter a load can go out every cycle and a re-read goes first. When position 9
of a row leaves the converter, that ring row is marked loaded. A row is started
only with a credit. There are five credits at first (beams 0 to 4), and one comes
back, with its row's loaded flag cleared, when centre (``b``, 1) issues.

The next centre's own word is read again from the SRAM when the current centre
issues, or on the next cycle where the issue falls on a load cycle. Its range goes to the radius unit,
and the word, its output framing bits and its minimum support go into a
three-entry queue. A centre issues when the radius has had ``RADIUS_LATENCY``
cycles, the previous centre is in its last cycle, the rows of beams ``b-2`` to
``b+2`` that lie inside 0 to 127 are loaded, and the output stage can take
another beat. At issue the loader pulses ``reserve`` and captures the centre's
x, y, z and R² into gated registers that all lanes read. The lane selects for
each cycle are computed one cycle ahead.

**Register array.** Seventy points of 48 coordinate bits and a present bit,
each point behind its own clock gate, with the present bits reset. A lane reads
in two steps. Each ring row first picks one column for both returns with a
one-hot and-or, which can be shared because the lanes that read one row in one
cycle always want the same column, at any lane count from 4 to 7. Each lane then
picks one of fourteen row and return pairs. Both selects are registered one
cycle ahead.

**Converter.** The half-rate form has one rotation datapath, 23 bits wide,
that serves both rotations. Bank 1 registers the inputs. Bank 2 folds the angle
into −90 to +90 degrees and runs iteration 0, banks 3 to 9 run two iterations
each, and bank 10 runs iteration 15. A new point enters the fold bank only on
cycles of one parity, which the loader's load cycles set, with source 16·range
and the elevation. Its elevation result leaves
bank 10 on a cycle of the other parity and enters the fold bank again on the
next cycle with the azimuth, which nothing else claims, since new points come
only every second cycle. So no bank ever holds two points, and no arbitration is
needed. Each bank carries a side word beside x and y, the azimuth on the
elevation pass and the elevation's y (which gives z) on the azimuth pass. After
the azimuth pass leaves bank 10, the gain products for x, y and z are formed in
bank 20 and rounded and saturated in bank 21, so the latency is 21 cycles.
The data registers of each bank are clocked only when a point enters it (see
clock gating below), and the valid bits run on the free clock. The
elevation rotation at 23 bits gives the same values as at 22, because they stay
within 22 bits at every iteration, which was checked over every angle at range
65535.

The full-rate form, built at six and seven lanes, has a datapath for each
rotation. The elevation rotation takes banks 2 to 10 and the azimuth rotation
banks 10 to 18, and the gain products and result take banks 19 and 20, for a
latency of 20.

In both forms the angle path runs a bank ahead of the x and y adders, a bank
holds at most two adders in series, and the residual angle loses two bits a
bank. The gain multiplies are signed-digit shift-add trees.

**Radius, lanes and support counter.** The radius unit registers its inputs,
forms k·range, squares both candidates and lets the compare pick one. A lane
registers every input, which is its own copy of the centre, keeps R²/4 (exact,
since 4·d2 ≤ R² is the same as d2 ≤ floor(R²/4)), squares the difference
magnitudes in two stages and compares. A magnitude of 32768 or more can never be
a hit, so the squarers work on 15 bits. The support counter adds the lane hits
and compares with the minimum support in one cycle.

**Output stage.** A four-entry buffer with the issue credit, outputs from
flops, and the running dropped and empty totals, which trail the stream by one
beat so that ``m_axis_tready`` only selects the published totals. The three
entries behind the head are clocked only when a beat is pushed into them. The
head itself drives ``m_axis_tdata`` and stays on the free clock.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``clk_core``
     - 12.71565 ns (78.6432 MHz)
     - stream path, SRAMs, counts and status
   * - ``clk_cfg``
     - 25.4313 ns, exactly twice ``clk_core``, rising edges aligned
     - AXI4-Lite and the configuration registers

The two clocks are synchronous, so every path between them is timed as a
single-cycle path and has no synchroniser. The SDC periods are exactly 1:2,
because the timer treats even 0.1 ps of difference as an offset. The two trees
are balanced against each other.

Each domain has one active-low reset pin, ``rst_core_n`` or ``rst_cfg_n``. The
pin passes through a two-stage ``orf_reset_sync`` clocked by its own domain, and
every flip-flop of the domain is reset synchronously from the synchroniser's
output. Assertion is synchronised as well as release, so a reset of one domain
never changes a flop at a time that the other domain's capture edge could see:
everything that crosses between the domains, and every port, changes only on
its own clock edge through timed paths. The clock gates are enabled during
reset, so the gated registers are reset too. The SRAM contents are not reset,
and need not be, because the slots' counts are.

The minimum reset length is four cycles of the domain's clock with the clock
running: two to pass the synchroniser, one to reset every flop, and one of
margin for a metastable first stage. That is 50.9 ns for ``clk_core`` and
101.7 ns for ``clk_cfg``. When both are asserted together, each needs its own
length.

A core reset alone clears the stream path, the slots, the counts and the status
bits, holds ``s_axis_tready`` and ``m_axis_tvalid`` low, and drops any frame in
progress. The block resumes at the next start-of-frame beat. The configuration
registers keep their values. A configuration reset alone returns the registers
to their defaults and holds the AXI4-Lite ready and valid outputs low. Frames
in progress keep the copy that their slots hold. The cycle in which each port
first accepts a transfer after a reset is given in the interface
specification.

Clock gating
~~~~~~~~~~~~

Register groups that are idle for a known share of cycles sit behind an
``orf_clock_gate``. The gate's enable is the condition on which the whole group
loads, so a closed gate changes no value that is read. The group's flags,
pointers, counts and valid bits stay on the free clock with their reset.

.. list-table:: Clock gates
   :header-rows: 1

   * - unit
     - gated registers
     - gates
     - enable
   * - register array
     - each point's coordinates and present bit
     - 70
     - write of that point, or reset
   * - window loader
     - the issued centre's values, each entry of the centre queue
     - 4
     - issue, the centre's arrival at that entry, or reset
   * - column writer
     - each slot's configuration, the frame register
     - 7
     - their load conditions
   * - register file
     - configuration registers
     - 1
     - a write to k, minimum radius or minimum support, or reset
   * - converter, input bank
     - range, elevation, azimuth, tag
     - 1
     - ``in_valid``
   * - converter, fold bank
     - x, y, residual angle and direction bit, tag, pass, side word
     - 1
     - a new point or a re-entry from bank 10
   * - converter, banks 3 to 10
     - the same fields
     - 8
     - valid bit of the bank before
   * - converter, banks 20 and 21
     - gain products, results and tags
     - 2
     - valid bit of bank 10 on the azimuth pass, of bank 20
   * - input stage
     - head entry, spare entry (beat, last, user, configuration)
     - 2
     - the entry is filled by a beat
   * - output stage
     - each of the three queue entries behind the head
     - 3
     - a push into that entry
   * - SRAM wrapper
     - address and write data
     - 6
     - ``select``

The converter's enables come from its valid registers. The stream and wrapper
enables are logic enables that depend on ``s_axis_tvalid``, ``m_axis_tready``
or ``select`` in the same cycle, and each must meet the gate's setup at the
gate's own clock pin, which the tree reaches one leaf level before the
registers. The input port budget leaves about 12.72 - 0.38 - 4.5 - 1.0 = 6.8 ns
for the port wire and the load condition, and the output side about
12.72 - 0.38 - 6.4 - 1.0 = 4.9 ns.

Modes
~~~~~

The modes are ``func`` and ``shift``. In ``shift`` both clock pins run at 20 MHz
from the tester. Scan is full, with eight chains, each inside one clock domain,
so no lockup latch is needed. ``scan_en`` selects shift, enables every clock
gate through its test pin and holds the SRAMs deselected. ``scan_mode`` makes
each reset synchroniser pass its pin straight through, so that the tester
controls the resets. The scan ports are in the RTL with ``scan_out`` tied low
until scan insertion.

Timing budget
-------------

Setup is checked at ss, 1.60 V, 100 °C with maximum RC, and hold at ff,
1.95 V, −40 °C with minimum RC. The SDC derates cells by 1.09 late (5% variation
and 4% aging) and 0.95 early, nets by 1.05 and 0.95, and the macros, which have
only typical views, by 1.14 and 0.90. Uncertainty is 0.38 ns for setup and 0.05 ns
for hold. After clock-to-output (about 0.5 ns), setup (0.15 ns), uncertainty and
the 9% cell derate, a ``clk_core`` stage has about 10.5 ns of slow-corner logic
and wire, roughly eight full-adder delays of 1.2 ns. The macro read is
registered at once and has half a period less the macro's access time. The
rotations are pipelined with their angle path one stage ahead of the x and y
adders, the squarers are split over two stages, and the support accumulator is
one stage by design. No multicycle path is used.

Transitions are held to 0.75 ns on data nets and 0.4 ns on clock nets at every
corner, and register clock pins to 150 ps at the typical corner, which sets
the leaf budget given under Floorplan. Insertion delay is at most
3.5 ns on either clock at the slow corner.

Port budgets
------------

Every input is registered at once and every output comes straight from a flop
near its pin. Delays outside the block count from the mean clock arrival at the
registers, with a ``sky130_fd_sc_hd__buf_2`` driving every input and 10 fF on
every output.

.. list-table:: Outside delays
   :header-rows: 1

   * - interface
     - clock
     - outside delay
   * - ``s_axis_*``
     - ``clk_core``
     - 4.5 ns in and out
   * - ``m_axis_*``
     - ``clk_core``
     - 6.4 ns in and out
   * - ``s_axil_*``
     - ``clk_cfg``
     - 11 ns in and out
   * - ``scan_*`` in ``func``
     - either clock
     - half the period
   * - every port in ``shift``
     - 20 MHz
     - 10 ns
   * - ``rst_core_n``, ``rst_cfg_n``
     - 
     - ``set_max_delay`` of one ``clk_core`` period to the synchroniser

Floorplan
---------

Utilization is the area of all instances, standard cells and macros, over the
core area. Each macro is 683.1 by 416.54 µm (0.2845 mm²), so the six take
1.707 mm². With about 0.37 mm² of cells, 46% gives a core of about 4.5 mm², or
2,516 by 1,797 µm at 1.4:1. The outline was fixed at RTL freeze from the
synthesized area: die 2,594.4 by 1,863.2 µm, core 2,564.04 by 1,825.12 µm.

The macros form two rows of three, flush with the north and south core edges.
Pair k is the k-th column from the west. Angle macros are in the north row in R0
and range macros in the south row in MX, so the bottom face of port 0, with its
data pins and address bits 0 and 1, looks into the corridor between the rows.
Port 0's clock, chip select, write enable and address bits 2 to 8 are on the west
face, 40 to 184 µm from the bottom, so every macro has a channel of at least
60 µm on its west side, pair 0 included. The channel between pairs 1 and 2 is
100 µm wide and carries the clock trunk. The macro rows then run from about
x = 60 to 2,270 µm, which leaves an east strip of about 246 µm, and the corridor
is 1,797 − 2 × 416.54 = 964 µm tall (992 µm in the frozen core).

The corridor holds the logic in data-flow order from west to east: the input
stage and column writer at the west end, the read data registers along the
macro faces and at the channel mouths, the loader and converter near the middle,
the register array east of the middle with the lanes around it, and the support
counter, output stage and counters at the east end. The register file sits in
the north-east corner below its pins. The channels get soft placement blockages
except where the address inverters and request registers sit at the pins.

Global placement aims at a local density of 0.35. The cells cover about a fifth
of the free core, and at 0.55 the register array's lane multiplexers packed into
one spot that global routing could not clear, so nets there took detours of up
to 0.27 pF. The gate that captures each SRAM read-data bit is placed at its pin
before global placement, because the pin may drive only 27.6 fF.

The input stream enters on the west edge and the output stream leaves on the
east edge. Both clock pins are on the north edge above the channel between
pairs 1 and 2. The AXI4-Lite, reset and scan pins are on the north edge in the
east strip.

Signals use met1 to met4. The grid uses met1 rails, met4 vertical straps and
met5 horizontal straps, with met5 crossing the macros to reach their met4 supply
rings. The supply enters at the met5 strap ends on the west and east edges,
where the SoC's grid abuts. Static drop is at most 3% per rail with 5 mW added
for each macro. Supplies are ``VPWR`` and ``VGND``.

Clock trunks run from the clock pins down the 100 µm channel on met4 and along
the corridor on met5 to the branch points (clock-gate inputs, macro clock pins in
their channels, and the roots of ungated leaf clusters), at double width and
double spacing. Below the branch points the leaf trees use normal rules. Every
trunk wire lies on met4 or met5, except the via stacks and short steps within
one routing tile (6.9 µm) of the trunk's own pins.

The flow builds each tree from the placed registers, level by level, and sizes
every driver to a load budget that includes its estimated wire: a leaf
``clkbuf_16`` drives at most 0.090 pF, a clock gate 0.065 pF and a trunk buffer
0.20 pF, which keeps clock transitions near 0.35 ns at the slow corner. A
trunk's length is taken as the longer of the Steiner estimate and the
rectilinear spanning tree of its pins, because the trunk router joins a few
far sinks almost pin to pin, and its wire is counted at 0.000274 pF/µm. That
is the capacitance of the fully routed and extracted trunks of the previous
release over this length, which 97% of its trunk nets stayed under. The root's
run down the column lies in the channel, where few signals pass, and is
counted at 0.000160 pF/µm against 0.000151 pF/µm measured. Leaf buffers drive clusters of
free registers. Each clock gate is copied once for each group of its leaf
buffers and placed at the group's centre, at the depth of the first trunk
level, so gated and free registers are the same number of stages from the pin.
Each SRAM clock pin has a ``clkbuf_8`` beside it in its channel.

Trunk levels follow until the sinks fit a column of drivers below the channel
mouth, each at its group's height and at least one met5 strap pitch from the
next, so the root runs down the column on met4 and every trunk leaves along the
corridor in met5 routing tiles of its own. A met5 tile holds one trunk at double
width and spacing, and trunks that all left from the mouth overflowed global
routing there. The root's budget covers the channel, the met4 run down the
column and the drivers' pins. Where one root cannot carry the column, a second
``clkbuf_16`` 10 µm below it at the pin drives the lowest drivers, so the
column keeps its length and the tree its depth, and a column too long for both
is shortened from below. Second-level buffers far from the mouth are moved towards it as far as
their own load allows, and a level between the column and those buffers stands
at points where the column driver and the buffer see about the same load. For
``clk_core`` this gives twelve column drivers over twenty third-level buffers,
nine on the first root and three on the second, six stages from the pin to a
register. A column driver that would feed a single buffer
drives that buffer's sinks itself where they fit. ``clk_cfg``, with 81
registers, has a short tree, and ``clkbuf_2`` delay cells ahead of its root, in
a column 10 µm apart, bring its mean arrival to that of ``clk_core``. The cells
on the trunks are locked before global routing, so repair around them moves
none of their pins.

The trunks are routed in a stage of their own between global and detailed
routing. Pin access is computed for every cell first and kept for the later
routes. The trunks are then routed alone, with met1 to met3 blocked over the die
except for a hole 2.5 µm around each trunk pin, which reaches past the nearer
edge of a met4 strap that covers the pin. Inside the holes, met1 is kept free
at the access points of other nets' pins, so that no trunk covers a pin that
its own net must still reach. A trunk that runs through another trunk's hole
loses its wires and is routed again in a later session, in a group whose nets
keep 30 µm from each other's holes, while the trunks routed before are held as
special wiring. A trunk sink whose antenna ratio exceeds 70% of the
rule gets a diode abutting it on the side of its pin, and its net is routed
again. The full route and the repair stage hold the trunks as special wiring,
with met4 and met5 kept clear to one spacing around them, so other nets keep
the trunk rule's double spacing. The tree is judged at the trunk stage, where
only the trunks are routed, so the clock checks run there on the trunks as
extracted and again with their capacitance raised by 1.53, which is what the
signals routed later added at the 90th percentile on the previous release. The
final stage bridges any gap narrower than the layer's spacing between two
in-line pieces of one trunk with a piece of the trunk's own wire, since the
router leaves such gaps within a net.
