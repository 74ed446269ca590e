// Columns take the six slots in rotation, and slot s lives in pair s/2 at addresses {s%2, point}. The loader owns a
// pair in any cycle where it reads it, so a write that meets a read waits in the input stage's head register. Each
// slot keeps its written count, its closed, first and last flags and its frame's copy of the configuration, until
// the loader releases it.
module orf_column_writer
  import orf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        command_valid,
  output logic                        command_ready,
  input  logic [63:0]                 command_data,
  input  logic [7:0]                  command_point,
  input  logic                        command_write,
  input  logic                        command_open,
  input  logic                        command_first,
  input  logic                        command_close_open,
  input  logic                        command_end_open,
  input  logic                        command_close,
  input  logic                        command_end,

  // configuration taken with the beat
  input  logic [15:0]                 command_k,
  input  logic [15:0]                 command_min_radius,
  input  logic [5:0]                  command_min_support,

  // loader read in this cycle, which owns its pair
  input  logic                        read_request,
  input  logic [1:0]                  read_pair,
  input  logic [8:0]                  read_address,

  // requests to the wrappers, pair p drives u_sram_range_p and u_sram_angle_p
  output logic [PAIRS-1:0]            sram_select,
  output logic [PAIRS-1:0]            sram_write,
  output logic [PAIRS-1:0][8:0]       sram_address,
  output logic [31:0]                 range_write_data,
  output logic [31:0]                 angle_write_data,

  // slot metadata
  input  logic [SLOTS-1:0]            slot_release,
  output logic [SLOTS-1:0]            slot_busy,
  output logic [SLOTS-1:0]            slot_closed,
  output logic [SLOTS-1:0]            slot_first,
  output logic [SLOTS-1:0]            slot_last,
  output logic [SLOTS-1:0][8:0]       slot_written,
  output logic [SLOTS-1:0][15:0]      slot_k,
  output logic [SLOTS-1:0][15:0]      slot_min_radius,
  output logic [SLOTS-1:0][5:0]       slot_min_support
);

  localparam int CONFIG_WIDTH = 38;

  logic [2:0] current_slot_q;
  logic [2:0] next_slot;
  logic [2:0] target_slot;
  logic [1:0] target_pair;
  logic       target_free;
  logic       pair_taken;
  logic       accept;
  logic       write_now;

  assign next_slot = (current_slot_q == 3'(SLOTS - 1)) ? 3'd0 : current_slot_q + 3'd1;
  assign target_slot = command_open ? next_slot : current_slot_q;
  assign target_pair = target_slot[2:1];
  assign target_free = !slot_busy[next_slot];
  assign pair_taken = read_request & (read_pair == target_pair);

  // A new column needs its slot free and a write needs its pair.
  assign command_ready = !(command_open & !target_free) & !(command_write & pair_taken);
  assign accept = command_valid & command_ready;
  assign write_now = accept & command_write;

  // pair requests
  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      sram_select[pair] = 1'b0;
      sram_write[pair] = 1'b0;
      sram_address[pair] = {target_slot[0], command_point};
      if (read_request & (read_pair == 2'(pair))) begin
        sram_select[pair] = 1'b1;
        sram_address[pair] = read_address;
      end else if (write_now & (target_pair == 2'(pair))) begin
        sram_select[pair] = 1'b1;
        sram_write[pair] = 1'b1;
      end
    end
  end

  assign range_write_data = command_data[31:0];
  assign angle_write_data = command_data[63:32];

  // slot flags and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_slot_q <= 3'(SLOTS - 1);
      slot_busy <= '0;
      slot_closed <= '0;
      slot_first <= '0;
      slot_last <= '0;
      slot_written <= '0;
    end else begin
      slot_busy <= slot_busy & ~slot_release;
      if (accept & command_close_open) begin
        slot_closed[current_slot_q] <= 1'b1;
      end
      if (accept & command_end_open) begin
        slot_last[current_slot_q] <= 1'b1;
      end
      if (accept & command_open) begin
        current_slot_q <= next_slot;
        slot_busy[next_slot] <= 1'b1;
        slot_closed[next_slot] <= 1'b0;
        slot_first[next_slot] <= command_first;
        slot_last[next_slot] <= 1'b0;
      end
      if (write_now) begin
        slot_written[target_slot] <= {1'b0, command_point} + 9'd1;
      end
      if (accept & command_close) begin
        slot_closed[target_slot] <= 1'b1;
      end
      if (accept & command_end) begin
        slot_last[target_slot] <= 1'b1;
      end
    end
  end

  // Column 0 takes the values that came with the start-of-frame beat, and later columns the frame register loaded
  // from them.
  logic [CONFIG_WIDTH-1:0] beat_config;
  logic [CONFIG_WIDTH-1:0] frame_config_q;
  logic [CONFIG_WIDTH-1:0] slot_config_in;
  logic                    frame_clock;
  logic                    frame_load;

  assign beat_config = {command_k, command_min_radius, command_min_support};
  assign slot_config_in = command_first ? beat_config : frame_config_q;
  assign frame_load = accept & command_first;

  orf_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (frame_load | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    frame_config_q <= beat_config;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : slots
    logic                    config_clock;
    logic                    config_load;
    logic [CONFIG_WIDTH-1:0] config_q;

    assign config_load = accept & command_open & (next_slot == 3'(slot));

    orf_clock_gate u_config_gate (
      .clk       (clk),
      .enable    (config_load | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (config_clock)
    );

    always_ff @(posedge config_clock) begin
      config_q <= slot_config_in;
    end

    assign slot_k[slot] = config_q[37:22];
    assign slot_min_radius[slot] = config_q[21:6];
    assign slot_min_support[slot] = config_q[5:0];
  end

endmodule
