// =============================================================================
// gianyar_efc.sv : error-feedback collector top level
// =============================================================================

module gianyar_efc #(
  parameter int LANES = 8
) (
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        clk_dsp,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  input  logic        rst_dsp_n,

  // Report streams
  input  logic [63:0] rpt_tdata,
  input  logic [7:0]  rpt_tvalid,
  input  logic [7:0]  rpt_tlast,
  output logic [7:0]  rpt_tready,

  // AXI4-Lite
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Probe timing and interrupt
  input  logic        probe_strobe,
  output logic        irq_round_done,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  localparam int PHASES    = 8 / LANES;
  localparam int CHANNELS  = LANES / 2;
  localparam int ADDR_BITS = (LANES == 4) ? 10 : 9;

  // ===========================================================================
  // Resets and core status
  // ===========================================================================

  logic rst_core_sync_n;
  logic rst_axi_sync_n;
  logic rst_dsp_sync_n;

  efc_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_core_sync_n)
  );

  efc_reset_sync u_reset_axi (
    .clk       (clk_axi),
    .rst_n_in  (rst_axi_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_axi_sync_n)
  );

  efc_reset_sync u_reset_dsp (
    .clk       (clk_dsp),
    .rst_n_in  (rst_dsp_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_dsp_sync_n)
  );

  logic sweep_busy;
  logic core_ready;
  logic probe_strobe_q;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      core_ready     <= 1'b0;
      probe_strobe_q <= 1'b0;
    end else begin
      core_ready     <= ~sweep_busy;
      probe_strobe_q <= probe_strobe;
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ===========================================================================
  // Report streams
  // ===========================================================================

  logic [63:0] rd_data;
  logic [7:0]  rd_last;
  logic [7:0]  rd_valid;
  logic [7:0]  rd_pop;
  logic [7:0]  dsp_down;

  logic [11:0] window_first;
  logic [2:0]  window_step;

  logic [7:0]  hdr_valid;
  logic [23:0] hdr_line;
  logic [71:0] hdr_symbol;
  logic [7:0]  vrd_valid;
  logic [15:0] vrd_code;
  logic        vrd_half;
  logic [7:0]  cut;
  logic [7:0]  busy;
  logic [7:0]  done;
  logic [7:0]  trunc;

  logic [7:0]  smp_valid;
  logic [7:0]  smp_grant;
  logic [39:0] smp_tone;
  logic [71:0] smp_symbol;
  logic [7:0]  smp_half;
  logic [95:0] smp_re;
  logic [95:0] smp_im;

  for (genvar n = 0; n < 8; n++) begin : u_fifo
    efc_stream_fifo u_fifo (
      .clk_dsp    (clk_dsp),
      .rst_dsp_n  (rst_dsp_sync_n),
      .s_tdata    (rpt_tdata[8*n +: 8]),
      .s_tvalid   (rpt_tvalid[n]),
      .s_tlast    (rpt_tlast[n]),
      .s_tready   (rpt_tready[n]),
      .clk_core   (clk_core),
      .rst_core_n (rst_core_sync_n),
      .core_ready (core_ready),
      .rd_data    (rd_data[8*n +: 8]),
      .rd_last    (rd_last[n]),
      .rd_valid   (rd_valid[n]),
      .rd_pop     (rd_pop[n]),
      .dsp_down   (dsp_down[n])
    );
  end

  for (genvar n = 0; n < 8; n++) begin : u_parser
    efc_parser #(
      .LINE (n)
    ) u_parser (
      .clk          (clk_core),
      .rst_n        (rst_core_sync_n),
      .rd_data      (rd_data[8*n +: 8]),
      .rd_last      (rd_last[n]),
      .rd_valid     (rd_valid[n]),
      .rd_pop       (rd_pop[n]),
      .dsp_down     (dsp_down[n]),
      .window_first (window_first),
      .window_step  (window_step),
      .hdr_valid    (hdr_valid[n]),
      .hdr_line     (hdr_line[3*n +: 3]),
      .hdr_symbol   (hdr_symbol[9*n +: 9]),
      .vrd_valid    (vrd_valid[n]),
      .vrd_code     (vrd_code[2*n +: 2]),
      .vrd_half     (vrd_half),
      .cut          (cut[n]),
      .busy         (busy[n]),
      .done         (done[n]),
      .trunc        (trunc[n]),
      .smp_valid    (smp_valid[n]),
      .smp_grant    (smp_grant[n]),
      .smp_tone     (smp_tone[5*n +: 5]),
      .smp_symbol   (smp_symbol[9*n +: 9]),
      .smp_half     (smp_half[n]),
      .smp_re       (smp_re[12*n +: 12]),
      .smp_im       (smp_im[12*n +: 12])
    );
  end

  // ===========================================================================
  // Round control
  // ===========================================================================

  logic        grant_sample;
  logic        grant_half;
  logic        grant_slot;

  logic [7:0]  cfg_lines;
  logic [7:0]  cfg_deadline;
  logic [15:0] cfg_timeout;
  logic        cmd_start;
  logic [4:0]  cmd_round;
  logic        cmd_stop;
  logic [1:0]  cmd_release;

  logic [7:0]  ev_late;
  logic [7:0]  ev_dup;
  logic [7:0]  ev_wrong;
  logic [7:0]  ev_trunc;
  logic [4:0]  st_round;
  logic        st_active;
  logic        st_taking;
  logic [8:0]  st_symbol;
  logic [63:0] half_status;
  logic [1:0]  half_closed;
  logic [31:0] perf_cycles;
  logic [31:0] perf_grants;
  logic [31:0] perf_slots;
  logic [31:0] perf_gap;

  efc_round_ctrl u_round (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .probe_strobe (probe_strobe_q),
    .hdr_valid    (hdr_valid),
    .hdr_line     (hdr_line),
    .hdr_symbol   (hdr_symbol),
    .vrd_valid    (vrd_valid),
    .vrd_code     (vrd_code),
    .vrd_half     (vrd_half),
    .cut          (cut),
    .busy         (busy),
    .done         (done),
    .trunc        (trunc),
    .grant_sample (grant_sample),
    .grant_half   (grant_half),
    .grant_slot   (grant_slot),
    .cfg_lines    (cfg_lines),
    .cfg_deadline (cfg_deadline),
    .cfg_timeout  (cfg_timeout),
    .cmd_start    (cmd_start),
    .cmd_round    (cmd_round),
    .cmd_stop     (cmd_stop),
    .cmd_release  (cmd_release),
    .ev_late      (ev_late),
    .ev_dup       (ev_dup),
    .ev_wrong     (ev_wrong),
    .ev_trunc     (ev_trunc),
    .st_round     (st_round),
    .st_active    (st_active),
    .st_taking    (st_taking),
    .st_symbol    (st_symbol),
    .half_status  (half_status),
    .half_closed  (half_closed),
    .perf_cycles  (perf_cycles),
    .perf_grants  (perf_grants),
    .perf_slots   (perf_slots),
    .perf_gap     (perf_gap),
    .irq          (irq_round_done)
  );

  // ===========================================================================
  // Merge arbiter
  // ===========================================================================

  logic                 reg_req;
  logic                 reg_grant;
  logic [2:0]           reg_op;
  logic [2:0]           reg_bank;
  logic [8:0]           reg_word;
  logic [9:0]           reg_probe;
  logic [7:0]           reg_wdata;
  logic                 resp_valid;
  logic [31:0]          resp_data;

  logic [ADDR_BITS-1:0] op_address;
  logic [LANES-1:0]     op_use;
  logic [LANES-1:0]     op_write;
  logic                 op_add;
  logic [11:0]          op_re;
  logic [11:0]          op_im;
  logic [7:0]           bank_read;
  logic [LANES-1:0]     read_select;
  logic [63:0]          chain_word;

  logic                 probe_en0;
  logic                 probe_we0;
  logic [9:0]           probe_addr0;
  logic [7:0]           probe_wdata0;
  logic [7:0]           probe_rdata0;
  logic                 probe_en1;
  logic [9:0]           probe_addr1;
  logic [7:0]           probe_rdata1;

  efc_arbiter #(
    .LANES (LANES)
  ) u_arbiter (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .smp_valid    (smp_valid),
    .smp_grant    (smp_grant),
    .smp_tone     (smp_tone),
    .smp_symbol   (smp_symbol),
    .smp_half     (smp_half),
    .smp_re       (smp_re),
    .smp_im       (smp_im),
    .reg_req      (reg_req),
    .reg_grant    (reg_grant),
    .reg_op       (reg_op),
    .reg_bank     (reg_bank),
    .reg_word     (reg_word),
    .reg_probe    (reg_probe),
    .reg_wdata    (reg_wdata),
    .resp_valid   (resp_valid),
    .resp_data    (resp_data),
    .grant_sample (grant_sample),
    .grant_half   (grant_half),
    .grant_slot   (grant_slot),
    .sweep_busy   (sweep_busy),
    .op_address   (op_address),
    .op_use       (op_use),
    .op_write     (op_write),
    .op_add       (op_add),
    .op_re        (op_re),
    .op_im        (op_im),
    .bank_read    (bank_read),
    .read_select  (read_select),
    .chain_word   (chain_word),
    .probe_en0    (probe_en0),
    .probe_we0    (probe_we0),
    .probe_addr0  (probe_addr0),
    .probe_wdata0 (probe_wdata0),
    .probe_rdata0 (probe_rdata0),
    .probe_en1    (probe_en1),
    .probe_addr1  (probe_addr1)
  );

  // ===========================================================================
  // Probe table
  // ===========================================================================

  efc_probe_ram u_probe (
    .clk    (clk_core),
    .en0    (probe_en0),
    .we0    (probe_we0),
    .addr0  (probe_addr0),
    .wdata0 (probe_wdata0),
    .rdata0 (probe_rdata0),
    .en1    (probe_en1),
    .addr1  (probe_addr1),
    .rdata1 (probe_rdata1)
  );

  // Bit 0 of the code of disturber d. Bit 1 of every code is reserved and
  // left unconnected.
  logic [7:0] probe_sub;

  for (genvar d = 0; d < 4; d++) begin : g_probe_sub
    assign probe_sub[d]     = probe_rdata0[2*d];
    assign probe_sub[d + 4] = probe_rdata1[2*d];
  end

  // ===========================================================================
  // Accumulate lanes and banks
  // ===========================================================================

  // Channel c serves lanes 2c and 2c+1. With four lanes, lane j also serves
  // bank j + 4, so the channel ports carry two phases of two banks each.
  logic [255:0]          bank_rdata;
  logic [7:0]            bank_write;
  logic [9*CHANNELS-1:0] channel_waddr;
  logic [LANES-1:0]      lane_enable;
  logic [32*LANES-1:0]   lane_rdata;
  logic [LANES-1:0]      lane_sub;
  logic [4*LANES-1:0]    lane_select;
  logic [CHANNELS-1:0]   lane_add;
  logic [32*LANES-1:0]   write_data;

  for (genvar c = 0; c < CHANNELS; c++) begin : u_lane_ctrl
    logic [64*PHASES-1:0] channel_rdata;
    logic [2*PHASES-1:0]  channel_sub;
    logic [2*PHASES-1:0]  channel_write;

    for (genvar p = 0; p < PHASES; p++) begin : g_phase
      assign channel_rdata[64*p +: 64]  = bank_rdata[32*(2*c + 4*p) +: 64];
      assign channel_sub[2*p +: 2]      = probe_sub[2*c + 4*p +: 2];
      assign bank_write[2*c + 4*p +: 2] = channel_write[2*p +: 2];
    end

    efc_lane_ctrl #(
      .LANES (LANES)
    ) u_lane_ctrl (
      .clk         (clk_core),
      .rst_n       (rst_core_sync_n),
      .op_address  (op_address),
      .op_use      (op_use[2*c +: 2]),
      .op_write    (op_write[2*c +: 2]),
      .op_add      (op_add),
      .bank_rdata  (channel_rdata),
      .probe_sub   (channel_sub),
      .lane_enable (lane_enable[2*c +: 2]),
      .lane_rdata  (lane_rdata[64*c +: 64]),
      .lane_sub    (lane_sub[2*c +: 2]),
      .lane_select (lane_select[8*c +: 8]),
      .lane_add    (lane_add[c]),
      .bank_write  (channel_write),
      .bank_waddr  (channel_waddr[9*c +: 9])
    );
  end

  // Read-back chains, one for each half of the lanes, run from the highest
  // lane to the lowest, which lies nearest the register slot.
  localparam int CHAIN_LANES = LANES / 2;

  logic [32*LANES-1:0] lane_chain;

  assign chain_word = {lane_chain[32*CHAIN_LANES +: 32], lane_chain[31:0]};

  for (genvar d = 0; d < LANES; d++) begin : u_lane
    logic [31:0] chain_in;

    if (d % CHAIN_LANES == CHAIN_LANES - 1) begin : g_chain_end
      assign chain_in = '0;
    end else begin : g_chain_link
      assign chain_in = lane_chain[32*(d + 1) +: 32];
    end

    efc_lane u_lane (
      .clk            (clk_core),
      .scan_en        (scan_en),
      .enable         (lane_enable[d]),
      .sample_re      (op_re),
      .sample_im      (op_im),
      .bank_rdata     (lane_rdata[32*d +: 32]),
      .probe_sub      (lane_sub[d]),
      .forward_select (lane_select[4*d +: 4]),
      .add            (lane_add[d/2]),
      .write_data     (write_data[32*d +: 32]),
      .read_select    (read_select[d]),
      .chain_in       (chain_in),
      .chain_out      (lane_chain[32*d +: 32])
    );
  end

  for (genvar d = 0; d < 8; d++) begin : u_bank
    efc_bank u_bank (
      .clk    (clk_core),
      .w_en   (bank_write[d]),
      .w_addr (channel_waddr[9*((d % LANES) / 2) +: 9]),
      .w_data (write_data[32*(d % LANES) +: 32]),
      .r_en   (bank_read[d]),
      .r_addr (op_address[8:0]),
      .r_data (bank_rdata[32*d +: 32])
    );
  end

  // ===========================================================================
  // Registers
  // ===========================================================================

  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        resp_toggle;
  logic [1:0]  resp_code;
  logic [31:0] resp_rdata;

  efc_regs u_regs (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .rst_axi_n    (rst_axi_sync_n),
    .core_ready   (core_ready),
    .sweep_busy   (sweep_busy),
    .scan_en      (scan_en),
    .req_toggle   (req_toggle),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .resp_toggle  (resp_toggle),
    .resp_code    (resp_code),
    .resp_rdata   (resp_rdata),
    .reg_req      (reg_req),
    .reg_grant    (reg_grant),
    .reg_op       (reg_op),
    .reg_bank     (reg_bank),
    .reg_word     (reg_word),
    .reg_probe    (reg_probe),
    .reg_wdata    (reg_wdata),
    .resp_valid   (resp_valid),
    .resp_data    (resp_data),
    .window_first (window_first),
    .window_step  (window_step),
    .cfg_lines    (cfg_lines),
    .cfg_deadline (cfg_deadline),
    .cfg_timeout  (cfg_timeout),
    .cmd_start    (cmd_start),
    .cmd_round    (cmd_round),
    .cmd_stop     (cmd_stop),
    .cmd_release  (cmd_release),
    .ev_late      (ev_late),
    .ev_dup       (ev_dup),
    .ev_wrong     (ev_wrong),
    .ev_trunc     (ev_trunc),
    .st_round     (st_round),
    .st_active    (st_active),
    .st_taking    (st_taking),
    .st_symbol    (st_symbol),
    .half_status  (half_status),
    .half_closed  (half_closed),
    .perf_cycles  (perf_cycles),
    .perf_grants  (perf_grants),
    .perf_slots   (perf_slots),
    .perf_gap     (perf_gap)
  );

  efc_axil_slave u_axil (
    .clk            (clk_axi),
    .rst_n          (rst_axi_sync_n),
    .rst_core_n     (rst_core_sync_n),
    .core_ready     (core_ready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .resp_toggle    (resp_toggle),
    .resp_code      (resp_code),
    .resp_rdata     (resp_rdata)
  );

endmodule
