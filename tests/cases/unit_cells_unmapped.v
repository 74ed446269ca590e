// expect: neither kit cells nor units
// A generic gate left unmapped
module orf(clk);
  input clk;
  wire a, b;
  orf_converter u_converter (
    .clk(clk)
  );
  orf_window_array u_window_array (
    .clk(clk)
  );
  orf_distance_lane \lanes[0].u_lane  (
    .clk(clk)
  );
  orf_distance_lane \lanes[1].u_lane  (
    .clk(clk)
  );
  orf_distance_lane \lanes[2].u_lane  (
    .clk(clk)
  );
  orf_distance_lane \lanes[3].u_lane  (
    .clk(clk)
  );
  orf_distance_lane \lanes[4].u_lane  (
    .clk(clk)
  );
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_sram_range_0/macro  (
    .clk0(clk)
  );
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_sram_angle_0/macro  (
    .clk0(clk)
  );
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_sram_range_1/macro  (
    .clk0(clk)
  );
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_sram_angle_1/macro  (
    .clk0(clk)
  );
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_sram_range_2/macro  (
    .clk0(clk)
  );
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_sram_angle_2/macro  (
    .clk0(clk)
  );
  sky130_fd_sc_hd__nand2_1 _1_ (
    .A(a),
    .B(b),
    .Y(a)
  );
  \$_AND_  _3_ (
    .A(a),
    .B(b),
    .Y(b)
  );
endmodule

module orf_converter(clk);
  input clk;
  wire q;
  sky130_fd_sc_hd__dfxtp_1 \q$_DFF_P_  (
    .CLK(clk),
    .D(q),
    .Q(q)
  );
endmodule

module orf_window_array(clk);
  input clk;
  wire q;
  sky130_fd_sc_hd__dfxtp_1 \q$_DFF_P_  (
    .CLK(clk),
    .D(q),
    .Q(q)
  );
endmodule

module orf_distance_lane(clk);
  input clk;
  wire q;
  sky130_fd_sc_hd__dfxtp_1 \centre[0]$_DFF_P_  (
    .CLK(clk),
    .D(q),
    .Q(q)
  );
endmodule
