// Reset synchroniser of one clock domain, bypassed in scan mode
module orf_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic stage1_q;
  logic stage2_q;

  // Assertion is synchronised as well as release, so neither stage has a reset of its own.
  always_ff @(posedge clk) begin
    stage1_q <= reset_pin_n;
    stage2_q <= stage1_q;
  end

  assign reset_n = scan_mode ? reset_pin_n : stage2_q;

endmodule
