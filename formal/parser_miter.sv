// =============================================================================
// parser_miter.sv : report parser against its mutant, outputs compared
// =============================================================================

module parser_miter (
  input  logic        any_reset_n,
  input  logic [7:0]  any_data,
  input  logic        any_last,
  input  logic        any_valid,
  input  logic        any_down,
  input  logic [11:0] any_first,
  input  logic [2:0]  any_step,
  input  logic        any_verdict,
  input  logic [1:0]  any_code,
  input  logic        any_half,
  input  logic        any_cut,
  input  logic        any_grant
);

  // The drawn copy is the one of line 7
  localparam int LINE = 7;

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
  // Design and mutant
  // ===========================================================================

  logic        rd_pop     [2];
  logic        hdr_valid  [2];
  logic [2:0]  hdr_line   [2];
  logic [8:0]  hdr_symbol [2];
  logic        busy       [2];
  logic        done       [2];
  logic        trunc      [2];
  logic        smp_valid  [2];
  logic [4:0]  smp_tone   [2];
  logic [8:0]  smp_symbol [2];
  logic        smp_half   [2];
  logic [11:0] smp_re     [2];
  logic [11:0] smp_im     [2];

  efc_parser #(
    .LINE (LINE)
  ) u_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_data      (any_data),
    .rd_last      (any_last),
    .rd_valid     (any_valid),
    .rd_pop       (rd_pop[0]),
    .dsp_down     (any_down),
    .window_first (any_first),
    .window_step  (any_step),
    .hdr_valid    (hdr_valid[0]),
    .hdr_line     (hdr_line[0]),
    .hdr_symbol   (hdr_symbol[0]),
    .vrd_valid    (any_verdict),
    .vrd_code     (any_code),
    .vrd_half     (any_half),
    .cut          (any_cut),
    .busy         (busy[0]),
    .done         (done[0]),
    .trunc        (trunc[0]),
    .smp_valid    (smp_valid[0]),
    .smp_grant    (any_grant),
    .smp_tone     (smp_tone[0]),
    .smp_symbol   (smp_symbol[0]),
    .smp_half     (smp_half[0]),
    .smp_re       (smp_re[0]),
    .smp_im       (smp_im[0])
  );

  efc_parser_mutant #(
    .LINE (LINE)
  ) u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_data      (any_data),
    .rd_last      (any_last),
    .rd_valid     (any_valid),
    .rd_pop       (rd_pop[1]),
    .dsp_down     (any_down),
    .window_first (any_first),
    .window_step  (any_step),
    .hdr_valid    (hdr_valid[1]),
    .hdr_line     (hdr_line[1]),
    .hdr_symbol   (hdr_symbol[1]),
    .vrd_valid    (any_verdict),
    .vrd_code     (any_code),
    .vrd_half     (any_half),
    .cut          (any_cut),
    .busy         (busy[1]),
    .done         (done[1]),
    .trunc        (trunc[1]),
    .smp_valid    (smp_valid[1]),
    .smp_grant    (any_grant),
    .smp_tone     (smp_tone[1]),
    .smp_symbol   (smp_symbol[1]),
    .smp_half     (smp_half[1]),
    .smp_re       (smp_re[1]),
    .smp_im       (smp_im[1])
  );

  // ===========================================================================
  // Outputs compared
  // ===========================================================================

  // The arbiter takes the sample fields only with smp_valid
  always_comb begin
    assert (rd_pop[0]     == rd_pop[1]);
    assert (hdr_valid[0]  == hdr_valid[1]);
    assert (hdr_line[0]   == hdr_line[1]);
    assert (hdr_symbol[0] == hdr_symbol[1]);
    assert (busy[0]       == busy[1]);
    assert (done[0]       == done[1]);
    assert (trunc[0]      == trunc[1]);
    assert (smp_valid[0]  == smp_valid[1]);
    if (smp_valid[0]) begin
      assert (smp_tone[0]   == smp_tone[1]);
      assert (smp_symbol[0] == smp_symbol[1]);
      assert (smp_half[0]   == smp_half[1]);
      assert (smp_re[0]     == smp_re[1]);
      assert (smp_im[0]     == smp_im[1]);
    end
  end

  // Left out for the planted fault, which must fail at the ports
`ifndef OUTPUTS_ONLY

  // ===========================================================================
  // Invariants for the induction
  // ===========================================================================

  `define DESIGN u_design
  `define MUTANT u_mutant

  // Reset synchronizer
  always_comb begin
    if (start) begin
      assert (!clk);
      assert (!rst_n);
    end
    if (rst_n) begin
      assert (u_reset.sync_stage1);
    end
  end

  // Registers with a reset, equal in both copies
  always_comb begin
    assert (`DESIGN.state               == `MUTANT.state);
    assert (`DESIGN.head_count          == `MUTANT.head_count);
    assert (`DESIGN.ended               == `MUTANT.ended);
    assert (`DESIGN.line_field          == `MUTANT.line_field);
    assert (`DESIGN.symbol_field        == `MUTANT.symbol_field);
    assert (`DESIGN.decimation          == `MUTANT.decimation);
    assert (`DESIGN.scale               == `MUTANT.scale);
    assert (`DESIGN.mantissa            == `MUTANT.mantissa);
    assert (`DESIGN.first_tone          == `MUTANT.first_tone);
    assert (`DESIGN.line_match          == `MUTANT.line_match);
    assert (`DESIGN.queue_bytes         == `MUTANT.queue_bytes);
    assert (`DESIGN.bit_offset          == `MUTANT.bit_offset);
    assert (`DESIGN.sample_end          == `MUTANT.sample_end);
    assert (`DESIGN.tone                == `MUTANT.tone);
    assert (`DESIGN.tone_over           == `MUTANT.tone_over);
    assert (`DESIGN.current             == `MUTANT.current);
    assert (`DESIGN.slot_accepted       == `MUTANT.slot_accepted);
    assert (`DESIGN.slot_dead           == `MUTANT.slot_dead);
    assert (`DESIGN.slot_half           == `MUTANT.slot_half);
    assert (`DESIGN.slot_symbol[0]      == `MUTANT.slot_symbol[0]);
    assert (`DESIGN.slot_symbol[1]      == `MUTANT.slot_symbol[1]);
    assert (`DESIGN.report_window_first == `MUTANT.report_window_first);
    assert (`DESIGN.report_window_step  == `MUTANT.report_window_step);
    assert (`DESIGN.replay_distance     == `MUTANT.replay_distance);
    assert (`DESIGN.replay_place        == `MUTANT.replay_place);
    assert (`DESIGN.other_free_q        == `MUTANT.other_free_q);
    assert (`DESIGN.unpack_valid        == `MUTANT.unpack_valid);
    assert (`DESIGN.entry_valid         == `MUTANT.entry_valid);
    assert (`DESIGN.buffer_head         == `MUTANT.buffer_head);
    assert (`DESIGN.buffer_tail         == `MUTANT.buffer_tail);
    assert (`DESIGN.reserved            == `MUTANT.reserved);
  end

  // The mutant's split_valid is cleared by the first edge in reset, and the
  // synchronizer releases the reset no earlier than the second.
  always_comb begin
    if (rst_n) begin
      assert (`DESIGN.split_valid == `MUTANT.split_valid);
    end else if (u_reset.sync_stage1) begin
      assert (!`MUTANT.split_valid);
    end
  end

  // Queue bytes still to be unpacked
  always_comb begin
    for (int place = 0; place < 4; place++) begin
      if (3'(place) < `DESIGN.queue_bytes) begin
        assert (`DESIGN.queue[8*place +: 8] == `MUTANT.queue[8*place +: 8]);
      end
    end
  end

  // Unpack stage, only the bits of its two fields
  logic [23:0] unpack_mask;

  assign unpack_mask = 24'((25'd1 << {`DESIGN.unpack_width, 1'b0}) - 25'd1);

  always_comb begin
    if (`DESIGN.unpack_valid) begin
      assert (`DESIGN.unpack_slot  == `MUTANT.unpack_slot);
      assert (`DESIGN.unpack_width == `MUTANT.unpack_width);
      assert (`DESIGN.unpack_scale == `MUTANT.unpack_scale);
      assert (`DESIGN.unpack_tone  == `MUTANT.unpack_tone);
      assert (`DESIGN.unpack_over  == `MUTANT.unpack_over);
      assert (((`DESIGN.unpack_bits ^ `MUTANT.unpack_bits) & unpack_mask) == 24'd0);
    end
  end

  // Split stage
  always_comb begin
    if (rst_n && `DESIGN.split_valid) begin
      assert (`DESIGN.split_slot     == `MUTANT.split_slot);
      assert (`DESIGN.split_re       == `MUTANT.split_re);
      assert (`DESIGN.split_im       == `MUTANT.split_im);
      assert (`DESIGN.split_scale    == `MUTANT.split_scale);
      assert (`DESIGN.split_distance == `MUTANT.split_distance);
      assert (`DESIGN.split_over     == `MUTANT.split_over);
      assert (`DESIGN.split_tested   == `MUTANT.split_tested);
    end
  end

  // Sample buffer entries in use
  always_comb begin
    for (int place = 0; place < 4; place++) begin
      if (`DESIGN.entry_valid[place]) begin
        assert (`DESIGN.entry[place] == `MUTANT.entry[place]);
      end
    end
  end

  // Header count, sample width and sample position. The width is zero only
  // from reset to the fourth header byte.
  always_comb begin
    assert (`DESIGN.state != 2'd3);
    assert (`DESIGN.head_count <= 3'd4);
    assert (`DESIGN.mantissa == 4'd0 || (`DESIGN.mantissa >= 4'd2 && `DESIGN.mantissa <= 4'd12));
    if (`DESIGN.state != 2'd0 || `DESIGN.head_count == 3'd4) begin
      assert (`DESIGN.mantissa != 4'd0);
    end
    if (`DESIGN.state == 2'd1) begin
      assert (`DESIGN.sample_end == {2'b0, `DESIGN.bit_offset} + {`DESIGN.mantissa, 1'b0});
    end
    if (`DESIGN.unpack_valid) begin
      assert (`DESIGN.unpack_width >= 4'd2 && `DESIGN.unpack_width <= 4'd12);
    end
  end

`endif

endmodule
