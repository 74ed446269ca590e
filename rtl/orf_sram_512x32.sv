// One 512x32 macro used on port 0, with registered requests and registered read data.
// A request is registered here at the rising edge, the macro latches it at the next one, and the
// word it reads after the falling edge is registered at the edge after that, so read data returns
// three cycles after the request. The address is held inverted, and every address pin has its own
// clkinv_16 fed through a buf_16 from the register, because the macro accepts only 40 ps of
// transition there: the register alone gives the inverter too slow an edge (about 55 ps at the
// pin at the slow corner), the buffer between brings it to about 35 ps.
module orf_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic        read_valid,
  output logic [31:0] read_data
);

  logic        select_q;
  logic        write_q;
  logic [8:0]  address_inverted_q;
  logic [31:0] write_data_q;
  logic        read_latched_q;
  logic        macro_select_n;
  logic        macro_write_n;
  logic [8:0]  address_sharp;
  logic [8:0]  macro_address;
  logic [31:0] macro_read_data;

  // request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= 1'b0;
    end else begin
      select_q <= select;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= write;
  end

  // The address and write data are clocked only with a request. They load with select, not select_q, or a
  // request would reach the macro with the previous request's address.
  logic request_clock;

  orf_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (select),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock) begin
    address_inverted_q <= ~address;
    write_data_q <= write_data;
  end

  // macro pins
  assign macro_select_n = ~select_q | scan_en;
  assign macro_write_n = ~write_q;

  for (genvar i = 0; i < 9; i++) begin : address_drivers
    sky130_fd_sc_hd__buf_16 buffer (
      .A(address_inverted_q[i]),
      .X(address_sharp[i])
    );
    sky130_fd_sc_hd__clkinv_16 driver (
      .A(address_sharp[i]),
      .Y(macro_address[i])
    );
  end

  // Port 1 is tied inactive and every write is a whole word.
  sky130_sram_2kbyte_1rw1r_32x512_8 macro (
    .clk0(clk),
    .csb0(macro_select_n),
    .web0(macro_write_n),
    .wmask0(4'b1111),
    .addr0(macro_address),
    .din0(write_data_q),
    .dout0(macro_read_data),
    .clk1(1'b0),
    .csb1(1'b1),
    .addr1(9'd0),
    .dout1()
  );

  // read data registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_latched_q <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_latched_q <= select_q & ~write_q;
      read_valid <= read_latched_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_latched_q) begin
      read_data <= macro_read_data;
    end
  end

endmodule
