// The loader walks each centre column's window one beam row of ten points at a time, reads every point that is
// written and inside the frame, and sends it through the converter to the ring row named in its tag. A new row starts
// only when a credit shows that no centre still reads the ring row it reuses. With the half-rate converter, window
// loads go out on every second cycle and the centre re-reads on the cycles between. The sequencer keeps the next
// centre prepared (its word re-read, its radius computed), issues it once its rows are loaded, and steps the lane
// multiplexers through the neighbour order while the centre words wait in a queue for their support counts.
module orf_window_loader
  import orf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // slot metadata
  input  logic [SLOTS-1:0]            slot_busy,
  input  logic [SLOTS-1:0]            slot_closed,
  input  logic [SLOTS-1:0]            slot_first,
  input  logic [SLOTS-1:0]            slot_last,
  input  logic [SLOTS-1:0][8:0]       slot_written,
  input  logic [SLOTS-1:0][15:0]      slot_k,
  input  logic [SLOTS-1:0][15:0]      slot_min_radius,
  input  logic [SLOTS-1:0][5:0]       slot_min_support,
  output logic [SLOTS-1:0]            slot_release,

  // SRAM reads, registered, one a cycle
  output logic                        read_request,
  output logic [1:0]                  read_pair,
  output logic [8:0]                  read_address,
  input  logic [PAIRS-1:0][31:0]      range_read_data,
  input  logic [PAIRS-1:0][31:0]      angle_read_data,

  // converter
  output logic                        converter_valid,
  output logic [15:0]                 converter_range,
  output logic [15:0]                 converter_elevation,
  output logic [15:0]                 converter_azimuth,
  output logic [7:0]                  converter_tag,
  input  logic                        converted_valid,
  input  logic [7:0]                  converted_tag,

  // register array selects for the next cycle
  output logic [RING_ROWS-1:0][2:0]   column_select_next,
  output logic [LANES-1:0][2:0]       lane_row_next,
  output logic [LANES-1:0]            lane_return_next,
  output logic [LANES-1:0]            lane_valid_next,
  output logic [LANES-1:0]            lane_inside_next,
  output logic [2:0]                  centre_row,
  output logic                        centre_return,
  input  logic [15:0]                 array_centre_x,
  input  logic [15:0]                 array_centre_y,
  input  logic [15:0]                 array_centre_z,

  // radius unit
  output logic                        radius_valid,
  output logic [15:0]                 radius_range,
  output logic [15:0]                 radius_k,
  output logic [15:0]                 radius_min_radius,
  input  logic [31:0]                 radius_sq,

  // centre values, shared by the lanes
  output logic [15:0]                 centre_x,
  output logic [15:0]                 centre_y,
  output logic [15:0]                 centre_z,
  output logic [31:0]                 centre_radius_sq,

  // support counter
  output logic                        support_valid,
  output logic                        support_first,
  output logic                        support_last,
  output logic                        support_empty,
  output logic [5:0]                  support_min_support,
  input  logic                        support_done,

  // output stage
  output logic                        reserve,
  input  logic                        can_reserve,
  output logic [63:0]                 result_data,
  output logic                        result_last,
  output logic [1:0]                  result_framing
);

  localparam int STEPS = CYCLES_PER_CENTRE;
  localparam int CENTRE_INDEX = 24;
  localparam int LOAD_CREDIT = 5;
  localparam int QUEUE_DEPTH = 3;
  localparam int ENTRY_WIDTH = 73;

  // slot arithmetic modulo six
  function automatic logic [2:0] slot_offset(input logic [2:0] slot, input int offset);
    logic [3:0] sum;
    sum = 4'(slot) + 4'(offset + SLOTS);
    if (sum >= 4'(2 * SLOTS)) begin
      sum = sum - 4'(2 * SLOTS);
    end else if (sum >= 4'(SLOTS)) begin
      sum = sum - 4'(SLOTS);
    end
    return sum[2:0];
  endfunction

  // ring row arithmetic modulo seven
  function automatic logic [2:0] row_offset(input logic [2:0] row, input int offset);
    logic [3:0] sum;
    sum = 4'(row) + 4'(offset + RING_ROWS);
    if (sum >= 4'(2 * RING_ROWS)) begin
      sum = sum - 4'(2 * RING_ROWS);
    end else if (sum >= 4'(RING_ROWS)) begin
      sum = sum - 4'(RING_ROWS);
    end
    return sum[2:0];
  endfunction

  // neighbour n as {used, column 0..4, beam 0..4, return}
  function automatic logic [7:0] neighbour_plan(input logic [5:0] neighbour, input logic centre_return_bit);
    logic [5:0] index;
    logic [2:0] column;
    logic [3:0] position;
    index = neighbour;
    if (neighbour >= 6'(CENTRE_INDEX) + 6'(centre_return_bit)) begin
      index = neighbour + 6'd1;
    end
    if (index >= 6'd40) begin
      column = 3'd4;
    end else if (index >= 6'd30) begin
      column = 3'd3;
    end else if (index >= 6'd20) begin
      column = 3'd2;
    end else if (index >= 6'd10) begin
      column = 3'd1;
    end else begin
      column = 3'd0;
    end
    position = 4'(index - 6'd10 * 6'(column));
    if (neighbour >= 6'(NEIGHBOURS)) begin
      return 8'b0_000_010_0;
    end
    return {1'b1, column, position[3:1], position[0]};
  endfunction

  // read request, shared by window loads and centre re-reads

  logic       request_valid_q;
  logic       request_read_q;
  logic       request_centre_q;
  logic [1:0] request_pair_q;
  logic [8:0] request_address_q;
  logic [2:0] request_row_q;
  logic [3:0] request_position_q;

  assign read_request = request_valid_q & request_read_q;
  assign read_pair = request_pair_q;
  assign read_address = request_address_q;

  // window loads

  logic [2:0] load_slot_q;
  logic [6:0] load_beam_q;
  logic [3:0] load_position_q;
  logic [2:0] load_row_q;
  logic [2:0] load_credit_q;

  logic [4:0][2:0] window_slot;
  logic [2:0]      point_column;
  logic [2:0]      point_slot;
  logic [7:0]      point_index;
  logic [8:0]      point_written;
  logic            centre_open;
  logic            before_one;
  logic            before_two;
  logic            after_one_exists;
  logic            after_one_absent;
  logic            after_two_exists;
  logic            after_two_absent;
  logic            column_exists;
  logic            column_absent;
  logic            point_read;
  logic            point_past_end;
  logic            point_empty;
  logic            row_allowed;
  logic            load_step;
  logic            credit_return;

  always_comb begin
    for (int offset = 0; offset < 5; offset++) begin
      window_slot[offset] = slot_offset(load_slot_q, offset - 2);
    end
  end

  assign point_column = load_position_q[3:1];
  assign point_slot = window_slot[point_column];
  assign point_index = {load_beam_q, load_position_q[0]};
  assign point_written = slot_written[point_slot];

  // Columns of the window inside the centre column's frame. Slot c+1 last held column c-5, which was released at the
  // end of column c-3, before any load of this window, so a busy slot there holds column c+1. The same holds for c+2.
  assign centre_open = slot_busy[window_slot[2]];
  assign before_one = !slot_first[window_slot[2]];
  assign before_two = before_one & !slot_first[window_slot[1]];
  assign after_one_absent = slot_last[window_slot[2]] | (slot_busy[window_slot[3]] & slot_first[window_slot[3]]);
  assign after_one_exists = !slot_last[window_slot[2]] & slot_busy[window_slot[3]] & !slot_first[window_slot[3]];
  assign after_two_absent = after_one_absent
                          | (after_one_exists & slot_last[window_slot[3]])
                          | (after_one_exists & slot_busy[window_slot[4]] & slot_first[window_slot[4]]);
  assign after_two_exists = after_one_exists & !slot_last[window_slot[3]]
                          & slot_busy[window_slot[4]] & !slot_first[window_slot[4]];

  always_comb begin
    case (point_column)
      3'd0: begin
        column_exists = before_two;
        column_absent = !before_two;
      end
      3'd1: begin
        column_exists = before_one;
        column_absent = !before_one;
      end
      3'd3: begin
        column_exists = after_one_exists;
        column_absent = after_one_absent;
      end
      3'd4: begin
        column_exists = after_two_exists;
        column_absent = after_two_absent;
      end
      default: begin
        column_exists = 1'b1;
        column_absent = 1'b0;
      end
    endcase
  end

  // A written point is read. A point past a closed column's length is padding and needs no read.
  assign point_read = centre_open & column_exists & (point_written > {1'b0, point_index});
  assign point_past_end = slot_closed[point_slot] & (point_written <= {1'b0, point_index});
  assign point_empty = centre_open & (column_absent | (column_exists & point_past_end));
  assign row_allowed = (load_position_q != 4'd0) | (load_credit_q != 3'd0);

  // ring rows
  logic [RING_ROWS-1:0] row_loaded_q;
  logic [RING_ROWS-1:0] row_loaded_next;

  // centre sequence
  logic [2:0]  next_slot_q;
  logic [6:0]  next_beam_q;
  logic        next_return_q;
  logic [2:0]  next_row_q;
  logic        prepare_requested_q;
  logic        prepare_loaded_q;
  logic [2:0]  prepare_age_q;
  logic [15:0] prepared_range_q;
  logic        current_active_q;
  logic [3:0]  current_step_q;
  logic        current_return_q;
  logic [2:0]  current_row_q;
  logic [6:0]  current_beam_q;
  logic        current_ending;
  logic        window_ready;
  logic        prepared;
  logic        issue;
  logic [2:0]  advanced_slot;
  logic [6:0]  advanced_beam;
  logic        advanced_return;
  logic [2:0]  advanced_row;
  logic [2:0]  target_slot;
  logic [6:0]  target_beam;
  logic        target_return;
  logic [2:0]  target_row;
  logic [7:0]  target_index;
  logic        target_padded;
  logic        centre_request;

  assign current_ending = !current_active_q | (current_step_q == 4'(STEPS - 1));
  assign prepared = prepare_loaded_q & (prepare_age_q == 3'(RADIUS_LATENCY));

  // rows inside the column must be loaded
  always_comb begin
    window_ready = 1'b1;
    for (int offset = -2; offset <= 2; offset++) begin
      if ((int'(next_beam_q) + offset >= 0) && (int'(next_beam_q) + offset < BEAMS)) begin
        window_ready = window_ready & row_loaded_q[row_offset(next_row_q, offset)];
      end
    end
  end

  assign issue = prepared & current_ending & window_ready & can_reserve;
  assign reserve = issue;

  assign advanced_return = !next_return_q;
  assign advanced_beam = next_return_q ? next_beam_q + 7'd1 : next_beam_q;
  assign advanced_row = next_return_q ? row_offset(next_row_q, 1) : next_row_q;
  assign advanced_slot = (next_return_q & (next_beam_q == 7'(BEAMS - 1))) ? slot_offset(next_slot_q, 1) : next_slot_q;

  // The re-read of the centre after the one issuing goes out at the issue edge itself.
  assign target_slot = issue ? advanced_slot : next_slot_q;
  assign target_beam = issue ? advanced_beam : next_beam_q;
  assign target_return = issue ? advanced_return : next_return_q;
  assign target_row = issue ? advanced_row : next_row_q;
  assign target_index = {target_beam, target_return};
  assign target_padded = slot_written[target_slot] <= {1'b0, target_index};
  // The half-rate converter takes a point on every second cycle only, and the centre re-reads use the others.
  // The full-rate converter takes one every cycle, and a centre re-read goes first.
  logic centre_cycle;
  logic load_cycle;

  if (CONVERTER_INTERVAL == 2) begin : alternate
    logic load_phase_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load_phase_q <= 1'b0;
      end else begin
        load_phase_q <= !load_phase_q;
      end
    end

    assign load_cycle = load_phase_q;
    assign centre_cycle = !load_phase_q;
  end else begin : every
    assign load_cycle = !centre_request;
    assign centre_cycle = 1'b1;
  end

  assign centre_request = (issue | !prepare_requested_q) & row_loaded_q[target_row] & centre_cycle;

  assign load_step = (point_read | point_empty) & row_allowed & load_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_read_q <= 1'b0;
      request_centre_q <= 1'b0;
    end else begin
      request_valid_q <= centre_request | load_step;
      request_read_q <= centre_request ? !target_padded : point_read;
      request_centre_q <= centre_request;
    end
  end

  always_ff @(posedge clk) begin
    if (centre_request) begin
      request_pair_q <= target_slot[2:1];
      request_address_q <= {target_slot[0], target_index};
    end else begin
      request_pair_q <= point_slot[2:1];
      request_address_q <= {point_slot[0], point_index};
    end
    request_row_q <= load_row_q;
    request_position_q <= load_position_q;
  end

  // load position and row credit
  assign credit_return = issue & next_return_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_slot_q <= '0;
      load_beam_q <= '0;
      load_position_q <= '0;
      load_row_q <= '0;
      load_credit_q <= 3'(LOAD_CREDIT);
    end else begin
      if (load_step & (load_position_q == 4'(ROW_POINTS - 1))) begin
        load_position_q <= '0;
        load_row_q <= row_offset(load_row_q, 1);
        load_beam_q <= load_beam_q + 7'd1;
        if (load_beam_q == 7'(BEAMS - 1)) begin
          load_slot_q <= slot_offset(load_slot_q, 1);
        end
      end else if (load_step) begin
        load_position_q <= load_position_q + 4'd1;
      end
      load_credit_q <= load_credit_q + 3'(credit_return) - 3'(load_step & (load_position_q == 4'd0));
    end
  end

  // A row is loaded once its tenth point leaves the converter. It is free again once the last centre that reads it
  // has been issued, because the lanes finish reading it long before a new load can come out of the converter.
  always_comb begin
    row_loaded_next = row_loaded_q;
    if (converted_valid & (converted_tag[3:0] == 4'(ROW_POINTS - 1))) begin
      row_loaded_next[converted_tag[6:4]] = 1'b1;
    end
    if (credit_return) begin
      row_loaded_next[row_offset(next_row_q, -2)] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_loaded_q <= '0;
    end else begin
      row_loaded_q <= row_loaded_next;
    end
  end

  // Slot release at the last centre of column c. Column c-2 goes when it shares the frame, and c-1 and c go as well
  // when c ends the frame.
  logic [2:0] slot_before_one;
  logic [2:0] slot_before_two;
  logic       column_done;

  assign slot_before_one = slot_offset(next_slot_q, -1);
  assign slot_before_two = slot_offset(next_slot_q, -2);
  assign column_done = issue & next_return_q & (next_beam_q == 7'(BEAMS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_release <= '0;
    end else begin
      slot_release <= '0;
      if (column_done & !slot_first[next_slot_q] & !slot_first[slot_before_one]) begin
        slot_release[slot_before_two] <= 1'b1;
      end
      if (column_done & slot_last[next_slot_q] & !slot_first[next_slot_q]) begin
        slot_release[slot_before_one] <= 1'b1;
      end
      if (column_done & slot_last[next_slot_q]) begin
        slot_release[next_slot_q] <= 1'b1;
      end
    end
  end

  // read data, three cycles behind the request

  logic [2:0]      track_valid_q;
  logic [2:0]      track_read_q;
  logic [2:0]      track_centre_q;
  logic [2:0][1:0] track_pair_q;
  logic [2:0][2:0] track_row_q;
  logic [2:0][3:0] track_position_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid_q <= '0;
    end else begin
      track_valid_q <= {track_valid_q[1:0], request_valid_q};
    end
    track_read_q <= {track_read_q[1:0], request_read_q};
    track_centre_q <= {track_centre_q[1:0], request_centre_q};
    track_pair_q <= {track_pair_q[1:0], request_pair_q};
    track_row_q <= {track_row_q[1:0], request_row_q};
    track_position_q <= {track_position_q[1:0], request_position_q};
  end

  logic        arrived_valid;
  logic        arrived_read;
  logic        arrived_centre;
  logic [31:0] arrived_range_word;
  logic [31:0] arrived_angle_word;
  logic [63:0] arrived_word;
  logic        arrived_present;

  assign arrived_valid = track_valid_q[2];
  assign arrived_read = track_read_q[2];
  assign arrived_centre = arrived_valid & track_centre_q[2];
  assign arrived_range_word = arrived_read ? range_read_data[track_pair_q[2]] : 32'd0;
  assign arrived_angle_word = arrived_read ? angle_read_data[track_pair_q[2]] : 32'd0;
  assign arrived_word = {arrived_angle_word, arrived_range_word};
  assign arrived_present = arrived_range_word[15:0] != 16'd0;

  assign converter_valid = arrived_valid & !track_centre_q[2];
  assign converter_range = arrived_range_word[15:0];
  assign converter_elevation = arrived_angle_word[15:0];
  assign converter_azimuth = arrived_angle_word[31:16];
  assign converter_tag = {arrived_present, track_row_q[2], track_position_q[2]};

  // centre preparation

  assign radius_valid = arrived_centre | prepare_loaded_q;
  assign radius_range = arrived_centre ? arrived_range_word[15:0] : prepared_range_q;
  assign radius_k = slot_k[next_slot_q];
  assign radius_min_radius = slot_min_radius[next_slot_q];

  always_ff @(posedge clk) begin
    if (arrived_centre) begin
      prepared_range_q <= arrived_range_word[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot_q <= '0;
      next_beam_q <= '0;
      next_return_q <= 1'b0;
      next_row_q <= '0;
      prepare_requested_q <= 1'b0;
      prepare_loaded_q <= 1'b0;
      prepare_age_q <= '0;
    end else begin
      if (issue | !prepare_requested_q) begin
        prepare_requested_q <= centre_request;
      end
      if (issue) begin
        next_slot_q <= advanced_slot;
        next_beam_q <= advanced_beam;
        next_return_q <= advanced_return;
        next_row_q <= advanced_row;
        prepare_loaded_q <= 1'b0;
        prepare_age_q <= '0;
      end else if (arrived_centre) begin
        prepare_loaded_q <= 1'b1;
        prepare_age_q <= 3'd1;
      end else if (prepare_loaded_q & !prepared) begin
        prepare_age_q <= prepare_age_q + 3'd1;
      end
    end
  end

  // current centre and its step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_active_q <= 1'b0;
      current_step_q <= '0;
      current_return_q <= 1'b0;
      current_row_q <= '0;
      current_beam_q <= '0;
    end else if (issue) begin
      current_active_q <= 1'b1;
      current_step_q <= '0;
      current_return_q <= next_return_q;
      current_row_q <= next_row_q;
      current_beam_q <= next_beam_q;
    end else if (current_active_q) begin
      current_active_q <= current_step_q != 4'(STEPS - 1);
      current_step_q <= current_step_q + 4'd1;
    end
  end

  // centre values, held for the whole centre
  logic centre_clock;

  orf_clock_gate u_centre_gate (
    .clk       (clk),
    .enable    (issue | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (centre_clock)
  );

  always_ff @(posedge centre_clock) begin
    centre_x <= array_centre_x;
    centre_y <= array_centre_y;
    centre_z <= array_centre_z;
    centre_radius_sq <= radius_sq;
  end

  assign centre_row = next_row_q;
  assign centre_return = next_return_q;

  // lane schedule for the next cycle

  logic [LANES-1:0][7:0] issue_plan;
  logic [LANES-1:0][7:0] continue_plan;
  logic [LANES-1:0][7:0] plan;
  logic [LANES-1:0][2:0] plan_row;
  logic [2:0]            plan_base_row;
  logic [6:0]            plan_beam;
  logic                  plan_active;
  logic [5:0]            continue_base;

  assign continue_base = 6'(current_step_q + 4'd1) * 6'(LANES);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      issue_plan[lane] = neighbour_plan(6'(lane), next_return_q);
      continue_plan[lane] = neighbour_plan(continue_base + 6'(lane), current_return_q);
    end
  end

  assign plan = issue ? issue_plan : continue_plan;
  assign plan_base_row = issue ? next_row_q : current_row_q;
  assign plan_beam = issue ? next_beam_q : current_beam_q;
  assign plan_active = issue | (current_active_q & (current_step_q != 4'(STEPS - 1)));

  logic [LANES-1:0]      plan_used;
  logic [LANES-1:0][2:0] plan_column;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_plans
    logic [2:0] beam_index;
    logic [7:0] beam;

    assign beam_index = plan[lane][3:1];
    assign beam = {1'b0, plan_beam} + {5'd0, beam_index} - 8'd2;
    assign plan_used[lane] = plan[lane][7];
    assign plan_column[lane] = plan[lane][6:4];
    assign plan_row[lane] = row_offset(plan_base_row, int'(beam_index) - 2);
    assign lane_row_next[lane] = plan_row[lane];
    assign lane_return_next[lane] = plan[lane][0];
    assign lane_valid_next[lane] = plan_active & plan[lane][7];
    assign lane_inside_next[lane] = !beam[7];
  end

  // Lanes that read one ring row in a cycle always want the same column of it.
  always_comb begin
    for (int row = 0; row < RING_ROWS; row++) begin
      column_select_next[row] = 3'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (plan_used[lane] & (plan_row[lane] == 3'(row))) begin
          column_select_next[row] = plan_column[lane];
        end
      end
    end
  end

  // support counter controls, delayed to meet the lane results
  logic [LANE_LATENCY-1:0] support_valid_q;
  logic [LANE_LATENCY-1:0] support_first_q;
  logic [LANE_LATENCY-1:0] support_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      support_valid_q <= '0;
      support_first_q <= '0;
      support_last_q <= '0;
    end else begin
      support_valid_q <= {support_valid_q[LANE_LATENCY-2:0], current_active_q};
      support_first_q <= {support_first_q[LANE_LATENCY-2:0], current_active_q & (current_step_q == 4'd0)};
      support_last_q <= {support_last_q[LANE_LATENCY-2:0], current_active_q & (current_step_q == 4'(STEPS - 1))};
    end
  end

  assign support_valid = support_valid_q[LANE_LATENCY-1];
  assign support_first = support_first_q[LANE_LATENCY-1];
  assign support_last = support_last_q[LANE_LATENCY-1];

  // centre queue: word, tlast, tuser[1:0], minimum support

  logic [ENTRY_WIDTH-1:0] entry_in;
  logic [1:0]             write_pointer_q;
  logic [1:0]             read_pointer_q;
  wire  [QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] entry_q;
  logic [ENTRY_WIDTH-1:0] head;
  logic                   column_end;

  assign column_end = (next_beam_q == 7'(BEAMS - 1)) & next_return_q;
  assign entry_in = {arrived_word,
                     column_end,
                     slot_last[next_slot_q] & column_end,
                     slot_first[next_slot_q] & (next_beam_q == 7'd0) & !next_return_q,
                     slot_min_support[next_slot_q]};

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : queue
    logic                   entry_clock;
    logic [ENTRY_WIDTH-1:0] entry_data_q;

    orf_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((arrived_centre & (write_pointer_q == 2'(entry))) | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data_q <= entry_in;
    end

    assign entry_q[entry] = entry_data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      if (arrived_centre) begin
        write_pointer_q <= (write_pointer_q == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : write_pointer_q + 2'd1;
      end
      if (support_done) begin
        read_pointer_q <= (read_pointer_q == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_pointer_q + 2'd1;
      end
    end
  end

  assign head = entry_q[read_pointer_q];
  assign result_data = head[72:9];
  assign result_last = head[8];
  assign result_framing = head[7:6];
  assign support_min_support = head[5:0];
  assign support_empty = head[24:9] == 16'd0;

endmodule
