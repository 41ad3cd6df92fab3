// =============================================================================
// efc_pkg.sv : shared constants of the collector
// =============================================================================

package efc_pkg;

  // Register slot operations
  localparam logic [2:0] OP_NONE            = 3'd0;
  localparam logic [2:0] OP_BANK_READ       = 3'd1;
  localparam logic [2:0] OP_BANK_CLEAR      = 3'd2;
  localparam logic [2:0] OP_BANK_READ_CLEAR = 3'd3;
  localparam logic [2:0] OP_PROBE_READ      = 3'd4;
  localparam logic [2:0] OP_PROBE_WRITE     = 3'd5;

endpackage
