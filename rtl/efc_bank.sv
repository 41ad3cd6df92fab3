// =============================================================================
// efc_bank.sv : accumulator bank, 512 x 32 SRAM
// =============================================================================

module efc_bank (
  input  logic        clk,
  input  logic        w_en,
  input  logic [8:0]  w_addr,
  input  logic [31:0] w_data,
  input  logic        r_en,
  input  logic [8:0]  r_addr,
  output logic [31:0] r_data
);

  // Port 0 only writes and port 1 only reads
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (~w_en),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (w_addr),
    .din0   (w_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~r_en),
    .addr1  (r_addr),
    .dout1  (r_data)
  );

endmodule
