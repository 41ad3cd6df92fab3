// =============================================================================
// efc_reset_crossing_tb.sv : one-sided reset crossing check on two copies
// =============================================================================

`timescale 1ns/1ps

module efc_reset_crossing_tb;

  localparam int  CORE_LOW_PS  = 6666;
  localparam int  CORE_HIGH_PS = 6667;
  localparam int  CORE_PS      = CORE_LOW_PS + CORE_HIGH_PS;
  localparam int  DSP_LOW_PS   = 9435;
  localparam int  DSP_HIGH_PS  = 9436;
  localparam int  DSP_PS       = DSP_LOW_PS + DSP_HIGH_PS;
  localparam int  GUARD_PS     = 10;
  localparam real DRIVE_NS     = 2.0;

  localparam int  RESET_AXI    = 0;
  localparam int  RESET_CORE   = 1;
  localparam int  RESET_DSP    = 2;

  localparam string RESET_NAME [3] = '{"rst_axi_n", "rst_core_n", "rst_dsp_n"};

  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_LINES    = 16'h0004;
  localparam logic [15:0] ADDR_DEADLINE = 16'h0010;
  localparam logic [15:0] ADDR_TIMEOUT  = 16'h0014;
  localparam logic [15:0] ADDR_WINDOW   = 16'h0018;
  localparam logic [15:0] ADDR_STATUS   = 16'h001C;
  localparam logic [15:0] ADDR_UNUSED   = 16'h002C;
  localparam logic [15:0] ADDR_COUNT    = 16'h0100;
  localparam logic [15:0] ADDR_PROBE    = 16'h1000;
  localparam logic [15:0] ADDR_BANK     = 16'h4000;

  // Probe bytes that the traffic touches, written again in every trial
  localparam int PROBE_BYTES = 4;

  int seed;
  int trials;
  int dsp_offset_ps;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic clk_core;
  logic clk_axi;
  logic clk_dsp;

  // clk_axi changes in the process of clk_core, so both see a shared edge in
  // the same time step
  initial begin
    clk_core = 0;
    clk_axi  = 0;
    forever begin
      #(CORE_LOW_PS / 1000.0);
      clk_core = 1;
      clk_axi  = !clk_axi;
      #(CORE_HIGH_PS / 1000.0);
      clk_core = 0;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    dsp_offset_ps = 1000 + (seed * 7919) % DSP_PS;
    clk_dsp = 0;
    #(dsp_offset_ps / 1000.0);
    forever begin
      #(DSP_LOW_PS / 1000.0);
      clk_dsp = 1;
      #(DSP_HIGH_PS / 1000.0);
      clk_dsp = 0;
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // Edges of clk_core fall at phase 0 and rise at CORE_LOW_PS, those of
  // clk_dsp likewise after its offset. Every clk_axi edge is a clk_core edge.
  function automatic bit clear_of_edges(longint time_ps);
    longint core_phase;
    longint dsp_phase;
    core_phase = time_ps % CORE_PS;
    dsp_phase  = (time_ps - dsp_offset_ps) % DSP_PS;
    if (core_phase <= GUARD_PS || CORE_PS - core_phase <= GUARD_PS)
      return 0;
    if (core_phase >= CORE_LOW_PS - GUARD_PS && core_phase <= CORE_LOW_PS + GUARD_PS)
      return 0;
    if (time_ps < dsp_offset_ps)
      return 1;
    if (dsp_phase <= GUARD_PS || DSP_PS - dsp_phase <= GUARD_PS)
      return 0;
    if (dsp_phase >= DSP_LOW_PS - GUARD_PS && dsp_phase <= DSP_LOW_PS + GUARD_PS)
      return 0;
    return 1;
  endfunction

  task automatic step_clear_of_edges();
    while (!clear_of_edges(now_ps()))
      #0.007;
  endtask

  // ===========================================================================
  // Two copies
  // ===========================================================================

  logic        rst_core_n_a;
  logic        rst_axi_n_a;
  logic        rst_dsp_n_a;
  logic        rst_core_n_b;
  logic        rst_axi_n_b;
  logic        rst_dsp_n_b;

  logic [63:0] rpt_tdata;
  logic [7:0]  rpt_tvalid;
  logic [7:0]  rpt_tlast;
  logic [15:0] awaddr;
  logic        awvalid;
  logic [31:0] wdata;
  logic        wvalid;
  logic        bready;
  logic [15:0] araddr;
  logic        arvalid;
  logic        rready;

  // Senders and masters of each copy drop their valids in that copy's own
  // reset, at the assertion itself. AXI leaves every other signal free in
  // reset, so they drive the inverse of the shared address, data and tlast
  // to expose any flop that still takes them.
  logic [7:0]  rpt_tvalid_a;
  logic [7:0]  rpt_tvalid_b;
  logic [63:0] rpt_tdata_a;
  logic [63:0] rpt_tdata_b;
  logic [7:0]  rpt_tlast_a;
  logic [7:0]  rpt_tlast_b;
  logic        awvalid_a;
  logic        awvalid_b;
  logic [15:0] awaddr_a;
  logic [15:0] awaddr_b;
  logic        wvalid_a;
  logic        wvalid_b;
  logic [31:0] wdata_a;
  logic [31:0] wdata_b;
  logic        arvalid_a;
  logic        arvalid_b;
  logic [15:0] araddr_a;
  logic [15:0] araddr_b;

  // Report senders
  assign rpt_tvalid_a = rst_dsp_n_a ? rpt_tvalid : '0;
  assign rpt_tvalid_b = rst_dsp_n_b ? rpt_tvalid : '0;
  assign rpt_tdata_a  = rst_dsp_n_a ? rpt_tdata  : ~rpt_tdata;
  assign rpt_tdata_b  = rst_dsp_n_b ? rpt_tdata  : ~rpt_tdata;
  assign rpt_tlast_a  = rst_dsp_n_a ? rpt_tlast  : ~rpt_tlast;
  assign rpt_tlast_b  = rst_dsp_n_b ? rpt_tlast  : ~rpt_tlast;

  // Register masters
  assign awvalid_a    = rst_axi_n_a & awvalid;
  assign awvalid_b    = rst_axi_n_b & awvalid;
  assign awaddr_a     = rst_axi_n_a ? awaddr : ~awaddr;
  assign awaddr_b     = rst_axi_n_b ? awaddr : ~awaddr;
  assign wvalid_a     = rst_axi_n_a & wvalid;
  assign wvalid_b     = rst_axi_n_b & wvalid;
  assign wdata_a      = rst_axi_n_a ? wdata : ~wdata;
  assign wdata_b      = rst_axi_n_b ? wdata : ~wdata;
  assign arvalid_a    = rst_axi_n_a & arvalid;
  assign arvalid_b    = rst_axi_n_b & arvalid;
  assign araddr_a     = rst_axi_n_a ? araddr : ~araddr;
  assign araddr_b     = rst_axi_n_b ? araddr : ~araddr;

  logic [7:0]  tready_a;
  logic [7:0]  tready_b;
  logic        awready_a;
  logic        awready_b;
  logic        wready_a;
  logic        wready_b;
  logic [1:0]  bresp_a;
  logic [1:0]  bresp_b;
  logic        bvalid_a;
  logic        bvalid_b;
  logic        arready_a;
  logic        arready_b;
  logic [31:0] rdata_a;
  logic [31:0] rdata_b;
  logic [1:0]  rresp_a;
  logic [1:0]  rresp_b;
  logic        rvalid_a;
  logic        rvalid_b;
  logic        irq_a;
  logic        irq_b;
  logic [9:0]  scan_out_a;
  logic [9:0]  scan_out_b;

  gianyar_efc dut_a (
    .clk_core       (clk_core),
    .clk_axi        (clk_axi),
    .clk_dsp        (clk_dsp),
    .rst_core_n     (rst_core_n_a),
    .rst_axi_n      (rst_axi_n_a),
    .rst_dsp_n      (rst_dsp_n_a),
    .rpt_tdata      (rpt_tdata_a),
    .rpt_tvalid     (rpt_tvalid_a),
    .rpt_tlast      (rpt_tlast_a),
    .rpt_tready     (tready_a),
    .s_axil_awaddr  (awaddr_a),
    .s_axil_awvalid (awvalid_a),
    .s_axil_awready (awready_a),
    .s_axil_wdata   (wdata_a),
    .s_axil_wvalid  (wvalid_a),
    .s_axil_wready  (wready_a),
    .s_axil_bresp   (bresp_a),
    .s_axil_bvalid  (bvalid_a),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr_a),
    .s_axil_arvalid (arvalid_a),
    .s_axil_arready (arready_a),
    .s_axil_rdata   (rdata_a),
    .s_axil_rresp   (rresp_a),
    .s_axil_rvalid  (rvalid_a),
    .s_axil_rready  (rready),
    .probe_strobe   (1'b0),
    .irq_round_done (irq_a),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out_a)
  );

  gianyar_efc dut_b (
    .clk_core       (clk_core),
    .clk_axi        (clk_axi),
    .clk_dsp        (clk_dsp),
    .rst_core_n     (rst_core_n_b),
    .rst_axi_n      (rst_axi_n_b),
    .rst_dsp_n      (rst_dsp_n_b),
    .rpt_tdata      (rpt_tdata_b),
    .rpt_tvalid     (rpt_tvalid_b),
    .rpt_tlast      (rpt_tlast_b),
    .rpt_tready     (tready_b),
    .s_axil_awaddr  (awaddr_b),
    .s_axil_awvalid (awvalid_b),
    .s_axil_awready (awready_b),
    .s_axil_wdata   (wdata_b),
    .s_axil_wvalid  (wvalid_b),
    .s_axil_wready  (wready_b),
    .s_axil_bresp   (bresp_b),
    .s_axil_bvalid  (bvalid_b),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr_b),
    .s_axil_arvalid (arvalid_b),
    .s_axil_arready (arready_b),
    .s_axil_rdata   (rdata_b),
    .s_axil_rresp   (rresp_b),
    .s_axil_rvalid  (rvalid_b),
    .s_axil_rready  (rready),
    .probe_strobe   (1'b0),
    .irq_round_done (irq_b),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out_b)
  );

  // ===========================================================================
  // Flops under comparison
  // ===========================================================================

  logic [7:0][4:0]   write_bin_a;
  logic [7:0][4:0]   write_bin_b;
  logic [7:0][4:0]   write_gray_a;
  logic [7:0][4:0]   write_gray_b;
  logic [7:0][4:0]   read_gray_a;
  logic [7:0][4:0]   read_gray_b;
  logic [7:0][143:0] storage_a;
  logic [7:0][143:0] storage_b;
  logic [7:0]        fifo_take_a;

  for (genvar n = 0; n < 8; n++) begin : g_fifo
    assign write_bin_a[n]  = dut_a.u_fifo[n].u_fifo.write_bin;
    assign write_bin_b[n]  = dut_b.u_fifo[n].u_fifo.write_bin;
    assign write_gray_a[n] = dut_a.u_fifo[n].u_fifo.write_gray;
    assign write_gray_b[n] = dut_b.u_fifo[n].u_fifo.write_gray;
    assign read_gray_a[n]  = dut_a.u_fifo[n].u_fifo.read_gray_core;
    assign read_gray_b[n]  = dut_b.u_fifo[n].u_fifo.read_gray_core;
    assign fifo_take_a[n]  = dut_a.u_fifo[n].u_fifo.take;

    for (genvar i = 0; i < 16; i++) begin : g_entry
      assign storage_a[n][9*i +: 9] = dut_a.u_fifo[n].u_fifo.storage[i];
      assign storage_b[n][9*i +: 9] = dut_b.u_fifo[n].u_fifo.storage[i];
    end
  end

  // ===========================================================================
  // Results
  // ===========================================================================

  int    trial;
  int    trial_reset;
  real   assert_ns;
  bit    trial_failed;
  int    trial_count    [3];
  int    access_count   [3];
  int    byte_count     [3];
  int    failed_count   [3];
  int    mismatch_count [3];
  int    flop_count     [string];
  int    bench_errors;

  function automatic void mismatch(string flop, string group, logic [63:0] value_a, logic [63:0] value_b,
                                   string detail = "");
    $display("MISMATCH trial %0d %s asserted %0.3f ns, compared %0.3f ns: %s A 0x%0h B 0x%0h%s",
             trial, RESET_NAME[trial_reset], assert_ns, $realtime, flop, value_a, value_b, detail);
    mismatch_count[trial_reset]++;
    trial_failed = 1;
    flop_count[{RESET_NAME[trial_reset], " ", group}]++;
  endfunction

  // The request fields reach the core only through accepted, so fields that
  // differ count only on an edge where accepted is set in either copy. That
  // takes in the edge where accepted itself differs.
  function automatic void compare_axi_side();
    string fields;

    if (dut_a.u_axil.req_toggle !== dut_b.u_axil.req_toggle)
      mismatch("u_axil.req_toggle", "u_axil.req_toggle", 64'(dut_a.u_axil.req_toggle), 64'(dut_b.u_axil.req_toggle));

    // Decision and request fields
    fields = "";
    if (dut_a.u_axil.req_write !== dut_b.u_axil.req_write)
      fields = {fields, $sformatf(", req_write A 0x%0h B 0x%0h", dut_a.u_axil.req_write, dut_b.u_axil.req_write)};
    if (dut_a.u_axil.req_addr !== dut_b.u_axil.req_addr)
      fields = {fields, $sformatf(", req_addr A 0x%0h B 0x%0h", dut_a.u_axil.req_addr, dut_b.u_axil.req_addr)};
    if (dut_a.u_axil.req_wdata !== dut_b.u_axil.req_wdata)
      fields = {fields, $sformatf(", req_wdata A 0x%0h B 0x%0h", dut_a.u_axil.req_wdata, dut_b.u_axil.req_wdata)};
    if ((dut_a.u_axil.accepted !== 1'b0 || dut_b.u_axil.accepted !== 1'b0) && fields != "")
      mismatch("u_axil.accepted", "u_axil.accepted+fields", 64'(dut_a.u_axil.accepted), 64'(dut_b.u_axil.accepted),
               fields);

    if (dut_a.u_axil.resp_seen !== dut_b.u_axil.resp_seen)
      mismatch("u_axil.resp_seen", "u_axil.resp_seen", 64'(dut_a.u_axil.resp_seen), 64'(dut_b.u_axil.resp_seen));
  endfunction

  function automatic void compare_core_side();
    if (dut_a.u_regs.req_seen !== dut_b.u_regs.req_seen)
      mismatch("u_regs.req_seen", "u_regs.req_seen", 64'(dut_a.u_regs.req_seen), 64'(dut_b.u_regs.req_seen));
    if (dut_a.u_regs.resp_toggle !== dut_b.u_regs.resp_toggle)
      mismatch("u_regs.resp_toggle", "u_regs.resp_toggle", 64'(dut_a.u_regs.resp_toggle), 64'(dut_b.u_regs.resp_toggle));
    if (dut_a.u_regs.resp_code !== dut_b.u_regs.resp_code)
      mismatch("u_regs.resp_code", "u_regs.resp_code", 64'(dut_a.u_regs.resp_code), 64'(dut_b.u_regs.resp_code));
    if (dut_a.u_regs.resp_rdata !== dut_b.u_regs.resp_rdata)
      mismatch("u_regs.resp_rdata", "u_regs.resp_rdata", 64'(dut_a.u_regs.resp_rdata), 64'(dut_b.u_regs.resp_rdata));

    // The core side of a reset may hold back one pop, so the read pointers
    // can be one Gray step apart
    for (int n = 0; n < 8; n++)
      if ($countones(read_gray_a[n] ^ read_gray_b[n]) > 1)
        mismatch($sformatf("u_fifo[%0d].u_fifo.read_gray_core", n), "u_fifo.read_gray_core",
                 64'(read_gray_a[n]), 64'(read_gray_b[n]));
  endfunction

  function automatic void compare_dsp_side();
    for (int n = 0; n < 8; n++) begin
      if (write_bin_a[n] !== write_bin_b[n])
        mismatch($sformatf("u_fifo[%0d].u_fifo.write_bin", n), "u_fifo.write_bin",
                 64'(write_bin_a[n]), 64'(write_bin_b[n]));
      if (write_gray_a[n] !== write_gray_b[n])
        mismatch($sformatf("u_fifo[%0d].u_fifo.write_gray", n), "u_fifo.write_gray",
                 64'(write_gray_a[n]), 64'(write_gray_b[n]));
      for (int i = 0; i < 16; i++)
        if (storage_a[n][9*i +: 9] !== storage_b[n][9*i +: 9])
          mismatch($sformatf("u_fifo[%0d].u_fifo.storage[%0d]", n, i), "u_fifo.storage",
                   64'(storage_a[n][9*i +: 9]), 64'(storage_b[n][9*i +: 9]));
    end
  endfunction

  // Before the reset both copies must hold the same state, or the bench
  // itself has let them drift apart
  function automatic bit copies_equal();
    return dut_a.u_axil.req_toggle  === dut_b.u_axil.req_toggle
        && dut_a.u_axil.req_write   === dut_b.u_axil.req_write
        && dut_a.u_axil.req_addr    === dut_b.u_axil.req_addr
        && dut_a.u_axil.req_wdata   === dut_b.u_axil.req_wdata
        && dut_a.u_axil.resp_seen   === dut_b.u_axil.resp_seen
        && dut_a.u_regs.req_seen    === dut_b.u_regs.req_seen
        && dut_a.u_regs.resp_toggle === dut_b.u_regs.resp_toggle
        && dut_a.u_regs.resp_code   === dut_b.u_regs.resp_code
        && dut_a.u_regs.resp_rdata  === dut_b.u_regs.resp_rdata
        && write_bin_a  === write_bin_b
        && write_gray_a === write_gray_b
        && read_gray_a  === read_gray_b
        && storage_a    === storage_b;
  endfunction

  // ===========================================================================
  // Report streams
  // ===========================================================================

  // Every byte carries a wrong line field in bits 2:0, so each header is
  // dropped and the streams never stop on a held report
  function automatic logic [7:0] stream_byte(int n);
    return {5'($urandom), 3'((n + 1 + $urandom_range(0, 6)) % 8)};
  endfunction

  initial begin
    logic [7:0] taken;
    rpt_tvalid = '0;
    rpt_tlast  = '0;
    rpt_tdata  = '0;
    forever begin
      @(posedge clk_dsp);
      taken = rpt_tvalid_b & tready_b;
      #(DRIVE_NS);
      for (int n = 0; n < 8; n++)
        if (taken[n] || !rpt_tvalid[n]) begin
          rpt_tvalid[n]         = $urandom_range(0, 99) < 80;
          rpt_tlast[n]          = $urandom_range(0, 9) == 0;
          rpt_tdata[8*n +: 8]   = stream_byte(n);
        end
    end
  end

  // ===========================================================================
  // Register port
  // ===========================================================================

  bit traffic_on;
  bit traffic_busy;

  task automatic axi_idle();
    awvalid = 0;
    wvalid  = 0;
    arvalid = 0;
    bready  = 0;
    rready  = 0;
    awaddr  = 16'($urandom);
    wdata   = $urandom;
    araddr  = 16'($urandom);
  endtask

  // Starts and returns at a drive point, DRIVE_NS after a clk_axi edge. The
  // handshake follows copy B, which is the later of the two to be reset.
  task automatic axi_access(input bit do_write, input logic [15:0] write_address,
                            input logic [31:0] write_data, input bit do_read,
                            input logic [15:0] read_address, output logic [31:0] read_data,
                            output bit aborted);
    bit write_wait;
    bit read_wait;
    bit b_wait;
    bit r_wait;
    int edges;
    aborted    = 0;
    read_data  = '0;
    write_wait = do_write;
    read_wait  = do_read;
    b_wait     = do_write;
    r_wait     = do_read;
    edges      = 0;

    if (do_write) begin
      awaddr  = write_address;
      wdata   = write_data;
      awvalid = 1;
      wvalid  = 1;
    end
    if (do_read) begin
      araddr  = read_address;
      arvalid = 1;
    end
    bready = do_write && $urandom_range(0, 2) != 0;
    rready = do_read && $urandom_range(0, 2) != 0;

    while (b_wait || r_wait) begin
      @(posedge clk_axi);
      edges++;
      if (!rst_axi_n_b || edges > 2000) begin
        aborted = 1;
        break;
      end
      if (write_wait && awready_b && wready_b)
        write_wait = 0;
      if (read_wait && arready_b)
        read_wait = 0;
      if (b_wait && bvalid_b && bready)
        b_wait = 0;
      if (r_wait && rvalid_b && rready) begin
        r_wait    = 0;
        read_data = rdata_b;
      end

      #(DRIVE_NS);
      if (!write_wait) begin
        awvalid = 0;
        wvalid  = 0;
      end
      if (!read_wait)
        arvalid = 0;
      bready = b_wait && $urandom_range(0, 3) != 0;
      rready = r_wait && $urandom_range(0, 3) != 0;
    end

    if (aborted) begin
      #(DRIVE_NS);
      axi_idle();
    end
  endtask

  task automatic random_access();
    logic [31:0] data;
    logic [15:0] address;
    bit          aborted;
    int          pick;
    pick = $urandom_range(0, 99);
    data = $urandom;
    case ($urandom_range(0, 3))
      0:       address = ADDR_LINES;
      1:       address = ADDR_DEADLINE;
      2:       address = ADDR_TIMEOUT;
      default: address = ADDR_WINDOW;
    endcase

    if (pick < 25)
      axi_access(1, address, data, 0, '0, data, aborted);
    else if (pick < 40)
      axi_access(0, '0, '0, 1, address, data, aborted);
    else if (pick < 50)
      axi_access(0, '0, '0, 1, $urandom_range(0, 1) ? ADDR_ID : ADDR_STATUS, data, aborted);
    else if (pick < 62)
      axi_access(1, ADDR_PROBE + 16'(4 * $urandom_range(0, PROBE_BYTES - 1)), data, 0, '0, data, aborted);
    else if (pick < 74)
      axi_access(0, '0, '0, 1, ADDR_PROBE + 16'(4 * $urandom_range(0, PROBE_BYTES - 1)), data, aborted);
    else if (pick < 80)
      axi_access(0, '0, '0, 1, ADDR_COUNT + 16'(4 * $urandom_range(0, 31)), data, aborted);
    else if (pick < 84)
      axi_access(1, ADDR_COUNT + 16'(4 * $urandom_range(0, 31)), data, 0, '0, data, aborted);
    else if (pick < 92)
      axi_access(1, address, data, 1, ADDR_PROBE + 16'(4 * $urandom_range(0, PROBE_BYTES - 1)), data, aborted);
    else if (pick < 96)
      axi_access(0, '0, '0, 1, ADDR_BANK + 16'(4 * $urandom_range(0, 4095)), data, aborted);
    else
      axi_access($urandom_range(0, 1), ADDR_UNUSED, data, 1, ADDR_UNUSED, data, aborted);
  endtask

  initial begin
    axi_idle();
    traffic_on   = 0;
    traffic_busy = 0;
    forever begin
      @(posedge clk_axi);
      #(DRIVE_NS);
      if (traffic_on) begin
        traffic_busy = 1;
        repeat ($urandom_range(0, 2)) begin
          @(posedge clk_axi);
          #(DRIVE_NS);
        end
        if (traffic_on)
          random_access();
        traffic_busy = 0;
      end
    end
  end

  // ===========================================================================
  // Trials
  // ===========================================================================

  task automatic set_resets_a(bit core, bit axi, bit dsp);
    rst_core_n_a = core;
    rst_axi_n_a  = axi;
    rst_dsp_n_a  = dsp;
  endtask

  task automatic set_resets_b(bit core, bit axi, bit dsp);
    rst_core_n_b = core;
    rst_axi_n_b  = axi;
    rst_dsp_n_b  = dsp;
  endtask

  task automatic joint_reset();
    traffic_on = 0;
    step_clear_of_edges();
    set_resets_a(0, 0, 0);
    set_resets_b(0, 0, 0);
    wait (!traffic_busy);
    repeat (8) @(posedge clk_core);

    @(posedge clk_dsp);
    #3.0;
    step_clear_of_edges();
    rst_dsp_n_a = 1;
    rst_dsp_n_b = 1;
    @(posedge clk_axi);
    #3.0;
    step_clear_of_edges();
    rst_axi_n_a = 1;
    rst_axi_n_b = 1;
    @(posedge clk_core);
    #3.0;
    step_clear_of_edges();
    rst_core_n_a = 1;
    rst_core_n_b = 1;
  endtask

  // The first access is taken only once the sweep has ended
  task automatic wait_sweep();
    logic [31:0] status;
    bit          aborted;
    @(posedge clk_axi);
    #(DRIVE_NS);
    status = 32'h400;
    for (int poll = 0; poll < 20 && status[10]; poll++)
      axi_access(0, '0, '0, 1, ADDR_STATUS, status, aborted);
    if (status[10]) begin
      $display("ERROR trial %0d: the init sweep did not end", trial);
      bench_errors++;
    end
  endtask

  task automatic write_probe_bytes();
    logic [31:0] data;
    bit          aborted;
    for (int k = 0; k < PROBE_BYTES; k++)
      axi_access(1, ADDR_PROBE + 16'(4 * k), $urandom, 0, '0, data, aborted);
  endtask

  task automatic run_trial(int reset);
    longint assert_ps;
    bit     access;
    bit     moving;
    trial_reset  = reset;
    trial_failed = 0;

    joint_reset();
    wait_sweep();
    write_probe_bytes();
    traffic_on = 1;
    repeat ($urandom_range(40, 400)) @(posedge clk_core);

    // Time of the reset in copy A
    do
      assert_ps = now_ps() + longint'($urandom_range(1, 2 * CORE_PS));
    while (!clear_of_edges(assert_ps));
    #((assert_ps - now_ps()) / 1000.0);
    assert_ns = $realtime;

    if (!copies_equal()) begin
      $display("ERROR trial %0d: the copies differ before the reset", trial);
      bench_errors++;
    end

    // Activity at the reset
    access = dut_a.u_axil.write_offer | dut_a.u_axil.read_offer
           | (dut_a.u_axil.req_toggle ^ dut_a.u_axil.resp_seen)
           | (dut_a.u_regs.req_seen ^ dut_a.u_regs.resp_toggle);
    moving = |(rpt_tvalid_a & tready_a) | |fifo_take_a;
    trial_count[reset]++;
    access_count[reset] += access;
    byte_count[reset]   += moving;

    case (reset)
      RESET_AXI:  rst_axi_n_a  = 0;
      RESET_CORE: rst_core_n_a = 0;
      default:    rst_dsp_n_a  = 0;
    endcase

    // First rising edge of each clock
    fork
      begin
        @(posedge clk_axi);
        #0.001;
        compare_axi_side();
      end
      begin
        @(posedge clk_core);
        #0.001;
        compare_core_side();
      end
      begin
        @(posedge clk_dsp);
        #0.001;
        compare_dsp_side();
      end
    join

    // Copy B takes the reset 1 ps after the last edge compared
    case (reset)
      RESET_AXI:  rst_axi_n_b  = 0;
      RESET_CORE: rst_core_n_b = 0;
      default:    rst_dsp_n_b  = 0;
    endcase

    if (trial_failed)
      failed_count[reset]++;
    repeat (16) @(posedge clk_core);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  // Columns are padded by hand, because Verilator 5.046 can lose the
  // justification of a width in $display once a string variable is printed
  function automatic string left(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic string right(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {" ", padded};
    return padded;
  endfunction

  function automatic string number(int value, int width);
    return right($sformatf("%0d", value), width);
  endfunction

  initial begin
    int    order [3];
    int    fails;
    string key;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trials=%d", trials))
      trials = 300;
    void'($urandom(seed));
    set_resets_a(0, 0, 0);
    set_resets_b(0, 0, 0);
    bench_errors = 0;
    $display("reset crossing: seed %0d, %0d trials, clk_dsp offset %0d ps", seed, trials, dsp_offset_ps);

    // Each block of three trials takes every reset once, in random order
    for (trial = 0; trial < trials; trial++) begin
      if (trial % 3 == 0) begin
        order = '{RESET_AXI, RESET_CORE, RESET_DSP};
        order.shuffle();
      end
      run_trial(order[trial % 3]);
    end

    // Summary
    $display("");
    $display({left("reset", 12), right("trials", 8), right("access", 8), right("byte", 8),
              right("failed", 8), right("mismatches", 12)});
    fails = bench_errors;
    for (int r = 0; r < 3; r++) begin
      $display({left(RESET_NAME[r], 12), number(trial_count[r], 8), number(access_count[r], 8),
                number(byte_count[r], 8), number(failed_count[r], 8), number(mismatch_count[r], 12)});
      fails += mismatch_count[r];
      if (trial_count[r] == 0)
        fails++;
    end
    if (bench_errors != 0)
      $display("%0d bench errors", bench_errors);
    if (flop_count.first(key)) begin
      $display("");
      $display({left("reset", 12), left("flop", 24), right("mismatches", 12)});
      do begin
        int    space;
        string reset_name;
        string flop;
        space = 0;
        while (key[space] != " ")
          space++;
        reset_name = key.substr(0, space - 1);
        flop       = key.substr(space + 1, key.len() - 1);
        $display({left(reset_name, 12), left(flop, 24), number(flop_count[key], 12)});
      end while (flop_count.next(key));
    end
    $display("");
    $display("RESET CROSSING %s", fails == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
