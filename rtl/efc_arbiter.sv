// =============================================================================
// efc_arbiter.sv : merge arbiter, init sweep and register slot
// =============================================================================

module efc_arbiter #(
  parameter  int LANES     = 8,
  localparam int PHASES    = 8 / LANES,
  localparam int ADDR_BITS = (LANES == 4) ? 10 : 9,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Parser samples
  input  logic [7:0]            smp_valid,
  output logic [7:0]            smp_grant,
  input  logic [39:0]           smp_tone,
  input  logic [71:0]           smp_symbol,
  input  logic [7:0]            smp_half,
  input  logic [95:0]           smp_re,
  input  logic [95:0]           smp_im,

  // Register slot
  input  logic                  reg_req,
  output logic                  reg_grant,
  input  logic [2:0]            reg_op,
  input  logic [2:0]            reg_bank,
  input  logic [8:0]            reg_word,
  input  logic [9:0]            reg_probe,
  input  logic [7:0]            reg_wdata,
  output logic                  resp_valid,
  output logic [31:0]           resp_data,

  // Round control
  output logic                  grant_sample,
  output logic                  grant_half,
  output logic                  grant_slot,
  output logic                  sweep_busy,

  // Register A to the lanes and banks
  output logic [ADDR_BITS-1:0]  op_address,
  output logic [LANES-1:0]      op_use,
  output logic [LANES-1:0]      op_write,
  output logic                  op_add,
  output logic [11:0]           op_re,
  output logic [11:0]           op_im,
  output logic [7:0]            bank_read,
  output logic [LANES-1:0]      read_select,
  input  logic [63:0]           chain_word,

  // Probe table
  output logic                  probe_en0,
  output logic                  probe_we0,
  output logic [9:0]            probe_addr0,
  output logic [7:0]            probe_wdata0,
  input  logic [7:0]            probe_rdata0,
  output logic                  probe_en1,
  output logic [9:0]            probe_addr1
);

  import efc_pkg::*;

  // ===========================================================================
  // Round-robin pick over the lines
  // ===========================================================================

  logic [2:0] last_line;
  logic [2:0] pick_line;
  logic       pick_found;

  // The loop runs from the lowest priority down, so the line nearest after
  // the last grant is assigned last and wins.
  always_comb begin
    pick_line  = last_line;
    pick_found = 1'b0;
    for (int offset = 8; offset >= 1; offset--) begin
      if (smp_valid[3'(last_line + 3'(offset))]) begin
        pick_line  = 3'(last_line + 3'(offset));
        pick_found = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Slot decision
  // ===========================================================================

  // With four lanes, second_phase marks a sample that still has to visit
  // banks 4 to 7, so the following cycle takes nothing new.
  logic second_phase;
  logic reg_waiting;
  logic take_reg;
  logic take_sample;

  assign reg_waiting = reg_req & ~reg_grant;
  assign take_reg    = reg_waiting & ~sweep_busy & ~second_phase;
  assign take_sample = pick_found & ~reg_waiting & ~sweep_busy & ~second_phase;
  assign smp_grant   = take_sample ? (8'b1 << pick_line) : 8'b0;

  // ===========================================================================
  // Register op decode
  // ===========================================================================

  logic             reg_bank_read;
  logic             reg_bank_clear;
  logic             reg_probe_read;
  logic             reg_probe_write;
  logic [LANES-1:0] reg_lane;

  assign reg_bank_read   = (reg_op == OP_BANK_READ) | (reg_op == OP_BANK_READ_CLEAR);
  assign reg_bank_clear  = (reg_op == OP_BANK_CLEAR) | (reg_op == OP_BANK_READ_CLEAR);
  assign reg_probe_read  = (reg_op == OP_PROBE_READ);
  assign reg_probe_write = (reg_op == OP_PROBE_WRITE);
  assign reg_lane        = LANES'(1) << reg_bank[LANE_BITS-1:0];

  // ===========================================================================
  // Register A controls
  // ===========================================================================

  logic [LANES-1:0] next_use;
  logic [LANES-1:0] next_write;
  logic             next_add;
  logic [7:0]       next_bank_read;
  logic             next_probe_en0;
  logic             next_probe_we0;
  logic             next_probe_en1;

  always_comb begin
    next_use       = '0;
    next_write     = '0;
    next_add       = 1'b0;
    next_bank_read = '0;
    next_probe_en0 = 1'b0;
    next_probe_we0 = 1'b0;
    next_probe_en1 = 1'b0;
    if (sweep_busy) begin
      next_use   = '1;
      next_write = '1;
    end else if (second_phase) begin
      next_use       = '1;
      next_write     = '1;
      next_add       = 1'b1;
      next_bank_read = 8'hF0;
      next_probe_en1 = 1'b1;
    end else if (take_reg) begin
      if (reg_bank_read | reg_bank_clear) begin
        next_use = reg_lane;
      end
      if (reg_bank_clear) begin
        next_write = reg_lane;
      end
      if (reg_bank_read) begin
        next_bank_read = 8'b1 << reg_bank;
      end
      next_probe_en0 = reg_probe_read | reg_probe_write;
      next_probe_we0 = reg_probe_write;
    end else if (take_sample) begin
      next_use       = '1;
      next_write     = '1;
      next_add       = 1'b1;
      next_bank_read = (PHASES == 1) ? 8'hFF : 8'h0F;
      next_probe_en0 = 1'b1;
      next_probe_en1 = (PHASES == 1);
    end
  end

  logic [ADDR_BITS-1:0] sweep_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy   <= 1'b1;
      sweep_count  <= '0;
      last_line    <= '0;
      second_phase <= 1'b0;
      reg_grant    <= 1'b0;
      grant_sample <= 1'b0;
      op_use       <= '0;
      op_write     <= '0;
      op_add       <= 1'b0;
      bank_read    <= '0;
      probe_en0    <= 1'b0;
      probe_we0    <= 1'b0;
      probe_en1    <= 1'b0;
    end else begin
      if (sweep_busy) begin
        sweep_count <= sweep_count + 1'b1;
      end
      if (sweep_busy & (&sweep_count)) begin
        sweep_busy <= 1'b0;
      end
      if (take_sample) begin
        last_line <= pick_line;
      end
      second_phase <= take_sample & (PHASES == 2);
      reg_grant    <= take_reg;
      grant_sample <= take_sample;
      op_use       <= next_use;
      op_write     <= next_write;
      op_add       <= next_add;
      bank_read    <= next_bank_read;
      probe_en0    <= next_probe_en0;
      probe_we0    <= next_probe_we0;
      probe_en1    <= next_probe_en1;
    end
  end

  assign grant_slot = reg_grant;
  assign grant_half = op_address[8];

  // ===========================================================================
  // Register A fields
  // ===========================================================================

  // The top address bit is the phase with four lanes. With eight lanes the
  // casts drop it.
  always_ff @(posedge clk) begin
    if (sweep_busy) begin
      op_address <= sweep_count;
    end else if (second_phase) begin
      op_address <= op_address | ADDR_BITS'(10'h200);
    end else if (take_reg) begin
      op_address   <= ADDR_BITS'({reg_bank[2], reg_word});
      probe_addr0  <= reg_probe;
      probe_wdata0 <= reg_wdata;
    end else if (take_sample) begin
      op_address  <= ADDR_BITS'({smp_half[pick_line], pick_line, smp_tone[5*pick_line +: 5]});
      op_re       <= smp_re[12*pick_line +: 12];
      op_im       <= smp_im[12*pick_line +: 12];
      probe_addr0 <= {smp_symbol[9*pick_line +: 9], 1'b0};
    end
  end

  assign probe_addr1 = {probe_addr0[9:1], 1'b1};

  // ===========================================================================
  // Response pipeline
  // ===========================================================================

  // Every op answers at E3, three cycles after reg_grant, so that the
  // register file sees a fixed latency. Bank words come from the forwarding
  // select of the addressed lane, which read_select puts on its read-back
  // chain while every other lane adds zero.
  logic                 slot_bank_read;
  logic                 slot_probe_read;
  logic [LANE_BITS-1:0] slot_lane;
  logic                 l1_slot;
  logic                 l1_bank_read;
  logic                 l1_probe_read;
  logic [LANE_BITS-1:0] l1_lane;
  logic                 l2_slot;
  logic                 l2_bank_read;
  logic [7:0]           probe_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_bank_read  <= 1'b0;
      slot_probe_read <= 1'b0;
      l1_slot         <= 1'b0;
      l1_bank_read    <= 1'b0;
      l1_probe_read   <= 1'b0;
      l2_slot         <= 1'b0;
      l2_bank_read    <= 1'b0;
      resp_valid      <= 1'b0;
    end else begin
      slot_bank_read  <= take_reg & reg_bank_read;
      slot_probe_read <= take_reg & reg_probe_read;
      l1_slot         <= reg_grant;
      l1_bank_read    <= slot_bank_read;
      l1_probe_read   <= slot_probe_read;
      l2_slot         <= l1_slot;
      l2_bank_read    <= l1_bank_read;
      resp_valid      <= l2_slot;
    end
  end

  always_ff @(posedge clk) begin
    slot_lane   <= reg_bank[LANE_BITS-1:0];
    l1_lane     <= slot_lane;
    read_select <= l1_bank_read ? LANES'(1) << l1_lane : '0;
    probe_byte  <= l1_probe_read ? probe_rdata0 : 8'h00;
    resp_data   <= l2_bank_read ? chain_word[63:32] | chain_word[31:0] : {24'h0, probe_byte};
  end

endmodule
