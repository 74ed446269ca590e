// Invariants of the window loader and its ring rows, checked inside the RTL
module orf_loader_checks
  import orf_pkg::*;
(
  input logic                      clk,
  input logic                      rst_n,

  // centre queue
  input logic [1:0]                write_pointer_q,

  // next centre and the ring row flags
  input logic [6:0]                next_beam_q,
  input logic [2:0]                next_row_q,
  input logic [RING_ROWS-1:0]      row_loaded_q,
  input logic                      issue,
  input logic [2:0]                centre_row,
  input logic                      centre_return,

  // window loads and ring writes
  input logic                      request_valid_q,
  input logic                      request_centre_q,
  input logic                      converted_valid,
  input logic [7:0]                converted_tag,

  // ring reads, selected one cycle ahead
  input logic [RING_ROWS-1:0][2:0] column_select_next,
  input logic [LANES-1:0][2:0]     lane_row_next,
  input logic [LANES-1:0]          lane_return_next,
  input logic [LANES-1:0]          lane_valid_next,
  input logic [LANES-1:0]          lane_inside_next
);

  // A new point is written into the ring at least LOAD_LATENCY cycles after its read request,
  // counted from the request's cycle to the writing edge, and the lanes finish with a row within
  // CENTRE_CYCLES of the issue that hands it over.
  localparam int CENTRE_CYCLES = (NEIGHBOURS + LANES - 1) / LANES;
  localparam int LOAD_LATENCY = CONVERTER_LATENCY + 4;
  localparam int HANDOVER_MARGIN = LOAD_LATENCY - CENTRE_CYCLES;
  localparam int UNWRITTEN = -1;

  longint cycle = 0;
  bit reset_seen = 0;

  // lane selects as the register array holds them
  logic [RING_ROWS-1:0][2:0] column_held;
  logic [LANES-1:0][2:0]     lane_row_held;
  logic [LANES-1:0]          lane_return_held;
  logic [LANES-1:0]          lane_reads_held;

  // last write and last read of every ring point
  longint written_at [RING_ROWS][ROW_POINTS];
  longint read_at [RING_ROWS][ROW_POINTS];

  // window load requests on their way to the ring
  longint request_at [$];

  initial
    orf_check_pkg::checkers++;

  function automatic int ring_row(input int row, input int offset);
    return (row + offset + RING_ROWS) % RING_ROWS;
  endfunction

  function automatic bit beam_inside(input int beam);
    return beam >= 0 && beam < BEAMS;
  endfunction

  function automatic void forget();
    for (int row = 0; row < RING_ROWS; row++) begin
      for (int position = 0; position < ROW_POINTS; position++) begin
        written_at[row][position] = UNWRITTEN;
        read_at[row][position] = UNWRITTEN;
      end
    end
    request_at.delete();
  endfunction

  function automatic void note_read(input int row, input int position);
    orf_check_pkg::ring_reads++;
    if (written_at[row][position] != UNWRITTEN)
      orf_check_pkg::keep_smallest(orf_check_pkg::closest_read_after_write, cycle - written_at[row][position]);
    read_at[row][position] = cycle;
  endfunction

  // The point register takes new data at the edge that ends its write cycle, so a read in that
  // cycle counts as a read 0 cycles before the write.
  function automatic void check_write(input int row, input int position);
    longint distance;
    orf_check_pkg::ring_writes++;
    if (read_at[row][position] != UNWRITTEN) begin
      distance = cycle - read_at[row][position];
      orf_check_pkg::keep_smallest(orf_check_pkg::closest_write_after_read, distance);
      ring_rewrite_distance: assert (distance >= HANDOVER_MARGIN)
      else
        orf_check_pkg::fail($sformatf("ring row %0d point %0d rewritten %0d cycles after a read, margin %0d (cycle %0d)",
                                      row, position, distance, HANDOVER_MARGIN, cycle));
    end
    written_at[row][position] = cycle;
  endfunction

  always @(posedge clk) begin
    int row;
    int column;
    longint latency;

    if (!rst_n) begin
      reset_seen = 1;
      forget();
    end else if (reset_seen) begin
      orf_check_pkg::cycles_checked++;

      // centre queue
      queue_pointer: assert (write_pointer_q != 2'd3)
      else
        orf_check_pkg::fail($sformatf("centre queue write pointer reached 3 (cycle %0d)", cycle));

      // ring rows load and clear in beam order
      for (int offset = -1; offset <= 2; offset++) begin
        if (beam_inside(int'(next_beam_q) + offset - 1) && beam_inside(int'(next_beam_q) + offset)) begin
          row_order: assert (!row_loaded_q[ring_row(next_row_q, offset)]
                             || row_loaded_q[ring_row(next_row_q, offset - 1)])
          else
            orf_check_pkg::fail($sformatf("ring row of beam %0d loaded without the row of beam %0d (flags %b, cycle %0d)",
                                          int'(next_beam_q) + offset, int'(next_beam_q) + offset - 1,
                                          row_loaded_q, cycle));
        end
      end

      // load latency against the hand-over margin
      if (converted_valid) begin
        if (request_at.size() == 0) begin
          orf_check_pkg::fail($sformatf("ring write without a load request (cycle %0d)", cycle));
        end else begin
          latency = cycle + 1 - request_at.pop_front();
          orf_check_pkg::keep_smallest(orf_check_pkg::shortest_load_latency, latency);
          orf_check_pkg::keep_largest(orf_check_pkg::longest_load_latency, latency);
          load_latency: assert (latency >= LOAD_LATENCY)
          else
            orf_check_pkg::fail($sformatf("point written into the ring %0d cycles after its request, at least %0d expected (cycle %0d)",
                                          latency, LOAD_LATENCY, cycle));
        end
      end
      if (request_valid_q && !request_centre_q)
        request_at.push_back(cycle);

      // reads of ring points, then writes
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_reads_held[lane]) begin
          row = int'(lane_row_held[lane]);
          column = int'(column_held[row]);
          if (column < WINDOW_COLUMNS)
            note_read(row, 2 * column + int'(lane_return_held[lane]));
        end
      end
      if (issue)
        note_read(int'(centre_row), 4 + int'(centre_return));
      if (converted_valid)
        check_write(int'(converted_tag[6:4]), int'(converted_tag[3:0]));
    end

    // selects registered by the array at this edge
    column_held = column_select_next;
    lane_row_held = lane_row_next;
    lane_return_held = lane_return_next;
    lane_reads_held = rst_n ? lane_valid_next & lane_inside_next : '0;
    cycle++;
  end

endmodule

// Bound to the RTL module by name, so the checks exist only where orf_window_loader is elaborated
// from its RTL. Sign-off refuses a bench that reaches into the design, so this file stays out of
// design.json and is built by scripts/internal_checks.sh alone. Runs on a netlist never carry it.
bind orf_window_loader orf_loader_checks u_loader_checks (.*);
