// AXI4-Lite register file on clk_cfg: configuration, status and the frame counts.
// A write is taken once address and data are both valid and no response waits, and a read once
// no read data waits. Both ready outputs rise one cycle after their condition and stay up for one
// cycle. k, the minimum radius and the minimum support sit behind one clock gate, which opens for
// a write to one of them and during reset.
module orf_axil_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic [15:0] k,
  output logic [15:0] min_radius,
  output logic [5:0]  min_support,
  output logic [4:0]  status_clear,
  input  logic [4:0]  status,
  input  logic [31:0] frame_count,
  input  logic [31:0] frame_dropped,
  input  logic [31:0] frame_empty
);

  import orf_pkg::*;

  logic       write_ready_q;
  logic       read_ready_q;
  logic       write_edge;
  logic       read_edge;
  logic [5:0] write_index;
  logic [5:0] read_index;

  // write channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready_q <= 1'b0;
    end else begin
      write_ready_q <= ~write_ready_q & s_axil_awvalid & s_axil_wvalid & ~s_axil_bvalid;
    end
  end

  assign s_axil_awready = write_ready_q;
  assign s_axil_wready = write_ready_q;
  assign write_edge = write_ready_q & s_axil_awvalid & s_axil_wvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_bvalid <= 1'b0;
    end else if (write_edge) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  assign s_axil_bresp = 2'b00;

  // write decode
  logic write_k;
  logic write_min_radius;
  logic write_min_support;
  logic write_status;
  logic config_enable;
  logic config_clk;

  assign write_index = s_axil_awaddr[7:2];
  assign write_k = write_edge & (write_index == ADDR_K[7:2]);
  assign write_min_radius = write_edge & (write_index == ADDR_MIN_RADIUS[7:2]);
  assign write_min_support = write_edge & (write_index == ADDR_MIN_SUPPORT[7:2]);
  assign write_status = write_edge & (write_index == ADDR_STATUS[7:2]);

  // configuration registers
  assign config_enable = write_k | write_min_radius | write_min_support | ~rst_n;

  orf_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_enable),
    .scan_en(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      k <= K_DEFAULT;
      min_radius <= MIN_RADIUS_DEFAULT;
      min_support <= MIN_SUPPORT_DEFAULT;
    end else begin
      if (write_k & s_axil_wstrb[0]) begin
        k[7:0] <= s_axil_wdata[7:0];
      end
      if (write_k & s_axil_wstrb[1]) begin
        k[15:8] <= s_axil_wdata[15:8];
      end
      if (write_min_radius & s_axil_wstrb[0]) begin
        min_radius[7:0] <= s_axil_wdata[7:0];
      end
      if (write_min_radius & s_axil_wstrb[1]) begin
        min_radius[15:8] <= s_axil_wdata[15:8];
      end
      if (write_min_support & s_axil_wstrb[0]) begin
        min_support <= s_axil_wdata[5:0];
      end
    end
  end

  // The core clears the written bits at both clk_core edges inside this one clk_cfg cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_clear <= '0;
    end else if (write_status & s_axil_wstrb[0]) begin
      status_clear <= s_axil_wdata[4:0];
    end else begin
      status_clear <= '0;
    end
  end

  // read channel
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready_q <= 1'b0;
    end else begin
      read_ready_q <= ~read_ready_q & s_axil_arvalid & ~s_axil_rvalid;
    end
  end

  assign s_axil_arready = read_ready_q;
  assign read_edge = read_ready_q & s_axil_arvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_edge) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  assign s_axil_rresp = 2'b00;

  // read multiplexer
  assign read_index = s_axil_araddr[7:2];

  always_comb begin
    case (read_index)
      ADDR_IDENT[7:2]: read_value = {IDENT_CODE, IDENT_VERSION, 8'(LANES)};
      ADDR_K[7:2]: read_value = {16'd0, k};
      ADDR_MIN_RADIUS[7:2]: read_value = {16'd0, min_radius};
      ADDR_MIN_SUPPORT[7:2]: read_value = {26'd0, min_support};
      ADDR_STATUS[7:2]: read_value = {27'd0, status};
      ADDR_FRAME_COUNT[7:2]: read_value = frame_count;
      ADDR_DROPPED[7:2]: read_value = frame_dropped;
      ADDR_EMPTY[7:2]: read_value = frame_empty;
      default: read_value = '0;
    endcase
  end

  // The value before the read edge is returned, so a write at the same edge is not seen.
  always_ff @(posedge clk) begin
    if (read_edge) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
