// =============================================================================
// efc_lane.sv : accumulate lane with forwarding and saturation
// =============================================================================

module efc_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [11:0] sample_re,
  input  logic [11:0] sample_im,
  input  logic [31:0] bank_rdata,
  input  logic        probe_sub,
  input  logic [3:0]  forward_select,
  input  logic        add,
  output logic [31:0] write_data,
  input  logic        read_select,
  input  logic [31:0] chain_in,
  output logic [31:0] chain_out
);

  // ===========================================================================
  // Saturating update of one half of a word
  // ===========================================================================

  // The sample is inverted and the increment enters as a carry, so that the
  // sign flip and the add share one 17-bit adder.
  function automatic logic [15:0] accumulate(
    input logic [15:0] total,
    input logic [11:0] sample,
    input logic        subtract
  );
    logic [11:0] flipped;
    logic [16:0] sum;
    flipped = sample ^ {12{subtract}};
    sum     = {total[15], total} + {{5{flipped[11]}}, flipped} + 17'(subtract);
    if (sum[16] != sum[15]) begin
      return {sum[16], {15{~sum[16]}}};
    end
    return sum[15:0];
  endfunction

  // ===========================================================================
  // Gated data registers
  // ===========================================================================

  logic gclk;

  efc_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  logic [11:0] l1_re;
  logic [11:0] l1_im;
  logic [11:0] l2_re;
  logic [11:0] l2_im;
  logic [31:0] read_data;
  logic        subtract;
  logic [31:0] w1_data;
  logic [31:0] w2_data;
  logic [31:0] next_data;
  logic [31:0] read_word;

  always_ff @(posedge gclk) begin
    l1_re      <= sample_re;
    l1_im      <= sample_im;
    l2_re      <= l1_re;
    l2_im      <= l1_im;
    read_data  <= bank_rdata;
    subtract   <= probe_sub;
    write_data <= next_data;
    w1_data    <= write_data;
    w2_data    <= w1_data;
  end

  // ===========================================================================
  // Forwarding select, add and saturate
  // ===========================================================================

  assign read_word = ({32{forward_select[0]}} & write_data)
                   | ({32{forward_select[1]}} & w1_data)
                   | ({32{forward_select[2]}} & w2_data)
                   | ({32{forward_select[3]}} & read_data);

  // ===========================================================================
  // Read-back chain
  // ===========================================================================

  // The lanes of one read channel are chained, so that a single 32-bit bus
  // leaves the channel for the register slot instead of one bus a lane.
  assign chain_out = chain_in | ({32{read_select}} & read_word);

  always_comb begin
    next_data = '0;
    if (add) begin
      next_data[15:0]  = accumulate(read_word[15:0], l2_re, subtract);
      next_data[31:16] = accumulate(read_word[31:16], l2_im, subtract);
    end
  end

endmodule
