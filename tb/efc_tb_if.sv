// =============================================================================
// efc_tb_if.sv : port bundle shared by the testbench class
// =============================================================================

`timescale 1ns/1ps

interface efc_tb_if;

  // clocks and resets
  logic        clk_core;
  logic        clk_axi;
  logic        clk_dsp;
  logic        rst_core_n;
  logic        rst_axi_n;
  logic        rst_dsp_n;

  // report streams
  logic [63:0] rpt_tdata;
  logic [7:0]  rpt_tvalid;
  logic [7:0]  rpt_tlast;
  wire  [7:0]  rpt_tready;

  // register port
  logic [15:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic        s_axil_wvalid;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready;
  logic [15:0] s_axil_araddr;
  logic        s_axil_arvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready;

  // strobe, interrupt and scan
  logic        probe_strobe;
  wire         irq_round_done;
  logic        scan_en;
  logic        scan_mode;
  logic [9:0]  scan_in;
  wire  [9:0]  scan_out;

  // checks enabled once the first reset has acted
  logic        armed;

  // time of the last rising edge of clk_core
  real         core_rise_ns;

  // ===========================================================================
  // Input drive
  // ===========================================================================

  logic        drive_rst_core_n;
  logic        drive_rst_axi_n;
  logic        drive_rst_dsp_n;
  logic [63:0] drive_rpt_tdata;
  logic [7:0]  drive_rpt_tvalid;
  logic [7:0]  drive_rpt_tlast;
  logic [15:0] drive_s_axil_awaddr;
  logic        drive_s_axil_awvalid;
  logic [31:0] drive_s_axil_wdata;
  logic        drive_s_axil_wvalid;
  logic        drive_s_axil_bready;
  logic [15:0] drive_s_axil_araddr;
  logic        drive_s_axil_arvalid;
  logic        drive_s_axil_rready;
  logic        drive_probe_strobe;
  logic        drive_scan_en;
  logic        drive_scan_mode;
  logic [9:0]  drive_scan_in;

  // The class writes only the drive_ copies, and this process moves them to
  // the ports in the same time step. Verilator 5.046 folds netlist assigns
  // over inputs that a class writes through a virtual interface into terms
  // that it computes only at start-up, so no design input is written that way.
  initial
    forever begin
      rst_core_n     = drive_rst_core_n;
      rst_axi_n      = drive_rst_axi_n;
      rst_dsp_n      = drive_rst_dsp_n;
      rpt_tdata      = drive_rpt_tdata;
      rpt_tvalid     = drive_rpt_tvalid;
      rpt_tlast      = drive_rpt_tlast;
      s_axil_awaddr  = drive_s_axil_awaddr;
      s_axil_awvalid = drive_s_axil_awvalid;
      s_axil_wdata   = drive_s_axil_wdata;
      s_axil_wvalid  = drive_s_axil_wvalid;
      s_axil_bready  = drive_s_axil_bready;
      s_axil_araddr  = drive_s_axil_araddr;
      s_axil_arvalid = drive_s_axil_arvalid;
      s_axil_rready  = drive_s_axil_rready;
      probe_strobe   = drive_probe_strobe;
      scan_en        = drive_scan_en;
      scan_mode      = drive_scan_mode;
      scan_in        = drive_scan_in;
      @(drive_rst_core_n or drive_rst_axi_n or drive_rst_dsp_n
        or drive_rpt_tdata or drive_rpt_tvalid or drive_rpt_tlast
        or drive_s_axil_awaddr or drive_s_axil_awvalid or drive_s_axil_wdata
        or drive_s_axil_wvalid or drive_s_axil_bready or drive_s_axil_araddr
        or drive_s_axil_arvalid or drive_s_axil_rready or drive_probe_strobe
        or drive_scan_en or drive_scan_mode or drive_scan_in);
    end

endinterface
