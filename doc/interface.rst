Range-image outlier filter: interface
=====================================

This is what an integrator and a testbench see of ``orf``: its ports, its
streams, its registers, its resets, and the outcome wherever two requests can
meet. How the block works inside is in the specification
(``doc/specification.rst``), which also fixes the arithmetic that decides the
keep flag and the support count.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - stream clock, 78.6432 MHz
   * - ``clk_cfg``
     - in
     - 1
     -
     - register clock, exactly half of ``clk_core``, rising edges aligned
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - stream reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - ``clk_cfg``
     - register reset, active low
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - ``clk_core``
     - input stream handshake
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk_core``
     - input point
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk_core``
     - last point of a column
   * - ``s_axis_tuser``
     - in
     - 2
     - ``clk_core``
     - bit 0 start of frame, bit 1 end of frame
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - ``clk_core``
     - output stream handshake
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk_core``
     - the input point unchanged, 0 for a padded point
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk_core``
     - point 255 of every column
   * - ``m_axis_tuser``
     - out
     - 9
     - ``clk_core``
     - bit 0 start of frame, bit 1 end of frame, bit 2 keep, bits 8:3 support
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr``
     - in, out, in
     - 1, 1, 8
     - ``clk_cfg``
     - write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata``, ``s_axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``clk_cfg``
     - write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp``
     - out, in, out
     - 1, 1, 2
     - ``clk_cfg``
     - write response, always OKAY
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr``
     - in, out, in
     - 1, 1, 8
     - ``clk_cfg``
     - read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata``, ``s_axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``clk_cfg``
     - read data, always OKAY
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - ``scan_mode``
     - in
     - 1
     -
     - scan test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - scan chain ends; ``scan_out`` is 0 in the RTL

Input stream
------------

A beat is taken at a rising ``clk_core`` edge with ``s_axis_tvalid`` and
``s_axis_tready`` both high. The fields of ``s_axis_tdata`` are range (15:0),
intensity (23:16), flags (31:24), elevation (47:32, signed) and azimuth (63:48).
A column is 256 beats in the order beam 0 return 0, beam 0 return 1, beam 1
return 0 and so on. ``tlast`` marks the last beat of a column, ``tuser[0]`` the
first beat of a frame and ``tuser[1]`` the last beat of a frame, which also
carries ``tlast``.

``s_axis_tready`` is low during a core reset and for three edges after it. It
also falls when a beat that opens a column waits for the next column slot,
which is still in use, and the input buffer fills behind it. It falls too when
writes have waited for reads on their SRAM pairs long enough to fill the input
buffer. It never waits for the output stream directly, only through the slots. Malformed input never stops the stream. The
rules, in priority order, and the status bit that each sets:

.. list-table::
   :header-rows: 1

   * - case
     - action
     - status bit
   * - ``tuser[0]`` while a frame is open
     - the open column is padded and closed, the frame is closed, and the beat
       starts column 0 of a new frame
     - ``EARLY_START``, and ``SHORT_COLUMN`` if the open column had 1 to 255 points
   * - beat outside a frame without ``tuser[0]``
     - dropped, with its ``tlast`` and ``tuser[1]``
     - ``NO_START``
   * - beat 256 or later of a column
     - dropped, but its ``tlast`` closes the column and its ``tuser[1]`` the frame
     - ``LONG_COLUMN``
   * - ``tlast`` or ``tuser[1]`` before beat 255
     - the column is padded with empty points to 256
     - ``SHORT_COLUMN``
   * - ``tuser[1]`` without ``tlast``
     - taken as both
     - ``END_WITHOUT_LAST``

A padded point is a point whose every field is 0, so it is empty. After a core
reset no frame is open, so beats are dropped until the next start of frame.

Output stream
-------------

Every column leaves as exactly 256 beats in input order, whatever was received.
``m_axis_tdata`` is the input point unchanged, or 0 for a padded point.

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``tlast``
     - 1 on point 255 of every column
   * - ``tuser[0]``
     - 1 on point 0 of the first column of a frame
   * - ``tuser[1]``
     - 1 on point 255 of the last column of a frame
   * - ``tuser[2]``
     - keep: 1 when the point has range above 0 and its support is at least
       the frame's minimum support
   * - ``tuser[8:3]``
     - support: the number of the point's 49 neighbours within its radius,
       0 for an empty point

The output follows AXI4-Stream: once ``m_axis_tvalid`` is high, the beat is held
until ``m_axis_tready`` takes it. Back-pressure on the output stops the filter
within a few points, and then the input through the slots. ``m_axis_tvalid`` is
low during a core reset. ``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tuser``
come from the head register, which is on the free clock, so they change only at
an edge where a new beat enters the head, as in earlier releases. The three
queue entries behind the head are clock-gated and clocked only on a push.

A frame's last column can leave only when the frame's end is known, that is
after its ``tuser[1]`` beat or the next start of frame. A frame's first outputs
wait until the rows they need from its second and third columns have arrived.

Registers
---------

The register file is an AXI4-Lite slave on ``clk_cfg`` with 8-bit byte
addresses. Address bits 1:0 are ignored. Writes honour ``wstrb`` byte by byte.
Unused bits read 0, writes to read-only registers and to unused addresses are
ignored, and unused addresses read 0. Every response is OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``IDENT``
     - RO
     - 0x4F52_01nn
     - 31:16 0x4F52, 15:8 version 0x01, 7:0 the number of lanes (nn, 4)
   * - 0x04
     - ``K``
     - RW
     - 0x0000_0100
     - 15:0 k, unsigned, value/65536
   * - 0x08
     - ``MIN_RADIUS``
     - RW
     - 0x0000_0064
     - 15:0 minimum radius in range units (100)
   * - 0x0C
     - ``MIN_SUPPORT``
     - RW
     - 0x0000_0003
     - 5:0 minimum support
   * - 0x10
     - ``STATUS``
     - W1C
     - 0
     - sticky input errors, below
   * - 0x14
     - ``FRAME_COUNT``
     - RO
     - 0
     - 31:0 frames completed on the output, wrapping
   * - 0x18
     - ``DROPPED``
     - RO
     - 0
     - 31:0 points of the last completed frame with range above 0 and keep 0
   * - 0x1C
     - ``EMPTY``
     - RO
     - 0
     - 31:0 points of the last completed frame with range 0, padded points included

.. list-table:: ``STATUS`` bits
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - ``SHORT_COLUMN``
     - a column was closed before its 256th point
   * - 1
     - ``LONG_COLUMN``
     - a beat past the 256th of a column was dropped
   * - 2
     - ``EARLY_START``
     - a start of frame arrived while a frame was open
   * - 3
     - ``NO_START``
     - a beat arrived outside a frame without a start of frame and was dropped
   * - 4
     - ``END_WITHOUT_LAST``
     - an end-of-frame beat had no ``tlast``

``K``, ``MIN_RADIUS`` and ``MIN_SUPPORT`` are sampled at the ``clk_core`` edge
that accepts a start-of-frame beat, and that frame is filtered with the sampled
values from its first point to its last. ``FRAME_COUNT``, ``DROPPED`` and
``EMPTY`` change together at the ``clk_core`` edge that transfers an output beat
with ``tuser[1]``. ``STATUS``, ``FRAME_COUNT``, ``DROPPED`` and ``EMPTY`` live in
the ``clk_core`` domain and are cleared by a core reset.

Handshakes
^^^^^^^^^^

The slave raises ``awready`` and ``wready`` together for one cycle once both
``awvalid`` and ``wvalid`` are high and no write response is waiting, and the
register takes the new value at that edge (the write edge). ``bvalid`` rises at
the same edge and stays high until ``bready``. It raises ``arready`` for one
cycle once ``arvalid`` is high and no read data is waiting. The read data is the
register's value just before that edge (the read edge), and ``rvalid`` rises at
the same edge and stays high until ``rready``. The ready outputs come from flops,
so each handshake takes at least one cycle after its valid rises. A response
taken at an edge still counts as waiting at that edge, so operations of one kind
take at least three ``clk_cfg`` cycles each.

Collisions
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a write and a read of one register at the same edge
     - the read returns the value from before the write
   * - a write of ``K``, ``MIN_RADIUS`` or ``MIN_SUPPORT`` at the edge that accepts a start-of-frame beat
     - that frame takes the old value, and the next frame the new one
   * - a read of ``FRAME_COUNT``, ``DROPPED`` or ``EMPTY`` at the edge where a frame closes
     - the read returns the values from before that frame closed. The three
       registers are read separately, so software that needs a consistent set
       reads ``FRAME_COUNT`` before and after and repeats if it moved
   * - a ``STATUS`` write of 1 to a bit, and an event that sets it
     - the bit is cleared at the first ``clk_core`` edge after the write edge. An
       event at that edge or the next leaves it set, so no event is lost. An
       error in a beat accepted at the write edge or later always leaves its bit
       set, and one in an earlier beat may be cleared
   * - a write and a read on one SRAM pair
     - invisible at the ports: the read goes first and the write waits a cycle.
       A read never meets a write of the same word

Resets
------

Each reset pin is synchronised in its own domain, and both its assertion and its
release take effect at that domain's clock edges. The clocks must run during
reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles (50.9 ns)
     - the stream path, frames in progress, slots, counts and status
     - the configuration registers
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles (101.7 ns)
     - the configuration registers (to their defaults) and the AXI4-Lite slave
     - frames in progress, which keep the configuration they sampled; counts and status

Counting the first rising edge of a domain's clock at which its reset pin is
seen high as edge 1, the domain leaves reset at edge 3. So ``s_axis_tready``
rises at ``clk_core`` edge 3 and the earliest input transfer completes at
edge 4. The AXI4-Lite slave can first raise a ready at ``clk_cfg`` edge 3, so its
earliest handshake completes at edge 4. Likewise, counting the first rising
edge at which the pin is seen low as edge 1, the domain enters reset at edge 3.
Up to that edge it works as before, and the reset clears what it has taken in
by then. While the core domain alone is in reset, the slave keeps working and
reads of ``STATUS``, ``FRAME_COUNT``, ``DROPPED`` and ``EMPTY`` return 0. While
the configuration domain alone is in reset, the stream keeps working with the
configuration that each frame sampled, and a start of frame in that time samples
the default values.

Scan
----

In functional use ``scan_en`` and ``scan_mode`` are 0. With ``scan_mode`` at 1
each reset pin reaches its registers without the synchroniser, so the two
synchroniser edges drop out of the count above. A domain then leaves reset at
edge 1, and the earliest input transfer and the earliest AXI4-Lite handshake
complete at edge 2 of their clocks. With ``scan_en``
at 1 every register shifts from ``scan_in[i]`` to ``scan_out[i]`` along chain
``i``, all clock gates are open (those of the converter banks, stream queue
entries and SRAM request registers included), and the SRAMs are deselected. Chains 0 to 6
are clocked by ``clk_core`` and chain 7 by ``clk_cfg``. Shift runs at 20 MHz on
both clock pins.
