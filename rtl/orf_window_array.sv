// The array is a ring of seven beam rows, each holding five columns by two returns of converted points (x, y, z and a
// present bit). Every point has its own clock gate and is written only when the converter delivers it. A lane reads
// in two steps. Each ring row first picks the column that the lanes want from it in this cycle, then each lane picks
// its row and return, with both selects registered here one-hot one cycle ahead.
module orf_window_array
  import orf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // converter results
  input  logic                        write_valid,
  input  logic [2:0]                  write_row,
  input  logic [3:0]                  write_position,
  input  logic                        write_present,
  input  logic [15:0]                 write_x,
  input  logic [15:0]                 write_y,
  input  logic [15:0]                 write_z,

  // selects for the next cycle
  input  logic [RING_ROWS-1:0][2:0]   column_select_next,
  input  logic [LANES-1:0][2:0]       lane_row_next,
  input  logic [LANES-1:0]            lane_return_next,
  input  logic [LANES-1:0]            lane_valid_next,
  input  logic [LANES-1:0]            lane_inside_next,

  // neighbours for the lanes
  output logic [LANES-1:0]            lane_valid,
  output logic [LANES-1:0]            lane_present,
  output logic [LANES-1:0][15:0]      lane_x,
  output logic [LANES-1:0][15:0]      lane_y,
  output logic [LANES-1:0][15:0]      lane_z,

  // the next centre's own point
  input  logic [2:0]                  centre_row,
  input  logic                        centre_return,
  output logic [15:0]                 centre_x,
  output logic [15:0]                 centre_y,
  output logic [15:0]                 centre_z
);

  localparam int COORDINATE_BITS = 48;
  localparam int ROW_SIDES = 2 * RING_ROWS;

  logic [COORDINATE_BITS-1:0]                 write_coordinate;
  logic [ROW_SIDES-1:0]                       column_present;
  logic [ROW_SIDES-1:0][COORDINATE_BITS-1:0]  column_coordinate;
  logic [RING_ROWS-1:0][COORDINATE_BITS-1:0]  centre_candidate;

  assign write_coordinate = {write_x, write_y, write_z};

  for (genvar row = 0; row < RING_ROWS; row++) begin : rows
    logic [ROW_POINTS-1:0]                      present_bits;
    logic [ROW_POINTS-1:0][COORDINATE_BITS-1:0] coordinates;
    logic [WINDOW_COLUMNS-1:0]                  column_hot_q;

    // points, each behind its own gate
    for (genvar position = 0; position < ROW_POINTS; position++) begin : points
      logic                       point_clock;
      logic                       point_write;
      logic                       point_present_q;
      logic [COORDINATE_BITS-1:0] point_coordinate_q;

      assign point_write = write_valid & (write_row == 3'(row)) & (write_position == 4'(position));

      orf_clock_gate u_point_gate (
        .clk       (clk),
        .enable    (point_write | !rst_n),
        .scan_en   (scan_en),
        .gated_clk (point_clock)
      );

      always_ff @(posedge point_clock) begin
        if (!rst_n) begin
          point_present_q <= 1'b0;
        end else begin
          point_present_q <= write_present;
        end
      end

      always_ff @(posedge point_clock) begin
        point_coordinate_q <= write_coordinate;
      end

      assign present_bits[position] = point_present_q;
      assign coordinates[position] = point_coordinate_q;
    end

    // column select, one-hot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_hot_q <= '0;
      end else begin
        for (int column = 0; column < WINDOW_COLUMNS; column++) begin
          column_hot_q[column] <= column_select_next[row] == 3'(column);
        end
      end
    end

    // the selected column, both returns
    for (genvar point_return = 0; point_return < 2; point_return++) begin : sides
      always_comb begin
        column_present[2 * row + point_return] = 1'b0;
        column_coordinate[2 * row + point_return] = '0;
        for (int column = 0; column < WINDOW_COLUMNS; column++) begin
          column_present[2 * row + point_return] |= column_hot_q[column] & present_bits[2 * column + point_return];
          column_coordinate[2 * row + point_return] |= {COORDINATE_BITS{column_hot_q[column]}}
                                                     & coordinates[2 * column + point_return];
        end
      end
    end

    assign centre_candidate[row] = centre_return ? coordinates[5] : coordinates[4];
  end

  // row and return of each lane, indexed {row, return}
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [ROW_SIDES-1:0]       side_hot_q;
    logic                       inside_q;
    logic                       present;
    logic [COORDINATE_BITS-1:0] coordinate;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        side_hot_q <= '0;
        inside_q <= 1'b0;
        lane_valid[lane] <= 1'b0;
      end else begin
        for (int side = 0; side < ROW_SIDES; side++) begin
          side_hot_q[side] <= {lane_row_next[lane], lane_return_next[lane]} == 4'(side);
        end
        inside_q <= lane_inside_next[lane];
        lane_valid[lane] <= lane_valid_next[lane];
      end
    end

    always_comb begin
      present = 1'b0;
      coordinate = '0;
      for (int side = 0; side < ROW_SIDES; side++) begin
        present |= side_hot_q[side] & column_present[side];
        coordinate |= {COORDINATE_BITS{side_hot_q[side]}} & column_coordinate[side];
      end
    end

    assign lane_present[lane] = present & inside_q;
    assign lane_x[lane] = coordinate[47:32];
    assign lane_y[lane] = coordinate[31:16];
    assign lane_z[lane] = coordinate[15:0];
  end

  // centre point, middle column of its row
  logic [COORDINATE_BITS-1:0] centre_coordinate;

  always_comb begin
    centre_coordinate = '0;
    for (int row = 0; row < RING_ROWS; row++) begin
      if (centre_row == 3'(row)) begin
        centre_coordinate = centre_candidate[row];
      end
    end
  end

  assign centre_x = centre_coordinate[47:32];
  assign centre_y = centre_coordinate[31:16];
  assign centre_z = centre_coordinate[15:0];

endmodule
