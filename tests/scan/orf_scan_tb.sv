// Scan shift bench of the stitched netlist: a pattern through every chain at 20 MHz
`timescale 1ns / 1ps
module orf_scan_tb;

  localparam realtime SHIFT_HALF = 25.0;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  // bits that must come out of the longest chain after it is full
  localparam int COMPARED_BITS = 128;

  // The tester drives both clock pins with the same 20 MHz clock.
  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(SHIFT_HALF) shift_clk = ~shift_clk;

  orf dut (
    .clk_core       (shift_clk),
    .clk_cfg        (shift_clk),
    .rst_core_n     (1'b1),
    .rst_cfg_n      (1'b1),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .s_axis_tdata   (64'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (2'd0),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .m_axis_tdata   (),
    .m_axis_tlast   (),
    .m_axis_tuser   (),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  (8'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  (8'd0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // pattern and response of every chain
  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES-1:0] received [CHAINS];
  int length [CHAINS];
  int cycles;
  int failures;

  // xorshift32, one seed per chain
  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  // Whether a chain delivers every bit after the given number of shifts
  function automatic bit delivers(input int chain, input int delay);
    int t;
    t = delay;
    while (t < cycles && received[chain][t] === sent[chain][t - delay]) begin
      t++;
    end
    return t == cycles;
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    int longest;

    // Chain lengths traced in the netlist
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int traced;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), traced)) begin
        $display("FAIL: no length for chain %0d", k);
        $finish;
      end
      length[k] = traced;
      longest = (length[k] > longest) ? length[k] : longest;
      state[k] = 32'h9E37_79B9 ^ (32'h0101_0101 * (k + 1));
    end
    cycles = longest + COMPARED_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL: chains of %0d flops are longer than the bench takes", longest);
      $finish;
    end

    // The response is sampled and the next bit applied on each falling edge,
    // so bit t leaves a chain of n flops at sample t + n.
    for (int t = 0; t < cycles; t++) begin
      @(negedge shift_clk);
      for (int k = 0; k < CHAINS; k++) begin
        received[k][t] = scan_out[k];
        state[k] = next_state(state[k]);
        sent[k][t] = state[k][0];
        scan_in[k] = state[k][0];
      end
    end

    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int delay;
      if (delivers(k, length[k])) begin
        $display("chain %0d: %0d flops, %0d bits delivered", k, length[k], cycles - length[k]);
      end else begin
        failures++;
        delay = 1;
        while (delay <= cycles - COMPARED_BITS && !delivers(k, delay)) begin
          delay++;
        end
        if (delay <= cycles - COMPARED_BITS) begin
          $display("FAIL: chain %0d delivers the pattern after %0d shifts, but its netlist chain has %0d flops", k, delay, length[k]);
        end else begin
          $display("FAIL: chain %0d does not deliver the pattern, scan_out[%0d] is %b at the end", k, k, scan_out[k]);
        end
      end
    end
    if (failures == 0) begin
      $display("scan shift: PASS, %0d chains, %0d shifts", CHAINS, cycles);
    end else begin
      $display("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
