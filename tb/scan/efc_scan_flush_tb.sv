// =============================================================================
// efc_scan_flush_tb.sv : scan shift of every chain of a netlist
// =============================================================================

`timescale 1ns / 1ps

module efc_scan_flush_tb #(
  parameter int          CHAINS       = 10,
  parameter int          CYCLES       = 64,
  parameter logic [63:0] CHAIN_CLOCKS = '0
);

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Every clock shifts at 25 MHz. The rising edges of the three clocks are
  // 7 ns apart, so that a chain or a scan_out moving on the wrong clock
  // shows up as a lost shift or a late change.
  localparam real HALF_PERIOD = 20.0;
  localparam real CORE_PHASE  = 0.0;
  localparam real AXI_PHASE   = 7.0;
  localparam real DSP_PHASE   = 14.0;

  // Latest scan_out change allowed after a rising edge of the chain's clock
  localparam real OUT_WINDOW  = 2.0;

  logic clk_core = 1'b0;
  logic clk_axi  = 1'b0;
  logic clk_dsp  = 1'b0;

  initial begin
    #(CORE_PHASE);
    forever begin
      #(HALF_PERIOD) clk_core = 1'b1;
      #(HALF_PERIOD) clk_core = 1'b0;
    end
  end

  initial begin
    #(AXI_PHASE);
    forever begin
      #(HALF_PERIOD) clk_axi = 1'b1;
      #(HALF_PERIOD) clk_axi = 1'b0;
    end
  end

  initial begin
    #(DSP_PHASE);
    forever begin
      #(HALF_PERIOD) clk_dsp = 1'b1;
      #(HALF_PERIOD) clk_dsp = 1'b0;
    end
  end

  realtime last_rise [3];

  always @(posedge clk_core) last_rise[0] = $realtime;
  always @(posedge clk_axi)  last_rise[1] = $realtime;
  always @(posedge clk_dsp)  last_rise[2] = $realtime;

  // ===========================================================================
  // Design in shift mode
  // ===========================================================================

  // The resets stay released, because the reset synchronizers are in the
  // chains and take their asynchronous reset from the ports.
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  gianyar_efc dut (
    .clk_core       (clk_core),
    .clk_axi        (clk_axi),
    .clk_dsp        (clk_dsp),
    .rst_core_n     (1'b1),
    .rst_axi_n      (1'b1),
    .rst_dsp_n      (1'b1),
    .rpt_tdata      (64'd0),
    .rpt_tvalid     (8'd0),
    .rpt_tlast      (8'd0),
    .rpt_tready     (),
    .s_axil_awaddr  (16'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (16'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .probe_strobe   (1'b0),
    .irq_round_done (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Shift and record
  // ===========================================================================

  logic [CHAINS-1:0] pattern [CYCLES];
  logic              history [CHAINS][CYCLES];
  int                shifted [CHAINS];
  int                late    [CHAINS];
  realtime           first_late [CHAINS];
  string             pattern_file;
  string             trace_file;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $display("SCAN_TB ERROR +patterns and +trace are required");
      $finish;
    end
    $readmemb(pattern_file, pattern);
  end

  // Chain k is sampled and driven on the falling edge of its own clock, so
  // the sample taken before rising edge j is compared with the bit driven
  // before rising edge j - length.
  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    localparam int SELECT = CHAIN_CLOCKS[2*k +: 2];

    wire clock = (SELECT == 0) ? clk_core : (SELECT == 1) ? clk_axi : clk_dsp;

    initial begin
      shifted[k] = 0;
      late[k]    = 0;
    end

    always @(negedge clock) begin
      if (shifted[k] < CYCLES) begin
        history[k][shifted[k]] = scan_out[k];
        scan_in[k]             = pattern[shifted[k]][k];
        shifted[k]             = shifted[k] + 1;
      end
    end

    always @(scan_out[k]) begin
      if ($realtime - last_rise[SELECT] > OUT_WINDOW && $realtime > 4 * HALF_PERIOD) begin
        if (late[k] == 0) begin
          first_late[k] = $realtime;
        end
        late[k] = late[k] + 1;
      end
    end
  end

  // ===========================================================================
  // Trace
  // ===========================================================================

  int trace;

  initial begin
    #(2.0 * HALF_PERIOD * (CYCLES + 2) + DSP_PHASE);
    trace = $fopen(trace_file, "w");
    for (int k = 0; k < CHAINS; k++) begin
      $fwrite(trace, "chain %0d shifts %0d late %0d first_late %0.3f out ", k, shifted[k], late[k], first_late[k]);
      for (int j = 0; j < CYCLES; j++) begin
        $fwrite(trace, "%b", history[k][j]);
      end
      $fwrite(trace, "\n");
    end
    $fwrite(trace, "end\n");
    $fclose(trace);
    $finish;
  end

endmodule
