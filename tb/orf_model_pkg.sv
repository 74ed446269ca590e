// Bit-exact reference model of the outlier filter's stream
package orf_model_pkg;

  // point stream
  localparam int POINTS = 256;
  localparam int BEAMS = 128;
  localparam int NEIGHBOURS = 49;

  // register map
  localparam logic [7:0] ADDRESS_IDENT = 8'h00;
  localparam logic [7:0] ADDRESS_K = 8'h04;
  localparam logic [7:0] ADDRESS_MIN_RADIUS = 8'h08;
  localparam logic [7:0] ADDRESS_MIN_SUPPORT = 8'h0C;
  localparam logic [7:0] ADDRESS_STATUS = 8'h10;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h14;
  localparam logic [7:0] ADDRESS_DROPPED = 8'h18;
  localparam logic [7:0] ADDRESS_EMPTY = 8'h1C;

  // register reset values
  localparam logic [15:0] IDENT_CODE = 16'h4F52;
  localparam logic [7:0] IDENT_VERSION = 8'h01;
  localparam logic [15:0] DEFAULT_K = 16'h0100;
  localparam logic [15:0] DEFAULT_MIN_RADIUS = 16'd100;
  localparam logic [5:0] DEFAULT_MIN_SUPPORT = 6'd3;

  // sticky status bits
  localparam int STATUS_BITS = 5;
  localparam int SHORT_COLUMN = 0;
  localparam int LONG_COLUMN = 1;
  localparam int EARLY_START = 2;
  localparam int NO_START = 3;
  localparam int END_WITHOUT_LAST = 4;

  // conversion constants
  localparam longint GAIN_XY = 193334;
  localparam longint GAIN_Z = 318375;
  localparam longint COORDINATE_MAX = 32767;
  localparam longint ROUNDING = 64'sd1 <<< 23;
  localparam longint HALF_TURN = 64'sd1 <<< 19;

  // atan(2^-i) in units of 2*pi/2^20
  localparam longint ATAN_TABLE [16] = '{
    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
    652, 326, 163, 81, 41, 20, 10, 5
  };

  function automatic longint saturate(input longint value);
    if (value > COORDINATE_MAX)
      return COORDINATE_MAX;
    if (value < -COORDINATE_MAX)
      return -COORDINATE_MAX;
    return value;
  endfunction

  function automatic void rotate(input longint x_in, input longint y_in, input logic [15:0] angle,
                                 output longint x_out, output longint y_out);
    longint x;
    longint y;
    longint x_next;
    longint turn;
    longint signed_angle;
    signed_angle = longint'($signed(angle));
    x = x_in;
    y = y_in;
    turn = 16 * signed_angle;

    // fold the outer half turn into the CORDIC range
    if (signed_angle >= 16384 || signed_angle < -16384) begin
      x = -x;
      y = -y;
      if (signed_angle > 0)
        turn = turn - HALF_TURN;
      else
        turn = turn + HALF_TURN;
    end

    for (int i = 0; i < 16; i++) begin
      if (turn >= 0) begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        turn = turn - ATAN_TABLE[i];
      end else begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        turn = turn + ATAN_TABLE[i];
      end
      x = x_next;
    end
    x_out = x;
    y_out = y;
  endfunction

  // range, elevation and azimuth to coordinates of two range units
  function automatic void convert(input logic [63:0] point, output int x, output int y, output int z);
    longint range_value;
    longint x_elevation;
    longint y_elevation;
    longint x_azimuth;
    longint y_azimuth;
    range_value = longint'(point[15:0]);
    rotate(16 * range_value, 0, point[47:32], x_elevation, y_elevation);
    rotate(x_elevation, 0, point[63:48], x_azimuth, y_azimuth);
    x = int'(saturate((x_azimuth * GAIN_XY + ROUNDING) >>> 24));
    y = int'(saturate((y_azimuth * GAIN_XY + ROUNDING) >>> 24));
    z = int'(saturate((y_elevation * GAIN_Z + ROUNDING) >>> 24));
  endfunction

  function automatic longint radius_squared(input logic [15:0] k, input logic [15:0] min_radius,
                                            input logic [15:0] range_value);
    longint scaled;
    longint radius;
    scaled = (longint'(k) * longint'(range_value)) >> 16;
    radius = longint'(min_radius);
    if (scaled > radius)
      radius = scaled;
    return radius * radius;
  endfunction

  // four times the squared distance, since coordinates count two range units
  function automatic bit is_hit(input int dx, input int dy, input int dz, input longint limit);
    longint sum;
    sum = longint'(dx) * dx + longint'(dy) * dy + longint'(dz) * dz;
    return 4 * sum <= limit;
  endfunction

  class orf_frame;
    int number;
    logic [15:0] k;
    logic [15:0] min_radius;
    logic [5:0] min_support;
    int first;
    int columns;
    bit closed;
    int dropped_points;
    int empty_points;
  endclass

  class orf_column;
    orf_frame frame;
    int index;
    int written;
    bit closed;
    logic [63:0] word [POINTS];
    int x [POINTS];
    int y [POINTS];
    int z [POINTS];
  endclass

  class orf_model;
    orf_frame frames [$];
    orf_column columns [$];
    orf_frame open_frame;
    orf_column open_column;
    bit frame_is_open;
    bit column_is_open;

    // next output beat
    int output_column;
    int output_point;

    // columns before this one were lost to a core reset
    int flushed_before;

    // the frame that the last advance() completed
    int completed_dropped;
    int completed_empty;

    function new();
      frame_is_open = 0;
      column_is_open = 0;
      output_column = 0;
      output_point = 0;
      flushed_before = 0;
      completed_dropped = 0;
      completed_empty = 0;
    endfunction

    // input side

    function void start_column();
      orf_column column;
      column = new();
      column.frame = open_frame;
      column.index = open_frame.columns;
      column.written = 0;
      column.closed = 0;
      open_frame.columns++;
      columns.push_back(column);
      open_column = column;
      column_is_open = 1;
    endfunction

    function void write_point(input logic [63:0] data);
      int p;
      p = open_column.written;
      open_column.word[p] = data;
      convert(data, open_column.x[p], open_column.y[p], open_column.z[p]);
      open_column.written++;
    endfunction

    // close the open column, returning the status bits that it sets
    function logic [STATUS_BITS-1:0] end_column();
      logic [STATUS_BITS-1:0] events;
      events = '0;
      if (column_is_open) begin
        if (open_column.written < POINTS)
          events[SHORT_COLUMN] = 1'b1;
        open_column.closed = 1;
        column_is_open = 0;
      end
      return events;
    endfunction

    // one beat taken at the input, with the configuration that stood before its edge
    function logic [STATUS_BITS-1:0] accept(input logic [63:0] data, input bit last, input logic [1:0] user,
                                            input logic [15:0] k, input logic [15:0] min_radius,
                                            input logic [5:0] min_support);
      logic [STATUS_BITS-1:0] events;
      events = '0;

      // start of frame
      if (user[0]) begin
        if (frame_is_open) begin
          events[EARLY_START] = 1'b1;
          events |= end_column();
          open_frame.closed = 1;
        end
        open_frame = new();
        open_frame.number = frames.size();
        open_frame.k = k;
        open_frame.min_radius = min_radius;
        open_frame.min_support = min_support;
        open_frame.first = columns.size();
        open_frame.columns = 0;
        open_frame.closed = 0;
        open_frame.dropped_points = 0;
        open_frame.empty_points = 0;
        frames.push_back(open_frame);
        frame_is_open = 1;
        start_column();
        write_point(data);
      end else if (!frame_is_open) begin
        events[NO_START] = 1'b1;
        return events;
      end else if (column_is_open && open_column.written >= POINTS) begin
        events[LONG_COLUMN] = 1'b1;
      end else begin
        if (!column_is_open)
          start_column();
        write_point(data);
      end

      // column and frame ends, also on a dropped long-column beat
      if (last || user[1]) begin
        if (user[1] && !last)
          events[END_WITHOUT_LAST] = 1'b1;
        events |= end_column();
        if (user[1]) begin
          open_frame.closed = 1;
          frame_is_open = 0;
        end
      end
      return events;
    endfunction

    // core reset: every frame in flight is lost
    function void flush();
      if (frame_is_open)
        open_frame.closed = 1;
      frame_is_open = 0;
      column_is_open = 0;
      output_column = columns.size();
      output_point = 0;
      flushed_before = columns.size();
    endfunction

    // A column's slot is surely free once every centre that reads it has left,
    // or a core reset has cleared the slots.
    function bit slot_released(input int index);
      orf_column column;
      int last_reader;
      if (index < flushed_before)
        return 1;
      column = columns[index];
      last_reader = column.index + 2;
      if (last_reader >= column.frame.columns) begin
        if (!column.frame.closed)
          return 0;
        last_reader = column.frame.columns - 1;
      end
      return output_column > column.frame.first + last_reader;
    endfunction

    // output side

    function bit pending();
      return output_column < columns.size();
    endfunction

    function bit idle();
      return !frame_is_open && !pending();
    endfunction

    function int remaining();
      return (columns.size() - output_column) * POINTS - output_point;
    endfunction

    // 0: some point needed is not known yet, 1: present, 2: absent
    function int neighbour(input orf_frame frame, input int column_index, input int point,
                           output orf_column column);
      column = null;
      if (column_index < 0)
        return 2;
      if (column_index >= frame.columns)
        return frame.closed ? 2 : 0;
      column = columns[frame.first + column_index];
      if (point < column.written)
        return column.word[point][15:0] == 16'd0 ? 2 : 1;
      return column.closed ? 2 : 0;
    endfunction

    // beat of any centre, 0 when the input seen so far does not decide it
    function bit centre(input orf_column column, input int point, output logic [63:0] data,
                        output bit last, output logic [8:0] user);
      orf_frame frame;
      orf_column other;
      bit last_column;
      int beam;
      int support;
      int state;
      int neighbour_beam;
      int neighbour_point;
      longint limit;
      frame = column.frame;
      data = '0;
      last = point == POINTS - 1;
      user = '0;

      if (point < column.written)
        data = column.word[point];
      else if (!column.closed)
        return 0;

      // end of frame
      last_column = 0;
      if (last) begin
        if (frame.closed)
          last_column = column.index == frame.columns - 1;
        else if (column.index == frame.columns - 1)
          return 0;
      end
      user[0] = point == 0 && column.index == 0;
      user[1] = last && last_column;

      // an empty centre needs no neighbours
      if (data[15:0] == 16'd0)
        return 1;

      limit = radius_squared(frame.k, frame.min_radius, data[15:0]);
      beam = point >> 1;
      support = 0;
      for (int dc = -2; dc <= 2; dc++) begin
        for (int db = -2; db <= 2; db++) begin
          for (int ret = 0; ret < 2; ret++) begin
            if (dc == 0 && db == 0 && ret == (point & 1))
              continue;
            neighbour_beam = beam + db;
            if (neighbour_beam < 0 || neighbour_beam >= BEAMS)
              continue;
            neighbour_point = 2 * neighbour_beam + ret;
            state = neighbour(frame, column.index + dc, neighbour_point, other);
            if (state == 0)
              return 0;
            if (state == 2)
              continue;
            if (is_hit(other.x[neighbour_point] - column.x[point],
                       other.y[neighbour_point] - column.y[point],
                       other.z[neighbour_point] - column.z[point], limit))
              support++;
          end
        end
      end
      user[8:3] = support[5:0];
      user[2] = support >= int'(frame.min_support);
      return 1;
    endfunction

    function bit expected(output logic [63:0] data, output bit last, output logic [8:0] user);
      data = '0;
      last = 0;
      user = '0;
      if (!pending())
        return 0;
      return centre(columns[output_column], output_point, data, last, user);
    endfunction

    // move past the beat that expected() gave, returning 1 at the end of a frame
    function bit advance(input logic [63:0] data, input logic [8:0] user);
      orf_frame frame;
      bit frame_end;
      frame = columns[output_column].frame;
      if (data[15:0] == 16'd0)
        frame.empty_points++;
      else if (!user[2])
        frame.dropped_points++;
      frame_end = user[1];
      if (frame_end) begin
        completed_dropped = frame.dropped_points;
        completed_empty = frame.empty_points;
      end
      output_point++;
      if (output_point == POINTS) begin
        output_point = 0;
        output_column++;
      end
      return frame_end;
    endfunction

    function int frames_seen();
      return frames.size();
    endfunction

  endclass

endpackage
