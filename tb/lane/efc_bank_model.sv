// =============================================================================
// efc_bank_model.sv : 512 x 32 bank with the macro's port timing
// =============================================================================

`timescale 1ns/1ps

module efc_bank_model (
  input  logic        clk,
  input  logic        w_en,
  input  logic [8:0]  w_addr,
  input  logic [31:0] w_data,
  input  logic        r_en,
  input  logic [8:0]  r_addr,
  output logic [31:0] r_data
);

  localparam real HOLD_NS = 1.0;

  logic [31:0] memory [512];

  logic        w_en_latched;
  logic [8:0]  w_addr_latched;
  logic [31:0] w_data_latched;
  logic        r_en_latched;
  logic [8:0]  r_addr_latched;
  logic        collision;

  // Power-up contents are random, so every word the bench relies on must
  // have been written by the init sweep first.
  initial begin
    w_en_latched = 0;
    r_en_latched = 0;
    collision    = 0;
    r_data       = $urandom;
    for (int a = 0; a < 512; a++)
      memory[a] = $urandom;
  end

  // Both ports latch on the rising edge
  always @(posedge clk) begin
    w_en_latched   = w_en;
    w_addr_latched = w_addr;
    w_data_latched = w_data;
    r_en_latched   = r_en;
    r_addr_latched = r_addr;
    collision      = w_en && r_en && w_addr == r_addr;
    #(HOLD_NS);
    r_data = $urandom;
  end

  // A read latched with a write to the same word at the same edge returns
  // neither value. Only forwarding can supply that sum.
  always @(negedge clk) begin
    if (r_en_latched)
      r_data = collision ? $urandom : memory[r_addr_latched];
    if (w_en_latched)
      memory[w_addr_latched] = w_data_latched;
  end

endmodule
