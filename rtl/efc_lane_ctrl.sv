// =============================================================================
// efc_lane_ctrl.sv : address pipeline and forwarding compares of two lanes
// =============================================================================

module efc_lane_ctrl #(
  parameter  int LANES     = 8,
  localparam int PHASES    = 8 / LANES,
  localparam int ADDR_BITS = (LANES == 4) ? 10 : 9
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Register A
  input  logic [ADDR_BITS-1:0]  op_address,
  input  logic [1:0]            op_use,
  input  logic [1:0]            op_write,
  input  logic                  op_add,

  // Bank read data and probe codes, entry 2 * phase + lane
  input  logic [64*PHASES-1:0]  bank_rdata,
  input  logic [2*PHASES-1:0]   probe_sub,

  // Lanes
  output logic [1:0]            lane_enable,
  output logic [63:0]           lane_rdata,
  output logic [1:0]            lane_sub,
  output logic [7:0]            lane_select,
  output logic                  lane_add,

  // Bank write ports, entry 2 * phase + lane
  output logic [2*PHASES-1:0]   bank_write,
  output logic [8:0]            bank_waddr
);

  // ===========================================================================
  // Address pipeline
  // ===========================================================================

  logic [ADDR_BITS-1:0] l1_address;
  logic [ADDR_BITS-1:0] l2_address;
  logic [ADDR_BITS-1:0] w_address;
  logic [ADDR_BITS-1:0] w1_address;
  logic                 l1_add;
  logic [1:0]           l1_use;
  logic [1:0]           l1_write;
  logic [1:0]           l2_use;
  logic [1:0]           l2_write;
  logic [1:0]           w_valid;
  logic [1:0]           w1_valid;

  always_ff @(posedge clk) begin
    l1_address <= op_address;
    l1_add     <= op_add;
    l2_address <= l1_address;
    lane_add   <= l1_add;
    w_address  <= l2_address;
    w1_address <= w_address;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_use   <= '0;
      l1_write <= '0;
      l2_use   <= '0;
      l2_write <= '0;
      w_valid  <= '0;
      w1_valid <= '0;
    end else begin
      l1_use   <= op_use;
      l1_write <= op_write;
      l2_use   <= l1_use;
      l2_write <= l1_write;
      w_valid  <= l2_write;
      w1_valid <= w_valid;
    end
  end

  // ===========================================================================
  // Forwarding compares
  // ===========================================================================

  // L1 is compared with the entries that become W, W1 and W2 at the next edge,
  // so the compute cycle starts from a registered one-hot select.
  logic       match_l2;
  logic       match_w;
  logic       match_w1;
  logic [7:0] next_select;

  assign match_l2 = (l1_address == l2_address);
  assign match_w  = (l1_address == w_address);
  assign match_w1 = (l1_address == w1_address);

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      next_select[4*lane]   = match_l2 & l2_write[lane];
      next_select[4*lane+1] = ~next_select[4*lane] & match_w & w_valid[lane];
      next_select[4*lane+2] = ~next_select[4*lane] & ~next_select[4*lane+1] & match_w1 & w1_valid[lane];
      next_select[4*lane+3] = ~next_select[4*lane] & ~next_select[4*lane+1] & ~next_select[4*lane+2];
    end
  end

  always_ff @(posedge clk) begin
    lane_select <= next_select;
  end

  // ===========================================================================
  // Lane clock enables
  // ===========================================================================

  assign lane_enable = op_use | l1_use | l2_use | w_valid | w1_valid;

  // ===========================================================================
  // Bank ports
  // ===========================================================================

  assign bank_waddr = w_address[8:0];

  if (PHASES == 1) begin : g_direct
    assign lane_rdata = bank_rdata;
    assign lane_sub   = probe_sub;
    assign bank_write = w_valid;
  end else begin : g_phased
    // The top address bit is the phase. Phase 1 reaches the banks four above
    // those of phase 0.
    assign lane_rdata = l1_address[9] ? bank_rdata[127:64] : bank_rdata[63:0];
    assign lane_sub   = l1_address[9] ? probe_sub[3:2] : probe_sub[1:0];
    assign bank_write = {w_valid & {2{w_address[9]}}, w_valid & {2{~w_address[9]}}};
  end

endmodule
