// =============================================================================
// efc_reset_sync.sv : reset with asynchronous assertion, synchronous release
// =============================================================================

module efc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // Held inactive in scan mode, because these flops are in the chains and
  // would otherwise reset the logic during shift.
  assign rst_n_out = sync_stage2 | scan_mode;

endmodule
