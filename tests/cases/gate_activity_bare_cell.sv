// A clock gate cell of the kit placed in the core without the orf_clock_gate wrapper
module gate_activity_bare_cell (
  input logic clk
);
  logic gated_clk;

  sky130_fd_sc_hd__sdlclkp_4 gate (
    .CLK(clk),
    .GATE(1'b1),
    .SCE(1'b0),
    .GCLK(gated_clk)
  );
endmodule

bind orf gate_activity_bare_cell u_bare_gate (.clk(clk_core));
