// =============================================================================
// efc_round_ctrl.sv : rounds, report verdicts and half states
// =============================================================================

module efc_round_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        probe_strobe,

  // Parsers
  input  logic [7:0]  hdr_valid,
  input  logic [23:0] hdr_line,
  input  logic [71:0] hdr_symbol,
  output logic [7:0]  vrd_valid,
  output logic [15:0] vrd_code,
  output logic        vrd_half,
  output logic [7:0]  cut,
  input  logic [7:0]  busy,
  input  logic [7:0]  done,
  input  logic [7:0]  trunc,

  // Arbiter register
  input  logic        grant_sample,
  input  logic        grant_half,
  input  logic        grant_slot,

  // Register file
  input  logic [7:0]  cfg_lines,
  input  logic [7:0]  cfg_deadline,
  input  logic [15:0] cfg_timeout,
  input  logic        cmd_start,
  input  logic [4:0]  cmd_round,
  input  logic        cmd_stop,
  input  logic [1:0]  cmd_release,
  output logic [7:0]  ev_late,
  output logic [7:0]  ev_dup,
  output logic [7:0]  ev_wrong,
  output logic [7:0]  ev_trunc,
  output logic [4:0]  st_round,
  output logic        st_active,
  output logic        st_taking,
  output logic [8:0]  st_symbol,
  output logic [63:0] half_status,
  output logic [1:0]  half_closed,
  output logic [31:0] perf_cycles,
  output logic [31:0] perf_grants,
  output logic [31:0] perf_slots,
  output logic [31:0] perf_gap,
  output logic        irq
);

  localparam logic [1:0] CODE_ACCEPT = 2'd0;
  localparam logic [1:0] CODE_LATE   = 2'd1;
  localparam logic [1:0] CODE_DUP    = 2'd2;
  localparam logic [1:0] CODE_WRONG  = 2'd3;

  // ===========================================================================
  // Collection state
  // ===========================================================================

  logic [8:0] symbol_count;
  logic       active;
  logic       stopping;
  logic       opened;
  logic       taking;
  logic       finished;
  logic [4:0] round;
  logic [4:0] next_round;

  logic [7:0] open_report;
  logic [7:0] line_full;
  logic [1:0] half_released;
  logic       lines_complete;
  logic       deadline_passed;

  logic       start_round;
  logic       open_round;
  logic       stop_round;
  logic       finish_round;

  // A round may open in the cycle in which the one before finishes
  assign start_round  = cmd_start & ~active;
  assign finish_round = ~finished & ~taking & ~(|busy) & ~(|open_report);
  assign open_round   = active & ~stopping & (finished | finish_round) & ~(|busy) & half_released[next_round[0]];
  assign stop_round   = taking & (lines_complete | deadline_passed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
      active       <= 1'b0;
      stopping     <= 1'b0;
      opened       <= 1'b0;
      taking       <= 1'b0;
      finished     <= 1'b1;
      round        <= '0;
      next_round   <= '0;
    end else begin
      if (start_round) begin
        symbol_count <= {cmd_round, 4'd0};
      end else if (probe_strobe) begin
        symbol_count <= symbol_count + 9'd1;
      end

      if (start_round) begin
        active <= 1'b1;
      end else if (stopping & ~taking) begin
        active <= 1'b0;
      end

      if (cmd_stop & active) begin
        stopping <= 1'b1;
      end else if (~taking) begin
        stopping <= 1'b0;
      end

      if (start_round) begin
        opened <= 1'b0;
      end else if (open_round) begin
        opened <= 1'b1;
      end

      if (open_round) begin
        taking <= 1'b1;
      end else if (stop_round) begin
        taking <= 1'b0;
      end

      if (open_round) begin
        finished <= 1'b0;
      end else if (finish_round) begin
        finished <= 1'b1;
      end

      if (open_round) begin
        round <= next_round;
      end

      if (start_round) begin
        next_round <= cmd_round;
      end else if (open_round) begin
        next_round <= next_round + 5'd1;
      end
    end
  end

  // ===========================================================================
  // Header verdicts
  // ===========================================================================

  logic [7:0]  judge;
  logic [7:0]  answered;
  logic [7:0]  report_next;
  logic [15:0] code_next;
  logic [39:0] line_missing;
  logic        cut_now;

  for (genvar n = 0; n < 8; n++) begin : g_line
    logic [2:0]  line;
    logic [8:0]  symbol;
    logic [15:0] taken;
    logic [4:0]  complete_count;
    logic        wrong;
    logic        in_open;
    logic        in_next;
    logic        hold;
    logic        accept;
    logic [1:0]  code;

    assign line    = hdr_line[3*n +: 3];
    assign symbol  = hdr_symbol[9*n +: 9];
    assign wrong   = line != 3'(n);
    assign in_open = symbol[8:4] == round;
    assign in_next = symbol[8:4] == next_round;

    // Rules of the verdict table, first match wins
    always_comb begin
      if (wrong) begin
        code = CODE_WRONG;
      end else if (in_open & taking & ~taken[symbol[3:0]]) begin
        code = CODE_ACCEPT;
      end else if (in_open & taking) begin
        code = CODE_DUP;
      end else begin
        code = CODE_LATE;
      end
    end

    // A header stays up for at least the cycle of its verdict, so a judged
    // header is masked until hdr_valid falls. Held headers are judged again
    // every cycle and keep the hold until a round opens.
    assign hold     = ~wrong & (~active | ~opened | in_next);
    assign judge[n] = hdr_valid[n] & ~answered[n] & ~hold;
    assign accept   = judge[n] & (code == CODE_ACCEPT);

    // A trunc in the same cycle ends the report, so clearing wins over setting
    assign report_next[n]       = (open_report[n] | accept) & ~done[n] & ~trunc[n];
    assign code_next[2*n +: 2]  = code;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        taken          <= '0;
        complete_count <= '0;
      end else begin
        if (open_round) begin
          taken <= '0;
        end else if (accept) begin
          taken[symbol[3:0]] <= 1'b1;
        end

        // Each symbol is taken once per round, so a count of done pulses
        // stands for the complete bits.
        if (open_round) begin
          complete_count <= '0;
        end else if (done[n]) begin
          complete_count <= complete_count + 5'd1;
        end
      end
    end

    assign line_full[n]          = complete_count[4];
    assign line_missing[5*n +: 5] = cfg_lines[n] ? (5'd16 - complete_count) : 5'd0;

    // Drop counts, suppressed when a trunc already counts the same report
    assign ev_late[n]  = vrd_valid[n] & (vrd_code[2*n +: 2] == CODE_LATE) & ~trunc[n];
    assign ev_dup[n]   = vrd_valid[n] & (vrd_code[2*n +: 2] == CODE_DUP) & ~trunc[n];
    assign ev_wrong[n] = vrd_valid[n] & (vrd_code[2*n +: 2] == CODE_WRONG) & ~trunc[n];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vrd_valid   <= '0;
      answered    <= '0;
      open_report <= '0;
      cut         <= '0;
    end else begin
      vrd_valid   <= judge;
      answered    <= hdr_valid & (answered | judge);
      open_report <= report_next;
      cut         <= {8{cut_now}} & report_next;
    end
  end

  always_ff @(posedge clk) begin
    vrd_code <= code_next;
  end

  assign vrd_half = round[0];
  assign ev_trunc = trunc;

  // ===========================================================================
  // Stop rules
  // ===========================================================================

  assign lines_complete = &(line_full | ~cfg_lines);

  // A strobe counts when it leaves the symbol count 16 to 271 symbols past
  // the first symbol of the round, which is an offset below 256 from the
  // round's last symbol before the strobe.
  logic [8:0] deadline_count;
  logic [8:0] strobe_offset;
  logic       deadline_strobe;

  assign strobe_offset   = symbol_count - {round, 4'hF};
  assign deadline_strobe = probe_strobe & taking & (strobe_offset < 9'd256);
  assign deadline_passed = deadline_count > {1'b0, cfg_deadline};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deadline_count <= '0;
    end else if (open_round) begin
      deadline_count <= '0;
    end else if (deadline_strobe) begin
      deadline_count <= deadline_count + 9'd1;
    end
  end

  // ===========================================================================
  // Timeout
  // ===========================================================================

  logic [15:0] timeout_count;
  logic        cut_sent;
  logic        cut_wait;

  assign cut_wait = ~taking & ~finished & ~cut_sent;
  assign cut_now  = cut_wait & (timeout_count >= cfg_timeout);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_count <= '0;
      cut_sent      <= 1'b0;
    end else begin
      if (open_round) begin
        timeout_count <= '0;
      end else if (cut_wait) begin
        timeout_count <= timeout_count + 16'd1;
      end

      if (open_round) begin
        cut_sent <= 1'b0;
      end else if (cut_now) begin
        cut_sent <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Missing count
  // ===========================================================================

  // The sum runs as a two-stage pipeline on the complete counts. The counts
  // are final in the cycle of finish_round, and the next round clears them
  // one edge later at the earliest, so the total is taken two cycles after
  // that cycle.
  logic [23:0] pair_missing;
  logic [7:0]  missing_total;
  logic [1:0]  settle_valid;
  logic [1:0]  settle_half;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      pair_missing[6*k +: 6] <= 6'(line_missing[10*k +: 5]) + 6'(line_missing[10*k+5 +: 5]);
    end
    missing_total <= 8'(pair_missing[5:0]) + 8'(pair_missing[11:6])
                   + 8'(pair_missing[17:12]) + 8'(pair_missing[23:18]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_valid <= '0;
      settle_half  <= '0;
    end else begin
      settle_valid <= {settle_valid[0], finish_round};
      settle_half  <= {settle_half[0], round[0]};
    end
  end

  // ===========================================================================
  // Accumulate pipeline record
  // ===========================================================================

  // Stages 1 to 4 after the arbiter register, so that with grant_sample
  // itself no sample between register A and the bank write is missed
  logic [3:0] record_valid;
  logic [3:0] record_half;
  logic [1:0] half_in_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= '0;
      record_half  <= '0;
    end else begin
      record_valid <= {record_valid[2:0], grant_sample};
      record_half  <= {record_half[2:0], grant_half};
    end
  end

  assign half_in_pipe[0] = (grant_sample & ~grant_half) | (|(record_valid & ~record_half));
  assign half_in_pipe[1] = (grant_sample & grant_half) | (|(record_valid & record_half));

  // ===========================================================================
  // Half states
  // ===========================================================================

  logic [1:0] half_close;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       released;
    logic       closed;
    logic       settled;
    logic [4:0] used_round;
    logic [7:0] missing;
    logic       open_here;
    logic       settle_here;
    logic       release_here;

    assign open_here     = open_round & (next_round[0] == 1'(h));
    assign settle_here   = settle_valid[1] & (settle_half[1] == 1'(h));
    assign release_here  = cmd_release[h] & closed;
    assign half_close[h] = ~closed & ~released & settled & ~half_in_pipe[h];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        released   <= 1'b1;
        closed     <= 1'b0;
        settled    <= 1'b0;
        used_round <= '0;
        missing    <= '0;
      end else begin
        if (open_here) begin
          released <= 1'b0;
        end else if (release_here) begin
          released <= 1'b1;
        end

        if (half_close[h]) begin
          closed <= 1'b1;
        end else if (release_here) begin
          closed <= 1'b0;
        end

        if (open_here) begin
          settled <= 1'b0;
        end else if (settle_here) begin
          settled <= 1'b1;
        end

        if (open_here) begin
          used_round <= next_round;
        end

        if (settle_here) begin
          missing <= missing_total;
        end
      end
    end

    assign half_released[h]        = released;
    assign half_closed[h]          = closed;
    assign half_status[32*h +: 32] = {8'd0, missing, 6'd0, released, closed, 3'd0, used_round};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |half_closed;
    end
  end

  // ===========================================================================
  // Status
  // ===========================================================================

  assign st_round  = round;
  assign st_active = active;
  assign st_taking = taking;
  assign st_symbol = symbol_count;

  // ===========================================================================
  // Measurement
  // ===========================================================================

  // The window of a round runs from its first granted sample up to the
  // cycle before an enabled line shows all 16 symbols complete, or up to
  // the end of the round if no line gets there. Its counts wait for the
  // close of the half. They are published early if the next window starts
  // first, which happens only a few cycles before that close.
  logic        window_armed;
  logic        window_open;
  logic        window_pending;
  logic        window_half;
  logic        window_start;
  logic        window_end;
  logic        window_count;
  logic        window_publish;
  logic        round_overlap;
  logic [31:0] window_cycles;
  logic [31:0] window_grants;
  logic [31:0] window_slots;
  logic [31:0] gap_count;

  assign window_start   = window_armed & grant_sample;
  assign window_end     = (|(line_full & cfg_lines)) | finished | finish_round;
  assign window_count   = (window_open | window_start) & ~window_end;
  assign window_publish = window_pending & (window_start | half_close[window_half]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_armed   <= 1'b0;
      window_open    <= 1'b0;
      window_pending <= 1'b0;
      window_half    <= 1'b0;
      round_overlap  <= 1'b0;
      gap_count      <= '0;
      perf_cycles    <= '0;
      perf_grants    <= '0;
      perf_slots     <= '0;
      perf_gap       <= '0;
    end else begin
      if (open_round) begin
        window_armed <= 1'b1;
      end else if (window_start | window_end) begin
        window_armed <= 1'b0;
      end

      if (window_end) begin
        window_open <= 1'b0;
      end else if (window_start) begin
        window_open <= 1'b1;
      end

      if (window_start) begin
        window_pending <= ~window_end;
      end else if (window_publish) begin
        window_pending <= 1'b0;
      end

      if (window_start) begin
        window_half <= round[0];
      end

      // The half of the round before is still in use
      if (open_round) begin
        round_overlap <= ~half_released[round[0]] & ~half_closed[round[0]];
      end

      if (grant_sample) begin
        gap_count <= '0;
      end else begin
        gap_count <= gap_count + 32'd1;
      end

      if (window_publish) begin
        perf_cycles <= window_cycles;
        perf_grants <= window_grants;
        perf_slots  <= window_slots;
      end

      if (window_start & round_overlap) begin
        perf_gap <= gap_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_start) begin
      window_cycles <= 32'd1;
      window_grants <= 32'd1;
      window_slots  <= '0;
    end else if (window_count) begin
      window_cycles <= window_cycles + 32'd1;
      window_grants <= window_grants + 32'(grant_sample);
      window_slots  <= window_slots + 32'(grant_slot);
    end
  end

endmodule
