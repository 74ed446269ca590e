// Spherical to Cartesian conversion of one point a cycle
//
// The point is registered and rotated twice by CORDIC, first from (16*range, 0) by the elevation and then from
// the first result's x by the azimuth. Each rotation folds its angle into -90 to +90 degrees and runs the
// residual angle one stage ahead of the x and y adders, so a rotation stage holds at most two adders in series.
// The gain corrections are constant multiplies over two stages, rounded and saturated in the second. Z is
// finished early and waits for X and Y.
module orf_converter
  import orf_pkg::*;
#(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [15:0]          in_range,
  input  logic [15:0]          in_elevation,
  input  logic [15:0]          in_azimuth,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic signed [15:0]   out_x,
  output logic signed [15:0]   out_y,
  output logic signed [15:0]   out_z,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Banks: 1 input, 2 to 10 elevation rotation, 10 to 18 azimuth rotation, 19 partial products, 20 result.
  // The elevation rotation's last iteration and the azimuth fold share stage 10. Z is finished in bank 12.
  localparam int ROTATION_STAGES = 8;
  localparam int ELEVATION_BANK = 2;
  localparam int AZIMUTH_BANK = ELEVATION_BANK + ROTATION_STAGES;
  localparam int Z_BANK = AZIMUTH_BANK + 2;
  localparam int OUTPUT_BANK = AZIMUTH_BANK + ROTATION_STAGES + 2;

  // 16*65535*K stays below 2^21 and 16*65535*K^2 below 2^22 at every iteration, so the elevation rotation
  // needs 22 of the 24 bits and the azimuth rotation 23.
  localparam int ELEVATION_WIDTH = CORDIC_WIDTH - 2;
  localparam int AZIMUTH_WIDTH = CORDIC_WIDTH - 1;

  // Kogge-Stone adder. Synthesis keeps the logarithmic carry path of this form much better than that of a
  // plain +, and two of these fit in one stage. Five levels span the 24 bits.
  localparam int PREFIX_LEVELS = 5;

  function automatic logic [CORDIC_WIDTH-1:0] prefix_sum(input logic [CORDIC_WIDTH-1:0] augend,
                                                        input logic [CORDIC_WIDTH-1:0] addend,
                                                        input logic carry_in);
    logic [CORDIC_WIDTH-1:0] half_sum;
    logic [CORDIC_WIDTH-1:0] carry_generate;
    logic [CORDIC_WIDTH-1:0] carry_propagate;
    logic [CORDIC_WIDTH-1:0] next_generate;
    logic [CORDIC_WIDTH-1:0] next_propagate;
    half_sum = augend ^ addend;
    carry_generate = augend & addend;
    carry_propagate = half_sum;
    carry_generate[0] = carry_generate[0] | (carry_propagate[0] & carry_in);
    for (int level = 0; level < PREFIX_LEVELS; level++) begin
      next_generate = carry_generate;
      next_propagate = carry_propagate;
      for (int bit_index = 2 ** level; bit_index < CORDIC_WIDTH; bit_index++) begin
        next_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index - 2 ** level]);
        next_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index - 2 ** level];
      end
      carry_generate = next_generate;
      carry_propagate = next_propagate;
    end
    return half_sum ^ {carry_generate[CORDIC_WIDTH-2:0], carry_in};
  endfunction

  function automatic logic signed [ANGLE_WIDTH-1:0] step_angle(input logic signed [ANGLE_WIDTH-1:0] angle,
                                                              input int index);
    logic                          positive;
    logic [ANGLE_WIDTH-1:0]        table_angle;
    logic [CORDIC_WIDTH-1:0]       sum;
    positive = !angle[ANGLE_WIDTH-1];
    table_angle = ANGLE_WIDTH'(atan_value(index));
    sum = prefix_sum(CORDIC_WIDTH'(angle), CORDIC_WIDTH'(table_angle ^ {ANGLE_WIDTH{positive}}), positive);
    return ANGLE_WIDTH'(sum);
  endfunction

  // Gains as sums of signed powers of two (non-adjacent form), summed in a low and a high part
  localparam int GAIN_BITS = 19;
  localparam int LOW_GAIN_BITS = 10;
  localparam int LOW_PRODUCT_WIDTH = AZIMUTH_WIDTH + LOW_GAIN_BITS;
  localparam int PRODUCT_WIDTH = AZIMUTH_WIDTH + GAIN_BITS + 1;
  localparam int SCALED_WIDTH = PRODUCT_WIDTH - GAIN_SHIFT;

  function automatic logic [GAIN_BITS:0] signed_digits(input int unsigned gain, input logic negative);
    int unsigned rest;
    logic [GAIN_BITS:0] digits;
    rest = gain;
    digits = '0;
    for (int position = 0; position <= GAIN_BITS; position++) begin
      if (rest % 4 == 1) begin
        digits[position] = !negative;
        rest = rest - 1;
      end else if (rest % 4 == 3) begin
        digits[position] = negative;
        rest = rest + 1;
      end
      rest = rest / 2;
    end
    return digits;
  endfunction

  localparam logic [GAIN_BITS:0] GAIN_XY_PLUS = signed_digits(GAIN_XY, 1'b0);
  localparam logic [GAIN_BITS:0] GAIN_XY_MINUS = signed_digits(GAIN_XY, 1'b1);
  localparam logic [GAIN_BITS:0] GAIN_Z_PLUS = signed_digits(GAIN_Z, 1'b0);
  localparam logic [GAIN_BITS:0] GAIN_Z_MINUS = signed_digits(GAIN_Z, 1'b1);

  function automatic logic signed [PRODUCT_WIDTH-1:0] partial_product(input logic signed [AZIMUTH_WIDTH-1:0] value,
                                                                      input logic [GAIN_BITS:0] plus,
                                                                      input logic [GAIN_BITS:0] minus,
                                                                      input int first,
                                                                      input int last);
    logic signed [PRODUCT_WIDTH-1:0] extended;
    logic signed [PRODUCT_WIDTH-1:0] sum;
    extended = PRODUCT_WIDTH'(value);
    sum = '0;
    for (int position = first; position < last; position++) begin
      if (plus[position]) begin
        sum = sum + (extended <<< position);
      end
      if (minus[position]) begin
        sum = sum - (extended <<< position);
      end
    end
    return sum;
  endfunction

  function automatic logic signed [15:0] rounded(input logic signed [LOW_PRODUCT_WIDTH-1:0] low,
                                                 input logic signed [PRODUCT_WIDTH-1:0] high);
    logic signed [PRODUCT_WIDTH-1:0] product;
    logic signed [PRODUCT_WIDTH-1:0] product_shifted;
    logic signed [SCALED_WIDTH-1:0]  scaled;
    product = PRODUCT_WIDTH'(low) + high + (PRODUCT_WIDTH'(1) <<< (GAIN_SHIFT - 1));
    product_shifted = product >>> GAIN_SHIFT;
    scaled = SCALED_WIDTH'(product_shifted);
    if (scaled > SCALED_WIDTH'(COORDINATE_MAX)) begin
      return 16'(COORDINATE_MAX);
    end
    if (scaled < -SCALED_WIDTH'(COORDINATE_MAX)) begin
      return -16'(COORDINATE_MAX);
    end
    return 16'(scaled);
  endfunction

  // valid and tag
  logic                 valid_q [1:OUTPUT_BANK];
  logic [TAG_WIDTH-1:0] tag_q [1:OUTPUT_BANK];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 1; bank <= OUTPUT_BANK; bank++) begin
        valid_q[bank] <= 1'b0;
      end
    end else begin
      valid_q[1] <= in_valid;
      for (int bank = 2; bank <= OUTPUT_BANK; bank++) begin
        valid_q[bank] <= valid_q[bank-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_q[1] <= in_tag;
    for (int bank = 2; bank <= OUTPUT_BANK; bank++) begin
      tag_q[bank] <= tag_q[bank-1];
    end
  end

  // input bank and the azimuth's wait
  logic [15:0] range_q;
  logic [15:0] elevation_q;
  logic [15:0] azimuth_q [1:AZIMUTH_BANK-1];

  always_ff @(posedge clk) begin
    range_q <= in_range;
    elevation_q <= in_elevation;
    azimuth_q[1] <= in_azimuth;
    for (int bank = 2; bank < AZIMUTH_BANK; bank++) begin
      azimuth_q[bank] <= azimuth_q[bank-1];
    end
  end

  // rotations, elevation first
  logic signed [CORDIC_WIDTH-1:0] rotation_source [2];
  logic [15:0]                    rotation_angle [2];
  logic signed [CORDIC_WIDTH-1:0] rotated_x [2];
  logic signed [CORDIC_WIDTH-1:0] rotated_y [2];

  assign rotation_source[0] = CORDIC_WIDTH'({range_q, 4'b0000});
  assign rotation_angle[0] = elevation_q;
  assign rotation_source[1] = rotated_x[0];
  assign rotation_angle[1] = azimuth_q[AZIMUTH_BANK-1];

  for (genvar rotation = 0; rotation < 2; rotation++) begin : rotations
    localparam int WIDTH = (rotation == 0) ? ELEVATION_WIDTH : AZIMUTH_WIDTH;

    function automatic logic signed [WIDTH-1:0] add_or_subtract(input logic signed [WIDTH-1:0] augend,
                                                                input logic signed [WIDTH-1:0] addend,
                                                                input logic subtract);
      logic [CORDIC_WIDTH-1:0] sum;
      sum = prefix_sum(CORDIC_WIDTH'(augend), CORDIC_WIDTH'(addend ^ {WIDTH{subtract}}), subtract);
      return WIDTH'(sum);
    endfunction

    logic signed [WIDTH-1:0] source;
    logic [15:0]             angle;

    assign source = WIDTH'(rotation_source[rotation]);
    assign angle = rotation_angle[rotation];

    // Fold. Dropping bit 15 moves the angle by half a turn into -90 to +90 degrees, and the flip negates
    // the source to match. The folded angle is 16 times the remaining 15-bit signed value.
    logic                          flip;
    logic signed [ANGLE_WIDTH-1:0] folded;
    logic                          zero_positive;

    assign flip = angle[15] ^ angle[14];
    assign folded = ANGLE_WIDTH'({{(ANGLE_WIDTH - 19){angle[14]}}, angle[14:0], 4'b0000});
    assign zero_positive = !folded[ANGLE_WIDTH-1];

    // Residual angle, a stage ahead of x and y. Bank k holds t(2k+2) and the direction of iteration 2k+1.
    // After iteration i the residual stays within atan_value(i-1), below 2^(19-i), so bank k keeps
    // 18-2k bits.
    logic                          odd_positive_q [ROTATION_STAGES];
    logic signed [ANGLE_WIDTH-1:0] next_residual [ROTATION_STAGES-1];
    logic signed [ANGLE_WIDTH-1:0] residual [ROTATION_STAGES-1];

    for (genvar bank = 0; bank < ROTATION_STAGES - 1; bank++) begin : residuals
      localparam int RESIDUAL_WIDTH = ANGLE_WIDTH - 3 - 2 * bank;

      logic signed [RESIDUAL_WIDTH-1:0] residual_q;

      always_ff @(posedge clk) begin
        residual_q <= RESIDUAL_WIDTH'(next_residual[bank]);
      end

      assign residual[bank] = ANGLE_WIDTH'(residual_q);
    end

    for (genvar bank = 0; bank < ROTATION_STAGES; bank++) begin : angles
      logic signed [ANGLE_WIDTH-1:0] odd_residual;

      if (bank == 0) begin : fold
        assign odd_residual = step_angle(folded, 0);
      end else begin : step
        assign odd_residual = step_angle(residual[bank-1], 2 * bank);
      end

      always_ff @(posedge clk) begin
        odd_positive_q[bank] <= !odd_residual[ANGLE_WIDTH-1];
      end

      if (bank < ROTATION_STAGES - 1) begin : ahead
        assign next_residual[bank] = step_angle(odd_residual, 2 * bank + 1);
      end
    end

    // fold and iteration 0, which starts from (source, 0) and so only picks signs
    logic signed [WIDTH-1:0] x_q [ROTATION_STAGES];
    logic signed [WIDTH-1:0] y_q [ROTATION_STAGES];
    logic signed [WIDTH-1:0] negated_source;

    assign negated_source = add_or_subtract('0, source, 1'b1);

    always_ff @(posedge clk) begin
      x_q[0] <= flip ? negated_source : source;
      y_q[0] <= (flip == zero_positive) ? negated_source : source;
    end

    // two iterations a stage
    for (genvar stage = 1; stage < ROTATION_STAGES; stage++) begin : pairs
      localparam int ODD = 2 * stage - 1;
      localparam int EVEN = 2 * stage;

      logic                    odd_positive;
      logic                    even_positive;
      logic signed [WIDTH-1:0] odd_x;
      logic signed [WIDTH-1:0] odd_y;

      assign odd_positive = odd_positive_q[stage-1];
      assign even_positive = !residual[stage-1][ANGLE_WIDTH-1];
      assign odd_x = add_or_subtract(x_q[stage-1], y_q[stage-1] >>> ODD, odd_positive);
      assign odd_y = add_or_subtract(y_q[stage-1], x_q[stage-1] >>> ODD, !odd_positive);

      always_ff @(posedge clk) begin
        x_q[stage] <= add_or_subtract(odd_x, odd_y >>> EVEN, even_positive);
        y_q[stage] <= add_or_subtract(odd_y, odd_x >>> EVEN, !even_positive);
      end
    end

    // iteration 15, registered by the next stage
    localparam int LAST = CORDIC_ITERATIONS - 1;

    logic last_positive;

    assign last_positive = odd_positive_q[ROTATION_STAGES-1];
    assign rotated_x[rotation] = CORDIC_WIDTH'(add_or_subtract(x_q[ROTATION_STAGES-1], y_q[ROTATION_STAGES-1] >>> LAST, last_positive));
    assign rotated_y[rotation] = CORDIC_WIDTH'(add_or_subtract(y_q[ROTATION_STAGES-1], x_q[ROTATION_STAGES-1] >>> LAST, !last_positive));
  end

  // z gain
  logic signed [ELEVATION_WIDTH-1:0]   elevation_y_q;
  logic signed [LOW_PRODUCT_WIDTH-1:0] z_low_q;
  logic signed [PRODUCT_WIDTH-1:0]     z_high_q;
  logic signed [15:0]                  z_q [Z_BANK:OUTPUT_BANK];

  always_ff @(posedge clk) begin
    elevation_y_q <= ELEVATION_WIDTH'(rotated_y[0]);
    z_low_q <= LOW_PRODUCT_WIDTH'(partial_product(AZIMUTH_WIDTH'(elevation_y_q), GAIN_Z_PLUS, GAIN_Z_MINUS, 0, LOW_GAIN_BITS));
    z_high_q <= partial_product(AZIMUTH_WIDTH'(elevation_y_q), GAIN_Z_PLUS, GAIN_Z_MINUS, LOW_GAIN_BITS, GAIN_BITS + 1);
    z_q[Z_BANK] <= rounded(z_low_q, z_high_q);
    for (int bank = Z_BANK + 1; bank <= OUTPUT_BANK; bank++) begin
      z_q[bank] <= z_q[bank-1];
    end
  end

  // x and y gain
  logic signed [AZIMUTH_WIDTH-1:0]     azimuth_x_q;
  logic signed [AZIMUTH_WIDTH-1:0]     azimuth_y_q;
  logic signed [LOW_PRODUCT_WIDTH-1:0] x_low_q;
  logic signed [PRODUCT_WIDTH-1:0]     x_high_q;
  logic signed [LOW_PRODUCT_WIDTH-1:0] y_low_q;
  logic signed [PRODUCT_WIDTH-1:0]     y_high_q;
  logic signed [15:0]                  x_result_q;
  logic signed [15:0]                  y_result_q;

  always_ff @(posedge clk) begin
    azimuth_x_q <= AZIMUTH_WIDTH'(rotated_x[1]);
    azimuth_y_q <= AZIMUTH_WIDTH'(rotated_y[1]);
    x_low_q <= LOW_PRODUCT_WIDTH'(partial_product(azimuth_x_q, GAIN_XY_PLUS, GAIN_XY_MINUS, 0, LOW_GAIN_BITS));
    x_high_q <= partial_product(azimuth_x_q, GAIN_XY_PLUS, GAIN_XY_MINUS, LOW_GAIN_BITS, GAIN_BITS + 1);
    y_low_q <= LOW_PRODUCT_WIDTH'(partial_product(azimuth_y_q, GAIN_XY_PLUS, GAIN_XY_MINUS, 0, LOW_GAIN_BITS));
    y_high_q <= partial_product(azimuth_y_q, GAIN_XY_PLUS, GAIN_XY_MINUS, LOW_GAIN_BITS, GAIN_BITS + 1);
    x_result_q <= rounded(x_low_q, x_high_q);
    y_result_q <= rounded(y_low_q, y_high_q);
  end

  assign out_valid = valid_q[OUTPUT_BANK];
  assign out_tag = tag_q[OUTPUT_BANK];
  assign out_x = x_result_q;
  assign out_y = y_result_q;
  assign out_z = z_q[OUTPUT_BANK];

endmodule
