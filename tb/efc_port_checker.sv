// =============================================================================
// efc_port_checker.sv : AXI4-Lite and report stream protocol checks
// =============================================================================

`timescale 1ns/1ps

module efc_port_checker (
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        clk_dsp,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  input  logic        rst_dsp_n,
  input  logic        armed,
  input  logic [63:0] rpt_tdata,
  input  logic [7:0]  rpt_tvalid,
  input  logic [7:0]  rpt_tlast,
  input  logic [7:0]  rpt_tready,
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  input  logic [1:0]  s_axil_bresp,
  input  logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp,
  input  logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output int          errors
);

  // Own reset needs no settling, a foreign one acts within three edges.
  localparam int SYNC_EDGES  = 3;
  localparam int SWEEP_CYCLES = 512;

  int core_low_axi       = 0;
  int core_low_dsp       = 0;
  int core_since_release = 0;

  initial errors = 0;

  function automatic void complain(string text);
    errors++;
    if (errors <= 10)
      $display("ERROR %0.3f ns: port check: %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Reset observers
  // ---------------------------------------------------------------------------

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      core_since_release <= 0;
    else if (core_since_release < 1000000)
      core_since_release <= core_since_release + 1;

  always @(posedge clk_axi)
    if (!rst_core_n)
      core_low_axi <= core_low_axi + 1;
    else
      core_low_axi <= 0;

  always @(posedge clk_dsp)
    if (!rst_core_n)
      core_low_dsp <= core_low_dsp + 1;
    else
      core_low_dsp <= 0;

  // ---------------------------------------------------------------------------
  // AXI4-Lite slave outputs
  // ---------------------------------------------------------------------------

  axi_reset_quiet: assert property (@(posedge clk_axi) disable iff (!armed)
    !rst_axi_n |-> !(s_axil_arready || s_axil_awready || s_axil_wready || s_axil_rvalid || s_axil_bvalid))
    else complain("a valid or ready output of the register port is high in its reset");

  axi_read_held: assert property (@(posedge clk_axi) disable iff (!armed || !rst_axi_n)
    s_axil_rvalid && !s_axil_rready |=> s_axil_rvalid && $stable(s_axil_rdata) && $stable(s_axil_rresp))
    else complain("RVALID fell or read data changed before RREADY");

  axi_write_held: assert property (@(posedge clk_axi) disable iff (!armed || !rst_axi_n)
    s_axil_bvalid && !s_axil_bready |=> s_axil_bvalid && $stable(s_axil_bresp))
    else complain("BVALID fell or BRESP changed before BREADY");

  // Accesses in flight, in the order taken. A write and a read taken on
  // the same edge count with the write first.
  int  order[$];
  bit  aw_taken;
  bit  w_taken;

  always @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      order.delete();
      aw_taken <= 0;
      w_taken  <= 0;
    end else if (armed) begin
      bit aw_now;
      bit w_now;
      aw_now = aw_taken || (s_axil_awvalid && s_axil_awready);
      w_now  = w_taken || (s_axil_wvalid && s_axil_wready);
      if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready) || (s_axil_arvalid && s_axil_arready))
        if (core_low_axi >= SYNC_EDGES || (rst_core_n && core_since_release < SWEEP_CYCLES))
          complain("the register port took an access during the core reset or the init sweep");
      if (s_axil_bvalid && s_axil_bready) begin
        if (order.size() == 0 || order[0] != 1)
          complain("write response without a write in flight or out of order");
        else
          void'(order.pop_front());
      end
      if (s_axil_rvalid && s_axil_rready) begin
        if (order.size() == 0 || order[0] != 0)
          complain("read response without a read in flight or out of order");
        else
          void'(order.pop_front());
      end
      if (aw_now && w_now) begin
        order.push_back(1);
        aw_taken <= 0;
        w_taken  <= 0;
      end else begin
        aw_taken <= aw_now;
        w_taken  <= w_now;
      end
      if (s_axil_arvalid && s_axil_arready)
        order.push_back(0);
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master inputs from the testbench
  // ---------------------------------------------------------------------------

  axi_ar_held: assert property (@(posedge clk_axi) disable iff (!armed || !rst_axi_n)
    s_axil_arvalid && !s_axil_arready |=> s_axil_arvalid && $stable(s_axil_araddr))
    else complain("testbench dropped ARVALID or changed ARADDR");

  axi_aw_held: assert property (@(posedge clk_axi) disable iff (!armed || !rst_axi_n)
    s_axil_awvalid && !s_axil_awready |=> s_axil_awvalid && $stable(s_axil_awaddr))
    else complain("testbench dropped AWVALID or changed AWADDR");

  axi_w_held: assert property (@(posedge clk_axi) disable iff (!armed || !rst_axi_n)
    s_axil_wvalid && !s_axil_wready |=> s_axil_wvalid && $stable(s_axil_wdata))
    else complain("testbench dropped WVALID or changed WDATA");

  // ---------------------------------------------------------------------------
  // Report streams
  // ---------------------------------------------------------------------------

  always @(posedge clk_dsp) begin
    if (armed) begin
      if (!rst_dsp_n && rpt_tready != 0)
        complain($sformatf("rpt_tready 0x%02x is high in the stream reset", rpt_tready));
      if (core_low_dsp >= SYNC_EDGES && rpt_tready != 0)
        complain($sformatf("rpt_tready 0x%02x is high in the core reset", rpt_tready));
      if (rst_core_n && core_since_release < SWEEP_CYCLES && rpt_tready != 0)
        complain($sformatf("rpt_tready 0x%02x is high during the init sweep", rpt_tready));
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_line
    stream_held: assert property (@(posedge clk_dsp) disable iff (!armed || !rst_dsp_n)
      rpt_tvalid[n] && !rpt_tready[n] |=> rpt_tvalid[n] && $stable(rpt_tdata[8*n +: 8]) && $stable(rpt_tlast[n]))
      else complain($sformatf("testbench changed line %0d before tready", n));
  end

endmodule
