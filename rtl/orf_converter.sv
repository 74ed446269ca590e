// Spherical to Cartesian conversion
//
// Each point is rotated twice by CORDIC, first from (16*range, 0) by the elevation and then from the first result's
// x by the azimuth, and the gain corrections are constant multiplies rounded and saturated at the end. The
// half-rate form takes a point every second cycle and runs both rotations through one datapath: a point enters the
// fold bank on one parity with its elevation and comes back on the other with its azimuth, so no bank ever sees two
// points at once. The full-rate form, built where the lane count needs a point every cycle, has a datapath a rotation.
module orf_converter
  import orf_pkg::*;
#(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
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

  // A rotation is a fold bank, which also runs iteration 0, and seven banks of two iterations. Iteration 15 ends it.
  localparam int ROTATION_STAGES = 8;
  localparam int LAST = CORDIC_ITERATIONS - 1;

  // 16*65535*K stays below 2^21 and 16*65535*K^2 below 2^22 at every iteration, so the elevation rotation
  // needs 22 of the 24 bits and the azimuth rotation 23.
  localparam int ELEVATION_WIDTH = CORDIC_WIDTH - 2;
  localparam int AZIMUTH_WIDTH = CORDIC_WIDTH - 1;

  // Parallel-prefix adders. Synthesis keeps the logarithmic carry path of these forms much better than that of a
  // plain +. Kogge-Stone takes five levels over the 24 bits and fits two adders in a bank. Han-Carlson takes one
  // level more with about half the cells, and Brent-Kung nine levels with fewer still.
  localparam int KOGGE_STONE = 0;
  localparam int HAN_CARLSON = 1;
  localparam int BRENT_KUNG = 2;
  localparam int PREFIX_LEVELS = 5;

  function automatic logic [CORDIC_WIDTH-1:0] prefix_sum(input logic [CORDIC_WIDTH-1:0] augend,
                                                        input logic [CORDIC_WIDTH-1:0] addend,
                                                        input logic carry_in,
                                                        input int form = KOGGE_STONE);
    logic [CORDIC_WIDTH-1:0] half_sum;
    logic [CORDIC_WIDTH-1:0] carry_generate;
    logic [CORDIC_WIDTH-1:0] carry_propagate;
    logic [CORDIC_WIDTH-1:0] next_generate;
    logic [CORDIC_WIDTH-1:0] next_propagate;
    int span;
    half_sum = augend ^ addend;
    carry_generate = augend & addend;
    carry_propagate = half_sum;
    carry_generate[0] = carry_generate[0] | (carry_propagate[0] & carry_in);

    if (form == KOGGE_STONE) begin
      for (int level = 0; level < PREFIX_LEVELS; level++) begin
        span = 2 ** level;
        next_generate = carry_generate;
        next_propagate = carry_propagate;
        for (int bit_index = span; bit_index < CORDIC_WIDTH; bit_index++) begin
          next_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index - span]);
          next_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index - span];
        end
        carry_generate = next_generate;
        carry_propagate = next_propagate;
      end
    end else if (form == HAN_CARLSON) begin
      // odd bits take their even neighbour, run Kogge-Stone among themselves, and hand the carry to the even bits
      for (int bit_index = 1; bit_index < CORDIC_WIDTH; bit_index += 2) begin
        carry_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index - 1]);
        carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index - 1];
      end
      for (int level = 1; level < PREFIX_LEVELS; level++) begin
        span = 2 ** level;
        next_generate = carry_generate;
        next_propagate = carry_propagate;
        for (int bit_index = span + 1; bit_index < CORDIC_WIDTH; bit_index += 2) begin
          next_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index - span]);
          next_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index - span];
        end
        carry_generate = next_generate;
        carry_propagate = next_propagate;
      end
      for (int bit_index = 2; bit_index < CORDIC_WIDTH; bit_index += 2) begin
        carry_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index - 1]);
      end
    end else begin
      // Brent-Kung: a binary tree up to the powers of two, then the bits between
      for (int level = 0; level < PREFIX_LEVELS; level++) begin
        span = 2 ** level;
        for (int bit_index = 2 * span - 1; bit_index < CORDIC_WIDTH; bit_index += 2 * span) begin
          carry_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index - span]);
          carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index - span];
        end
      end
      for (int level = PREFIX_LEVELS - 2; level >= 0; level--) begin
        span = 2 ** level;
        for (int bit_index = 3 * span - 1; bit_index < CORDIC_WIDTH; bit_index += 2 * span) begin
          carry_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index - span]);
        end
      end
    end

    return half_sum ^ {carry_generate[CORDIC_WIDTH-2:0], carry_in};
  endfunction

  function automatic logic signed [ANGLE_WIDTH-1:0] step_angle(input logic signed [ANGLE_WIDTH-1:0] angle,
                                                              input int index,
                                                              input int form = KOGGE_STONE);
    logic                          positive;
    logic [ANGLE_WIDTH-1:0]        table_angle;
    logic [CORDIC_WIDTH-1:0]       sum;
    positive = !angle[ANGLE_WIDTH-1];
    table_angle = ANGLE_WIDTH'(atan_value(index));
    sum = prefix_sum(CORDIC_WIDTH'(angle), CORDIC_WIDTH'(table_angle ^ {ANGLE_WIDTH{positive}}), positive, form);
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


  if (CONVERTER_INTERVAL == 2) begin : half_rate

    // Banks: 1 input, 2 fold, 3 to 9 pairs, 10 iteration 15, then 11 to 19 for the azimuth pass through the same
    // banks, 20 partial products and 21 result.
    localparam int WIDTH = AZIMUTH_WIDTH;

    // Adder forms, from the slow-corner timing of the placed converter with Kogge-Stone throughout. The pair
    // banks, two adders in series, had -0.27 to +1.5 ns before repair and keep it. The fold and iteration-15
    // banks had 1.7 ns or more, and the angle path 2.0 ns, so they take the sparsest form.
    localparam int PAIR_FORM = KOGGE_STONE;
    localparam int ANGLE_FORM = BRENT_KUNG;
    localparam int SINGLE_FORM = BRENT_KUNG;

    function automatic logic signed [WIDTH-1:0] add_or_subtract(input logic signed [WIDTH-1:0] augend,
                                                                input logic signed [WIDTH-1:0] addend,
                                                                input logic subtract,
                                                                input int form);
      logic [CORDIC_WIDTH-1:0] sum;
      sum = prefix_sum(CORDIC_WIDTH'(augend), CORDIC_WIDTH'(addend ^ {WIDTH{subtract}}), subtract, form);
      return WIDTH'(sum);
    endfunction

    // input bank
    logic                 input_valid_q;
    logic [TAG_WIDTH-1:0] input_tag_q;
    logic [15:0]          range_q;
    logic [15:0]          elevation_q;
    logic [15:0]          azimuth_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        input_valid_q <= 1'b0;
      end else begin
        input_valid_q <= in_valid;
      end
    end

    // Every bank's data registers sit behind a clock gate that opens only when a point enters the bank. The
    // valid bits stay on the free clock with their reset, and a bank's data is read only under its valid bit.
    logic input_clock;

    orf_clock_gate u_input_gate (
      .clk       (clk),
      .enable    (in_valid),
      .scan_en   (scan_en),
      .gated_clk (input_clock)
    );

    always_ff @(posedge input_clock) begin
      input_tag_q <= in_tag;
      range_q <= in_range;
      elevation_q <= in_elevation;
      azimuth_q <= in_azimuth;
    end

    // Each bank carries a side word beside x and y: the azimuth on the elevation pass and the elevation's y,
    // which gives z, on the azimuth pass. Fields that banks on different gated clocks write are packed, so that
    // each bank's slice is a plain register rather than a memory with a write port on every clock.
    typedef logic signed [WIDTH-1:0] word_t;

    logic                                            valid_q [ROTATION_STAGES];
    logic [ROTATION_STAGES-1:0]                      azimuth_pass_q;
    logic [ROTATION_STAGES-1:0][TAG_WIDTH-1:0]       tag_q;
    logic [ROTATION_STAGES-1:0][ELEVATION_WIDTH-1:0] side_q;
    word_t [ROTATION_STAGES-1:0]                     x_q;
    word_t [ROTATION_STAGES-1:0]                     y_q;

    logic                          last_valid_q;
    logic                          last_azimuth_pass_q;
    logic [TAG_WIDTH-1:0]          last_tag_q;
    logic [ELEVATION_WIDTH-1:0]    last_side_q;
    logic signed [WIDTH-1:0]       last_x_q;
    logic signed [WIDTH-1:0]       last_y_q;

    // fold bank sources
    logic                          reentry;
    logic signed [WIDTH-1:0]       source;
    logic [15:0]                   angle;

    assign reentry = last_valid_q & !last_azimuth_pass_q;
    assign source = reentry ? last_x_q : WIDTH'({range_q, 4'b0000});
    assign angle = reentry ? last_side_q[15:0] : elevation_q;

    // bank clocks
    logic [ROTATION_STAGES-1:0] bank_load;
    logic [ROTATION_STAGES-1:0] bank_clock;

    for (genvar bank = 0; bank < ROTATION_STAGES; bank++) begin : bank_gates
      if (bank == 0) begin : fold
        assign bank_load[bank] = reentry | input_valid_q;
      end else begin : pair
        assign bank_load[bank] = valid_q[bank-1];
      end

      orf_clock_gate u_gate (
        .clk       (clk),
        .enable    (bank_load[bank]),
        .scan_en   (scan_en),
        .gated_clk (bank_clock[bank])
      );
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int bank = 0; bank < ROTATION_STAGES; bank++) begin
          valid_q[bank] <= 1'b0;
        end
      end else begin
        valid_q[0] <= bank_load[0];
        for (int bank = 1; bank < ROTATION_STAGES; bank++) begin
          valid_q[bank] <= valid_q[bank-1];
        end
      end
    end

    always_ff @(posedge bank_clock[0]) begin
      azimuth_pass_q[0] <= reentry;
      tag_q[0] <= reentry ? last_tag_q : input_tag_q;
      side_q[0] <= reentry ? ELEVATION_WIDTH'(last_y_q) : ELEVATION_WIDTH'(azimuth_q);
    end

    for (genvar bank = 1; bank < ROTATION_STAGES; bank++) begin : carried
      always_ff @(posedge bank_clock[bank]) begin
        azimuth_pass_q[bank] <= azimuth_pass_q[bank-1];
        tag_q[bank] <= tag_q[bank-1];
        side_q[bank] <= side_q[bank-1];
      end
    end

    // Fold. Dropping bit 15 moves the angle by half a turn into -90 to +90 degrees, and the flip negates
    // the source to match. The folded angle is 16 times the remaining 15-bit signed value.
    logic                          flip;
    logic signed [ANGLE_WIDTH-1:0] folded;
    logic                          zero_positive;

    assign flip = angle[15] ^ angle[14];
    assign folded = ANGLE_WIDTH'({{(ANGLE_WIDTH - 19){angle[14]}}, angle[14:0], 4'b0000});
    assign zero_positive = !folded[ANGLE_WIDTH-1];

    // Residual angle, a bank ahead of x and y. Bank k holds t(2k+2) and the direction of iteration 2k+1.
    // After iteration i the residual stays within atan_value(i-1), below 2^(19-i), so bank k keeps
    // 18-2k bits.
    logic [ROTATION_STAGES-1:0]    odd_positive_q;
    logic signed [ANGLE_WIDTH-1:0] next_residual [ROTATION_STAGES-1];
    logic signed [ANGLE_WIDTH-1:0] residual [ROTATION_STAGES-1];

    for (genvar bank = 0; bank < ROTATION_STAGES - 1; bank++) begin : residuals
      localparam int RESIDUAL_WIDTH = ANGLE_WIDTH - 3 - 2 * bank;

      logic signed [RESIDUAL_WIDTH-1:0] residual_q;

      always_ff @(posedge bank_clock[bank]) begin
        residual_q <= RESIDUAL_WIDTH'(next_residual[bank]);
      end

      assign residual[bank] = ANGLE_WIDTH'(residual_q);
    end

    for (genvar bank = 0; bank < ROTATION_STAGES; bank++) begin : angles
      logic signed [ANGLE_WIDTH-1:0] odd_residual;

      if (bank == 0) begin : fold
        assign odd_residual = step_angle(folded, 0, ANGLE_FORM);
      end else begin : step
        assign odd_residual = step_angle(residual[bank-1], 2 * bank, ANGLE_FORM);
      end

      always_ff @(posedge bank_clock[bank]) begin
        odd_positive_q[bank] <= !odd_residual[ANGLE_WIDTH-1];
      end

      if (bank < ROTATION_STAGES - 1) begin : ahead
        assign next_residual[bank] = step_angle(odd_residual, 2 * bank + 1, ANGLE_FORM);
      end
    end

    // fold and iteration 0, which starts from (source, 0) and so only picks signs
    logic signed [WIDTH-1:0] negated_source;

    assign negated_source = add_or_subtract('0, source, 1'b1, SINGLE_FORM);

    always_ff @(posedge bank_clock[0]) begin
      x_q[0] <= flip ? negated_source : source;
      y_q[0] <= (flip == zero_positive) ? negated_source : source;
    end

    // two iterations a bank
    for (genvar stage = 1; stage < ROTATION_STAGES; stage++) begin : pairs
      localparam int ODD = 2 * stage - 1;
      localparam int EVEN = 2 * stage;

      logic                    odd_positive;
      logic                    even_positive;
      logic signed [WIDTH-1:0] odd_x;
      logic signed [WIDTH-1:0] odd_y;

      assign odd_positive = odd_positive_q[stage-1];
      assign even_positive = !residual[stage-1][ANGLE_WIDTH-1];
      assign odd_x = add_or_subtract(x_q[stage-1], y_q[stage-1] >>> ODD, odd_positive, PAIR_FORM);
      assign odd_y = add_or_subtract(y_q[stage-1], x_q[stage-1] >>> ODD, !odd_positive, PAIR_FORM);

      always_ff @(posedge bank_clock[stage]) begin
        x_q[stage] <= add_or_subtract(odd_x, odd_y >>> EVEN, even_positive, PAIR_FORM);
        y_q[stage] <= add_or_subtract(odd_y, odd_x >>> EVEN, !even_positive, PAIR_FORM);
      end
    end

    // iteration 15, for either pass
    logic last_positive;

    assign last_positive = odd_positive_q[ROTATION_STAGES-1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_valid_q <= 1'b0;
      end else begin
        last_valid_q <= valid_q[ROTATION_STAGES-1];
      end
    end

    logic last_clock;

    orf_clock_gate u_last_gate (
      .clk       (clk),
      .enable    (valid_q[ROTATION_STAGES-1]),
      .scan_en   (scan_en),
      .gated_clk (last_clock)
    );

    always_ff @(posedge last_clock) begin
      last_azimuth_pass_q <= azimuth_pass_q[ROTATION_STAGES-1];
      last_tag_q <= tag_q[ROTATION_STAGES-1];
      last_side_q <= side_q[ROTATION_STAGES-1];
      last_x_q <= add_or_subtract(x_q[ROTATION_STAGES-1], y_q[ROTATION_STAGES-1] >>> LAST, last_positive, SINGLE_FORM);
      last_y_q <= add_or_subtract(y_q[ROTATION_STAGES-1], x_q[ROTATION_STAGES-1] >>> LAST, !last_positive, SINGLE_FORM);
    end

    // gain products, from the azimuth pass
    logic                                product_valid_q;
    logic [TAG_WIDTH-1:0]                product_tag_q;
    logic signed [AZIMUTH_WIDTH-1:0]     elevation_y;
    logic signed [LOW_PRODUCT_WIDTH-1:0] x_low_q;
    logic signed [PRODUCT_WIDTH-1:0]     x_high_q;
    logic signed [LOW_PRODUCT_WIDTH-1:0] y_low_q;
    logic signed [PRODUCT_WIDTH-1:0]     y_high_q;
    logic signed [LOW_PRODUCT_WIDTH-1:0] z_low_q;
    logic signed [PRODUCT_WIDTH-1:0]     z_high_q;

    assign elevation_y = AZIMUTH_WIDTH'(signed'(last_side_q));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        product_valid_q <= 1'b0;
      end else begin
        product_valid_q <= last_valid_q & last_azimuth_pass_q;
      end
    end

    logic product_clock;

    orf_clock_gate u_product_gate (
      .clk       (clk),
      .enable    (last_valid_q & last_azimuth_pass_q),
      .scan_en   (scan_en),
      .gated_clk (product_clock)
    );

    always_ff @(posedge product_clock) begin
      product_tag_q <= last_tag_q;
      x_low_q <= LOW_PRODUCT_WIDTH'(partial_product(last_x_q, GAIN_XY_PLUS, GAIN_XY_MINUS, 0, LOW_GAIN_BITS));
      x_high_q <= partial_product(last_x_q, GAIN_XY_PLUS, GAIN_XY_MINUS, LOW_GAIN_BITS, GAIN_BITS + 1);
      y_low_q <= LOW_PRODUCT_WIDTH'(partial_product(last_y_q, GAIN_XY_PLUS, GAIN_XY_MINUS, 0, LOW_GAIN_BITS));
      y_high_q <= partial_product(last_y_q, GAIN_XY_PLUS, GAIN_XY_MINUS, LOW_GAIN_BITS, GAIN_BITS + 1);
      z_low_q <= LOW_PRODUCT_WIDTH'(partial_product(elevation_y, GAIN_Z_PLUS, GAIN_Z_MINUS, 0, LOW_GAIN_BITS));
      z_high_q <= partial_product(elevation_y, GAIN_Z_PLUS, GAIN_Z_MINUS, LOW_GAIN_BITS, GAIN_BITS + 1);
    end

    // result
    logic                 result_valid_q;
    logic [TAG_WIDTH-1:0] result_tag_q;
    logic signed [15:0]   x_result_q;
    logic signed [15:0]   y_result_q;
    logic signed [15:0]   z_result_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_valid_q <= 1'b0;
      end else begin
        result_valid_q <= product_valid_q;
      end
    end

    logic result_clock;

    orf_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (product_valid_q),
      .scan_en   (scan_en),
      .gated_clk (result_clock)
    );

    always_ff @(posedge result_clock) begin
      result_tag_q <= product_tag_q;
      x_result_q <= rounded(x_low_q, x_high_q);
      y_result_q <= rounded(y_low_q, y_high_q);
      z_result_q <= rounded(z_low_q, z_high_q);
    end

    assign out_valid = result_valid_q;
    assign out_tag = result_tag_q;
    assign out_x = x_result_q;
    assign out_y = y_result_q;
    assign out_z = z_result_q;

  end else begin : full_rate

    // Banks: 1 input, 2 to 10 elevation rotation, 10 to 18 azimuth rotation, 19 partial products, 20 result.
    // The elevation rotation's last iteration and the azimuth fold share bank 10. Z is finished in bank 12.
    localparam int ELEVATION_BANK = 2;
    localparam int AZIMUTH_BANK = ELEVATION_BANK + ROTATION_STAGES;
    localparam int Z_BANK = AZIMUTH_BANK + 2;
    localparam int OUTPUT_BANK = AZIMUTH_BANK + ROTATION_STAGES + 2;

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

  end

endmodule
