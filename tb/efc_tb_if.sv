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

endinterface
