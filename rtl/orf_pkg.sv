// Shared sizes, formats and constants of the range-image outlier filter
package orf_pkg;

  // sizing
`ifdef ORF_LANES
  localparam int LANES = `ORF_LANES;
`else
  localparam int LANES = 4;
`endif
  localparam int CYCLES_PER_CENTRE = (49 + LANES - 1) / LANES;
  localparam int NEIGHBOURS = 49;

  // range image
  localparam int BEAMS = 128;
  localparam int POINTS = 256;
  localparam int SLOTS = 6;
  localparam int PAIRS = 3;
  localparam int WINDOW_COLUMNS = 5;
  localparam int WINDOW_BEAMS = 5;
  localparam int RING_ROWS = 7;
  localparam int ROW_POINTS = 10;

  // point word fields
  localparam int RANGE_LSB = 0;
  localparam int INTENSITY_LSB = 16;
  localparam int FLAGS_LSB = 24;
  localparam int ELEVATION_LSB = 32;
  localparam int AZIMUTH_LSB = 48;

  // output user field
  localparam int USER_WIDTH = 9;
  localparam int SUPPORT_WIDTH = 6;

  // converter arithmetic
  localparam int CORDIC_ITERATIONS = 16;
  localparam int CORDIC_WIDTH = 24;
  localparam int ANGLE_WIDTH = 21;
  localparam int GAIN_SHIFT = 24;
  localparam int unsigned GAIN_Z = 318375;
  localparam int unsigned GAIN_XY = 193334;
  localparam int COORDINATE_MAX = 32767;

  // atan(2^-i) in units of 2*pi/2^20, rounded to nearest
  function automatic logic [17:0] atan_value(input int index);
    case (index)
      0: atan_value = 18'd131072;
      1: atan_value = 18'd77376;
      2: atan_value = 18'd40884;
      3: atan_value = 18'd20753;
      4: atan_value = 18'd10417;
      5: atan_value = 18'd5213;
      6: atan_value = 18'd2607;
      7: atan_value = 18'd1304;
      8: atan_value = 18'd652;
      9: atan_value = 18'd326;
      10: atan_value = 18'd163;
      11: atan_value = 18'd81;
      12: atan_value = 18'd41;
      13: atan_value = 18'd20;
      14: atan_value = 18'd10;
      15: atan_value = 18'd5;
      default: atan_value = 18'd0;
    endcase
  endfunction

  // Converter form. The half-rate converter takes a point every second cycle and needs 2*ROW_POINTS issue
  // cycles and its load latency to fill a ring row. It is built where that fits in the five centres between a
  // row's hand-over and the issue that needs it, with FILL_MARGIN cycles to spare.
  localparam int FULL_RATE_LATENCY = 20;
  localparam int HALF_RATE_LATENCY = 21;
  localparam int FILL_BUDGET = 5 * CYCLES_PER_CENTRE;
  localparam int FILL_MARGIN = 4;
  localparam int HALF_RATE_FILL = 2 * ROW_POINTS + HALF_RATE_LATENCY + 4;
  localparam int CONVERTER_INTERVAL = (HALF_RATE_FILL + FILL_MARGIN <= FILL_BUDGET) ? 2 : 1;

  // unit latencies in clk_core cycles, input register to output register
  localparam int CONVERTER_LATENCY = (CONVERTER_INTERVAL == 2) ? HALF_RATE_LATENCY : FULL_RATE_LATENCY;
  localparam int RADIUS_LATENCY = 3;
  localparam int LANE_LATENCY = 5;

  // register map, byte addresses
  localparam logic [7:0] ADDR_IDENT = 8'h00;
  localparam logic [7:0] ADDR_K = 8'h04;
  localparam logic [7:0] ADDR_MIN_RADIUS = 8'h08;
  localparam logic [7:0] ADDR_MIN_SUPPORT = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h14;
  localparam logic [7:0] ADDR_DROPPED = 8'h18;
  localparam logic [7:0] ADDR_EMPTY = 8'h1C;

  // register reset values
  localparam logic [15:0] K_DEFAULT = 16'h0100;
  localparam logic [15:0] MIN_RADIUS_DEFAULT = 16'd100;
  localparam logic [5:0] MIN_SUPPORT_DEFAULT = 6'd3;
  localparam logic [15:0] IDENT_CODE = 16'h4F52;
  localparam logic [7:0] IDENT_VERSION = 8'h01;

  // sticky status bits
  localparam int STATUS_BITS = 5;
  localparam int STATUS_SHORT_COLUMN = 0;
  localparam int STATUS_LONG_COLUMN = 1;
  localparam int STATUS_EARLY_START = 2;
  localparam int STATUS_NO_START = 3;
  localparam int STATUS_END_WITHOUT_LAST = 4;

endpackage
