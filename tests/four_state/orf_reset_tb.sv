// Four-state reset bench: every flop starts unknown, both resets are held for their minimum length
`timescale 1ns / 1fs
module orf_reset_tb;

  // core half period in ns
  localparam realtime CORE_HALF = 6.357825;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 64;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [8:0]  m_axis_tuser;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic        s_axil_bvalid;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arready;
  logic        s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic [7:0]  scan_out;

  // clk_cfg toggles on every second rising clk_core edge, from the first one on
  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #(CORE_HALF);
    forever begin
      clk_cfg = ~clk_cfg;
      #(2 * CORE_HALF);
    end
  end

  orf dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (64'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (2'd0),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (8'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (8'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Both pins go low at time 0 and rise on a falling clk_core edge, after
  // exactly their minimum number of rising edges of their own clock.
  initial begin
    #(2 * CORE_HALF * CORE_RESET_CYCLES) rst_core_n = 1'b1;
  end

  initial begin
    #(4 * CORE_HALF * CFG_RESET_CYCLES) rst_cfg_n = 1'b1;
  end

  // control outputs, bits 2 to 6 on clk_cfg
  localparam int CONTROLS = 15;
  logic [CONTROLS-1:0] control;

  assign control = {scan_out, s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
                    m_axis_tvalid, s_axis_tready};

  function automatic string control_name(input int index);
    case (index)
      0: return "s_axis_tready";
      1: return "m_axis_tvalid";
      2: return "s_axil_awready";
      3: return "s_axil_wready";
      4: return "s_axil_bvalid";
      5: return "s_axil_arready";
      6: return "s_axil_rvalid";
      default: return $sformatf("scan_out[%0d]", index - 7);
    endcase
  endfunction

  function automatic bit on_cfg(input int index);
    return index >= 2 && index <= 6;
  endfunction

  function automatic string reset_name(input int index);
    if (on_cfg(index)) begin
      return "rst_cfg_n";
    end
    return "rst_core_n";
  endfunction

  // The check means something only if the flops really start unknown, so
  // the outputs are counted once before the first clock edge.
  int start_unknown_count = 0;

  initial begin
    #(CORE_HALF / 2);
    start_unknown_count = $countbits(control[6:0], 1'bx, 1'bz);
  end

  // Outputs are sampled mid-cycle on every falling clk_core edge, each domain
  // from its own release on, until CHECK_CYCLES after the later release. Only
  // the first unknown sample of each output is printed.
  int unknown_count = 0;
  bit [CONTROLS-1:0] reported = '0;

  initial begin
    int cycle;
    int last_cycle;
    last_cycle = CHECK_CYCLES + 2 * CFG_RESET_CYCLES - CORE_RESET_CYCLES;
    @(posedge rst_core_n);
    for (cycle = 0; cycle < last_cycle; cycle++) begin
      @(negedge clk_core);
      for (int i = 0; i < CONTROLS; i++) begin
        if ((on_cfg(i) ? rst_cfg_n : rst_core_n) && control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (!reported[i]) begin
            $display("FAIL: %s is %b at %0.3f ns, after %s was released", control_name(i), control[i], $realtime,
                     reset_name(i));
          end
          reported[i] = 1'b1;
          unknown_count++;
        end
      end
    end
    if (start_unknown_count == 0) begin
      $display("four-state reset: FAIL, every control output was known before the first clock edge");
    end else if (unknown_count == 0) begin
      $display("four-state reset: PASS, %0d of 7 flop-driven control outputs unknown before reset, all %0d control outputs known for %0d clk_core cycles after the later release",
               start_unknown_count, CONTROLS, CHECK_CYCLES);
    end else begin
      $display("four-state reset: FAIL, %0d unknown samples of control outputs", unknown_count);
    end
    $finish;
  end

endmodule
