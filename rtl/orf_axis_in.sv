// The input stage takes every beat into a two-entry skid buffer, so s_axis_tready comes from a flop. Each beat keeps
// the configuration seen at the edge that accepted it, which a start of frame hands to its frame. The head beat is
// decoded against the open frame and column into one command for the column writer, which repairs a malformed stream
// instead of stalling on it, and the framing state and sticky status change at the edge where the writer takes it.
module orf_axis_in
  import orf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic [63:0]            s_axis_tdata,
  input  logic                   s_axis_tlast,
  input  logic [1:0]             s_axis_tuser,

  // register file outputs, sampled with every beat
  input  logic [15:0]            k,
  input  logic [15:0]            min_radius,
  input  logic [5:0]             min_support,

  output logic                   command_valid,
  input  logic                   command_ready,
  output logic [63:0]            command_data,
  output logic [7:0]             command_point,
  output logic                   command_write,
  output logic                   command_open,
  output logic                   command_first,
  output logic                   command_close_open,
  output logic                   command_end_open,
  output logic                   command_close,
  output logic                   command_end,
  output logic [15:0]            command_k,
  output logic [15:0]            command_min_radius,
  output logic [5:0]             command_min_support,

  input  logic [STATUS_BITS-1:0] status_clear,
  output logic [STATUS_BITS-1:0] status
);

  // skid buffer
  logic        head_valid_q;
  logic [63:0] head_data_q;
  logic        head_last_q;
  logic [1:0]  head_user_q;
  logic [37:0] head_config_q;
  logic        spare_valid_q;
  logic [63:0] spare_data_q;
  logic        spare_last_q;
  logic [1:0]  spare_user_q;
  logic [37:0] spare_config_q;
  logic [37:0] register_config;
  logic        ready_q;
  logic        accept;
  logic        consume;
  logic        head_load;
  logic        spare_load;
  logic        head_fill;
  logic        spare_valid_next;
  logic        head_clock;
  logic        spare_clock;

  assign register_config = {k, min_radius, min_support};
  assign accept = s_axis_tvalid & ready_q;
  assign consume = head_valid_q & command_ready;
  assign head_load = !head_valid_q | consume;
  assign spare_load = accept & head_valid_q & !consume;
  assign head_fill = head_load & (spare_valid_q | accept);

  always_comb begin
    spare_valid_next = spare_valid_q;
    if (spare_valid_q & consume) begin
      spare_valid_next = 1'b0;
    end
    if (spare_load) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid_q <= spare_valid_q | accept;
      end
      spare_valid_q <= spare_valid_next;
      ready_q <= !spare_valid_next;
    end
  end

  // Each entry's data fields are clocked only at the edge that fills the entry. The head keeps its last beat
  // while it is empty, which nothing reads without head_valid_q.
  orf_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_fill),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  orf_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    if (spare_valid_q) begin
      head_data_q <= spare_data_q;
      head_last_q <= spare_last_q;
      head_user_q <= spare_user_q;
      head_config_q <= spare_config_q;
    end else begin
      head_data_q <= s_axis_tdata;
      head_last_q <= s_axis_tlast;
      head_user_q <= s_axis_tuser;
      head_config_q <= register_config;
    end
  end

  always_ff @(posedge spare_clock) begin
    spare_data_q <= s_axis_tdata;
    spare_last_q <= s_axis_tlast;
    spare_user_q <= s_axis_tuser;
    spare_config_q <= register_config;
  end

  assign s_axis_tready = ready_q;

  // framing state
  logic       frame_open_q;
  logic       column_open_q;
  logic [8:0] column_count_q;
  logic       frame_open_next;
  logic       column_open_next;
  logic [8:0] column_count_next;
  logic [STATUS_BITS-1:0] events;
  logic       start;
  logic       ending;
  logic       closing;
  logic       column_full;

  assign start = head_user_q[0];
  assign ending = head_user_q[1];
  assign closing = head_last_q | head_user_q[1];
  assign column_full = column_count_q[8];

  // rules in priority order
  always_comb begin
    command_write = 1'b0;
    command_open = 1'b0;
    command_first = 1'b0;
    command_close_open = 1'b0;
    command_end_open = 1'b0;
    command_close = 1'b0;
    command_end = 1'b0;
    command_point = column_count_q[7:0];
    frame_open_next = frame_open_q;
    column_open_next = column_open_q;
    column_count_next = column_count_q;
    events = '0;

    if (start) begin
      command_close_open = column_open_q;
      command_end_open = frame_open_q;
      command_open = 1'b1;
      command_first = 1'b1;
      command_write = 1'b1;
      command_point = 8'd0;
      command_close = closing;
      command_end = ending;
      frame_open_next = !ending;
      column_open_next = !closing;
      column_count_next = 9'd1;
      events[STATUS_EARLY_START] = frame_open_q;
      events[STATUS_SHORT_COLUMN] = (column_open_q & !column_full) | closing;
      events[STATUS_END_WITHOUT_LAST] = ending & !head_last_q;
    end else if (!frame_open_q) begin
      events[STATUS_NO_START] = 1'b1;
    end else if (column_open_q & column_full) begin
      command_close = closing;
      command_end = ending;
      frame_open_next = !ending;
      column_open_next = !closing;
      events[STATUS_LONG_COLUMN] = 1'b1;
      events[STATUS_END_WITHOUT_LAST] = ending & !head_last_q;
    end else begin
      command_open = !column_open_q;
      command_write = 1'b1;
      command_point = column_open_q ? column_count_q[7:0] : 8'd0;
      command_close = closing;
      command_end = ending;
      frame_open_next = !ending;
      column_open_next = !closing;
      column_count_next = {1'b0, command_point} + 9'd1;
      events[STATUS_SHORT_COLUMN] = closing & (command_point != 8'd255);
      events[STATUS_END_WITHOUT_LAST] = ending & !head_last_q;
    end
  end

  assign command_valid = head_valid_q;
  assign command_data = head_data_q;
  assign command_k = head_config_q[37:22];
  assign command_min_radius = head_config_q[21:6];
  assign command_min_support = head_config_q[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open_q <= 1'b0;
      column_open_q <= 1'b0;
      column_count_q <= '0;
    end else if (consume) begin
      frame_open_q <= frame_open_next;
      column_open_q <= column_open_next;
      column_count_q <= column_count_next;
    end
  end

  // Sticky status. The clear is taken at the first of the two edges that see it, so that an event at either edge
  // stays set, and an event wins over a clear at the same edge.
  logic [STATUS_BITS-1:0] clear_seen_q;
  logic [STATUS_BITS-1:0] clear_now;

  assign clear_now = status_clear & ~clear_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen_q <= '0;
      status <= '0;
    end else if (consume) begin
      clear_seen_q <= status_clear;
      status <= (status & ~clear_now) | events;
    end else begin
      clear_seen_q <= status_clear;
      status <= status & ~clear_now;
    end
  end

endmodule
