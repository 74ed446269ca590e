// Idle cycles of each half-rate converter bank, bound into orf_converter by scripts/bank_occupancy.sh
module orf_bank_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       input_valid,
  input logic [7:0] rotation_valid,
  input logic [7:0] rotation_azimuth,
  input logic       last_valid,
  input logic       last_azimuth,
  input logic       product_valid,
  input logic       result_valid
);

  // Banks as the specification numbers them. The angle path has no valid bit of its own: its
  // registers in bank k hold a point exactly when x and y of bank k do, so it is idle only when
  // every rotation bank is.
  localparam int BANKS = 13;

  string names [BANKS] = '{
    "1 input",
    "2 fold and iteration 0",
    "3 iterations 1 and 2",
    "4 iterations 3 and 4",
    "5 iterations 5 and 6",
    "6 iterations 7 and 8",
    "7 iterations 9 and 10",
    "8 iterations 11 and 12",
    "9 iterations 13 and 14",
    "10 iteration 15",
    "2-9 angle path",
    "20 gain products",
    "21 result"
  };

  // banks that both passes go through
  localparam logic [BANKS-1:0] SHARED = 13'b0_0011_1111_1110;

  logic [BANKS-1:0] occupied;
  logic [BANKS-1:0] azimuth;

  assign occupied = {result_valid, product_valid, |rotation_valid, last_valid, rotation_valid, input_valid};
  assign azimuth = {3'b000, last_azimuth, rotation_azimuth, 1'b0};

  // window
  real    from_ns = 0.0;
  real    to_ns = 1.0e30;
  longint cycles = 0;
  real    first_edge_ns = 0.0;
  real    last_edge_ns = 0.0;
  longint idle [BANKS];
  longint azimuth_cycles [BANKS];

  initial begin
    void'($value$plusargs("bank_from_ns=%f", from_ns));
    void'($value$plusargs("bank_to_ns=%f", to_ns));
    for (int bank = 0; bank < BANKS; bank++) begin
      idle[bank] = 0;
      azimuth_cycles[bank] = 0;
    end
  end

  // Valid bits are read at the edge that ends their cycle, before it updates them.
  always @(posedge clk) begin
    if (rst_n && $realtime > from_ns && $realtime <= to_ns) begin
      if (cycles == 0)
        first_edge_ns = $realtime;
      last_edge_ns = $realtime;
      cycles++;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (!occupied[bank])
          idle[bank]++;
        else if (azimuth[bank])
          azimuth_cycles[bank]++;
      end
    end
  end

  final begin
    $display("BANK MONITOR %m %0d cycles, edges at %0.3f to %0.3f ns", cycles, first_edge_ns, last_edge_ns);
    for (int bank = 0; bank < BANKS; bank++)
      $display("BANK %0d %0d %0d %s", idle[bank], azimuth_cycles[bank], SHARED[bank], names[bank]);
  end

endmodule

bind orf_converter orf_bank_monitor u_bank_monitor (
  .clk              (clk),
  .rst_n            (rst_n),
  .input_valid      (half_rate.input_valid_q),
  .rotation_valid   ({half_rate.valid_q[7], half_rate.valid_q[6], half_rate.valid_q[5], half_rate.valid_q[4],
                      half_rate.valid_q[3], half_rate.valid_q[2], half_rate.valid_q[1], half_rate.valid_q[0]}),
  .rotation_azimuth ({half_rate.azimuth_pass_q[7], half_rate.azimuth_pass_q[6], half_rate.azimuth_pass_q[5],
                      half_rate.azimuth_pass_q[4], half_rate.azimuth_pass_q[3], half_rate.azimuth_pass_q[2],
                      half_rate.azimuth_pass_q[1], half_rate.azimuth_pass_q[0]}),
  .last_valid       (half_rate.last_valid_q),
  .last_azimuth     (half_rate.last_azimuth_pass_q),
  .product_valid    (half_rate.product_valid_q),
  .result_valid     (half_rate.result_valid_q)
);
