// Support of a centre: lane hits summed over its cycles, and the keep decision
module orf_support_counter
  import orf_pkg::*;
#(
  parameter int LANE_COUNT = LANES
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic [LANE_COUNT-1:0]    in_hits,
  input  logic                     in_empty,
  input  logic [SUPPORT_WIDTH-1:0] in_min_support,
  output logic                     out_valid,
  output logic [SUPPORT_WIDTH-1:0] out_support,
  output logic                     out_keep
);

  // Popcount, add and compare share one cycle, so the running total never needs a bypass.
  logic [SUPPORT_WIDTH-1:0] total_q;
  logic [SUPPORT_WIDTH-1:0] hit_count;
  logic [SUPPORT_WIDTH-1:0] sum;

  always_comb begin
    hit_count = '0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      hit_count = hit_count + SUPPORT_WIDTH'(in_hits[lane]);
    end
  end

  assign sum = (in_first ? '0 : total_q) + hit_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_q <= '0;
    end else if (in_valid) begin
      total_q <= sum;
    end
  end

  // result of the centre's last cycle
  logic                     valid_q;
  logic [SUPPORT_WIDTH-1:0] support_q;
  logic                     keep_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      support_q <= '0;
      keep_q <= 1'b0;
    end else begin
      valid_q <= in_valid && in_last;
      if (in_valid && in_last) begin
        support_q <= in_empty ? '0 : sum;
        keep_q <= !in_empty && (sum >= in_min_support);
      end
    end
  end

  assign out_valid = valid_q;
  assign out_support = support_q;
  assign out_keep = keep_q;

endmodule
