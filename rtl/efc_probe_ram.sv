// =============================================================================
// efc_probe_ram.sv : probe table, 1024 x 8 SRAM
// =============================================================================

module efc_probe_ram (
  input  logic       clk,
  input  logic       en0,
  input  logic       we0,
  input  logic [9:0] addr0,
  input  logic [7:0] wdata0,
  output logic [7:0] rdata0,
  input  logic       en1,
  input  logic [9:0] addr1,
  output logic [7:0] rdata1
);

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_sram (
    .clk0   (clk),
    .csb0   (~en0),
    .web0   (~we0),
    .wmask0 (1'b1),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (rdata0),
    .clk1   (clk),
    .csb1   (~en1),
    .addr1  (addr1),
    .dout1  (rdata1)
  );

endmodule
