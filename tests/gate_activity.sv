// Open cycles of every clock gate, bound into orf_clock_gate by scripts/bank_occupancy.sh
module orf_gate_monitor (
  input logic clk,
  input logic core_reset_n,
  input logic enable,
  input logic scan_en
);

  // same window as the bank monitor
  real    from_ns = 0.0;
  real    to_ns = 1.0e30;
  longint cycles = 0;
  longint open_cycles = 0;

  initial begin
    void'($value$plusargs("bank_from_ns=%f", from_ns));
    void'($value$plusargs("bank_to_ns=%f", to_ns));
  end

  // The gate's latch holds the enable from before the rising edge, which is what this edge reads.
  always @(posedge clk) begin
    if (core_reset_n && $realtime > from_ns && $realtime <= to_ns) begin
      cycles++;
      if (enable || scan_en)
        open_cycles++;
    end
  end

  final
    $display("GATE %m %0d of %0d cycles open", open_cycles, cycles);

endmodule

// The gate has no reset of its own. Its window follows the core reset of the enclosing orf,
// found by upward name, so gates on clk_cfg count their own edges while the core reset is released.
bind orf_clock_gate orf_gate_monitor u_gate_monitor (
  .clk          (clk),
  .core_reset_n (orf.core_reset_n),
  .enable       (enable),
  .scan_en      (scan_en)
);
