// Squared search radius of a centre
module orf_radius
  import orf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_range,
  input  logic [15:0] in_k,
  input  logic [15:0] in_min_radius,
  output logic        out_valid,
  output logic [31:0] out_radius_sq
);

  // valid
  logic valid_q [1:RADIUS_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 1; bank <= RADIUS_LATENCY; bank++) begin
        valid_q[bank] <= 1'b0;
      end
    end else begin
      valid_q[1] <= in_valid;
      for (int bank = 2; bank <= RADIUS_LATENCY; bank++) begin
        valid_q[bank] <= valid_q[bank-1];
      end
    end
  end

  // inputs
  logic [15:0] range_q;
  logic [15:0] k_q;
  logic [15:0] min_radius_q;

  always_ff @(posedge clk) begin
    range_q <= in_range;
    k_q <= in_k;
    min_radius_q <= in_min_radius;
  end

  // k*range, k being 0.16 fixed point
  logic [31:0] scaled_range;
  logic [15:0] scaled_range_q;
  logic [15:0] min_radius_late_q;

  assign scaled_range = k_q * range_q;

  always_ff @(posedge clk) begin
    scaled_range_q <= scaled_range[31:16];
    min_radius_late_q <= min_radius_q;
  end

  // Both candidates are squared and the larger radius picks its square, so the compare runs beside the
  // squarers instead of ahead of them. A square sums each pair of bits once, doubled.
  function automatic logic [31:0] square(input logic [15:0] value);
    logic [31:0] sum;
    sum = '0;
    for (int i = 0; i < 16; i++) begin
      sum = sum + (32'(value[i]) << (2 * i));
      for (int j = i + 1; j < 16; j++) begin
        sum = sum + (32'(value[i] & value[j]) << (i + j + 1));
      end
    end
    return sum;
  endfunction

  logic [31:0] radius_sq_q;

  always_ff @(posedge clk) begin
    radius_sq_q <= (scaled_range_q > min_radius_late_q) ? square(scaled_range_q) : square(min_radius_late_q);
  end

  assign out_valid = valid_q[RADIUS_LATENCY];
  assign out_radius_sq = radius_sq_q;

endmodule
