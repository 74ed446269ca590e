// Output stage: a four-entry beat buffer in front of m_axis, and the per-frame counts.
// The issuer reserves an entry for every centre, so the buffer cannot overflow whatever the
// back-pressure. The m_axis register is the head entry and three more wait in a small queue.
// The totals of a frame are published at the edge that transfers its end-of-frame beat.
module orf_axis_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reserve,
  output logic        can_reserve,
  input  logic        result_valid,
  input  logic [63:0] result_data,
  input  logic        result_last,
  input  logic [8:0]  result_user,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic [8:0]  m_axis_tuser,
  output logic [31:0] frame_count,
  output logic [31:0] frame_dropped,
  output logic [31:0] frame_empty
);

  localparam int OUTPUT_DEPTH = 4;
  localparam int QUEUE_DEPTH = OUTPUT_DEPTH - 1;

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [8:0]  user;
  } beat_t;

  function automatic logic [1:0] next_index(logic [1:0] index);
    return (index == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  beat_t      incoming;
  beat_t      head_q;
  beat_t [QUEUE_DEPTH-1:0] queue_q;
  logic [1:0] queue_read_q;
  logic [1:0] queue_write_q;
  logic [1:0] queue_count_q;
  logic [2:0] reserved_q;
  logic       transfer;
  logic       head_open;
  logic       queue_empty;
  logic       take_queue;
  logic       take_result;
  logic       push;

  assign incoming = {result_data, result_last, result_user};

  // reservations
  assign transfer = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
    end else if (reserve & ~transfer) begin
      reserved_q <= reserved_q + 3'd1;
    end else if (~reserve & transfer) begin
      reserved_q <= reserved_q - 3'd1;
    end
  end

  assign can_reserve = reserved_q < 3'(OUTPUT_DEPTH);

  // head and queue moves
  assign head_open = ~m_axis_tvalid | m_axis_tready;
  assign queue_empty = queue_count_q == 2'd0;
  assign take_queue = head_open & ~queue_empty;
  assign take_result = head_open & queue_empty & result_valid;
  assign push = result_valid & ~take_result;

  // Each queue entry is clocked only at the edge that pushes into it. The head stays on the free clock, because
  // it drives m_axis_tdata directly.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : entries
    logic entry_clock;

    orf_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (queue_write_q == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      queue_q[entry] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= '0;
    end else if (push) begin
      queue_write_q <= next_index(queue_write_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read_q <= '0;
    end else if (take_queue) begin
      queue_read_q <= next_index(queue_read_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= '0;
    end else if (push & ~take_queue) begin
      queue_count_q <= queue_count_q + 2'd1;
    end else if (~push & take_queue) begin
      queue_count_q <= queue_count_q - 2'd1;
    end
  end

  // stream register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (head_open) begin
      m_axis_tvalid <= ~queue_empty | result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_queue) begin
      head_q <= queue_q[queue_read_q];
    end else if (take_result) begin
      head_q <= incoming;
    end
  end

  assign m_axis_tdata = head_q.data;
  assign m_axis_tlast = head_q.last;
  assign m_axis_tuser = head_q.user;

  // frame counts
  logic        beat_empty;
  logic        beat_dropped;
  logic        frame_end;
  logic        frame_closing;
  logic        closed_q;
  logic        dropped_seen_q;
  logic        empty_seen_q;
  logic [31:0] frames_q;
  logic [31:0] running_dropped_q;
  logic [31:0] running_empty_q;
  logic [31:0] dropped_before;
  logic [31:0] empty_before;
  logic [1:0]  dropped_new;
  logic [1:0]  empty_new;
  logic [31:0] dropped_total;
  logic [31:0] empty_total;

  assign beat_empty = head_q.data[15:0] == 16'd0;
  assign beat_dropped = ~beat_empty & ~head_q.user[2];
  assign frame_end = head_q.user[1];
  assign frame_closing = transfer & frame_end;

  // The running totals trail the stream by one beat, and m_axis_tready only selects the published
  // totals, because tready arrives late in the cycle and must reach no adder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_q <= 1'b0;
      dropped_seen_q <= 1'b0;
      empty_seen_q <= 1'b0;
    end else begin
      closed_q <= frame_closing;
      dropped_seen_q <= transfer & beat_dropped & ~frame_end;
      empty_seen_q <= transfer & beat_empty & ~frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_dropped_q <= '0;
      running_empty_q <= '0;
    end else if (closed_q) begin
      running_dropped_q <= '0;
      running_empty_q <= '0;
    end else begin
      running_dropped_q <= running_dropped_q + 32'(dropped_seen_q);
      running_empty_q <= running_empty_q + 32'(empty_seen_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_q <= '0;
    end else begin
      frames_q <= frames_q + 32'(closed_q);
    end
  end

  // published at the edge that transfers the end-of-frame beat
  assign dropped_before = closed_q ? '0 : running_dropped_q;
  assign empty_before = closed_q ? '0 : running_empty_q;
  assign dropped_new = {1'b0, dropped_seen_q} + {1'b0, beat_dropped};
  assign empty_new = {1'b0, empty_seen_q} + {1'b0, beat_empty};
  assign dropped_total = dropped_before + 32'(dropped_new);
  assign empty_total = empty_before + 32'(empty_new);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= '0;
      frame_dropped <= '0;
      frame_empty <= '0;
    end else if (frame_closing) begin
      frame_count <= frames_q + 32'(closed_q) + 32'd1;
      frame_dropped <= dropped_total;
      frame_empty <= empty_total;
    end
  end

endmodule
