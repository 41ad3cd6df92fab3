// =============================================================================
// efc_axil_slave.sv : AXI4-Lite protocol side of the register port
// =============================================================================

module efc_axil_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,
  input  logic        core_ready,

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

  // Request crossing
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_toggle,
  input  logic [1:0]  resp_code,
  input  logic [31:0] resp_rdata
);

  // ===========================================================================
  // Core state
  // ===========================================================================

  // The core reset state comes through a synchronizer without reset of its
  // own, so that this side keeps seeing it while it is itself in reset.
  logic core_up;
  logic core_ready_sync;
  logic link_rst_n;

  efc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_state_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_up)
  );

  assign link_rst_n = rst_n | core_up;

  efc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // ===========================================================================
  // Access acceptance
  // ===========================================================================

  // A waiting access is chosen on one edge and its readys are raised for the
  // next cycle only, so a write always takes its address and data together
  // and no ready depends on a valid of the same cycle.
  logic axi_running;
  logic resp_seen;
  logic in_flight;
  logic waiting;
  logic write_offer;
  logic read_offer;
  logic accepted;
  logic idle;
  logic take_write;
  logic take_read;
  logic offer_write;
  logic offer_read;
  logic present;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_running <= 1'b0;
    end else begin
      axi_running <= 1'b1;
    end
  end

  assign in_flight  = req_toggle ^ resp_seen;
  assign idle       = core_ready_sync & ~in_flight & ~accepted & ~waiting & ~write_offer & ~read_offer
                    & ~s_axil_bvalid & ~s_axil_rvalid;
  assign offer_write = idle & s_axil_awvalid & s_axil_wvalid;
  assign offer_read  = idle & s_axil_arvalid & ~(s_axil_awvalid & s_axil_wvalid);
  assign take_write  = write_offer & core_ready_sync;
  assign take_read   = read_offer & core_ready_sync;
  assign present    = waiting & ~in_flight & ~accepted;

  // The readys fall with the reset at once, as the master's valids do
  assign s_axil_awready = take_write & axi_running;
  assign s_axil_wready  = take_write & axi_running;
  assign s_axil_arready = take_read & axi_running;

  // The offers feed the request flops, so a reset of this side alone clears
  // them on an edge and never between edges. Cleared asynchronously, they
  // would drop take_write inside the request flops' setup window.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      write_offer <= 1'b0;
      read_offer  <= 1'b0;
    end else if (!rst_n) begin
      write_offer <= 1'b0;
      read_offer  <= 1'b0;
    end else begin
      write_offer <= offer_write;
      read_offer  <= offer_read;
    end
  end

  // ===========================================================================
  // Request crossing
  // ===========================================================================

  // The request fields take the bus on the edge that raises the readys,
  // while the master holds a presented access stable with its valids high,
  // and keep it through the handshake one edge later. The toggle flips one
  // edge after the handshake, only if the port was out of reset on that
  // edge. accepted is the one flop that decides: a reset of this side on
  // the first edge can mix the fields, but then leaves no handshake to
  // accept on the second; a reset on the second finds the fields whole, so
  // an access is passed whole or not at all. idle holds the fields while
  // an access is offered, taken or in flight.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      accepted   <= 1'b0;
      req_toggle <= 1'b0;
      req_write  <= 1'b0;
      req_addr   <= '0;
      req_wdata  <= '0;
      resp_seen  <= 1'b0;
    end else begin
      resp_seen <= resp_toggle;
      accepted  <= (take_write | take_read) & axi_running;

      if (accepted) begin
        req_toggle <= ~req_toggle;
      end

      if (offer_write | offer_read) begin
        req_write <= offer_write;
      end

      if (offer_write) begin
        req_addr  <= s_axil_awaddr;
        req_wdata <= s_axil_wdata;
      end else if (offer_read) begin
        req_addr <= s_axil_araddr;
      end
    end
  end

  // ===========================================================================
  // Responses
  // ===========================================================================

  // After a reset of this side alone, waiting is clear while the old access
  // may still be in flight, so its response is dropped.
  logic [1:0] resp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting       <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      resp          <= 2'b00;
      s_axil_rdata  <= '0;
    end else begin
      if (take_write | take_read) begin
        waiting <= 1'b1;
      end else if (present) begin
        waiting <= 1'b0;
      end

      if (present & req_write) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end

      if (present & ~req_write) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end

      if (present) begin
        resp <= resp_code;
      end

      if (present & ~req_write) begin
        s_axil_rdata <= resp_rdata;
      end
    end
  end

  assign s_axil_bresp = resp;
  assign s_axil_rresp = resp;

endmodule
