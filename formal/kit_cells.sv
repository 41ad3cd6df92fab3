// =============================================================================
// kit_cells.sv : behavioural kit cells for the formal proofs
// =============================================================================

// Latch open while CLK is low, so the enable is taken just before the edge
module sky130_fd_sc_hd__sdlclkp_1 (
  output logic GCLK,
  input  logic SCE,
  input  logic GATE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
