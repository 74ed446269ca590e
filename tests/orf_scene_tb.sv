// Testbench of orf on twin returns, two representations of one point, so that a coordinate error flips a hit
module orf_scene_tb;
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

  // Twins convert at most about 3 units apart (4*d2 <= 40), so a minimum radius of 8 range units
  // (4*d2 <= 64) keeps every twin a hit, and an error of more than about 7 units in either twin makes it a miss.
  // Other points of the scene lie far apart, with k at 0.
  localparam logic [15:0] SCENE_K = 16'd0;
  localparam logic [15:0] SCENE_MIN_RADIUS = 16'd8;
  localparam logic [5:0] SCENE_MIN_SUPPORT = 6'd1;

  localparam int FRAMES = 4;
  localparam int ERRORS_SHOWN = 8;
  localparam int ERRORS_TO_STOP = 20;
  localparam longint WATCHDOG_EDGES = 150000;
  localparam longint DRAIN_EDGES = 20000;

  typedef struct {
    logic [63:0] data;
    bit last;
    logic [1:0] user;
  } input_beat_t;

  // run control
  real period_ns;
  longint edge_number;
  int error_count;
  longint unsigned random_state;
  bit checking;

  // values before the coming clk_core edge
  logic sampled_s_valid;
  logic sampled_s_ready;
  logic [63:0] sampled_s_data;
  logic sampled_s_last;
  logic [1:0] sampled_s_user;
  logic sampled_m_valid;
  logic [63:0] sampled_m_data;
  logic sampled_m_last;
  logic [8:0] sampled_m_user;

  // model and traffic
  orf_model model;
  input_beat_t input_queue [$];
  longint input_beats;
  longint output_beats;
  longint present_points;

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
    $display("orf_scene_tb: %0d errors, stopped at edge %0d: %s", error_count, edge_number, reason);
    $display("BENCH FAIL");
    $finish;

    // the simulator ends the run at the end of this time step
    forever
      #1000;
  endtask

  task automatic report(input string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN)
      $display("orf_scene_tb edge %0d: %s", edge_number, message);
    if (error_count >= ERRORS_TO_STOP)
      finish_fail("too many errors");
  endtask

  // stream checks

  task automatic observe_input();
    if (sampled_s_valid && sampled_s_ready) begin
      void'(model.accept(sampled_s_data, sampled_s_last, sampled_s_user, SCENE_K, SCENE_MIN_RADIUS,
                         SCENE_MIN_SUPPORT));
      void'(input_queue.pop_front());
      input_beats++;
    end
  endtask

  task automatic observe_output();
    logic [63:0] expected_data;
    bit expected_last;
    logic [8:0] expected_user;
    orf_column column;

    if (!sampled_m_valid)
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

    // A present point without its twin means the scene no longer resolves a few units.
    if (expected_data[15:0] != 16'd0) begin
      present_points++;
      if (expected_user[8:3] == 6'd0)
        report($sformatf("the model misses the twin of column %0d point %0d, the radius is too small",
                         column.index, model.output_point));
    end

    output_beats++;
    void'(model.advance(expected_data, expected_user));
  endtask

  // Output is always ready, so every valid beat is taken at the edge after its sample.
  task automatic engine();
    forever begin
      @(negedge clk_core);
      sampled_s_valid = s_axis_tvalid;
      sampled_s_ready = s_axis_tready;
      sampled_s_data = s_axis_tdata;
      sampled_s_last = s_axis_tlast;
      sampled_s_user = s_axis_tuser;
      sampled_m_valid = m_axis_tvalid;
      sampled_m_data = m_axis_tdata;
      sampled_m_last = m_axis_tlast;
      sampled_m_user = m_axis_tuser;
      @(posedge clk_core);
      #1;
      if (checking) begin
        observe_input();
        observe_output();
      end

      s_axis_tvalid = input_queue.size() > 0;
      if (input_queue.size() > 0) begin
        s_axis_tdata = input_queue[0].data;
        s_axis_tlast = input_queue[0].last;
        s_axis_tuser = input_queue[0].user;
      end
      if (edge_number > WATCHDOG_EDGES)
        finish_fail("watchdog");
    end
  endtask

  // register writes

  // The slave takes a transfer at a clk_cfg edge, which is every odd clk_core edge.
  task automatic wait_cfg_sample();
    do
      @(negedge clk_core);
    while (clk_cfg);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    longint limit;
    limit = edge_number + 200;
    @(posedge clk_cfg);
    #1;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b0;

    wait_cfg_sample();
    while (!(s_axil_awready && s_axil_wready)) begin
      if (s_axil_awready != s_axil_wready)
        report("awready and wready did not rise together");
      if (edge_number > limit)
        finish_fail($sformatf("write of 0x%02x was not taken", address));
      wait_cfg_sample();
    end
    @(posedge clk_cfg);
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;

    wait_cfg_sample();
    while (!s_axil_bvalid) begin
      if (edge_number > limit)
        finish_fail($sformatf("write of 0x%02x got no response", address));
      wait_cfg_sample();
    end
    if (s_axil_bresp != 2'b00)
      report($sformatf("write of 0x%02x answered with response %0d", address, s_axil_bresp));
    @(posedge clk_cfg);
    #1;
    s_axil_bready = 1'b0;
  endtask

  // scene

  // octant edges now and then, where the fold takes the other path
  function automatic logic [15:0] scene_angle();
    if (chance(10))
      return 16'(random_range(0, 7) * 8192 + random_range(-1, 1));
    return 16'(random_word());
  endfunction

  function automatic logic [15:0] scene_range();
    if (chance(5))
      return 16'd0;
    if (chance(5))
      return 16'hFFFF;
    return 16'(random_range(1, 65535));
  endfunction

  // Return 1 repeats return 0 from the other side, (r, 32768 - e, a + 32768), which the converter
  // folds by the other path to the same point.
  task automatic send_frame(input int columns);
    logic [15:0] range_value;
    logic [15:0] elevation;
    logic [15:0] azimuth;
    logic [63:0] twin [2];
    int first;
    for (int c = 0; c < columns; c++) begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        range_value = scene_range();
        elevation = scene_angle();
        azimuth = scene_angle();
        first = chance(50);
        twin[first] = {azimuth, elevation, 8'(random_word()), 8'(random_word()), range_value};
        twin[1 - first] = {16'(azimuth + 16'h8000), 16'(16'h8000 - elevation), 8'(random_word()),
                           8'(random_word()), range_value};
        for (int ret = 0; ret < 2; ret++) begin
          input_queue.push_back('{data: twin[ret], last: beam == BEAMS - 1 && ret == 1,
                                  user: {c == columns - 1 && beam == BEAMS - 1 && ret == 1,
                                         c == 0 && beam == 0 && ret == 0}});
        end
      end
    end
  endtask

  // every beat must leave, and nothing more
  task automatic drain();
    longint progress;
    longint beats;
    progress = edge_number;
    beats = input_beats + output_beats;
    while (input_queue.size() > 0 || !model.idle()) begin
      @(posedge clk_core);
      #2;
      if (input_beats + output_beats != beats) begin
        progress = edge_number;
        beats = input_beats + output_beats;
      end
      if (edge_number > progress + DRAIN_EDGES) begin
        report($sformatf("%0d output beats missing at the end", model.remaining()));
        finish_fail("drain timed out");
      end
    end
    repeat (300)
      @(posedge clk_core);
  endtask

  // run
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    model = new();
    error_count = 0;
    checking = 0;
    input_beats = 0;
    output_beats = 0;
    present_points = 0;

    // ports
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    m_axis_tready = 1'b1;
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

    fork
      engine();
    join_none

    // both resets, longer than either minimum
    repeat (12)
      @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (6)
      @(posedge clk_core);
    checking = 1;

    write_register(ADDRESS_K, {16'd0, SCENE_K});
    write_register(ADDRESS_MIN_RADIUS, {16'd0, SCENE_MIN_RADIUS});
    write_register(ADDRESS_MIN_SUPPORT, {26'd0, SCENE_MIN_SUPPORT});

    // frames back to back
    for (int f = 0; f < FRAMES; f++)
      send_frame(random_range(3, 5));
    drain();

    $display("orf_scene_tb: seed %0d, %0d frames, %0d input beats, %0d output beats, %0d present points",
             seed, FRAMES, input_beats, output_beats, present_points);
    $display("FIGURE scene_points %0d", output_beats);
    if (error_count > 0)
      finish_fail("mismatches");
    $display("BENCH PASS");
    $finish;
  end

endmodule
