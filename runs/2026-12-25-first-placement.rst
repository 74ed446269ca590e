First placement at four lanes
=============================

The first placement of the whole block used the flow at commit 8d2a754 in a
clean clone (``make ci``, then ``make place``, 8 threads). Global placement is
timing-driven with one repair pass, and detailed placement now repairs slew and
load ahead of legalisation.

Global placement missed three endpoints of the converter's gain stage::

   u_converter/elevation_y_q[4]/Q  (sdfxtp_1, fan-out 5)   slew 1.100  delay 1.458
   u_converter/_20186_/Y           (nor2_1, 0.040 pF)      slew 1.162  delay 1.020
   ...
   u_converter/z_low_q[29]/D                     slack -0.472 (VIOLATED)

The path is 36 cells deep and loses about 3 ns on a few weak cells driving long
nets, so it was unbuffered fan-out and not logic depth. ``repair_design`` in the
detailed placement stage found 960 slew and 84 capacitance violations, resized
858 cells and added 848 buffers (+0.6% area), after which the design met the
slow corner.

.. list-table::
   :header-rows: 1

   * - stage
     - utilization
     - WNS (ns)
     - TNS (ns)
     - run time
   * - global placement
     - 49.1%
     - -0.472
     - -1.138
     - 543 s
   * - detailed placement
     - 49.4%
     - +0.291
     - 0
     - 420 s

Worst slack by unit after detailed placement (slow corner, func, placement
parasitics, ideal clocks)::

   unit worst_slack_ns failing_endpoints worst_endpoint
   lanes[0].u_lane                 2.459      0  lanes[0].u_lane/cross_q[0][29]$_DFF_P_/D
   lanes[1].u_lane                 2.698      0  lanes[1].u_lane/low_square_q[0][30]$_DFF_P_/D
   lanes[2].u_lane                 2.347      0  lanes[2].u_lane/low_square_q[0][15]$_DFF_P_/D
   lanes[3].u_lane                 2.830      0  lanes[3].u_lane/low_square_q[0][31]$_DFF_P_/D
   top                             3.375      0  scan_out[0]
   u_axil_regs                     9.261      0  u_axil_regs/s_axil_rdata[5]$_SDFFCE_PN0P_/D
   u_axis_in                       2.411      0  u_axis_in/command_data[19]$_DFFE_PP_/D
   u_axis_out                      1.816      0  u_axis_out/queue_q[2][67]$_DFFE_PP_/D
   u_column_writer                 3.700      0  u_column_writer/slot_written[47]$_SDFFE_PN0P_/D
   u_converter                     0.722      0  u_converter/z_low_q[27]$_DFF_P_/D
   u_radius                        0.624      0  u_radius/out_radius_sq[30]$_DFF_P_/D
   u_sram_angle_0                  2.870      0  u_sram_angle_0/read_data[16]$_DFFE_PP_/D
   u_sram_angle_1                  3.965      0  u_sram_angle_1/select_q$_SDFF_PN0_/D
   u_sram_angle_2                  3.381      0  u_sram_angle_2/read_data[31]$_DFFE_PP_/D
   u_sram_range_0                  2.709      0  u_sram_range_0/read_data[11]$_DFFE_PP_/D
   u_sram_range_1                  3.148      0  u_sram_range_1/select_q$_SDFF_PN0_/D
   u_sram_range_2                  3.016      0  u_sram_range_2/select_q$_SDFF_PN0_/D
   u_support_counter               5.083      0  u_support_counter/out_support[3]$_SDFFE_PN0P_/D
   u_window_array                  0.443      0  u_window_array/rows[0].column_hot_q[0]$_SDFF_PN0_/D
   u_window_loader                 0.291      0  u_window_loader/load_slot_q[0]$_SDFFE_PN0P_/D

The SRAM address pins allow 40 ps of transition at the slow corner. The flow
reads a copy of the macro view without that limit, so that repair does not stop
on it, and sign-off reads the kit's view. After detailed placement the worst pin
reads 135 ps (``u_sram_range_1/macro/addr0[8]``). With no wire at all, a
``clkinv_16`` at the pin gives 132 ps from an ``sdfxtp_1``, 64 ps from an
``sdfxtp_4`` and 39 ps from an ``sdfxtp_4`` through a ``buf_12``, so the driver
structure of the SRAM wrapper has to change before sign-off's electrical check
can pass. This stays open with the routed run.

Not run here: clock trees, routing, and any hold analysis, which need the tree.
