// =============================================================================
// efc_reset_x_tb.sv : four-state reset check of the control outputs
// =============================================================================

`timescale 1ns / 1ps

module efc_reset_x_tb;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  localparam real CORE_HALF = 6.6665;
  localparam real AXI_HALF  = 13.333;
  localparam real DSP_HALF  = 9.435;

  // Reset masks, one bit per domain
  localparam logic [2:0] CORE = 3'b001;
  localparam logic [2:0] AXI  = 3'b010;
  localparam logic [2:0] DSP  = 3'b100;
  localparam logic [2:0] ALL  = 3'b111;

  // Cycles of the slowest clock with the reset held, the edges waited after
  // the release (two synchronizer stages and the output register), and the
  // core cycles watched after that, which cover the init sweep
  localparam int HOLD_CYCLES   = 16;
  localparam int SYNC_EDGES    = 3;
  localparam int SETTLE_CYCLES = 700;

  logic clk_core = 1'b0;
  logic clk_axi  = 1'b0;
  logic clk_dsp  = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #0.25;
    forever #(AXI_HALF) clk_axi = ~clk_axi;
  end

  initial begin
    #1.7;
    forever #(DSP_HALF) clk_dsp = ~clk_dsp;
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic        rst_core_n = 1'b1;
  logic        rst_axi_n  = 1'b1;
  logic        rst_dsp_n  = 1'b1;

  logic [7:0]  rpt_tready;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        irq_round_done;
  logic [9:0]  scan_out;

  // Every input is idle. BREADY and RREADY stay low, so that a valid left
  // at X by a reset is held and seen.
  gianyar_efc dut (
    .clk_core       (clk_core),
    .clk_axi        (clk_axi),
    .clk_dsp        (clk_dsp),
    .rst_core_n     (rst_core_n),
    .rst_axi_n      (rst_axi_n),
    .rst_dsp_n      (rst_dsp_n),
    .rpt_tdata      (64'd0),
    .rpt_tvalid     (8'd0),
    .rpt_tlast      (8'd0),
    .rpt_tready     (rpt_tready),
    .s_axil_awaddr  (16'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (16'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .probe_strobe   (1'b0),
    .irq_round_done (irq_round_done),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Output checks
  // ===========================================================================

  // Control outputs and the domain whose reset clears each to 0, none for
  // the tied scan outputs
  localparam int OUTPUTS = 11;

  logic [7:0] values [OUTPUTS];
  string      names  [OUTPUTS];
  logic [2:0] domain [OUTPUTS];

  assign values[0]  = rpt_tready;
  assign values[1]  = {7'd0, s_axil_awready};
  assign values[2]  = {7'd0, s_axil_wready};
  assign values[3]  = {7'd0, s_axil_bvalid};
  assign values[4]  = {6'd0, s_axil_bresp};
  assign values[5]  = {7'd0, s_axil_arready};
  assign values[6]  = {7'd0, s_axil_rvalid};
  assign values[7]  = {6'd0, s_axil_rresp};
  assign values[8]  = {7'd0, irq_round_done};
  assign values[9]  = scan_out[7:0];
  assign values[10] = {6'd0, scan_out[9:8]};

  initial begin
    names[0]  = "rpt_tready";
    names[1]  = "s_axil_awready";
    names[2]  = "s_axil_wready";
    names[3]  = "s_axil_bvalid";
    names[4]  = "s_axil_bresp";
    names[5]  = "s_axil_arready";
    names[6]  = "s_axil_rvalid";
    names[7]  = "s_axil_rresp";
    names[8]  = "irq_round_done";
    names[9]  = "scan_out[7:0]";
    names[10] = "scan_out[9:8]";
    domain[0] = DSP;
    for (int i = 1; i < 8; i++) begin
      domain[i] = AXI;
    end
    domain[8]  = CORE;
    domain[9]  = 3'b000;
    domain[10] = 3'b000;
  end

  string phase      = "none";
  bit    watching   = 1'b0;
  int    errors     = 0;
  bit    seen [OUTPUTS];

  // One report per output and phase
  task automatic report(input int index, input string cause);
    errors++;
    if (!seen[index]) begin
      seen[index] = 1'b1;
      $display("ERROR %s %s %s is %b at %0.3f ns", phase, cause, names[index], values[index], $realtime);
    end
  endtask

  task automatic check_known(input string cause);
    for (int i = 0; i < OUTPUTS; i++) begin
      if ($isunknown(values[i])) begin
        report(i, cause);
      end
    end
  endtask

  task automatic check_cleared(input logic [2:0] mask);
    for (int i = 0; i < OUTPUTS; i++) begin
      if ((domain[i] & mask) != 0 && values[i] !== 8'd0) begin
        report(i, "in_reset");
      end
    end
  endtask

  // Mid-cycle samples of every clock while watching
  always @(negedge clk_core or negedge clk_axi or negedge clk_dsp) begin
    if (watching) begin
      check_known("watch");
    end
  end

  // ===========================================================================
  // Phases
  // ===========================================================================

  task automatic drive_resets(input logic [2:0] mask, input logic level);
    if (mask & CORE) rst_core_n = level;
    if (mask & AXI)  rst_axi_n  = level;
    if (mask & DSP)  rst_dsp_n  = level;
  endtask

  task automatic wait_edges(input logic [2:0] mask, input int count);
    if (mask & AXI) begin
      repeat (count) @(posedge clk_axi);
    end
    if (mask & DSP) begin
      repeat (count) @(posedge clk_dsp);
    end
    if (mask & CORE) begin
      repeat (count) @(posedge clk_core);
    end
  endtask

  task automatic run_phase(input string name, input logic [2:0] mask);
    int start_errors;
    start_errors = errors;
    phase  = name;
    for (int i = 0; i < OUTPUTS; i++) begin
      seen[i] = 1'b0;
    end

    // Asserted away from every clock edge
    @(posedge clk_core);
    #1.1;
    drive_resets(mask, 1'b0);
    repeat (HOLD_CYCLES) @(posedge clk_axi);
    #1.1;
    check_cleared(mask);

    @(posedge clk_core);
    #1.1;
    drive_resets(mask, 1'b1);
    wait_edges(mask, SYNC_EDGES);
    #1.1;
    check_known("after_release");
    watching = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);

    $display("PHASE %s %s %0d", name, (errors == start_errors) ? "PASS" : "FAIL", errors - start_errors);
  endtask

  // The design starts from X with its clocks running
  initial begin
    repeat (4) @(posedge clk_core);
    run_phase("all", ALL);
    run_phase("core", CORE);
    run_phase("axi", AXI);
    run_phase("dsp", DSP);
    $display("RESET_X DONE %0d", errors);
    $finish;
  end

endmodule
