// =============================================================================
// efc_clock_gate.sv : integrated clock gate with scan enable
// =============================================================================

module efc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_1 gate_cell (
    .GCLK (gclk),
    .SCE  (scan_en),
    .GATE (enable),
    .CLK  (clk)
  );

endmodule
