// =============================================================================
// lane_miter.sv : lane channel against its mutant, outputs compared
// =============================================================================

module lane_miter (
  input  logic        any_reset_n,
  input  logic [8:0]  any_address,
  input  logic [1:0]  any_use,
  input  logic [1:0]  any_write,
  input  logic        any_add,
  input  logic [11:0] any_re,
  input  logic [11:0] any_im,
  input  logic [63:0] any_rdata,
  input  logic [1:0]  any_sub,
  input  logic [1:0]  any_read,
  input  logic [63:0] any_chain,
  input  logic        any_scan_en
);

  // ===========================================================================
  // Clock and reset
  // ===========================================================================

  (* gclk *) logic step;

  logic clk   = 1'b0;
  logic start = 1'b1;

  always_ff @(posedge step) begin
    clk   <= ~clk;
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      assume (!any_reset_n);
    end
  end

  logic rst_n;

  efc_reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (any_reset_n),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  // ===========================================================================
  // Register A, bank data and read selects
  // ===========================================================================

  // Inputs change just after the rising edge, as the arbiter's flops do. An
  // op writes only lanes that it uses.
  logic [8:0]  op_address;
  logic [1:0]  op_use;
  logic [1:0]  op_write;
  logic        op_add;
  logic [11:0] op_re;
  logic [11:0] op_im;
  logic [63:0] bank_rdata;
  logic [1:0]  probe_sub;
  logic [1:0]  read_request;
  logic [63:0] chain_in;
  logic        scan_en;

  always_ff @(posedge clk) begin
    op_address   <= any_address;
    op_use       <= any_use;
    op_write     <= any_write & any_use;
    op_add       <= any_add;
    op_re        <= any_re;
    op_im        <= any_im;
    bank_rdata   <= any_rdata;
    probe_sub    <= any_sub;
    read_request <= any_read;
    chain_in     <= any_chain;
    scan_en      <= any_scan_en;
  end

  // The arbiter raises read_select only for the lane that its op uses at L2
  logic [1:0] use_l1;
  logic [1:0] use_l2;
  logic [1:0] read_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_l1 <= '0;
      use_l2 <= '0;
    end else begin
      use_l1 <= op_use;
      use_l2 <= use_l1;
    end
  end

  assign read_select = read_request & use_l2;

  // ===========================================================================
  // Design and mutant
  // ===========================================================================

  logic [1:0]  bank_write  [2];
  logic [8:0]  bank_waddr  [2];
  logic [31:0] write_data  [2][2];
  logic [31:0] chain_out   [2][2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic [1:0]  lane_enable;
    logic [63:0] lane_rdata;
    logic [1:0]  lane_sub;
    logic [7:0]  lane_select;
    logic        lane_add;

    if (copy == 0) begin : g_design
      efc_lane_ctrl u_ctrl (
        .clk         (clk),
        .rst_n       (rst_n),
        .op_address  (op_address),
        .op_use      (op_use),
        .op_write    (op_write),
        .op_add      (op_add),
        .bank_rdata  (bank_rdata),
        .probe_sub   (probe_sub),
        .lane_enable (lane_enable),
        .lane_rdata  (lane_rdata),
        .lane_sub    (lane_sub),
        .lane_select (lane_select),
        .lane_add    (lane_add),
        .bank_write  (bank_write[copy]),
        .bank_waddr  (bank_waddr[copy])
      );
    end else begin : g_mutant
      efc_lane_ctrl_mutant u_ctrl (
        .clk         (clk),
        .rst_n       (rst_n),
        .op_address  (op_address),
        .op_use      (op_use),
        .op_write    (op_write),
        .op_add      (op_add),
        .bank_rdata  (bank_rdata),
        .probe_sub   (probe_sub),
        .lane_enable (lane_enable),
        .lane_rdata  (lane_rdata),
        .lane_sub    (lane_sub),
        .lane_select (lane_select),
        .lane_add    (lane_add),
        .bank_write  (bank_write[copy]),
        .bank_waddr  (bank_waddr[copy])
      );
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      efc_lane u_lane (
        .clk            (clk),
        .scan_en        (scan_en),
        .enable         (lane_enable[lane]),
        .sample_re      (op_re),
        .sample_im      (op_im),
        .bank_rdata     (lane_rdata[32*lane +: 32]),
        .probe_sub      (lane_sub[lane]),
        .forward_select (lane_select[4*lane +: 4]),
        .add            (lane_add),
        .write_data     (write_data[copy][lane]),
        .read_select    (read_select[lane]),
        .chain_in       (chain_in[32*lane +: 32]),
        .chain_out      (chain_out[copy][lane])
      );
    end
  end

  // ===========================================================================
  // Outputs compared
  // ===========================================================================

  // The bank takes the address and data only with its write enable
  always_comb begin
    assert (bank_write[0] == bank_write[1]);
    for (int lane = 0; lane < 2; lane++) begin
      if (bank_write[0][lane]) begin
        assert (bank_waddr[0] == bank_waddr[1]);
        assert (write_data[0][lane] == write_data[1][lane]);
      end
      assert (chain_out[0][lane] == chain_out[1][lane]);
    end
  end

  // ===========================================================================
  // Invariants for the induction
  // ===========================================================================

  // Edges since power-up, held at 7
  logic [2:0] edges = 3'd0;

  always_ff @(posedge clk) begin
    if (edges != 3'd7) begin
      edges <= edges + 3'd1;
    end
  end

  always_comb begin
    assert ((edges == 3'd0) == start);
    if (start) begin
      assert (!clk);
    end
  end

  // Pipeline of the lane control, equal in both copies
  `define DESIGN g_copy[0].g_design.u_ctrl
  `define MUTANT g_copy[1].g_mutant.u_ctrl

  always_comb begin
    assert (`DESIGN.l1_use   == `MUTANT.l1_use);
    assert (`DESIGN.l1_write == `MUTANT.l1_write);
    assert (`DESIGN.l2_use   == `MUTANT.l2_use);
    assert (`DESIGN.l2_write == `MUTANT.l2_write);
    assert (`DESIGN.w_valid  == `MUTANT.w_valid);
    assert (`DESIGN.w1_valid == `MUTANT.w1_valid);
    assert (use_l2 == `DESIGN.l2_use);
    if (edges >= 3'd1) begin
      assert (`DESIGN.lane_select == `MUTANT.lane_select);
    end
    if (edges >= 3'd4) begin
      assert (`DESIGN.l1_address == `MUTANT.l1_address);
      assert (`DESIGN.l2_address == `MUTANT.l2_address);
      assert (`DESIGN.w_address  == `MUTANT.w_address);
      assert (`DESIGN.w1_address == `MUTANT.w1_address);
      assert (`DESIGN.l1_add     == `MUTANT.l1_add);
      assert (`DESIGN.lane_add   == `MUTANT.lane_add);
    end
  end

  // W2 holds an op's word when the op after it was at L1, which clocks the
  // lane on the edge that moves the word into W2.
  logic [1:0] w2_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w2_live <= '0;
    end else begin
      w2_live <= `DESIGN.w1_valid & `DESIGN.l1_use;
    end
  end

  // Lane registers are equal wherever they hold an op
  for (genvar lane = 0; lane < 2; lane++) begin : g_live
    `define DESIGN_LANE g_copy[0].g_lane[lane].u_lane
    `define MUTANT_LANE g_copy[1].g_lane[lane].u_lane

    always_comb begin
      if (`DESIGN.l1_use[lane]) begin
        assert (`DESIGN_LANE.l1_re == `MUTANT_LANE.l1_re);
        assert (`DESIGN_LANE.l1_im == `MUTANT_LANE.l1_im);
      end
      if (`DESIGN.l2_use[lane]) begin
        assert (`DESIGN_LANE.l2_re     == `MUTANT_LANE.l2_re);
        assert (`DESIGN_LANE.l2_im     == `MUTANT_LANE.l2_im);
        assert (`DESIGN_LANE.read_data == `MUTANT_LANE.read_data);
        assert (`DESIGN_LANE.subtract  == `MUTANT_LANE.subtract);
      end
      if (`DESIGN.w_valid[lane]) begin
        assert (`DESIGN_LANE.write_data == `MUTANT_LANE.write_data);
      end
      if (`DESIGN.w1_valid[lane]) begin
        assert (`DESIGN_LANE.w1_data == `MUTANT_LANE.w1_data);
      end
      if (w2_live[lane]) begin
        assert (`DESIGN_LANE.w2_data == `MUTANT_LANE.w2_data);
      end
    end
  end

endmodule
