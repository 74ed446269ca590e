// Self-checking top-level testbench of orf against the reference model
module orf_tb;
  import orf_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks and resets
  logic clk_core;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_cfg_n;

  // input stream
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [63:0] s_axis_tdata;
  logic s_axis_tlast;
  logic [1:0] s_axis_tuser;

  // output stream
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic [8:0] m_axis_tuser;

  // register interface
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [7:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [7:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  // scan, idle in functional use
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  orf dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // scene styles
  localparam int SCENE_WORKLOAD = 0;
  localparam int SCENE_DUAL = 1;
  localparam int SCENE_PATCHES = 2;

  // Twin returns name one point by both fold paths and convert a few units apart, with four times the squared
  // distance at most 48 over four million random twins. A minimum radius of 8 range units with k at 0 gives a
  // limit of 64, so each twin is a hit of the other, and an error of more than 8 units in either one is a miss.
  localparam logic [15:0] TWIN_K = 16'd0;
  localparam logic [15:0] TWIN_MIN_RADIUS = 16'd8;
  localparam logic [5:0] TWIN_MIN_SUPPORT = 6'd1;

  // status latency bounds in clk_core edges, from the accepting edge to the flop
  localparam int STATUS_LATENCY_MIN = 1;
  localparam int STATUS_LATENCY_MAX = 8;

  localparam int ERRORS_SHOWN = 8;
  localparam int ERRORS_TO_STOP = 20;

  typedef struct {
    logic [63:0] data;
    bit last;
    logic [1:0] user;
    int gap;
    longint at_edge;
    bit with_write;
  } input_beat_t;

  typedef struct {
    logic [7:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    longint start_edge;
    int response_delay;
    bit overlap;
    bit hand_check;
    logic [31:0] hand_value;
  } register_access_t;

  typedef struct {
    register_access_t access;
    logic [31:0] value;
    logic [31:0] care;
    longint edge_taken;
  } read_expectation_t;

  // run control
  string test_name;
  real period_ns;
  longint edge_number;
  longint watchdog_edges;
  int error_count;
  longint unsigned random_state;

  // values before the coming clk_core edge
  logic sampled_rst_core_n;
  logic sampled_rst_cfg_n;
  logic sampled_s_valid;
  logic sampled_s_ready;
  logic [63:0] sampled_s_data;
  logic sampled_s_last;
  logic [1:0] sampled_s_user;
  logic sampled_m_valid;
  logic sampled_m_ready;
  logic [63:0] sampled_m_data;
  logic sampled_m_last;
  logic [8:0] sampled_m_user;
  logic sampled_awvalid;
  logic sampled_awready;
  logic sampled_wvalid;
  logic sampled_wready;
  logic sampled_bvalid;
  logic sampled_bready;
  logic [1:0] sampled_bresp;
  logic sampled_arvalid;
  logic sampled_arready;
  logic sampled_rvalid;
  logic sampled_rready;
  logic [31:0] sampled_rdata;
  logic [1:0] sampled_rresp;

  // reset tracking
  longint core_reset_from;
  longint core_reset_until;
  longint cfg_reset_from;
  longint cfg_reset_until;
  int core_low;
  int core_since_release;
  int cfg_low;
  int cfg_since_release;
  int core_resets;
  int cfg_resets;
  int reset_stages;
  bit checking;

  // reference model and register mirror
  orf_model model;
  logic [15:0] config_k;
  logic [15:0] config_min_radius;
  logic [5:0] config_min_support;
  longint frame_count;
  longint dropped_count;
  longint empty_count;
  longint event_edge [$];
  longint event_beat [$];
  int event_bit [$];
  longint processed_edge [longint];
  longint beat_number;
  longint waiting_beat [$];
  int waiting_column [$];
  longint clear_edge [$];
  int clear_bit [$];
  longint oldest_event_earliest [STATUS_BITS];
  longint oldest_event_latest [STATUS_BITS];
  longint oldest_clear [STATUS_BITS];
  int status_latency_min [STATUS_BITS];
  int status_latency_max [STATUS_BITS];
  int lanes;

  // input driver
  input_beat_t input_queue [$];
  bit input_presenting;
  bit input_gap_loaded;
  int input_gap_count;
  int input_idle_percent;
  longint last_input_edge;
  longint last_start_edge;
  longint input_beats;
  longint input_waits;

  // output driver and checker
  int output_ready_percent;
  bit output_hold;
  bit output_with_read;
  longint output_ready_edge;
  bit output_held;
  logic [63:0] held_data;
  logic held_last;
  logic [8:0] held_user;
  longint output_beats;
  longint last_frame_end_edge;
  longint first_beat_edge [int];
  bit read_counts_after_frame;

  // hand-calculated expectations for one column
  int hand_column;
  int hand_support [int];
  bit hand_keep [int];
  int hand_beats;

  // register master
  register_access_t write_queue [$];
  register_access_t read_queue [$];
  bit write_address_active;
  register_access_t write_access;
  register_access_t write_response [$];
  int write_response_wait;
  bit read_address_active;
  register_access_t read_access;
  read_expectation_t read_response [$];
  int read_response_wait;
  longint last_write_edge;
  longint last_read_edge;
  logic [31:0] last_read_data;
  bit axil_held_b;
  bit axil_held_r;
  logic [31:0] held_rdata;
  bit poll_enable;
  int poll_period;
  longint register_reads;
  longint register_writes;

  // measured register latencies
  int read_latency;
  int write_latency;

  // the scene's column counter keeps azimuth moving across frames
  int scene_column;

  // patches of surface in random directions, one per block of eight beams
  logic [15:0] patch_elevation [16];
  logic [15:0] patch_azimuth [16];
  int patch_range [16];

  // twin frames that finish_run adds after the run's closing reads, and the first one's number
  int twin_frames;
  int twin_columns;
  int twin_edge_percent;
  int twin_ready_percent;
  bit twin_poll;
  int twin_first_frame;
  longint twin_points_sent;
  longint twin_points_checked;

  // clocks

  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    edge_number = 0;
    period_ns = 12.71565;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      edge_number = edge_number + 1;
      clk_core = 1'b1;
      clk_cfg = !clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // clk_cfg rises with every odd clk_core edge
  function automatic bit is_cfg_edge(input longint number);
    return number[0];
  endfunction

  // random numbers, independent of the simulator's seed

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // errors

  task automatic finish_fail(input string reason);
    $display("orf_tb %s: %0d errors, stopped at edge %0d: %s", test_name, error_count, edge_number, reason);
    $display("BENCH FAIL");
    $finish;

    // the simulator ends the run at the end of this time step
    forever
      #1000;
  endtask

  task automatic report(input string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN)
      $display("orf_tb edge %0d: %s", edge_number, message);
    if (error_count >= ERRORS_TO_STOP)
      finish_fail("too many errors");
  endtask

  // failures of the internal checks, when a build binds them into the RTL
  task automatic take_internal_failures();
    while (orf_check_pkg::failures.size() > 0)
      report({"internal check: ", orf_check_pkg::failures.pop_front()});
  endtask

  // register mirror

  // Beats pass the input stage in order, and a beat that opens column n waits
  // for the slot of column n-6. Until that is known, its status bits may set at
  // any later edge.
  function automatic void record_status(input logic [STATUS_BITS-1:0] events, input longint at_edge,
                                        input int opened_column);
    for (int b = 0; b < STATUS_BITS; b++) begin
      if (events[b]) begin
        event_edge.push_back(at_edge);
        event_beat.push_back(beat_number);
        event_bit.push_back(b);
      end
    end
    waiting_beat.push_back(beat_number);
    waiting_column.push_back(opened_column);
    beat_number++;
  endfunction

  function automatic void advance_waiting();
    while (waiting_beat.size() > 0) begin
      if (waiting_column[0] >= 6 && !model.slot_released(waiting_column[0] - 6))
        break;
      processed_edge[waiting_beat[0]] = edge_number;
      void'(waiting_beat.pop_front());
      void'(waiting_column.pop_front());
    end

    // events older than any latency fold into one edge per bit
    while (event_edge.size() > 0 && processed_edge.exists(event_beat[0])
           && processed_edge[event_beat[0]] < edge_number - 64) begin
      oldest_event_earliest[event_bit[0]] = event_edge[0] + status_latency_min[event_bit[0]];
      oldest_event_latest[event_bit[0]] = processed_edge[event_beat[0]] + status_latency_max[event_bit[0]];
      void'(event_edge.pop_front());
      void'(event_beat.pop_front());
      void'(event_bit.pop_front());
    end
  endfunction

  function automatic void record_clear(input logic [STATUS_BITS-1:0] mask, input longint at_edge);
    for (int b = 0; b < STATUS_BITS; b++) begin
      if (mask[b]) begin
        clear_edge.push_back(at_edge);
        clear_bit.push_back(b);
      end
    end
    while (clear_edge.size() > 0 && clear_edge[0] < at_edge - 64) begin
      oldest_clear[clear_bit[0]] = clear_edge[0];
      void'(clear_edge.pop_front());
      void'(clear_bit.pop_front());
    end
  endfunction

  function automatic void forget_status();
    event_edge.delete();
    event_beat.delete();
    event_bit.delete();
    processed_edge.delete();
    waiting_beat.delete();
    waiting_column.delete();
    clear_edge.delete();
    clear_bit.delete();
    for (int b = 0; b < STATUS_BITS; b++) begin
      oldest_event_earliest[b] = -1000;
      oldest_event_latest[b] = -1000;
      oldest_clear[b] = -1000;
    end
  endfunction

  // A write of 1 at write edge W clears what was set up to W, from edge W+1 on,
  // and an event at W+1 or later survives it. Returns 0, 1, or 2 when the
  // event timing allows either.
  function automatic int status_bit(input int b, input longint read_edge);
    longint last_clear;
    longint earliest;
    longint latest;
    bit surely;
    bit possibly;
    last_clear = oldest_clear[b];
    for (int i = 0; i < clear_edge.size(); i++) begin
      if (clear_bit[i] == b && clear_edge[i] + 1 <= read_edge - 1 && clear_edge[i] > last_clear)
        last_clear = clear_edge[i];
    end
    surely = oldest_event_latest[b] <= read_edge - 1 && oldest_event_earliest[b] > last_clear;
    possibly = oldest_event_earliest[b] <= read_edge - 1 && oldest_event_latest[b] > last_clear;
    for (int i = 0; i < event_edge.size(); i++) begin
      if (event_bit[i] != b)
        continue;
      earliest = event_edge[i] + status_latency_min[b];
      latest = processed_edge.exists(event_beat[i]) ? processed_edge[event_beat[i]] + status_latency_max[b]
                                                     : 64'h7FFF_FFFF_FFFF;
      if (latest <= read_edge - 1 && earliest > last_clear)
        surely = 1;
      if (earliest <= read_edge - 1 && latest > last_clear)
        possibly = 1;
    end
    if (surely)
      return 1;
    return possibly ? 2 : 0;
  endfunction

  function automatic void expected_status(input longint read_edge, output logic [31:0] value,
                                          output logic [31:0] care);
    int state;
    value = '0;
    care = '1;
    for (int b = 0; b < STATUS_BITS; b++) begin
      state = status_bit(b, read_edge);
      value[b] = state == 1;
      care[b] = state != 2;
    end
  endfunction

  // the value that a read returns at read_edge, with the bits that must match
  function automatic void expected_register(input logic [7:0] address, input longint read_edge,
                                            output logic [31:0] value, output logic [31:0] care);
    value = '0;
    care = '1;
    case (address[7:2])
      6'd0: begin
        value = {IDENT_CODE, IDENT_VERSION, 8'(lanes)};
        if (lanes == 0)
          care[7:0] = '0;
      end
      6'd1: value[15:0] = config_k;
      6'd2: value[15:0] = config_min_radius;
      6'd3: value[5:0] = config_min_support;
      6'd4: expected_status(read_edge, value, care);
      6'd5: value = 32'(frame_count);
      6'd6: value = 32'(dropped_count);
      6'd7: value = 32'(empty_count);
      default: value = '0;
    endcase
  endfunction

  function automatic void register_write(input logic [7:0] address, input logic [31:0] data,
                                         input logic [3:0] strobe, input longint write_edge);
    case (address[7:2])
      6'd1: begin
        if (strobe[0])
          config_k[7:0] = data[7:0];
        if (strobe[1])
          config_k[15:8] = data[15:8];
      end
      6'd2: begin
        if (strobe[0])
          config_min_radius[7:0] = data[7:0];
        if (strobe[1])
          config_min_radius[15:8] = data[15:8];
      end
      6'd3: begin
        if (strobe[0])
          config_min_support = data[5:0];
      end
      6'd4: begin
        if (strobe[0])
          record_clear(data[STATUS_BITS-1:0], write_edge);
      end
      default: ;
    endcase
    register_writes++;
  endfunction

  function automatic void core_reset_acts();
    model.flush();
    frame_count = 0;
    dropped_count = 0;
    empty_count = 0;
    forget_status();
    output_held = 0;
    core_resets++;
  endfunction

  function automatic void cfg_reset_acts();
    config_k = DEFAULT_K;
    config_min_radius = DEFAULT_MIN_RADIUS;
    config_min_support = DEFAULT_MIN_SUPPORT;
    cfg_resets++;
  endfunction

  // one clk_core cycle: sample before the edge, account for it, drive after it

  task automatic sample();
    sampled_rst_core_n = rst_core_n;
    sampled_rst_cfg_n = rst_cfg_n;
    sampled_s_valid = s_axis_tvalid;
    sampled_s_ready = s_axis_tready;
    sampled_s_data = s_axis_tdata;
    sampled_s_last = s_axis_tlast;
    sampled_s_user = s_axis_tuser;
    sampled_m_valid = m_axis_tvalid;
    sampled_m_ready = m_axis_tready;
    sampled_m_data = m_axis_tdata;
    sampled_m_last = m_axis_tlast;
    sampled_m_user = m_axis_tuser;
    sampled_awvalid = s_axil_awvalid;
    sampled_awready = s_axil_awready;
    sampled_wvalid = s_axil_wvalid;
    sampled_wready = s_axil_wready;
    sampled_bvalid = s_axil_bvalid;
    sampled_bready = s_axil_bready;
    sampled_bresp = s_axil_bresp;
    sampled_arvalid = s_axil_arvalid;
    sampled_arready = s_axil_arready;
    sampled_rvalid = s_axil_rvalid;
    sampled_rready = s_axil_rready;
    sampled_rdata = s_axil_rdata;
    sampled_rresp = s_axil_rresp;
  endtask

  task automatic track_resets(input bit cfg_edge);
    if (!sampled_rst_core_n) begin
      core_low++;
      core_since_release = 0;
    end else begin
      if (core_low > 0)
        core_since_release = 1;
      else if (core_since_release > 0 && core_since_release < 1000)
        core_since_release++;
      core_low = 0;
    end

    if (cfg_edge) begin
      if (!sampled_rst_cfg_n) begin
        cfg_low++;
        cfg_since_release = 0;
      end else begin
        if (cfg_low > 0)
          cfg_since_release = 1;
        else if (cfg_since_release > 0 && cfg_since_release < 1000)
          cfg_since_release++;
        cfg_low = 0;
      end
    end
  endtask

  // Each reset passes its synchroniser's reset_stages (two, or none while scan_mode
  // bypasses them) and clears its flops at the next edge. Ports hold their reset
  // values from the low edge after that until the domain leaves reset, at edge
  // reset_stages + 1 after release.
  task automatic check_reset_ports(input bit cfg_edge);
    if (core_low >= reset_stages + 2 || (core_since_release >= 1 && core_since_release <= reset_stages + 1)) begin
      if (sampled_s_ready)
        report("s_axis_tready is high while the core is in reset");
      if (sampled_m_valid)
        report("m_axis_tvalid is high while the core is in reset");
    end
    if (core_since_release == reset_stages + 2 && !sampled_s_ready)
      report($sformatf("s_axis_tready did not rise at clk_core edge %0d after reset", reset_stages + 1));

    if (cfg_edge && (cfg_low >= reset_stages + 2
                     || (cfg_since_release >= 1 && cfg_since_release <= reset_stages + 1))) begin
      if (sampled_awready || sampled_wready || sampled_arready || sampled_bvalid || sampled_rvalid)
        report("a register interface ready or valid is high while clk_cfg is in reset");
    end
  endtask

  function automatic bit cfg_settled();
    return cfg_low == 0 && !(cfg_since_release >= 1 && cfg_since_release <= reset_stages + 1);
  endfunction

  task automatic observe_read();
    read_expectation_t expectation;
    logic [31:0] difference;

    // held read data
    if (axil_held_r && (!sampled_rvalid || sampled_rdata != held_rdata))
      report("read data changed or vanished before rready");
    axil_held_r = sampled_rvalid && !sampled_rready && cfg_low < reset_stages + 1;
    held_rdata = sampled_rdata;

    if (sampled_arready && sampled_rvalid && !sampled_rready)
      report("arready is high while read data waits");

    if (sampled_rvalid && sampled_rready) begin
      if (read_response.size() == 0) begin
        report("read data without a read request");
      end else begin
        expectation = read_response.pop_front();
        read_response_wait = read_response.size() > 0 ? read_response[0].access.response_delay : 0;
        last_read_data = sampled_rdata;
        register_reads++;
        if (sampled_rresp != 2'b00)
          report($sformatf("read of 0x%02x answered with response %0d", expectation.access.address, sampled_rresp));
        if (expectation.access.address[7:2] == 6'd0 && lanes == 0) begin
          lanes = int'(sampled_rdata[7:0]);
          if (lanes < 4 || lanes > 7)
            report($sformatf("IDENT reports %0d lanes", lanes));
        end
        difference = (sampled_rdata ^ expectation.value) & expectation.care;
        if (difference != 0)
          report($sformatf("read of 0x%02x at edge %0d returned 0x%08x, expected 0x%08x (mask 0x%08x)",
                           expectation.access.address, expectation.edge_taken, sampled_rdata,
                           expectation.value, expectation.care));
        if (expectation.access.hand_check && sampled_rdata != expectation.access.hand_value)
          report($sformatf("read of 0x%02x returned 0x%08x, hand-calculated 0x%08x",
                           expectation.access.address, sampled_rdata, expectation.access.hand_value));
      end
    end else if (sampled_rvalid && read_response.size() == 0 && cfg_settled()) begin
      report("rvalid without a read request");
    end

    if (sampled_arvalid && sampled_arready) begin
      if (!read_address_active) begin
        report("read address taken without arvalid from the bench");
      end else begin
        expectation.access = read_access;
        expectation.edge_taken = edge_number;
        expected_register(read_access.address, edge_number, expectation.value, expectation.care);
        if (read_response.size() == 0)
          read_response_wait = read_access.response_delay;
        read_response.push_back(expectation);
        read_address_active = 0;
        last_read_edge = edge_number;
      end
    end
  endtask

  task automatic observe_write();
    bit address_taken;
    bit data_taken;
    register_access_t finished;

    if (axil_held_b && !sampled_bvalid)
      report("bvalid fell before bready");
    axil_held_b = sampled_bvalid && !sampled_bready && cfg_low < reset_stages + 1;

    if (sampled_awready && sampled_bvalid && !sampled_bready)
      report("awready is high while a write response waits");

    if (sampled_bvalid && sampled_bready) begin
      if (write_response.size() == 0) begin
        report("write response without a write");
      end else begin
        finished = write_response.pop_front();
        write_response_wait = write_response.size() > 0 ? write_response[0].response_delay : 0;
        if (sampled_bresp != 2'b00)
          report($sformatf("write of 0x%02x answered with response %0d", finished.address, sampled_bresp));
      end
    end else if (sampled_bvalid && write_response.size() == 0 && cfg_settled()) begin
      report("bvalid without a write");
    end

    address_taken = sampled_awvalid && sampled_awready;
    data_taken = sampled_wvalid && sampled_wready;
    if (address_taken != data_taken)
      report("awready and wready did not rise together");
    if (address_taken && data_taken) begin
      if (!write_address_active) begin
        report("write taken without valid from the bench");
      end else begin
        register_write(write_access.address, write_access.data, write_access.strobe, edge_number);
        if (write_response.size() == 0)
          write_response_wait = write_access.response_delay;
        write_response.push_back(write_access);
        write_address_active = 0;
        last_write_edge = edge_number;
      end
    end
  endtask

  task automatic observe_input();
    logic [STATUS_BITS-1:0] events;
    int columns_before;
    if (sampled_s_valid && sampled_s_ready) begin
      columns_before = model.columns.size();
      events = model.accept(sampled_s_data, sampled_s_last, sampled_s_user, config_k, config_min_radius, config_min_support);
      record_status(events, edge_number, model.columns.size() > columns_before ? model.columns.size() - 1 : -1);
      input_beats++;
      last_input_edge = edge_number;
      if (sampled_s_user[0])
        last_start_edge = edge_number;
      if (input_queue.size() > 0)
        void'(input_queue.pop_front());
      input_presenting = 0;
      input_gap_loaded = 0;
    end else if (sampled_s_valid) begin
      input_waits++;
    end
  endtask

  task automatic push_count_reads();
    register_access_t access;
    access = '{address: ADDRESS_FRAME_COUNT, data: 0, strobe: 0, start_edge: 0, response_delay: 0,
               overlap: 0, hand_check: 0, hand_value: 0};
    read_queue.push_back(access);
    access.address = ADDRESS_DROPPED;
    read_queue.push_back(access);
    access.address = ADDRESS_EMPTY;
    read_queue.push_back(access);
  endtask

  task automatic check_hand_beat(input int point, input logic [8:0] expected_user);
    int support;
    bit keep;
    support = hand_support.exists(point) ? hand_support[point] : 0;
    keep = hand_keep.exists(point) ? hand_keep[point] : 0;
    if (int'(sampled_m_user[8:3]) != support || sampled_m_user[2] != keep)
      report($sformatf("hand case point %0d: support %0d keep %0d, hand-calculated support %0d keep %0d",
                       point, sampled_m_user[8:3], sampled_m_user[2], support, keep));
    if (int'(expected_user[8:3]) != support || expected_user[2] != keep)
      report($sformatf("model disagrees with the hand case at point %0d: support %0d keep %0d",
                       point, expected_user[8:3], expected_user[2]));
    hand_beats++;
  endtask

  // a present twin leaves kept, with its twin among its support
  task automatic check_twin_beat(input int column_index, input logic [8:0] expected_user);
    if (expected_user[8:3] == 6'd0)
      report($sformatf("the model finds no twin for column %0d point %0d, so the twin radius is too small",
                       column_index, model.output_point));
    if (sampled_m_user[8:3] == 6'd0 || !sampled_m_user[2])
      report($sformatf("twin column %0d point %0d left with support %0d keep %0d, so a twin moved",
                       column_index, model.output_point, sampled_m_user[8:3], sampled_m_user[2]));
    twin_points_checked++;
  endtask

  task automatic observe_output();
    logic [63:0] expected_data;
    bit expected_last;
    logic [8:0] expected_user;
    orf_column column;

    if (output_held && (!sampled_m_valid || sampled_m_data != held_data || sampled_m_last != held_last
                        || sampled_m_user != held_user))
      report("output beat changed or vanished before m_axis_tready");
    output_held = sampled_m_valid && !sampled_m_ready && core_low < reset_stages + 1;
    held_data = sampled_m_data;
    held_last = sampled_m_last;
    held_user = sampled_m_user;

    if (!(sampled_m_valid && sampled_m_ready))
      return;

    if (!model.pending()) begin
      report($sformatf("extra output beat 0x%016x user 0x%03x", sampled_m_data, sampled_m_user));
      return;
    end
    column = model.columns[model.output_column];
    if (!model.expected(expected_data, expected_last, expected_user)) begin
      report($sformatf("output beat of column %0d point %0d left before the input that decides it",
                       column.index, model.output_point));
      finish_fail("output ahead of input");
    end

    // The message is built in parts because Verilator reads only a single literal as a format.
    if (sampled_m_data != expected_data || sampled_m_last != expected_last || sampled_m_user != expected_user)
      report({$sformatf("frame %0d column %0d point %0d (beam %0d return %0d): ", column.frame.number, column.index,
                        model.output_point, model.output_point >> 1, model.output_point & 1),
              $sformatf("got data 0x%016x last %0d keep %0d support %0d user[1:0] %0d, ", sampled_m_data,
                        sampled_m_last, sampled_m_user[2], sampled_m_user[8:3], sampled_m_user[1:0]),
              $sformatf("expected data 0x%016x last %0d keep %0d support %0d user[1:0] %0d", expected_data,
                        expected_last, expected_user[2], expected_user[8:3], expected_user[1:0])});
    if (model.output_column == hand_column)
      check_hand_beat(model.output_point, expected_user);
    if (twin_first_frame >= 0 && column.frame.number >= twin_first_frame && expected_data[15:0] != 16'd0)
      check_twin_beat(column.index, expected_user);
    if (model.output_point == 0)
      first_beat_edge[model.output_column] = edge_number;
    output_beats++;
    if (model.advance(expected_data, expected_user)) begin
      frame_count++;
      dropped_count = model.completed_dropped;
      empty_count = model.completed_empty;
      last_frame_end_edge = edge_number;
      if (read_counts_after_frame)
        push_count_reads();
    end
  endtask

  task automatic observe();
    bit cfg_edge;
    cfg_edge = is_cfg_edge(edge_number);
    track_resets(cfg_edge);
    check_reset_ports(cfg_edge);

    // reads see every register as it stood before this edge
    if (cfg_edge && checking)
      observe_read();
    observe_input();
    if (cfg_edge && checking)
      observe_write();
    if (checking)
      observe_output();
    advance_waiting();

    if (core_low == reset_stages + 1)
      core_reset_acts();
    if (cfg_edge && cfg_low == reset_stages + 1)
      cfg_reset_acts();
    if (cfg_edge && cfg_low == (reset_stages > 0 ? reset_stages : 1)) begin
      write_address_active = 0;
      read_address_active = 0;
      write_response.delete();
      read_response.delete();
      axil_held_b = 0;
      axil_held_r = 0;
    end
  endtask

  // drivers

  task automatic apply_reset_pins();
    rst_core_n = !(edge_number >= core_reset_from && edge_number < core_reset_until);
    rst_cfg_n = !(edge_number >= cfg_reset_from && edge_number < cfg_reset_until);
  endtask

  task automatic drive_input();
    bit wait_for_write;
    if (!input_presenting && input_queue.size() > 0) begin
      if (!input_gap_loaded) begin
        input_gap_count = input_queue[0].gap;
        input_gap_loaded = 1;
      end
      wait_for_write = input_queue[0].with_write && (write_address_active || write_queue.size() > 0)
        && !(is_cfg_edge(edge_number + 1) && sampled_awready && sampled_wready && s_axil_awvalid && s_axil_wvalid);
      if (input_gap_count > 0)
        input_gap_count--;
      else if (input_queue[0].at_edge > edge_number + 1)
        input_presenting = 0;
      else if (wait_for_write)
        input_presenting = 0;
      else if (input_idle_percent > 0 && chance(input_idle_percent))
        input_presenting = 0;
      else
        input_presenting = 1;
    end
    s_axis_tvalid = input_presenting;
    if (input_presenting) begin
      s_axis_tdata = input_queue[0].data;
      s_axis_tlast = input_queue[0].last;
      s_axis_tuser = input_queue[0].user;
    end
  endtask

  task automatic drive_output();
    if (output_with_read)
      m_axis_tready = is_cfg_edge(edge_number + 1) && sampled_arready && s_axil_arvalid;
    else if (output_ready_edge >= 0)
      m_axis_tready = edge_number + 1 == output_ready_edge;
    else if (output_hold)
      m_axis_tready = 1'b0;
    else
      m_axis_tready = output_ready_percent >= 100 || chance(output_ready_percent);
  endtask

  task automatic poll_registers();
    register_access_t access;
    logic [7:0] address;
    if (!poll_enable || read_address_active || read_queue.size() > 0 || read_response.size() > 0)
      return;
    if (random_word() % poll_period != 0)
      return;
    address = 8'(random_range(0, 9) * 4);
    if (address > ADDRESS_EMPTY)
      address = ADDRESS_STATUS;
    access = '{address: address, data: 0, strobe: 0, start_edge: 0, response_delay: random_range(0, 3),
               overlap: 0, hand_check: 0, hand_value: 0};
    read_queue.push_back(access);
  endtask

  task automatic drive_axil();
    bit aborted;
    aborted = !rst_cfg_n && cfg_low >= reset_stages;
    poll_registers();

    // write address and data
    if (!aborted && rst_cfg_n && !write_address_active && write_queue.size() > 0
        && write_queue[0].start_edge <= edge_number
        && (write_response.size() == 0 || write_queue[0].overlap)) begin
      write_access = write_queue.pop_front();
      write_address_active = 1;
    end
    if (aborted)
      write_address_active = 0;
    s_axil_awvalid = write_address_active;
    s_axil_wvalid = write_address_active;
    if (write_address_active) begin
      s_axil_awaddr = write_access.address;
      s_axil_wdata = write_access.data;
      s_axil_wstrb = write_access.strobe;
    end

    // write response
    if (write_response.size() > 0 && write_response_wait > 0)
      write_response_wait--;
    s_axil_bready = !aborted && write_response.size() > 0 && write_response_wait == 0;

    // read address
    if (!aborted && rst_cfg_n && !read_address_active && read_queue.size() > 0
        && read_queue[0].start_edge <= edge_number
        && (read_response.size() == 0 || read_queue[0].overlap)) begin
      read_access = read_queue.pop_front();
      read_address_active = 1;
    end
    if (aborted)
      read_address_active = 0;
    s_axil_arvalid = read_address_active;
    if (read_address_active)
      s_axil_araddr = read_access.address;

    // read data
    if (read_response.size() > 0 && read_response_wait > 0)
      read_response_wait--;
    s_axil_rready = !aborted && read_response.size() > 0 && read_response_wait == 0;
  endtask

  task automatic drive();
    apply_reset_pins();
    drive_input();
    drive_output();
    drive_axil();
  endtask

  // The engine is one process, so the simulator builds observe() and drive()
  // once instead of at every place that waits for a cycle.
  event cycle_done;

  task automatic engine();
    forever begin
      @(negedge clk_core);
      sample();
      @(posedge clk_core);
      #1;
      observe();
      take_internal_failures();
      drive();
      if (edge_number > watchdog_edges)
        finish_fail("watchdog");
      ->cycle_done;
    end
  endtask

  task automatic step();
    @(cycle_done);
  endtask

  task automatic wait_edges(input int count);
    repeat (count)
      step();
  endtask

  // register accesses

  function automatic register_access_t access_of(input logic [7:0] address, input logic [31:0] data,
                                                 input logic [3:0] strobe);
    register_access_t access;
    access = '{address: address, data: data, strobe: strobe, start_edge: 0, response_delay: 0,
               overlap: 0, hand_check: 0, hand_value: 0};
    return access;
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    write_queue.push_back(access_of(address, data, 4'hF));
  endtask

  task automatic read_register(input logic [7:0] address);
    read_queue.push_back(access_of(address, 0, 0));
  endtask

  task automatic read_register_by_hand(input logic [7:0] address, input logic [31:0] value);
    register_access_t access;
    access = access_of(address, 0, 0);
    access.hand_check = 1;
    access.hand_value = value;
    read_queue.push_back(access);
  endtask

  function automatic bit axil_idle();
    return write_queue.size() == 0 && read_queue.size() == 0 && !write_address_active && !read_address_active
      && write_response.size() == 0 && read_response.size() == 0;
  endfunction

  task automatic wait_axil();
    longint limit;
    limit = edge_number + 2000;
    while (!axil_idle()) begin
      step();
      if (edge_number > limit)
        finish_fail("register access did not complete");
    end
  endtask

  task automatic write_config(input logic [15:0] k, input logic [15:0] min_radius, input logic [5:0] min_support);
    write_register(ADDRESS_K, {16'd0, k});
    write_register(ADDRESS_MIN_RADIUS, {16'd0, min_radius});
    write_register(ADDRESS_MIN_SUPPORT, {26'd0, min_support});
  endtask

  task automatic read_all_registers();
    for (int i = 0; i < 8; i++)
      read_register(8'(i * 4));
  endtask

  // traffic

  function automatic logic [63:0] make_point(input logic [15:0] range_value, input logic [15:0] elevation,
                                             input logic [15:0] azimuth);
    return {azimuth, elevation, 8'(random_word()), 8'(random_word()), range_value};
  endfunction

  function automatic logic [15:0] clamp_range(input int value);
    if (value < 1)
      return 16'd1;
    if (value > 65535)
      return 16'hFFFF;
    return 16'(value);
  endfunction

  // Ground, walls and far background for one lidar head, with some empty
  // returns, second returns behind the first, and isolated outliers.
  function automatic logic [63:0] scene_point(input int style, input int column_number, input int point);
    int beam;
    int base;
    int range_value;
    real elevation_radians;
    logic [15:0] elevation;
    logic [15:0] azimuth;
    beam = point >> 1;
    elevation = 16'((beam - 64) * 43);
    azimuth = 16'(column_number * 64 + random_range(0, 2));
    elevation_radians = real'($signed(elevation)) * 6.283185307179586 / 65536.0;

    if (style == SCENE_PATCHES) begin
      base = patch_range[beam / 8] + 5 * (beam % 8) + random_range(-30, 30);
      elevation = patch_elevation[beam / 8] + 16'(6 * (beam % 8) + random_range(0, 3));
      azimuth = patch_azimuth[beam / 8] + 16'(6 * column_number + random_range(0, 3));
      if ((point & 1) == 1 && chance(50))
        return make_point(16'd0, elevation, azimuth);
      if ((point & 1) == 1)
        base = base + random_range(0, 80);
      return make_point(clamp_range(base), elevation, azimuth);
    end

    if (style == SCENE_DUAL) begin
      base = 5000 + 40 * beam + random_range(-300, 300);
      if ((point & 1) == 0)
        return make_point(clamp_range(base), elevation, azimuth);
      if (chance(40))
        return make_point(16'd0, elevation, azimuth);
      return make_point(clamp_range(base + random_range(-200, 600)), elevation, azimuth);
    end

    if (beam < 40)
      base = $rtoi(2000.0 / $sin(-elevation_radians));
    else if (beam < 100)
      base = 9000 + $rtoi(600.0 * $sin(real'(column_number) * 0.1)) + 8 * beam;
    else
      base = 30000 + 150 * beam + $rtoi(1000.0 * $sin(real'(column_number) * 0.05));

    if ((point & 1) == 0) begin
      if (chance(4))
        range_value = 0;
      else if (chance(3))
        range_value = random_range(300, 65535);
      else
        range_value = base + random_range(-10, 10);
    end else begin
      if (chance(70))
        range_value = 0;
      else if (chance(65))
        range_value = base + random_range(150, 900);
      else
        range_value = base + random_range(0, 20);
    end
    if (range_value == 0)
      return make_point(16'd0, elevation, azimuth);
    return make_point(clamp_range(range_value), elevation, azimuth);
  endfunction

  function automatic input_beat_t beat_of(input logic [63:0] data, input bit last, input logic [1:0] user,
                                          input int gap);
    input_beat_t beat;
    beat = '{data: data, last: last, user: user, gap: gap, at_edge: 0, with_write: 0};
    return beat;
  endfunction

  task automatic new_patches();
    for (int i = 0; i < 16; i++) begin
      patch_elevation[i] = 16'(random_word());
      patch_azimuth[i] = 16'(random_word());
      patch_range[i] = random_range(1500, 60000);
    end
  endtask

  task automatic send_frame(input int columns, input int style, input int gap);
    if (style == SCENE_PATCHES)
      new_patches();
    for (int c = 0; c < columns; c++) begin
      for (int p = 0; p < POINTS; p++) begin
        input_queue.push_back(beat_of(scene_point(style, scene_column, p), p == POINTS - 1,
                                      {c == columns - 1 && p == POINTS - 1, c == 0 && p == 0}, gap));
      end
      scene_column++;
    end
  endtask

  // fold edges now and then, where one twin is folded and the other is not
  function automatic logic [15:0] twin_angle(input int edge_percent);
    if (chance(edge_percent))
      return 16'(random_range(0, 7) * 8192 + random_range(-2, 2));
    return 16'(random_word());
  endfunction

  function automatic logic [15:0] twin_range();
    if (chance(5))
      return 16'd0;
    if (chance(5))
      return 16'hFFFF;
    return 16'(random_range(1, 65535));
  endfunction

  // Each beam carries (r, e, a) and its twin (r, 32768 - e, a + 32768), in either order.
  task automatic queue_twin_frame(input int columns, input int edge_percent);
    logic [15:0] range_value;
    logic [15:0] elevation;
    logic [15:0] azimuth;
    logic [63:0] twin [2];
    int first;
    for (int c = 0; c < columns; c++) begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        range_value = twin_range();
        elevation = twin_angle(edge_percent);
        azimuth = twin_angle(edge_percent);
        first = int'(chance(50));
        twin[first] = make_point(range_value, elevation, azimuth);
        twin[1 - first] = make_point(range_value, 16'(16'h8000 - elevation), 16'(azimuth + 16'h8000));
        for (int ret = 0; ret < 2; ret++)
          input_queue.push_back(beat_of(twin[ret], beam == BEAMS - 1 && ret == 1,
                                        {c == columns - 1 && beam == BEAMS - 1 && ret == 1,
                                         c == 0 && beam == 0 && ret == 0}, 0));
        if (range_value != 16'd0)
          twin_points_sent += 2;
      end
    end
  endtask

  // twin frames at the end of the run, under the output rate and polling that the run had last
  task automatic plan_twin_frames(input int frames, input int columns, input int edge_percent);
    twin_frames = frames;
    twin_columns = columns;
    twin_edge_percent = edge_percent;
    twin_ready_percent = output_ready_percent;
    twin_poll = poll_enable;
  endtask

  // The run's own traffic and closing reads are over, so nothing that they saw moves.
  task automatic send_twin_frames();
    output_ready_percent = twin_ready_percent;
    poll_enable = twin_poll;
    write_config(TWIN_K, TWIN_MIN_RADIUS, TWIN_MIN_SUPPORT);
    wait_axil();
    twin_first_frame = model.frames_seen();
    for (int f = 0; f < twin_frames; f++)
      queue_twin_frame(twin_columns, twin_edge_percent);
    drain();
    if (twin_points_checked != twin_points_sent)
      report($sformatf("%0d present twins sent and %0d checked", twin_points_sent, twin_points_checked));
    for (int f = 0; f < twin_frames; f++)
      check_frame_config(twin_first_frame + f, TWIN_K, TWIN_MIN_RADIUS, TWIN_MIN_SUPPORT);
    $display("orf_tb %s: %0d twin frames of %0d columns, %0d present twins checked", test_name, twin_frames,
             twin_columns, twin_points_checked);
  endtask

  task automatic send_outside_beats(input int count);
    for (int i = 0; i < count; i++)
      input_queue.push_back(beat_of(scene_point(SCENE_WORKLOAD, scene_column, i), i == 1, {i == 2, 1'b0}, 0));
  endtask

  task automatic wait_input(input longint timeout);
    longint limit;
    limit = edge_number + timeout;
    while (input_queue.size() > 0) begin
      step();
      if (edge_number > limit)
        finish_fail($sformatf("input stalled with %0d beats left", input_queue.size()));
    end
  endtask

  task automatic wait_frames_started(input int count, input longint timeout);
    longint limit;
    limit = edge_number + timeout;
    while (model.frames_seen() < count) begin
      step();
      if (edge_number > limit)
        finish_fail("start of frame was not taken");
    end
  endtask

  task automatic wait_input_beats(input longint count);
    longint limit;
    limit = edge_number + 100000;
    while (input_beats < count) begin
      step();
      if (edge_number > limit)
        finish_fail($sformatf("input stalled after %0d beats", input_beats));
    end
  endtask

  task automatic wait_output_beats(input longint count, input longint timeout);
    longint limit;
    limit = edge_number + timeout;
    while (output_beats < count) begin
      step();
      if (edge_number > limit)
        finish_fail($sformatf("output stalled after %0d beats", output_beats));
    end
  endtask

  // With the input paused, every beat whose window is complete must leave.
  task automatic pause_input(input int edges);
    logic [63:0] data;
    bit last;
    logic [8:0] user;
    longint resume;
    resume = edge_number + edges;
    while (input_presenting)
      step();
    for (int i = 0; i < input_queue.size(); i++) begin
      if (input_queue[i].at_edge < resume)
        input_queue[i].at_edge = resume;
    end
    while (edge_number < resume - 1)
      step();
    if (model.pending() && model.expected(data, last, user))
      report($sformatf("column %0d point %0d has its whole window but has not left after %0d edges",
                       model.columns[model.output_column].index, model.output_point, edges));
  endtask

  // every beat that the input decides must leave, and nothing more
  task automatic drain();
    longint progress;
    longint beats;
    progress = edge_number;
    beats = input_beats + output_beats;
    while (input_queue.size() > 0 || !model.idle()) begin
      step();
      if (input_beats + output_beats != beats) begin
        progress = edge_number;
        beats = input_beats + output_beats;
      end
      if (edge_number > progress + 20000) begin
        report($sformatf("%0d output beats missing at the end", model.remaining()));
        finish_fail("drain timed out");
      end
    end
  endtask

  // run framing

  task automatic start_run();
    model = new();
    error_count = 0;
    watchdog_edges = 250000;
    core_low = 0;
    core_since_release = 0;
    cfg_low = 0;
    cfg_since_release = 0;
    core_resets = 0;
    cfg_resets = 0;
    reset_stages = 2;
    checking = 0;
    config_k = DEFAULT_K;
    config_min_radius = DEFAULT_MIN_RADIUS;
    config_min_support = DEFAULT_MIN_SUPPORT;
    frame_count = 0;
    dropped_count = 0;
    empty_count = 0;
    beat_number = 0;
    forget_status();
    for (int b = 0; b < STATUS_BITS; b++) begin
      status_latency_min[b] = STATUS_LATENCY_MIN;
      status_latency_max[b] = STATUS_LATENCY_MAX;
    end
    lanes = 0;
    input_presenting = 0;
    input_gap_loaded = 0;
    input_gap_count = 0;
    input_idle_percent = 0;
    last_input_edge = -1;
    last_start_edge = -1;
    input_beats = 0;
    input_waits = 0;
    output_ready_percent = 100;
    output_hold = 1;
    output_with_read = 0;
    output_ready_edge = -1;
    output_held = 0;
    output_beats = 0;
    last_frame_end_edge = -1;
    read_counts_after_frame = 0;
    hand_column = -1;
    hand_beats = 0;
    twin_frames = 0;
    twin_first_frame = -1;
    twin_points_sent = 0;
    twin_points_checked = 0;
    write_address_active = 0;
    read_address_active = 0;
    write_response_wait = 0;
    read_response_wait = 0;
    last_write_edge = -1;
    last_read_edge = -1;
    last_read_data = 0;
    axil_held_b = 0;
    axil_held_r = 0;
    poll_enable = 0;
    poll_period = 40;
    register_reads = 0;
    register_writes = 0;
    read_latency = 3;
    write_latency = 3;
    scene_column = random_range(0, 1023);
    new_patches();

    // ports
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    m_axis_tready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // both resets from power-up, longer than either minimum
    core_reset_from = 0;
    core_reset_until = 12;
    cfg_reset_from = 0;
    cfg_reset_until = 12;
    fork
      engine();
    join_none
    while (edge_number < 18)
      step();
    checking = 1;
    output_hold = 0;

    // learn the lane count
    read_register(ADDRESS_IDENT);
    wait_axil();
  endtask

  task automatic finish_run();
    string figures;
    drain();
    output_hold = 0;
    output_with_read = 0;
    output_ready_percent = 100;
    poll_enable = 0;
    wait_edges(300);
    read_all_registers();
    wait_axil();

    // twin frames, then the closing reads again
    if (twin_frames > 0) begin
      send_twin_frames();
      output_ready_percent = 100;
      poll_enable = 0;
      wait_edges(300);
      read_all_registers();
      wait_axil();
    end
    $display("orf_tb %s: %0d input beats, %0d output beats, %0d register reads, %0d writes, %0d core and %0d cfg resets",
             test_name, input_beats, output_beats, register_reads, register_writes, core_resets, cfg_resets);
    take_internal_failures();
    if (orf_check_pkg::checkers == 0) begin
      $display("orf_tb %s: internal checks absent, none bound into this build", test_name);
    end else begin
      figures = $sformatf("%0d cycles, %0d ring reads, %0d ring writes", orf_check_pkg::cycles_checked,
                          orf_check_pkg::ring_reads, orf_check_pkg::ring_writes);
      figures = {figures, $sformatf(", closest read after a write %0d cycles, closest rewrite after a read %0d cycles",
                                    orf_check_pkg::closest_read_after_write, orf_check_pkg::closest_write_after_read)};
      figures = {figures, $sformatf(", load latency %0d to %0d cycles", orf_check_pkg::shortest_load_latency,
                                    orf_check_pkg::longest_load_latency)};
      $display("orf_tb %s: internal checks over %s", test_name, figures);
    end
    if (error_count > 0)
      finish_fail("mismatches");
    $display("BENCH PASS");
    $finish;
  endtask

  // the pins change at once, in the drive phase after after_edge
  task automatic schedule_core_reset(input longint after_edge, input int edges);
    core_reset_from = after_edge;
    core_reset_until = after_edge + edges;
    apply_reset_pins();
  endtask

  task automatic schedule_cfg_reset(input longint after_edge, input int cfg_edges);
    longint first_low;
    first_low = after_edge + 1;
    if (!is_cfg_edge(first_low))
      first_low++;
    cfg_reset_from = after_edge;
    cfg_reset_until = first_low + 2 * (cfg_edges - 1);
    apply_reset_pins();
  endtask

  function automatic longint first_cfg_edge_after(input longint number);
    longint candidate;
    candidate = number + 1;
    if (!is_cfg_edge(candidate))
      candidate++;
    return candidate;
  endfunction

  // runs

  task automatic run_workload();
    real cycles_per_point;
    int expected_cycles;
    poll_enable = 1;
    poll_period = 200;

    // a radius of about 2.3% of range keeps the surfaces and drops the outliers
    write_config(16'h0600, 16'd100, 6'd3);
    wait_axil();
    send_frame(8, SCENE_WORKLOAD, 0);
    drain();
    expected_cycles = (NEIGHBOURS + lanes - 1) / lanes;
    if (!first_beat_edge.exists(1) || !first_beat_edge.exists(7)) begin
      report("columns 1 and 7 never started on the output");
    end else begin
      cycles_per_point = real'(first_beat_edge[7] - first_beat_edge[1]) / real'(6 * POINTS);
      $display("FIGURE cycles_per_point %0.3f", cycles_per_point);
      if (cycles_per_point > real'(expected_cycles) + 0.05)
        report($sformatf("%0.3f cycles per point, expected %0d at %0d lanes", cycles_per_point,
                         expected_cycles, lanes));
    end
  endtask

  task automatic run_sensor_rate();
    poll_enable = 1;
    write_config(16'h0200, 16'd120, 6'd4);
    wait_axil();
    send_frame(4, SCENE_WORKLOAD, 14);

    // a pause inside a column
    wait_input_beats(2 * POINTS + 100);
    pause_input(1500);

    // A pause after an odd number of beats leaves a window row with its first return only, and the
    // centre two beams below must wait for it. Here that row is beam 126 or 127.
    wait_input_beats(2 * POINTS + 253);
    pause_input(1500);
    wait_input_beats(2 * POINTS + 255);
    pause_input(1500);

    // at the end of a column and just after the next one starts
    wait_input_beats(3 * POINTS);
    pause_input(1500);
    wait_input_beats(3 * POINTS + 4);
    pause_input(1500);

    // one beat before the end of the frame
    wait_input_beats(4 * POINTS - 1);
    pause_input(1500);
    drain();
    $display("orf_tb sensor_rate: %0d cycles with an input beat waiting", input_waits);
  endtask

  task automatic run_backpressure();
    poll_enable = 1;
    input_idle_percent = 30;
    output_ready_percent = 60;
    write_config(16'h0300, 16'd90, 6'd5);
    wait_axil();
    send_frame(1, SCENE_WORKLOAD, 0);
    send_frame(2, SCENE_DUAL, 0);
    send_frame(3, SCENE_PATCHES, 0);
    send_frame(4, SCENE_WORKLOAD, 0);

    // a new configuration for each frame once the previous one has started
    wait_frames_started(1, 20000);
    write_config(16'h0000, 16'd150, 6'd2);
    wait_frames_started(2, 20000);
    write_config(16'h0800, 16'd60, 6'd8);

    // hold the output long enough for the slots to fill and stop the input
    wait_frames_started(3, 20000);
    write_config(16'h0180, 16'd250, 6'd12);
    output_hold = 1;
    wait_edges(1500);
    output_hold = 0;
    if (input_waits == 0)
      report("the input never waited under back-pressure");
    drain();
  endtask

  task automatic push_beat(input logic [63:0] data, input bit last, input logic [1:0] user);
    input_queue.push_back(beat_of(data, last, user, 0));
  endtask

  task automatic run_malformed();
    poll_enable = 1;
    poll_period = 60;

    // short column, then a long one ended by an end of frame on a dropped beat without tlast
    for (int p = 0; p < 100; p++)
      push_beat(scene_point(SCENE_WORKLOAD, 0, p), p == 99, {1'b0, p == 0});
    for (int p = 0; p < 280; p++)
      push_beat(scene_point(SCENE_WORKLOAD, 1, p % POINTS), 1'b0, {p == 279, 1'b0});
    wait_input(5000);
    wait_edges(20);
    read_register(ADDRESS_STATUS);
    write_register(ADDRESS_STATUS, 32'h1 << SHORT_COLUMN);
    wait_axil();
    wait_edges(4);
    read_register(ADDRESS_STATUS);

    // beats outside a frame
    send_outside_beats(5);
    wait_input(1000);
    wait_edges(20);
    read_register(ADDRESS_STATUS);
    write_register(ADDRESS_STATUS, 32'h1 << LONG_COLUMN | 32'h1 << END_WITHOUT_LAST);
    wait_axil();
    wait_edges(4);
    read_register(ADDRESS_STATUS);

    // a long column closed by tlast on a dropped beat, then a start of frame at beat 100
    for (int p = 0; p < 266; p++)
      push_beat(scene_point(SCENE_WORKLOAD, 2, p % POINTS), p == 265, {1'b0, p == 0});
    for (int p = 0; p < 100; p++)
      push_beat(scene_point(SCENE_WORKLOAD, 3, p), 1'b0, 2'b00);

    // the new frame ends with tuser[1] but no tlast on its 256th beat
    for (int p = 0; p < POINTS; p++)
      push_beat(scene_point(SCENE_WORKLOAD, 4, p), 1'b0, {p == POINTS - 1, p == 0});

    // a frame of one point
    push_beat(scene_point(SCENE_WORKLOAD, 5, 0), 1'b1, 2'b11);
    wait_input(20000);
    wait_edges(20);
    read_register(ADDRESS_STATUS);
    write_register(ADDRESS_STATUS, 32'h1F);
    wait_axil();
    wait_edges(4);
    read_register(ADDRESS_STATUS);
    drain();
  endtask

  task automatic check_frame_config(input int frame, input logic [15:0] k, input logic [15:0] min_radius,
                                    input logic [5:0] min_support);
    orf_frame sampled;
    sampled = model.frames[frame];
    if (sampled.k != k || sampled.min_radius != min_radius || sampled.min_support != min_support)
      report($sformatf("frame %0d sampled k 0x%04x radius %0d support %0d, the run meant 0x%04x %0d %0d",
                       frame, sampled.k, sampled.min_radius, sampled.min_support, k, min_radius, min_support));
  endtask

  task automatic run_config_frames();
    read_counts_after_frame = 1;

    // one set of values per frame, each written while the previous frame is still coming in
    write_config(16'h0400, 16'd60, 6'd4);
    wait_axil();
    send_frame(2, SCENE_WORKLOAD, 0);
    send_frame(1, SCENE_DUAL, 0);
    send_frame(1, SCENE_PATCHES, 0);
    wait_frames_started(1, 5000);
    write_config(16'h0000, 16'd200, 6'd50);
    wait_frames_started(2, 5000);
    write_config(16'h1000, 16'd30, 6'd0);
    wait_frames_started(3, 5000);
    write_config(16'h0080, 16'd40, 6'd6);
    wait_axil();

    // K written at the very edge that takes the next start of frame
    wait_input(20000);
    send_frame(1, SCENE_WORKLOAD, 0);
    input_queue[0].with_write = 1;
    write_register(ADDRESS_K, 32'h3000);
    wait_frames_started(4, 5000);
    if (last_start_edge != last_write_edge)
      report($sformatf("start of frame at edge %0d missed the K write at edge %0d", last_start_edge,
                       last_write_edge));
    send_frame(1, SCENE_WORKLOAD, 0);
    drain();

    check_frame_config(0, 16'h0400, 16'd60, 6'd4);
    check_frame_config(1, 16'h0000, 16'd200, 6'd50);
    check_frame_config(2, 16'h1000, 16'd30, 6'd0);
    check_frame_config(3, 16'h0080, 16'd40, 6'd6);
    check_frame_config(4, 16'h3000, 16'd40, 6'd6);

    // twins, with a configuration of their own
    plan_twin_frames(3, 4, 10);
  endtask

  task automatic run_corner_cases();
    logic [63:0] word;
    logic [15:0] axis_elevation [6];
    logic [15:0] axis_azimuth [6];
    int axis;
    bit forced_beam;

    // Hand case with k = 0 and a radius of 100 range units. Ranges 10,000,
    // 10,100 and 10,150 lie on +x at 5,000, 5,050 and 5,075 units, so
    // 4*50^2 = 10,000 is a hit and 4*75^2 = 22,500 is not.
    write_config(16'h0000, 16'd100, 6'd2);
    wait_axil();
    hand_column = 0;
    hand_support[20] = 1;
    hand_keep[20] = 0;
    hand_support[21] = 2;
    hand_keep[21] = 1;
    hand_support[22] = 1;
    hand_keep[22] = 0;
    for (int p = 0; p < POINTS; p++) begin
      word = '0;
      if (p == 20)
        word[15:0] = 16'd10000;
      if (p == 21)
        word[15:0] = 16'd10100;
      if (p == 22)
        word[15:0] = 16'd10150;
      push_beat(word, p == POINTS - 1, {p == POINTS - 1, p == 0});
    end
    wait_input(2000);
    while (frame_count < 1)
      step();
    read_register_by_hand(ADDRESS_DROPPED, 32'd2);
    read_register_by_hand(ADDRESS_EMPTY, 32'd253);
    wait_axil();
    if (hand_beats != POINTS)
      report($sformatf("hand case checked %0d beats", hand_beats));
    hand_column = -1;

    // dual returns, with range 20,000 over range 0 on some beams and range
    // 65535 along each axis next to 65530, which must not wrap
    axis_elevation = '{16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h4000, 16'hC000};
    axis_azimuth = '{16'h0000, 16'h8000, 16'h4000, 16'hC000, 16'h0000, 16'h0000};
    write_config(16'h0200, 16'd150, 6'd3);
    wait_axil();
    for (int c = 0; c < 3; c++) begin
      for (int p = 0; p < POINTS; p++) begin
        word = scene_point(SCENE_DUAL, 10 + c, p);
        if ((p & 1) == 0)
          forced_beam = (p >> 1) % 9 == 4 || chance(5);
        if (forced_beam)
          word[15:0] = (p & 1) == 0 ? 16'd20000 : 16'd0;
        if ((p >> 1) >= 100 && (p >> 1) < 112) begin
          axis = ((p >> 1) - 100) / 2;
          word[63:32] = {axis_azimuth[axis], axis_elevation[axis]};
          word[15:0] = (p & 1) == 0 ? 16'hFFFF : 16'd65530;
        end
        push_beat(word, p == POINTS - 1, {c == 2 && p == POINTS - 1, c == 0 && p == 0});
      end
    end
    drain();

    // twins with half of their angles on a fold edge
    plan_twin_frames(3, 4, 50);
  endtask

  task automatic run_reset_core();
    longint release_edge;
    poll_enable = 1;
    poll_period = 30;
    write_config(16'h0500, 16'd70, 6'd5);
    wait_axil();

    // a finished frame, so the counts have something to lose
    send_frame(1, SCENE_WORKLOAD, 0);
    send_frame(3, SCENE_WORKLOAD, 3);
    wait_frames_started(2, 5000);
    while (frame_count < 1)
      step();
    wait_output_beats(POINTS + 100, 20000);

    // minimum core reset in mid-traffic, with a count read on the way
    input_queue.delete();
    input_presenting = 0;
    s_axis_tvalid = 1'b0;
    poll_enable = 0;
    wait_axil();
    schedule_core_reset(edge_number, 4);
    release_edge = core_reset_until;
    read_register(ADDRESS_FRAME_COUNT);
    read_register(ADDRESS_DROPPED);
    read_register(ADDRESS_STATUS);

    // a start of frame waiting from the first cycle after release
    send_frame(1, SCENE_WORKLOAD, 0);
    input_queue[0].at_edge = release_edge + 1;
    wait_frames_started(3, 2000);
    if (last_start_edge != release_edge + 4)
      report($sformatf("first beat after the core reset taken at edge %0d, expected %0d", last_start_edge,
                       release_edge + 4));
    if (core_resets != 2)
      report("the core reset was not seen");

    // configuration kept, counts and status cleared
    read_all_registers();
    wait_axil();
    poll_enable = 1;
    drain();
  endtask

  task automatic run_reset_cfg();
    longint release_edge;
    longint first_low;
    register_access_t access;
    poll_enable = 1;
    write_config(16'h0600, 16'd80, 6'd7);
    wait_axil();
    send_frame(2, SCENE_WORKLOAD, 0);
    wait_input(5000);
    wait_output_beats(1, 10000);

    // a write whose response is still held back when the reset comes
    poll_enable = 0;
    wait_axil();
    access = access_of(ADDRESS_MIN_SUPPORT, 32'd9, 4'hF);
    access.response_delay = 40;
    write_queue.push_back(access);
    wait_edges(10);

    // minimum configuration reset in mid-traffic
    schedule_cfg_reset(edge_number, 4);
    first_low = first_cfg_edge_after(edge_number);
    release_edge = cfg_reset_until;

    // a start of frame while the pin is still low samples the defaults
    send_frame(1, SCENE_WORKLOAD, 0);
    input_queue[0].at_edge = first_low + 5;

    // an access in the first cycle after release
    access = access_of(ADDRESS_K, 0, 0);
    access.start_edge = release_edge;
    read_queue.push_back(access);
    wait_axil();
    if (last_read_edge != first_cfg_edge_after(release_edge) + 6)
      report($sformatf("first read after the clk_cfg reset taken at edge %0d, expected %0d", last_read_edge,
                       first_cfg_edge_after(release_edge) + 6));
    if (last_start_edge < first_low + 5 || last_start_edge >= release_edge + 2)
      report($sformatf("start of frame at edge %0d fell outside the reset", last_start_edge));
    if (cfg_resets != 2)
      report("the configuration reset was not seen");
    read_all_registers();
    wait_axil();
    poll_enable = 1;
    drain();
    check_frame_config(0, 16'h0600, 16'd80, 6'd7);
    check_frame_config(1, DEFAULT_K, DEFAULT_MIN_RADIUS, DEFAULT_MIN_SUPPORT);
  endtask

  task automatic reset_both_at(input longint after_edge);
    schedule_core_reset(after_edge, 4);
    schedule_cfg_reset(after_edge, 4);
  endtask

  task automatic wait_reset_over();
    while (edge_number <= cfg_reset_until + 8 || edge_number <= core_reset_until + 8)
      step();
  endtask

  task automatic run_reset_both();
    longint target;
    poll_enable = 1;
    poll_period = 25;
    input_idle_percent = 10;
    output_ready_percent = 80;

    // random traffic, then both resets with the first low edge on a clk_cfg edge
    write_config(16'(random_word()), 16'(random_range(20, 300)), 6'(random_range(0, 12)));
    send_frame(2, SCENE_DUAL, 0);
    send_frame(1, SCENE_WORKLOAD, 0);
    wait_frames_started(2, 5000);
    while (frame_count < 1)
      step();
    wait_edges(random_range(50, 800));
    if (is_cfg_edge(edge_number))
      step();
    reset_both_at(edge_number);
    input_queue.delete();
    wait_reset_over();

    // again, with the first low edge between clk_cfg edges
    write_config(16'(random_word()), 16'(random_range(20, 300)), 6'(random_range(0, 12)));
    send_frame(1, SCENE_WORKLOAD, 0);
    wait_frames_started(3, 5000);
    wait_edges(random_range(100, 400));
    if (!is_cfg_edge(edge_number))
      step();
    reset_both_at(edge_number);
    input_queue.delete();
    wait_reset_over();

    // first low edge on the edge that takes a start of frame and samples the configuration
    wait_axil();
    send_frame(1, SCENE_WORKLOAD, 0);
    target = edge_number + 5;
    input_queue[0].at_edge = target;
    while (edge_number < target - 1)
      step();
    reset_both_at(edge_number);
    step();
    if (last_start_edge != target)
      report($sformatf("start of frame at edge %0d, the reset aimed at %0d", last_start_edge, target));
    input_queue.delete();
    input_presenting = 0;
    s_axis_tvalid = 1'b0;
    wait_reset_over();

    // a finished frame, then the first low edge on the edge that reads its count
    send_frame(1, SCENE_WORKLOAD, 0);
    while (frame_count < 1)
      step();
    poll_enable = 0;
    wait_axil();
    read_register(ADDRESS_FRAME_COUNT);
    while (!(read_address_active && sampled_arready && is_cfg_edge(edge_number + 1)))
      step();
    target = edge_number + 1;
    reset_both_at(edge_number);
    step();
    if (last_read_edge != target)
      report($sformatf("count read at edge %0d, the reset aimed at %0d", last_read_edge, target));
    wait_reset_over();

    scan_mode_resets();

    // traffic after all of it
    poll_enable = 1;
    write_config(16'h0100, 16'd100, 6'd3);
    send_frame(1, SCENE_DUAL, 0);
    drain();
  endtask

  // With scan_mode high each reset pin reaches its flops without the synchroniser,
  // so a domain is in reset from the first edge that sees its pin low and leaves
  // reset at the first edge that sees it high. The mode changes only while both
  // pins have been high for longer than the synchroniser, where both paths agree.
  task automatic scan_mode_resets();
    longint release_edge;
    int frames;
    int core_before;
    int cfg_before;
    register_access_t access;

    // idle ports, then the bypass
    poll_enable = 0;
    wait_axil();
    drain();
    wait_edges(8);
    scan_mode = 1'b1;
    reset_stages = 0;
    wait_edges(8);
    if (!s_axis_tready)
      report("s_axis_tready is low in scan mode before any reset");

    // core reset alone, then a start of frame waiting from the first cycle after release
    frames = model.frames_seen();
    core_before = core_resets;
    cfg_before = cfg_resets;
    schedule_core_reset(edge_number, 4);
    release_edge = core_reset_until;
    send_frame(1, SCENE_DUAL, 0);
    input_queue[0].at_edge = release_edge + 1;
    wait_frames_started(frames + 1, 2000);
    if (last_start_edge != release_edge + 2)
      report($sformatf("first beat after the scan-mode core reset taken at edge %0d, expected %0d",
                       last_start_edge, release_edge + 2));
    drain();
    read_all_registers();
    wait_axil();

    // configuration reset alone, with a read waiting from the first cycle after release
    write_config(16'h0480, 16'd60, 6'd4);
    wait_axil();
    schedule_cfg_reset(edge_number, 4);
    release_edge = cfg_reset_until;
    access = access_of(ADDRESS_K, 0, 0);
    access.start_edge = release_edge;
    read_queue.push_back(access);
    wait_axil();
    if (last_read_edge != first_cfg_edge_after(release_edge) + 2)
      report($sformatf("first read after the scan-mode clk_cfg reset taken at edge %0d, expected %0d",
                       last_read_edge, first_cfg_edge_after(release_edge) + 2));
    read_all_registers();
    wait_axil();
    if (core_resets != core_before + 1 || cfg_resets != cfg_before + 1)
      report($sformatf("scan mode saw %0d core and %0d cfg resets, expected one of each",
                       core_resets - core_before, cfg_resets - cfg_before));

    // back through the synchronisers
    wait_edges(8);
    scan_mode = 1'b0;
    reset_stages = 2;
    wait_edges(8);
  endtask

  task automatic register_strobes(input logic [7:0] address);
    logic [3:0] strobes [7];
    strobes = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0000, 4'b1111};
    foreach (strobes[i]) begin
      write_queue.push_back(access_of(address, random_word(), strobes[i]));
      read_register(address);
    end
    wait_axil();
  endtask

  // Reads of STATUS at a known edge, with a dropped beat at the edges before,
  // give the number of edges from a beat to its status bit.
  task automatic measure_status_latency();
    longint start;
    longint read_edge;
    longint beat_edge;
    int latency;
    input_beat_t beat;
    register_access_t access;
    latency = -1;
    for (int j = 0; j <= STATUS_LATENCY_MAX; j++) begin
      write_register(ADDRESS_STATUS, 32'h1F);
      wait_axil();
      wait_edges(16);
      start = edge_number + 14;
      if (!is_cfg_edge(start + 1))
        start++;
      read_edge = start + read_latency;
      beat_edge = read_edge - 1 - j;
      beat = beat_of(scene_point(SCENE_WORKLOAD, 0, 0), 1'b0, 2'b00, 0);
      beat.at_edge = beat_edge;
      input_queue.push_back(beat);
      access = access_of(ADDRESS_STATUS, 0, 0);
      access.start_edge = start;
      read_queue.push_back(access);
      wait_axil();
      wait_input(100);
      if (last_input_edge != beat_edge || last_read_edge != read_edge)
        report($sformatf("latency trial %0d: beat at edge %0d and read at %0d, planned %0d and %0d", j,
                         last_input_edge, last_read_edge, beat_edge, read_edge));
      if (last_read_data[NO_START] && latency < 0)
        latency = j;
      if (!last_read_data[NO_START] && latency >= 0)
        report("NO_START came and went while the latency was measured");
    end
    if (latency < STATUS_LATENCY_MIN)
      finish_fail("NO_START was never seen");
    status_latency_min[NO_START] = latency;
    status_latency_max[NO_START] = latency;
    $display("orf_tb axil: NO_START is set %0d clk_core edges after its beat", latency);
  endtask

  // a STATUS clear meeting a new event at each edge around the write
  task automatic status_collisions();
    longint start;
    longint write_edge;
    longint beat_edge;
    input_beat_t beat;
    register_access_t access;
    logic [31:0] value;
    logic [31:0] care;
    for (int offset = -1; offset <= 3; offset++) begin
      write_register(ADDRESS_STATUS, 32'h1F);
      wait_axil();
      wait_edges(16);
      start = edge_number + 14;
      if (!is_cfg_edge(start + 1))
        start++;
      write_edge = start + write_latency;
      beat_edge = write_edge + offset - status_latency_min[NO_START];
      beat = beat_of(scene_point(SCENE_WORKLOAD, 0, 0), 1'b0, 2'b00, 0);
      beat.at_edge = beat_edge;
      input_queue.push_back(beat);
      access = access_of(ADDRESS_STATUS, 32'h1 << NO_START, 4'h1);
      access.start_edge = start;
      write_queue.push_back(access);
      wait_axil();
      wait_input(100);
      if (last_input_edge != beat_edge || last_write_edge != write_edge)
        report($sformatf("collision trial %0d: beat at edge %0d and write at %0d, planned %0d and %0d", offset,
                         last_input_edge, last_write_edge, beat_edge, write_edge));
      wait_edges(10);

      // an event at either edge after the write edge survives the clear
      expected_status(edge_number + 8, value, care);
      if (value[NO_START] != (offset >= 1) || !care[NO_START])
        report($sformatf("bench mirror of the STATUS collision at offset %0d is wrong", offset));
      read_register_by_hand(ADDRESS_STATUS, offset >= 1 ? 32'h1 << NO_START : 32'h0);
      wait_axil();
    end
  endtask

  // stop the output with the last beat of the only open frame on offer
  task automatic hold_last_beat();
    longint limit;
    limit = edge_number + 100000;
    while (model.remaining() != 1 || model.frame_is_open || input_queue.size() > 0) begin
      step();
      if (edge_number > limit)
        finish_fail("frame did not reach its last beat");
    end
    m_axis_tready = 1'b0;
    output_hold = 1;
    while (!(sampled_m_valid && !sampled_m_ready)) begin
      step();
      if (edge_number > limit)
        finish_fail("the last beat of the frame was never offered");
    end
  endtask

  task automatic run_axil();
    logic [7:0] unused [8];
    register_access_t access;
    longint start;
    longint count_before;
    longint read_before;

    // reset values, unused addresses and ignored address bits
    read_all_registers();
    unused = '{8'h20, 8'h24, 8'h3C, 8'h40, 8'h80, 8'hFC, 8'h05, 8'h1F};
    foreach (unused[i])
      read_register(unused[i]);
    wait_axil();

    // latencies from valid to handshake
    start = edge_number + 4;
    if (!is_cfg_edge(start + 1))
      start++;
    access = access_of(ADDRESS_K, 0, 0);
    access.start_edge = start;
    read_queue.push_back(access);
    access = access_of(ADDRESS_MIN_RADIUS, 32'h0000_1234, 4'hF);
    access.start_edge = start;
    write_queue.push_back(access);
    wait_axil();
    read_latency = int'(last_read_edge - start);
    write_latency = int'(last_write_edge - start);
    if (read_latency != 3 || write_latency != 3)
      report($sformatf("handshakes took %0d (read) and %0d (write) edges from valid, expected 3", read_latency,
                       write_latency));

    // byte strobes
    register_strobes(ADDRESS_K);
    register_strobes(ADDRESS_MIN_RADIUS);
    register_strobes(ADDRESS_MIN_SUPPORT);
    register_strobes(ADDRESS_STATUS);

    // read-only registers and unused addresses ignore writes
    write_register(ADDRESS_IDENT, 32'hFFFF_FFFF);
    write_register(ADDRESS_FRAME_COUNT, 32'hFFFF_FFFF);
    write_register(ADDRESS_DROPPED, 32'h1234_5678);
    write_register(ADDRESS_EMPTY, 32'h8765_4321);
    write_register(8'h20, 32'hFFFF_FFFF);
    write_register(8'hFC, 32'hFFFF_FFFF);
    write_register(8'h07, 32'h0000_0321);
    read_all_registers();
    wait_axil();

    // a write and a read of one register at the same edge
    start = edge_number + 4;
    access = access_of(ADDRESS_K, 32'h0000_0ABC, 4'hF);
    access.start_edge = start;
    write_queue.push_back(access);
    access = access_of(ADDRESS_K, 0, 0);
    access.start_edge = start;
    read_queue.push_back(access);
    wait_axil();
    if (last_read_edge != last_write_edge)
      report($sformatf("write at edge %0d and read at edge %0d did not meet", last_write_edge, last_read_edge));

    // bready and rready held low, with the next requests already waiting
    access = access_of(ADDRESS_MIN_SUPPORT, 32'h11, 4'hF);
    access.response_delay = 15;
    write_queue.push_back(access);
    access = access_of(ADDRESS_K, 32'h0222, 4'hF);
    access.overlap = 1;
    write_queue.push_back(access);
    access = access_of(ADDRESS_MIN_SUPPORT, 0, 0);
    access.response_delay = 15;
    read_queue.push_back(access);
    access = access_of(ADDRESS_K, 0, 0);
    access.overlap = 1;
    read_queue.push_back(access);
    wait_axil();

    // status events against clears
    measure_status_latency();
    status_collisions();

    // a read of FRAME_COUNT at the edge that closes a frame
    write_config(16'h0100, 16'd100, 6'd3);
    wait_axil();
    send_frame(1, SCENE_WORKLOAD, 0);
    hold_last_beat();
    count_before = frame_count;
    read_before = last_read_edge;
    read_register_by_hand(ADDRESS_FRAME_COUNT, 32'(count_before));
    output_with_read = 1;
    while (frame_count == count_before) begin
      step();
      if (last_read_edge != read_before && edge_number > last_read_edge + 200)
        finish_fail("the last beat did not leave with the count read");
    end
    output_with_read = 0;
    output_hold = 0;
    wait_axil();
    if (last_read_edge != last_frame_end_edge)
      report($sformatf("count read at edge %0d and frame end at edge %0d did not meet", last_read_edge,
                       last_frame_end_edge));

    // and a frame closing on the clk_core edge just before the read edge
    send_frame(1, SCENE_DUAL, 0);
    hold_last_beat();
    count_before = frame_count;
    start = edge_number + 4;
    if (!is_cfg_edge(start + 1))
      start++;
    access = access_of(ADDRESS_FRAME_COUNT, 0, 0);
    access.start_edge = start;
    access.hand_check = 1;
    access.hand_value = 32'(count_before + 1);
    read_queue.push_back(access);
    output_ready_edge = start + read_latency - 1;
    wait_axil();
    output_ready_edge = -1;
    output_hold = 0;
    if (last_frame_end_edge != start + read_latency - 1 || last_read_edge != start + read_latency)
      report($sformatf("frame end at edge %0d and count read at edge %0d, planned %0d and %0d",
                       last_frame_end_edge, last_read_edge, start + read_latency - 1, start + read_latency));
    read_all_registers();
    wait_axil();
  endtask

  task automatic random_frame(input int columns);
    int length;
    int style;
    logic [63:0] word;
    bit early;
    style = random_range(SCENE_WORKLOAD, SCENE_PATCHES);
    if (style == SCENE_PATCHES)
      new_patches();
    for (int c = 0; c < columns; c++) begin
      length = POINTS;
      early = 0;
      if (chance(12))
        length = random_range(1, 255);
      else if (chance(8))
        length = random_range(257, 300);
      if (c > 0 && c == columns - 1 && chance(10))
        early = 1;
      for (int p = 0; p < length; p++) begin
        word = scene_point(style, scene_column, p % POINTS);
        if (early && p == length / 2)
          break;
        input_queue.push_back(beat_of(word, p == length - 1 && !(c == columns - 1 && chance(20)),
                                      {c == columns - 1 && p == length - 1, c == 0 && p == 0},
                                      chance(10) ? random_range(1, 6) : 0));
      end
      scene_column++;
      if (early)
        break;
    end
  endtask

  task automatic run_random();
    int columns_left;
    int columns;
    int choice;
    poll_enable = 1;
    poll_period = random_range(15, 80);
    read_counts_after_frame = 1;
    columns_left = 9;
    while (columns_left > 0) begin
      input_idle_percent = chance(50) ? 0 : random_range(5, 50);
      output_ready_percent = chance(50) ? 100 : random_range(30, 95);

      // a new configuration now, or at the edge that takes the next start of frame
      if (chance(70)) begin
        write_config(16'(random_word()), 16'(random_range(0, 400)), 6'(random_range(0, 20)));
        wait_axil();
      end
      columns = random_range(1, columns_left < 3 ? columns_left : 3);
      columns_left -= columns;
      wait_input(40000);
      random_frame(columns);
      if (chance(30)) begin
        input_queue[0].with_write = 1;
        write_register(ADDRESS_K, random_word());
      end
      if (chance(20))
        send_outside_beats(random_range(1, 4));
      if (chance(25))
        write_register(ADDRESS_STATUS, random_word());

      // sometimes a reset in the middle of it
      choice = random_range(0, 9);
      if (choice < 3) begin
        wait_edges(random_range(100, 3000));
        if (choice == 0)
          schedule_core_reset(edge_number, 4);
        else if (choice == 1)
          schedule_cfg_reset(edge_number, 4);
        else
          reset_both_at(edge_number);
        wait_reset_over();
      end
      if (chance(25)) begin
        output_hold = 1;
        wait_edges(random_range(50, 600));
        output_hold = 0;
      end
    end
    wait_input(40000);
    send_frame(1, SCENE_WORKLOAD, 0);
    drain();

    // twins under this run's last input and output rates
    plan_twin_frames(3, 4, 10);
  endtask

  // run selection
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // each run draws its own traffic, repeatably
    random_state = 64'h9E37_79B9_7F4A_7C15;
    for (int i = 0; i < test_name.len(); i++)
      random_state = (random_state ^ 64'(test_name[i])) * 64'h0000_0100_0000_01B3;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);

    // A ring row is handed over before the lanes finish with it, which is safe only while a
    // new point needs longer to reach the ring than a centre needs the lanes.
    if (orf_pkg::CONVERTER_LATENCY + 4 <= (orf_pkg::NEIGHBOURS + orf_pkg::LANES - 1) / orf_pkg::LANES)
      finish_fail($sformatf("hand-over margin: CONVERTER_LATENCY + 4 = %0d is not above ceil(49/LANES) = %0d",
                            orf_pkg::CONVERTER_LATENCY + 4,
                            (orf_pkg::NEIGHBOURS + orf_pkg::LANES - 1) / orf_pkg::LANES));

    start_run();
    case (test_name)
      "workload": run_workload();
      "sensor_rate": run_sensor_rate();
      "backpressure": run_backpressure();
      "malformed": run_malformed();
      "config_frames": run_config_frames();
      "corner_cases": run_corner_cases();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "reset_both": run_reset_both();
      "axil": run_axil();
      "random": run_random();
      default: finish_fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
