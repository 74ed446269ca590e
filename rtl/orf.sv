// Range-image outlier filter, top level
module orf
  import orf_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  clk_cfg,
  input  logic                  rst_core_n,
  input  logic                  rst_cfg_n,

  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic [63:0]           s_axis_tdata,
  input  logic                  s_axis_tlast,
  input  logic [1:0]            s_axis_tuser,

  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic [63:0]           m_axis_tdata,
  output logic                  m_axis_tlast,
  output logic [USER_WIDTH-1:0] m_axis_tuser,

  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [7:0]            s_axil_awaddr,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  output logic [1:0]            s_axil_bresp,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  input  logic [7:0]            s_axil_araddr,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,

  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  // resets
  logic core_reset_n;
  logic cfg_reset_n;

  orf_reset_sync u_reset_core (
    .clk         (clk_core),
    .reset_pin_n (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_n     (core_reset_n)
  );

  orf_reset_sync u_reset_cfg (
    .clk         (clk_cfg),
    .reset_pin_n (rst_cfg_n),
    .scan_mode   (scan_mode),
    .reset_n     (cfg_reset_n)
  );

  // chains are stitched at scan insertion
  assign scan_out = 8'd0;

  // register file
  logic [15:0]            config_k;
  logic [15:0]            config_min_radius;
  logic [5:0]             config_min_support;
  logic [STATUS_BITS-1:0] status_clear;
  logic [STATUS_BITS-1:0] status;
  logic [31:0]            frame_count;
  logic [31:0]            frame_dropped;
  logic [31:0]            frame_empty;

  orf_axil_regs u_axil_regs (
    .clk            (clk_cfg),
    .rst_n          (cfg_reset_n),
    .scan_en        (scan_en),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .k              (config_k),
    .min_radius     (config_min_radius),
    .min_support    (config_min_support),
    .status_clear   (status_clear),
    .status         (status),
    .frame_count    (frame_count),
    .frame_dropped  (frame_dropped),
    .frame_empty    (frame_empty)
  );

  // input stage
  logic        command_valid;
  logic        command_ready;
  logic [63:0] command_data;
  logic [7:0]  command_point;
  logic        command_write;
  logic        command_open;
  logic        command_first;
  logic        command_close_open;
  logic        command_end_open;
  logic        command_close;
  logic        command_end;
  logic [15:0] command_k;
  logic [15:0] command_min_radius;
  logic [5:0]  command_min_support;

  orf_axis_in u_axis_in (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tuser        (s_axis_tuser),
    .k                   (config_k),
    .min_radius          (config_min_radius),
    .min_support         (config_min_support),
    .command_valid       (command_valid),
    .command_ready       (command_ready),
    .command_data        (command_data),
    .command_point       (command_point),
    .command_write       (command_write),
    .command_open        (command_open),
    .command_first       (command_first),
    .command_close_open  (command_close_open),
    .command_end_open    (command_end_open),
    .command_close       (command_close),
    .command_end         (command_end),
    .command_k           (command_k),
    .command_min_radius  (command_min_radius),
    .command_min_support (command_min_support),
    .status_clear        (status_clear),
    .status              (status)
  );

  // column writer
  logic                   read_request;
  logic [1:0]             read_pair;
  logic [8:0]             read_address;
  logic [PAIRS-1:0]       sram_select;
  logic [PAIRS-1:0]       sram_write;
  logic [PAIRS-1:0][8:0]  sram_address;
  logic [31:0]            range_write_data;
  logic [31:0]            angle_write_data;
  logic [SLOTS-1:0]       slot_release;
  logic [SLOTS-1:0]       slot_busy;
  logic [SLOTS-1:0]       slot_closed;
  logic [SLOTS-1:0]       slot_first;
  logic [SLOTS-1:0]       slot_last;
  logic [SLOTS-1:0][8:0]  slot_written;
  logic [SLOTS-1:0][15:0] slot_k;
  logic [SLOTS-1:0][15:0] slot_min_radius;
  logic [SLOTS-1:0][5:0]  slot_min_support;

  orf_column_writer u_column_writer (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .command_valid       (command_valid),
    .command_ready       (command_ready),
    .command_data        (command_data),
    .command_point       (command_point),
    .command_write       (command_write),
    .command_open        (command_open),
    .command_first       (command_first),
    .command_close_open  (command_close_open),
    .command_end_open    (command_end_open),
    .command_close       (command_close),
    .command_end         (command_end),
    .command_k           (command_k),
    .command_min_radius  (command_min_radius),
    .command_min_support (command_min_support),
    .read_request        (read_request),
    .read_pair           (read_pair),
    .read_address        (read_address),
    .sram_select         (sram_select),
    .sram_write          (sram_write),
    .sram_address        (sram_address),
    .range_write_data    (range_write_data),
    .angle_write_data    (angle_write_data),
    .slot_release        (slot_release),
    .slot_busy           (slot_busy),
    .slot_closed         (slot_closed),
    .slot_first          (slot_first),
    .slot_last           (slot_last),
    .slot_written        (slot_written),
    .slot_k              (slot_k),
    .slot_min_radius     (slot_min_radius),
    .slot_min_support    (slot_min_support)
  );

  // SRAM pairs. The loader tracks its own reads, so read_valid is left open.
  logic [PAIRS-1:0][31:0]  range_read_data;
  logic [PAIRS-1:0][31:0]  angle_read_data;

  orf_sram_512x32 u_sram_range_0 (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .select     (sram_select[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (range_write_data),
    .read_valid (),
    .read_data  (range_read_data[0])
  );

  orf_sram_512x32 u_sram_angle_0 (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .select     (sram_select[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (angle_write_data),
    .read_valid (),
    .read_data  (angle_read_data[0])
  );

  orf_sram_512x32 u_sram_range_1 (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .select     (sram_select[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (range_write_data),
    .read_valid (),
    .read_data  (range_read_data[1])
  );

  orf_sram_512x32 u_sram_angle_1 (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .select     (sram_select[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (angle_write_data),
    .read_valid (),
    .read_data  (angle_read_data[1])
  );

  orf_sram_512x32 u_sram_range_2 (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .select     (sram_select[2]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (range_write_data),
    .read_valid (),
    .read_data  (range_read_data[2])
  );

  orf_sram_512x32 u_sram_angle_2 (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .select     (sram_select[2]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (angle_write_data),
    .read_valid (),
    .read_data  (angle_read_data[2])
  );

  // window loader and centre sequence
  logic                      converter_valid;
  logic [15:0]               converter_range;
  logic [15:0]               converter_elevation;
  logic [15:0]               converter_azimuth;
  logic [7:0]                converter_tag;
  logic                      converted_valid;
  logic signed [15:0]        converted_x;
  logic signed [15:0]        converted_y;
  logic signed [15:0]        converted_z;
  logic [7:0]                converted_tag;
  logic [RING_ROWS-1:0][2:0] column_select_next;
  logic [LANES-1:0][2:0]     lane_row_next;
  logic [LANES-1:0]          lane_return_next;
  logic [LANES-1:0]          lane_valid_next;
  logic [LANES-1:0]          lane_inside_next;
  logic [2:0]                centre_row;
  logic                      centre_return;
  logic [15:0]               array_centre_x;
  logic [15:0]               array_centre_y;
  logic [15:0]               array_centre_z;
  logic                      radius_valid;
  logic [15:0]               radius_range;
  logic [15:0]               radius_k;
  logic [15:0]               radius_min_radius;
  logic [31:0]               radius_sq;
  logic [15:0]               centre_x;
  logic [15:0]               centre_y;
  logic [15:0]               centre_z;
  logic [31:0]               centre_radius_sq;
  logic                      support_valid;
  logic                      support_first;
  logic                      support_last;
  logic                      support_empty;
  logic [5:0]                support_min_support;
  logic                      support_done;
  logic [5:0]                support_count;
  logic                      support_keep;
  logic                      reserve;
  logic                      can_reserve;
  logic [63:0]               result_data;
  logic                      result_last;
  logic [1:0]                result_framing;

  orf_window_loader u_window_loader (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .slot_busy           (slot_busy),
    .slot_closed         (slot_closed),
    .slot_first          (slot_first),
    .slot_last           (slot_last),
    .slot_written        (slot_written),
    .slot_k              (slot_k),
    .slot_min_radius     (slot_min_radius),
    .slot_min_support    (slot_min_support),
    .slot_release        (slot_release),
    .read_request        (read_request),
    .read_pair           (read_pair),
    .read_address        (read_address),
    .range_read_data     (range_read_data),
    .angle_read_data     (angle_read_data),
    .converter_valid     (converter_valid),
    .converter_range     (converter_range),
    .converter_elevation (converter_elevation),
    .converter_azimuth   (converter_azimuth),
    .converter_tag       (converter_tag),
    .converted_valid     (converted_valid),
    .converted_tag       (converted_tag),
    .column_select_next  (column_select_next),
    .lane_row_next       (lane_row_next),
    .lane_return_next    (lane_return_next),
    .lane_valid_next     (lane_valid_next),
    .lane_inside_next    (lane_inside_next),
    .centre_row          (centre_row),
    .centre_return       (centre_return),
    .array_centre_x      (array_centre_x),
    .array_centre_y      (array_centre_y),
    .array_centre_z      (array_centre_z),
    .radius_valid        (radius_valid),
    .radius_range        (radius_range),
    .radius_k            (radius_k),
    .radius_min_radius   (radius_min_radius),
    .radius_sq           (radius_sq),
    .centre_x            (centre_x),
    .centre_y            (centre_y),
    .centre_z            (centre_z),
    .centre_radius_sq    (centre_radius_sq),
    .support_valid       (support_valid),
    .support_first       (support_first),
    .support_last        (support_last),
    .support_empty       (support_empty),
    .support_min_support (support_min_support),
    .support_done        (support_done),
    .reserve             (reserve),
    .can_reserve         (can_reserve),
    .result_data         (result_data),
    .result_last         (result_last),
    .result_framing      (result_framing)
  );

  orf_converter #(
    .TAG_WIDTH (8)
  ) u_converter (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .in_valid     (converter_valid),
    .in_range     (converter_range),
    .in_elevation (converter_elevation),
    .in_azimuth   (converter_azimuth),
    .in_tag       (converter_tag),
    .out_valid    (converted_valid),
    .out_x        (converted_x),
    .out_y        (converted_y),
    .out_z        (converted_z),
    .out_tag      (converted_tag)
  );

  // register array
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_present;
  logic [LANES-1:0][15:0] lane_x;
  logic [LANES-1:0][15:0] lane_y;
  logic [LANES-1:0][15:0] lane_z;

  orf_window_array u_window_array (
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .write_valid        (converted_valid),
    .write_row          (converted_tag[6:4]),
    .write_position     (converted_tag[3:0]),
    .write_present      (converted_tag[7]),
    .write_x            (converted_x),
    .write_y            (converted_y),
    .write_z            (converted_z),
    .column_select_next (column_select_next),
    .lane_row_next      (lane_row_next),
    .lane_return_next   (lane_return_next),
    .lane_valid_next    (lane_valid_next),
    .lane_inside_next   (lane_inside_next),
    .lane_valid         (lane_valid),
    .lane_present       (lane_present),
    .lane_x             (lane_x),
    .lane_y             (lane_y),
    .lane_z             (lane_z),
    .centre_row         (centre_row),
    .centre_return      (centre_return),
    .centre_x           (array_centre_x),
    .centre_y           (array_centre_y),
    .centre_z           (array_centre_z)
  );

  // radius of the prepared centre
  orf_radius u_radius (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .in_valid      (radius_valid),
    .in_range      (radius_range),
    .in_k          (radius_k),
    .in_min_radius (radius_min_radius),
    .out_valid     (),
    .out_radius_sq (radius_sq)
  );

  // distance lanes
  logic [LANES-1:0] lane_hit;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    orf_distance_lane u_lane (
      .clk          (clk_core),
      .rst_n        (core_reset_n),
      .in_valid     (lane_valid[lane]),
      .in_present   (lane_present[lane]),
      .in_x         (lane_x[lane]),
      .in_y         (lane_y[lane]),
      .in_z         (lane_z[lane]),
      .in_centre_x  (centre_x),
      .in_centre_y  (centre_y),
      .in_centre_z  (centre_z),
      .in_radius_sq (centre_radius_sq),
      .out_valid    (),
      .out_hit      (lane_hit[lane])
    );
  end

  // support count and keep flag
  orf_support_counter #(
    .LANE_COUNT (LANES)
  ) u_support_counter (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .in_valid       (support_valid),
    .in_first       (support_first),
    .in_last        (support_last),
    .in_hits        (lane_hit),
    .in_empty       (support_empty),
    .in_min_support (support_min_support),
    .out_valid      (support_done),
    .out_support    (support_count),
    .out_keep       (support_keep)
  );

  // output stage and frame counts
  orf_axis_out u_axis_out (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .reserve       (reserve),
    .can_reserve   (can_reserve),
    .result_valid  (support_done),
    .result_data   (result_data),
    .result_last   (result_last),
    .result_user   ({support_count, support_keep, result_framing}),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .frame_count   (frame_count),
    .frame_dropped (frame_dropped),
    .frame_empty   (frame_empty)
  );

endmodule
