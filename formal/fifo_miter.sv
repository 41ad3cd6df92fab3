// =============================================================================
// fifo_miter.sv : stream FIFO against its mutant, outputs compared
// =============================================================================

module fifo_miter #(
  parameter int SWEEP = 9
) (
  input  logic       any_dsp_tick,
  input  logic       any_core_tick,
  input  logic       any_dsp_reset_n,
  input  logic       any_core_reset_n,
  input  logic       any_ready,
  input  logic [7:0] any_data,
  input  logic       any_valid,
  input  logic       any_last,
  input  logic       any_pop
);

  // ===========================================================================
  // Clocks
  // ===========================================================================

  (* gclk *) logic step;

  logic clk_dsp  = 1'b0;
  logic clk_core = 1'b0;

  always_ff @(posedge step) begin
    if (any_dsp_tick) begin
      clk_dsp <= ~clk_dsp;
    end
    if (any_core_tick) begin
      clk_core <= ~clk_core;
    end
  end

  // Rising edges in the next step
  logic dsp_rise;
  logic core_rise;

  assign dsp_rise  = any_dsp_tick & ~clk_dsp;
  assign core_rise = any_core_tick & ~clk_core;

  // At most two rising edges of clk_core in one period of clk_dsp
  logic [1:0] core_rises = 2'd0;

  always_ff @(posedge step) begin
    if (dsp_rise) begin
      core_rises <= {1'b0, core_rise};
    end else if (core_rise) begin
      core_rises <= core_rises + 2'd1;
    end
  end

  always_comb begin
    assume (!(core_rise && !dsp_rise && core_rises == 2'd2));
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Both resets are held from power-up until each clock has risen three
  // times, so that the synchronizers without reset have settled.
  logic [1:0] dsp_edges  = 2'd0;
  logic [1:0] core_edges = 2'd0;
  logic       settled;

  always_ff @(posedge step) begin
    if (dsp_rise && dsp_edges != 2'd3) begin
      dsp_edges <= dsp_edges + 2'd1;
    end
    if (core_rise && core_edges != 2'd3) begin
      core_edges <= core_edges + 2'd1;
    end
  end

  assign settled = (dsp_edges == 2'd3) && (core_edges == 2'd3);

  always_comb begin
    if (!settled) begin
      assume (!any_dsp_reset_n);
      assume (!any_core_reset_n);
    end
  end

  logic rst_dsp_n;
  logic rst_core_n;

  efc_reset_sync u_reset_dsp (
    .clk       (clk_dsp),
    .rst_n_in  (any_dsp_reset_n),
    .scan_mode (1'b0),
    .rst_n_out (rst_dsp_n)
  );

  efc_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n_in  (any_core_reset_n),
    .scan_mode (1'b0),
    .rst_n_out (rst_core_n)
  );

  // ===========================================================================
  // Init sweep
  // ===========================================================================

  // core_ready rises no earlier than SWEEP + 1 edges after the core reset
  // and stays high until the next one, as it does after the 512-edge sweep
  // of the top level. With SWEEP at 8 core_ready reaches clk_dsp one edge
  // ahead of the read pointer that carries the mutant's write pointer, so
  // ready differs and the ports follow, first at s_tready. From 7 down the
  // flush also ends before that pointer reaches clk_core.
  logic [4:0] sweep;
  logic       core_ready;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sweep      <= '0;
      core_ready <= 1'b0;
    end else begin
      if (sweep != 5'(SWEEP)) begin
        sweep <= sweep + 5'd1;
      end
      if (sweep == 5'(SWEEP) && any_ready) begin
        core_ready <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Design and mutant
  // ===========================================================================

  logic       s_tready [2];
  logic [7:0] rd_data  [2];
  logic       rd_last  [2];
  logic       rd_valid [2];
  logic       dsp_down [2];

  efc_stream_fifo u_design (
    .clk_dsp    (clk_dsp),
    .rst_dsp_n  (rst_dsp_n),
    .s_tdata    (any_data),
    .s_tvalid   (any_valid),
    .s_tlast    (any_last),
    .s_tready   (s_tready[0]),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .core_ready (core_ready),
    .rd_data    (rd_data[0]),
    .rd_last    (rd_last[0]),
    .rd_valid   (rd_valid[0]),
    .rd_pop     (any_pop),
    .dsp_down   (dsp_down[0])
  );

  efc_stream_fifo_mutant u_mutant (
    .clk_dsp    (clk_dsp),
    .rst_dsp_n  (rst_dsp_n),
    .s_tdata    (any_data),
    .s_tvalid   (any_valid),
    .s_tlast    (any_last),
    .s_tready   (s_tready[1]),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .core_ready (core_ready),
    .rd_data    (rd_data[1]),
    .rd_last    (rd_last[1]),
    .rd_valid   (rd_valid[1]),
    .rd_pop     (any_pop),
    .dsp_down   (dsp_down[1])
  );

  // ===========================================================================
  // Outputs compared
  // ===========================================================================

  // The parser takes the head byte only with rd_valid
  always_comb begin
    if (settled) begin
      assert (s_tready[0] == s_tready[1]);
      assert (dsp_down[0] == dsp_down[1]);
      assert (rd_valid[0] == rd_valid[1]);
      if (rd_valid[0]) begin
        assert (rd_data[0] == rd_data[1]);
        assert (rd_last[0] == rd_last[1]);
      end
    end
  end

  // Left out for the planted fault and the short sweep, which must fail at
  // the ports
`ifndef OUTPUTS_ONLY

  // ===========================================================================
  // Invariants for the induction
  // ===========================================================================

  // Every pointer of the mutant runs at the offset of its write_bin from the
  // design's once the flush after a reset has carried it across. Both
  // storages are cleared with the design's write_bin, so they stay rotated
  // by that offset.
  `define DESIGN u_design
  `define MUTANT u_mutant

  function automatic logic [4:0] to_binary(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  // Edges of clk_dsp since the core reset that found the core running, and
  // edges of clk_core since the third of them
  logic [1:0] dsp_ticks;
  logic [1:0] core_ticks;

  always_ff @(posedge clk_dsp or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dsp_ticks <= '0;
    end else if (`DESIGN.core_running && dsp_ticks != 2'd3) begin
      dsp_ticks <= dsp_ticks + 2'd1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_ticks <= '0;
    end else if (dsp_ticks == 2'd3 && core_ticks != 2'd3) begin
      core_ticks <= core_ticks + 2'd1;
    end
  end

  // Offsets of the mutant's pointers from the design's
  logic [4:0] offset;
  logic [4:0] write_sync_offset [2];
  logic [4:0] read_offset;
  logic [4:0] read_sync_offset  [2];

  assign offset               = `MUTANT.write_bin - `DESIGN.write_bin;
  assign write_sync_offset[0] = to_binary(`MUTANT.u_write_sync.sync_stage1)
                              - to_binary(`DESIGN.u_write_sync.sync_stage1);
  assign write_sync_offset[1] = to_binary(`MUTANT.u_write_sync.sync_stage2)
                              - to_binary(`DESIGN.u_write_sync.sync_stage2);
  assign read_offset          = `MUTANT.read_bin - `DESIGN.read_bin;
  assign read_sync_offset[0]  = to_binary(`MUTANT.u_read_sync.sync_stage1)
                              - to_binary(`DESIGN.u_read_sync.sync_stage1);
  assign read_sync_offset[1]  = to_binary(`MUTANT.u_read_sync.sync_stage2)
                              - to_binary(`DESIGN.u_read_sync.sync_stage2);

  // Core state as seen by clk_dsp, running in bit 1 and ready in bit 0
  logic [1:0] seen [2];

  assign seen[0] = `DESIGN.u_core_state_sync.sync_stage1;
  assign seen[1] = `DESIGN.u_core_state_sync.sync_stage2;

  // Clocks and power-up
  always_comb begin
    assert (core_rises <= 2'd2);
    if (!settled) begin
      assert (!rst_dsp_n && !rst_core_n);
      if (dsp_edges >= 2'd1) begin
        assert (`DESIGN.u_core_state_sync.sync_stage1 == 2'b00);
        assert (`MUTANT.u_core_state_sync.sync_stage1 == 2'b00);
      end
      if (dsp_edges >= 2'd2) begin
        assert (`DESIGN.u_core_state_sync.sync_stage2 == 2'b00);
        assert (`MUTANT.u_core_state_sync.sync_stage2 == 2'b00);
      end
      if (core_edges >= 2'd1) begin
        assert (!`DESIGN.u_dsp_state_sync.sync_stage1);
        assert (!`MUTANT.u_dsp_state_sync.sync_stage1);
      end
      if (core_edges >= 2'd2) begin
        assert (!`DESIGN.u_dsp_state_sync.sync_stage2);
        assert (!`MUTANT.u_dsp_state_sync.sync_stage2);
      end
    end
  end

  // Control state, equal in both copies
  always_comb begin
    if (settled) begin
      assert (`DESIGN.dsp_running                   == `MUTANT.dsp_running);
      assert (`DESIGN.core_running                  == `MUTANT.core_running);
      assert (`DESIGN.u_core_state_sync.sync_stage1 == `MUTANT.u_core_state_sync.sync_stage1);
      assert (`DESIGN.u_core_state_sync.sync_stage2 == `MUTANT.u_core_state_sync.sync_stage2);
      assert (`DESIGN.u_dsp_state_sync.sync_stage1  == `MUTANT.u_dsp_state_sync.sync_stage1);
      assert (`DESIGN.u_dsp_state_sync.sync_stage2  == `MUTANT.u_dsp_state_sync.sync_stage2);
      assert (`DESIGN.hold_valid                    == `MUTANT.hold_valid);
      assert (`DESIGN.hold_byte                     == `MUTANT.hold_byte);
      assert (`DESIGN.ready                         == `MUTANT.ready);
      assert (`DESIGN.s_tready                      == `MUTANT.s_tready);
      assert (`DESIGN.in_report                     == `MUTANT.in_report);
      assert (`DESIGN.discard                       == `MUTANT.discard);
      assert (`DESIGN.core_open                     == `MUTANT.core_open);
    end
  end

  // Gray copies of the pointers
  always_comb begin
    if (settled) begin
      assert (`DESIGN.write_gray     == to_gray(`DESIGN.write_bin));
      assert (`DESIGN.read_gray_core == to_gray(`DESIGN.read_bin));
      assert (`MUTANT.read_gray_core == to_gray(`MUTANT.read_bin));
    end
  end

  // Storage of the mutant, rotated by the offset
  logic [8:0] mutant_storage [16];

  for (genvar place = 0; place < 16; place++) begin : g_storage
    assign mutant_storage[place] = `MUTANT.storage[place];
  end

  always_comb begin
    if (settled) begin
      for (int place = 0; place < 16; place++) begin
        assert (mutant_storage[4'(place) + offset[3:0]] == `DESIGN.storage[place]);
      end
    end
  end

  // Progress after a core reset. The core runs one edge after its reset,
  // and at most two core edges pass for each edge of clk_dsp. core_open is
  // cleared only with both sides down, so it can outlast core_ready by one
  // edge into a core reset alone.
  always_comb begin
    if (settled) begin
      assert (`DESIGN.core_running == (sweep != 5'd0));
      assert (sweep <= 5'(SWEEP));
      if (dsp_ticks != 2'd3) begin
        assert (sweep <= {2'b0, dsp_ticks, 1'b0} + {3'b0, core_rises});
        assert (core_ticks == 2'd0);
      end
      if (core_ticks != 2'd3) begin
        assert (sweep <= 5'd7 + {3'b0, core_ticks});
      end
      if (dsp_ticks >= 2'd1) begin
        assert (sweep != 5'd0);
        assert (seen[0][1]);
      end
      if (dsp_ticks >= 2'd2) begin
        assert (seen[1][1]);
      end
      if (dsp_ticks == 2'd3) begin
        assert (`MUTANT.write_gray == to_gray(`MUTANT.write_bin));
      end
      if (core_ticks >= 2'd1) begin
        assert (write_sync_offset[0] == offset);
      end
      if (core_ticks >= 2'd2) begin
        assert (write_sync_offset[1] == offset);
      end
      if (core_ticks == 2'd3) begin
        assert (read_offset == offset);
      end
      if (core_ready) begin
        assert (sweep == 5'(SWEEP));
        assert (core_ticks == 2'd3);
      end
      if (`DESIGN.core_open && rst_core_n) begin
        assert (core_ready);
      end
    end
  end

  // Read pointer as seen by clk_dsp, valid wherever the core was ready
  always_comb begin
    if (settled) begin
      assert (!seen[0][0] || seen[0][1]);
      assert (!seen[1][0] || seen[1][1]);
      assert (!seen[0][0] || seen[1][1]);
      if (seen[0][0]) begin
        assert (read_sync_offset[0] == offset);
      end
      if (seen[1][0]) begin
        assert (read_sync_offset[1] == offset);
      end
    end
  end

`endif

endmodule
