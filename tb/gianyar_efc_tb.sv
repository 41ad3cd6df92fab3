// =============================================================================
// gianyar_efc_tb.sv : self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module gianyar_efc_tb;

  import efc_bench_pkg::*;

  localparam real DSP_PERIOD_NS = 18.870;

  efc_tb_if bus ();

  efc_bench bench;
  real      core_period_ns;
  int       seed;
  int       checker_errors;
  real      watchdog_us;

  // ===========================================================================
  // Design and port checks
  // ===========================================================================

  // A netlist has no LANES parameter, so the override is set only for a
  // build at four lanes.
`ifdef EFC_BENCH_LANES
  gianyar_efc #(
    .LANES (`EFC_BENCH_LANES)
  ) dut (
`else
  gianyar_efc dut (
`endif
    .clk_core       (bus.clk_core),
    .clk_axi        (bus.clk_axi),
    .clk_dsp        (bus.clk_dsp),
    .rst_core_n     (bus.rst_core_n),
    .rst_axi_n      (bus.rst_axi_n),
    .rst_dsp_n      (bus.rst_dsp_n),
    .rpt_tdata      (bus.rpt_tdata),
    .rpt_tvalid     (bus.rpt_tvalid),
    .rpt_tlast      (bus.rpt_tlast),
    .rpt_tready     (bus.rpt_tready),
    .s_axil_awaddr  (bus.s_axil_awaddr),
    .s_axil_awvalid (bus.s_axil_awvalid),
    .s_axil_awready (bus.s_axil_awready),
    .s_axil_wdata   (bus.s_axil_wdata),
    .s_axil_wvalid  (bus.s_axil_wvalid),
    .s_axil_wready  (bus.s_axil_wready),
    .s_axil_bresp   (bus.s_axil_bresp),
    .s_axil_bvalid  (bus.s_axil_bvalid),
    .s_axil_bready  (bus.s_axil_bready),
    .s_axil_araddr  (bus.s_axil_araddr),
    .s_axil_arvalid (bus.s_axil_arvalid),
    .s_axil_arready (bus.s_axil_arready),
    .s_axil_rdata   (bus.s_axil_rdata),
    .s_axil_rresp   (bus.s_axil_rresp),
    .s_axil_rvalid  (bus.s_axil_rvalid),
    .s_axil_rready  (bus.s_axil_rready),
    .probe_strobe   (bus.probe_strobe),
    .irq_round_done (bus.irq_round_done),
    .scan_en        (bus.scan_en),
    .scan_mode      (bus.scan_mode),
    .scan_in        (bus.scan_in),
    .scan_out       (bus.scan_out)
  );

  efc_port_checker port_check (
    .clk_core       (bus.clk_core),
    .clk_axi        (bus.clk_axi),
    .clk_dsp        (bus.clk_dsp),
    .rst_core_n     (bus.rst_core_n),
    .rst_axi_n      (bus.rst_axi_n),
    .rst_dsp_n      (bus.rst_dsp_n),
    .armed          (bus.armed),
    .rpt_tdata      (bus.rpt_tdata),
    .rpt_tvalid     (bus.rpt_tvalid),
    .rpt_tlast      (bus.rpt_tlast),
    .rpt_tready     (bus.rpt_tready),
    .s_axil_awaddr  (bus.s_axil_awaddr),
    .s_axil_awvalid (bus.s_axil_awvalid),
    .s_axil_awready (bus.s_axil_awready),
    .s_axil_wdata   (bus.s_axil_wdata),
    .s_axil_wvalid  (bus.s_axil_wvalid),
    .s_axil_wready  (bus.s_axil_wready),
    .s_axil_bresp   (bus.s_axil_bresp),
    .s_axil_bvalid  (bus.s_axil_bvalid),
    .s_axil_bready  (bus.s_axil_bready),
    .s_axil_araddr  (bus.s_axil_araddr),
    .s_axil_arvalid (bus.s_axil_arvalid),
    .s_axil_arready (bus.s_axil_arready),
    .s_axil_rdata   (bus.s_axil_rdata),
    .s_axil_rresp   (bus.s_axil_rresp),
    .s_axil_rvalid  (bus.s_axil_rvalid),
    .s_axil_rready  (bus.s_axil_rready),
    .errors         (checker_errors)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Both clocks change in one process, so every flop of either domain sees
  // the shared edge in the same time step.
  initial begin
    bit phase;
    phase            = 0;
    bus.clk_core     = 0;
    bus.clk_axi      = 0;
    bus.core_rise_ns = -1.0e9;
    core_period_ns   = 13.333;
    if ($value$plusargs("period_ns=%f", core_period_ns)) ;
    forever begin
      #(core_period_ns / 2.0);
      bus.core_rise_ns = $realtime;
      bus.clk_core     = 1;
      phase            = !phase;
      bus.clk_axi      = phase;
      #(core_period_ns / 2.0);
      bus.clk_core = 0;
    end
  end

  initial begin
    int offset_seed;
    bus.clk_dsp = 0;
    offset_seed = 1;
    if ($value$plusargs("seed=%d", offset_seed)) ;
    #(2.3 + 1.37 * (offset_seed % 11));
    forever begin
      #(DSP_PERIOD_NS / 2.0);
      bus.clk_dsp = !bus.clk_dsp;
    end
  end

  always @(checker_errors)
    if (bench != null)
      bench.checker_errors = checker_errors;

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    bus.drive_rst_core_n = 0;
    bus.drive_rst_axi_n  = 0;
    bus.drive_rst_dsp_n  = 0;
    bus.armed            = 0;
    bench = new(bus);
    bench.test_name = "workload";
    seed = 1;
    if ($value$plusargs("test=%s", bench.test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("max_errors=%d", bench.max_errors)) ;
    void'($urandom(seed));
    #0.1;
    bench.core_period_ns = core_period_ns;
    if (bench.test_name == "reset_axi_cut" || bench.test_name == "forwarding"
        || bench.test_name == "reset_axi_cut+forwarding")
      bench.run_added();
    else
      bench.run();
  end

  initial begin
    watchdog_us = 6000.0;
    if ($value$plusargs("watchdog_us=%f", watchdog_us)) ;
    #(watchdog_us * 1000.0);
    bench.fail($sformatf("watchdog: run %s still going after %0.0f us", bench.test_name, watchdog_us));
    bench.finish_run();
  end

endmodule
