// One neighbour against its centre: 4*d2 <= R2
//
// The lane registers the neighbour together with its own copy of the centre and the squared radius, takes the
// magnitudes of the three differences, squares them in two stages and compares the sum with R2/4. A magnitude
// of 32768 or more gives 4*d2 above any R2, so it only marks the pair as too far and the squares work on
// 15 bits.
module orf_distance_lane
  import orf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_present,
  input  logic signed [15:0] in_x,
  input  logic signed [15:0] in_y,
  input  logic signed [15:0] in_z,
  input  logic signed [15:0] in_centre_x,
  input  logic signed [15:0] in_centre_y,
  input  logic signed [15:0] in_centre_z,
  input  logic [31:0]        in_radius_sq,
  output logic               out_valid,
  output logic               out_hit
);

  // valid
  logic valid_q [1:LANE_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 1; bank <= LANE_LATENCY; bank++) begin
        valid_q[bank] <= 1'b0;
      end
    end else begin
      valid_q[1] <= in_valid;
      for (int bank = 2; bank <= LANE_LATENCY; bank++) begin
        valid_q[bank] <= valid_q[bank-1];
      end
    end
  end

  // Inputs and the lane's own centre copy. As d2 is whole, 4*d2 <= R2 is d2 <= floor(R2/4), so only
  // R2/4 is kept.
  logic               present_q;
  logic signed [15:0] point_q [3];
  logic signed [15:0] centre_q [3];
  logic [29:0]        limit_q [1:4];

  always_ff @(posedge clk) begin
    present_q <= in_present;
    point_q[0] <= in_x;
    point_q[1] <= in_y;
    point_q[2] <= in_z;
    centre_q[0] <= in_centre_x;
    centre_q[1] <= in_centre_y;
    centre_q[2] <= in_centre_z;
    limit_q[1] <= in_radius_sq[31:2];
  end

  // differences as magnitudes
  logic [14:0] magnitude_q [3];
  logic        candidate_q;
  logic [2:0]  beyond;

  for (genvar axis = 0; axis < 3; axis++) begin : axes
    logic [16:0] forward;
    logic [16:0] backward;
    logic [15:0] magnitude;

    assign forward = 17'(point_q[axis]) - 17'(centre_q[axis]);
    assign backward = 17'(centre_q[axis]) - 17'(point_q[axis]);
    assign magnitude = forward[16] ? backward[15:0] : forward[15:0];
    assign beyond[axis] = magnitude[15];

    always_ff @(posedge clk) begin
      magnitude_q[axis] <= magnitude[14:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_q <= 1'b0;
    end else begin
      candidate_q <= valid_q[1] && present_q && (beyond == 3'b000);
    end
  end

  always_ff @(posedge clk) begin
    limit_q[2] <= limit_q[1];
  end

  // Squares, first stage. A magnitude is split into a high and a low byte, and the byte squares are summed
  // over each pair of bits once, doubled, which needs half the partial products of a multiplier.
  function automatic logic [15:0] byte_square(input logic [7:0] value);
    logic [15:0] sum;
    sum = '0;
    for (int i = 0; i < 8; i++) begin
      sum = sum + (16'(value[i]) << (2 * i));
      for (int j = i + 1; j < 8; j++) begin
        sum = sum + (16'(value[i] & value[j]) << (i + j + 1));
      end
    end
    return sum;
  endfunction

  logic [13:0] high_square_q [3];
  logic [14:0] cross_q [3];
  logic [15:0] low_square_q [3];
  logic        candidate_squares_q;

  for (genvar axis = 0; axis < 3; axis++) begin : bytes
    logic [6:0] high_byte;
    logic [7:0] low_byte;

    assign high_byte = magnitude_q[axis][14:8];
    assign low_byte = magnitude_q[axis][7:0];

    always_ff @(posedge clk) begin
      high_square_q[axis] <= 14'(byte_square({1'b0, high_byte}));
      cross_q[axis] <= high_byte * low_byte;
      low_square_q[axis] <= byte_square(low_byte);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_squares_q <= 1'b0;
    end else begin
      candidate_squares_q <= candidate_q;
    end
  end

  always_ff @(posedge clk) begin
    limit_q[3] <= limit_q[2];
  end

  // squares, second stage, summed over the axes
  logic [31:0] distance_sq;
  logic [31:0] distance_sq_q;
  logic        candidate_sum_q;

  always_comb begin
    distance_sq = '0;
    for (int axis = 0; axis < 3; axis++) begin
      distance_sq = distance_sq + (32'(high_square_q[axis]) << 16) + (32'(cross_q[axis]) << 9) + 32'(low_square_q[axis]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_sum_q <= 1'b0;
    end else begin
      candidate_sum_q <= candidate_squares_q;
    end
  end

  always_ff @(posedge clk) begin
    distance_sq_q <= distance_sq;
    limit_q[4] <= limit_q[3];
  end

  // compare
  logic hit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= 1'b0;
    end else begin
      hit_q <= candidate_sum_q && (distance_sq_q <= 32'(limit_q[4]));
    end
  end

  assign out_valid = valid_q[LANE_LATENCY];
  assign out_hit = hit_q;

endmodule
