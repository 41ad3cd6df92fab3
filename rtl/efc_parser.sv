// =============================================================================
// efc_parser.sv : report header, sample unpack, rescale and tone window
// =============================================================================

module efc_parser #(
  parameter int LINE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // Stream FIFO
  input  logic [7:0]  rd_data,
  input  logic        rd_last,
  input  logic        rd_valid,
  output logic        rd_pop,
  input  logic        dsp_down,

  // WINDOW register
  input  logic [11:0] window_first,
  input  logic [2:0]  window_step,

  // Round control
  output logic        hdr_valid,
  output logic [2:0]  hdr_line,
  output logic [8:0]  hdr_symbol,
  input  logic        vrd_valid,
  input  logic [1:0]  vrd_code,
  input  logic        vrd_half,
  input  logic        cut,
  output logic        busy,
  output logic        done,
  output logic        trunc,

  // Merge arbiter
  output logic        smp_valid,
  input  logic        smp_grant,
  output logic [4:0]  smp_tone,
  output logic [8:0]  smp_symbol,
  output logic        smp_half,
  output logic [11:0] smp_re,
  output logic [11:0] smp_im
);

  localparam int DEPTH = 4;

  localparam logic [1:0] HEAD = 2'd0;
  localparam logic [1:0] BODY = 2'd1;
  localparam logic [1:0] SKIP = 2'd2;

  // Buffered sample, tested once its report is accepted
  typedef struct packed {
    logic        slot;
    logic        tested;
    logic        keep;
    logic [4:0]  index;
    logic [11:0] im;
    logic [11:0] re;
  } sample_t;

  // Mantissa of width bits to 12 bits, sign extended
  function automatic logic [11:0] widen(
    input logic [11:0] field,
    input logic [3:0]  width,
    input logic        sign
  );
    logic [11:0] value;
    for (int i = 0; i < 12; i++) begin
      value[i] = (4'(i) < width) ? field[i] : sign;
    end
    return value;
  endfunction

  // value * 2**shift, saturated to 12 bits
  function automatic logic [11:0] rescale(input logic [11:0] value, input logic [3:0] shift);
    logic [11:0] same;
    logic        fits;
    same[11] = 1'b1;
    for (int j = 10; j >= 0; j--) begin
      same[j] = same[j+1] & (value[j] == value[11]);
    end
    if (shift < 4'd12) begin
      fits = same[4'd11 - shift];
    end else begin
      fits = same[0] & ~value[11];
    end
    if (fits) begin
      return value << shift;
    end else if (value[11]) begin
      return 12'h800;
    end else begin
      return 12'h7ff;
    end
  endfunction

  // ===========================================================================
  // Registers
  // ===========================================================================

  // Header
  logic [1:0]  state;
  logic [2:0]  head_count;
  logic [2:0]  line_field;
  logic [8:0]  symbol_field;
  logic [2:0]  decimation;
  logic [3:0]  scale;
  logic [3:0]  mantissa;
  logic [11:0] first_tone;
  logic        line_match;

  // Body bit queue
  logic        ended;
  logic [31:0] queue;
  logic [2:0]  queue_bytes;
  logic [2:0]  bit_offset;
  logic [4:0]  sample_end;
  logic [12:0] tone;
  logic        tone_over;

  // Report slots, one for the report in progress and one for the one before
  logic        current;
  logic [1:0]  slot_accepted;
  logic [1:0]  slot_dead;
  logic [1:0]  slot_half;
  logic [8:0]  slot_symbol [2];

  // Window of the current report and the test of its early samples
  logic [11:0] report_window_first;
  logic [2:0]  report_window_step;
  logic [13:0] replay_distance;
  logic [1:0]  replay_place;

  // Unpack stage
  logic        unpack_valid;
  logic        unpack_slot;
  logic [23:0] unpack_bits;
  logic [3:0]  unpack_width;
  logic [3:0]  unpack_scale;
  logic [12:0] unpack_tone;
  logic        unpack_over;

  // Split stage
  logic        split_valid;
  logic        split_slot;
  logic [11:0] split_re;
  logic [11:0] split_im;
  logic [3:0]  split_scale;
  logic [13:0] split_distance;
  logic        split_over;
  logic        split_tested;

  // Sample buffer, a ring read at buffer_head
  sample_t     entry [DEPTH];
  logic [3:0]  entry_valid;
  logic [1:0]  buffer_head;
  logic [1:0]  buffer_tail;

  // ===========================================================================
  // Verdict and report end
  // ===========================================================================

  logic in_head;
  logic in_body;
  logic in_skip;
  logic other;
  logic current_accepted;
  logic verdict;
  logic accept;
  logic reject;
  logic head_pop;
  logic body_pop;
  logic skip_pop;
  logic body_last;
  logic cut_now;
  logic down_kill;
  logic abort;
  logic head_done;
  logic head_trunc;

  // State decode
  assign in_head          = state == HEAD;
  assign in_body          = state == BODY;
  assign in_skip          = state == SKIP;
  assign other            = ~current;
  assign current_accepted = slot_accepted[current];

  // Header to round control
  assign hdr_valid  = in_body & ~current_accepted;
  assign hdr_line   = line_field;
  assign hdr_symbol = symbol_field;

  // Verdict for the waiting header
  assign verdict = vrd_valid & hdr_valid;
  assign accept  = verdict & (vrd_code == 2'd0);
  assign reject  = verdict & (vrd_code != 2'd0);

  // A tlast taken in the cycle of the cut completes the report
  assign cut_now = cut & in_body & current_accepted & ~ended & ~body_last;

  // A report already through its tlast keeps its samples and its verdict
  assign down_kill = dsp_down & ((in_head & (head_count != 3'd0)) | (in_body & ~ended & ~reject));

  assign abort = in_body & (reject | cut_now | down_kill);

  // Header end
  assign head_done  = head_pop & (head_count == 3'd4);
  assign head_trunc = head_pop & rd_last & (head_count != 3'd4);

  // ===========================================================================
  // Bit queue and sample extraction
  // ===========================================================================

  logic [2:0]  need_bytes;
  logic        have_sample;
  logic [2:0]  reserved;
  logic        extract;
  logic [1:0]  consumed;
  logic [2:0]  remaining;
  logic        finished;
  logic [31:0] shifted;
  logic [23:0] aligned;
  logic [13:0] tone_next;

  // Next sample
  assign need_bytes  = {1'b0, sample_end[4:3]} + {2'b0, |sample_end[2:0]};
  assign have_sample = queue_bytes >= need_bytes;

  // A header with a wrong line field is dropped, so nothing is unpacked ahead
  // of its verdict.
  assign extract = in_body
                 & have_sample
                 & (reserved != 3'(DEPTH))
                 & (line_match | current_accepted);

  assign consumed  = extract ? sample_end[4:3] : 2'd0;
  assign remaining = queue_bytes - {1'b0, consumed};
  assign finished  = ended & ~have_sample;

  assign shifted   = queue >> {consumed, 3'b000};
  assign aligned   = 24'(queue >> bit_offset);
  assign tone_next = {1'b0, tone} + (14'd1 << decimation);

  // ===========================================================================
  // FIFO read
  // ===========================================================================

  logic other_in_buffer;
  logic other_free;
  logic other_free_q;

  // Slot for the next header
  always_comb begin
    other_in_buffer = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i] && (entry[i].slot == other)) begin
        other_in_buffer = 1'b1;
      end
    end
  end

  assign other_free = ~(unpack_valid & (unpack_slot == other))
                    & ~(split_valid & (split_slot == other))
                    & ~other_in_buffer;

  // The other slot only empties while a header is read, so its state from
  // the previous cycle is safe to use.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      other_free_q <= 1'b0;
    end else begin
      other_free_q <= other_free;
    end
  end

  // Byte take per state
  assign head_pop  = in_head & rd_valid & ((head_count != 3'd4) | other_free_q);
  assign body_pop  = in_body & rd_valid & ~ended & ~remaining[2];
  assign skip_pop  = in_skip & rd_valid;
  assign body_last = body_pop & rd_last;
  assign rd_pop    = head_pop | body_pop | skip_pop;

  // ===========================================================================
  // Report state
  // ===========================================================================

  // Next state
  logic [1:0] state_next;

  always_comb begin
    state_next = state;
    case (state)
      HEAD: begin
        if (head_done) begin
          state_next = BODY;
        end
      end
      BODY: begin
        if (abort) begin
          state_next = (dsp_down | ended | body_last) ? HEAD : SKIP;
        end else if (finished & current_accepted) begin
          state_next = HEAD;
        end
      end
      default: begin
        if (dsp_down | (skip_pop & rd_last)) begin
          state_next = HEAD;
        end
      end
    endcase
  end

  // State, header count, report end and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= HEAD;
      head_count <= '0;
      ended      <= 1'b0;
      done       <= 1'b0;
      trunc      <= 1'b0;
    end else begin
      state <= state_next;

      if (dsp_down) begin
        head_count <= '0;
      end else if (head_pop) begin
        head_count <= (rd_last | (head_count == 3'd4)) ? 3'd0 : head_count + 3'd1;
      end

      if (head_done) begin
        ended <= rd_last;
      end else if (body_last) begin
        ended <= 1'b1;
      end

      done  <= (current_accepted & body_last) | (accept & (ended | body_last));
      trunc <= head_trunc | cut_now | down_kill;
    end
  end

  // Header fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_field   <= '0;
      symbol_field <= '0;
      decimation   <= '0;
      scale        <= '0;
      mantissa     <= '0;
      first_tone   <= '0;
      line_match   <= 1'b0;
    end else if (head_pop) begin
      case (head_count)
        3'd0: begin
          line_field <= rd_data[2:0];
          line_match <= rd_data[2:0] == 3'(LINE);
        end
        3'd1: begin
          symbol_field[7:0] <= rd_data;
        end
        3'd2: begin
          symbol_field[8] <= rd_data[0];
          decimation      <= rd_data[3:1];
          scale           <= rd_data[7:4];
        end
        3'd3: begin
          if (rd_data[3:0] < 4'd2) begin
            mantissa <= 4'd2;
          end else if (rd_data[3:0] > 4'd12) begin
            mantissa <= 4'd12;
          end else begin
            mantissa <= rd_data[3:0];
          end
          first_tone[3:0] <= rd_data[7:4];
        end
        3'd4: begin
          first_tone[11:4] <= rd_data;
        end
        default: begin
        end
      endcase
    end
  end

  // Bit queue, restarted by every header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_bytes <= '0;
      bit_offset  <= '0;
      sample_end  <= '0;
      tone        <= '0;
      tone_over   <= 1'b0;
    end else if (head_done) begin
      queue_bytes <= '0;
      bit_offset  <= '0;
      sample_end  <= {mantissa, 1'b0};
      tone        <= {1'b0, rd_data, first_tone[3:0]};
      tone_over   <= 1'b0;
    end else if (in_body) begin
      queue_bytes <= remaining + {2'b0, body_pop};
      if (extract) begin
        bit_offset <= sample_end[2:0];
        sample_end <= {2'b0, sample_end[2:0]} + {mantissa, 1'b0};
        tone       <= tone_next[12:0];
        tone_over  <= tone_over | tone_next[13];
      end
    end
  end

  // Shift out whole bytes, new byte behind the rest
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (3'(j) >= remaining) begin
        queue[8*j +: 8] <= rd_data;
      end else begin
        queue[8*j +: 8] <= shifted[8*j +: 8];
      end
    end
  end

  // Report slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current        <= 1'b0;
      slot_accepted  <= '0;
      slot_dead      <= '0;
      slot_half      <= '0;
      slot_symbol[0] <= '0;
      slot_symbol[1] <= '0;
    end else begin
      if (head_done) begin
        current              <= other;
        slot_accepted[other] <= 1'b0;
        slot_dead[other]     <= 1'b0;
        slot_symbol[other]   <= symbol_field;
      end
      if (accept) begin
        slot_accepted[current] <= 1'b1;
        slot_half[current]     <= vrd_half;
      end
      if (abort) begin
        slot_accepted[current] <= 1'b0;
        slot_dead[current]     <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Sample pipeline
  // ===========================================================================

  // Split and widen
  logic [11:0] im_field;
  logic        re_sign;
  logic        im_sign;

  assign im_field = 12'(unpack_bits >> unpack_width);
  assign re_sign  = unpack_bits[{1'b0, unpack_width} - 5'd1];
  assign im_sign  = unpack_bits[{unpack_width, 1'b0} - 5'd1];

  // Tone window at the split stage
  logic [12:0] index_bits;
  logic        split_keep;
  logic [4:0]  split_index;
  logic        push;

  assign index_bits  = 13'h1f << report_window_step;
  assign split_keep  = ~split_over
                     & ~split_distance[13]
                     & ((split_distance[12:0] & ~index_bits) == 13'd0);
  assign split_index = 5'(split_distance[12:0] >> report_window_step);

  // Samples unpacked before the accept go to the buffer untested
  assign push = split_valid & ~slot_dead[split_slot] & (split_keep | ~split_tested);

  // Stage registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_valid <= 1'b0;
      split_valid  <= 1'b0;
    end else begin
      unpack_valid <= extract;
      split_valid  <= unpack_valid;
    end
  end

  always_ff @(posedge clk) begin
    unpack_slot    <= current;
    unpack_bits    <= aligned;
    unpack_width   <= mantissa;
    unpack_scale   <= scale;
    unpack_tone    <= tone;
    unpack_over    <= tone_over;

    split_slot     <= unpack_slot;
    split_re       <= widen(unpack_bits[11:0], unpack_width, re_sign);
    split_im       <= widen(im_field, unpack_width, im_sign);
    split_scale    <= unpack_scale;
    split_distance <= {1'b0, unpack_tone} - {2'b0, report_window_first};
    split_over     <= unpack_over;
    split_tested   <= current_accepted;
  end

  // ===========================================================================
  // Window of the current report
  // ===========================================================================

  // The copy follows WINDOW while the header waits for its verdict, so it
  // holds the value of the accept cycle from then on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_window_first <= '0;
      report_window_step  <= '0;
    end else if (hdr_valid) begin
      report_window_first <= window_first;
      report_window_step  <= window_step;
    end
  end

  // The samples unpacked before the accept are the first ones of the report
  // and sit in the buffer in order. From the accept on they are tested one a
  // cycle, with a distance that starts at first_tone - WINDOW and grows by
  // 2**decimation, because a subtract per entry followed by the window test
  // does not fit one cycle. In the accept cycle the copy still holds WINDOW
  // of the cycle before, so the test waits a cycle if the two differ.
  logic        window_moved;
  logic        replay;
  logic        replay_keep;
  logic [4:0]  replay_index;

  assign window_moved = (window_first != report_window_first) | (window_step != report_window_step);
  assign replay       = (current_accepted | (accept & ~window_moved))
                      & entry_valid[replay_place]
                      & ~entry[replay_place].tested
                      & (entry[replay_place].slot == current);

  assign replay_keep  = ~replay_distance[13] & ((replay_distance[12:0] & ~index_bits) == 13'd0);
  assign replay_index = 5'(replay_distance[12:0] >> report_window_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_distance <= '0;
      replay_place    <= '0;
    end else begin
      if (replay) begin
        replay_distance <= replay_distance + (14'd1 << decimation);
      end else if (hdr_valid) begin
        replay_distance <= {2'b0, first_tone} - {2'b0, window_first};
      end

      if (head_done) begin
        replay_place <= buffer_tail;
      end else if (replay) begin
        replay_place <= replay_place + 2'd1;
      end
    end
  end

  // ===========================================================================
  // Sample buffer
  // ===========================================================================

  sample_t head;
  logic    head_valid;
  logic    head_slot;
  logic    pop;

  // Head offer, tested samples outside the window leave without one
  assign head       = entry[buffer_head];
  assign head_valid = entry_valid[buffer_head];
  assign head_slot  = head.slot;
  assign smp_valid  = head_valid & head.keep & slot_accepted[head_slot];
  assign pop        = (smp_valid & smp_grant)
                    | (head_valid & (slot_dead[head_slot] | (head.tested & ~head.keep)));

  // Ring pointers and places taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      buffer_head <= '0;
      buffer_tail <= '0;
      reserved    <= '0;
    end else begin
      if (pop) begin
        entry_valid[buffer_head] <= 1'b0;
        buffer_head              <= buffer_head + 2'd1;
      end
      if (push) begin
        entry_valid[buffer_tail] <= 1'b1;
        buffer_tail              <= buffer_tail + 2'd1;
      end

      // A place is taken at extraction and given back when the sample leaves
      // the buffer or is not written, so the two stages in flight always fit.
      reserved <= reserved + {2'b0, extract} - {2'b0, pop} - {2'b0, split_valid & ~push};
    end
  end

  // Entry write and test. A sample tested before the write is written only
  // when it is kept. A push always goes to a free place and a test to a
  // taken one, so the two never meet.
  always_ff @(posedge clk) begin
    if (push) begin
      entry[buffer_tail] <= '{slot:   split_slot,
                              tested: split_tested,
                              keep:   split_tested,
                              index:  split_index,
                              im:     rescale(split_im, split_scale),
                              re:     rescale(split_re, split_scale)};
    end
    if (replay) begin
      entry[replay_place].tested <= 1'b1;
      entry[replay_place].keep   <= replay_keep;
      entry[replay_place].index  <= replay_index;
    end
  end

  // Sample to the arbiter
  assign smp_re     = head.re;
  assign smp_im     = head.im;
  assign smp_tone   = head.index;
  assign smp_symbol = slot_symbol[head_slot];
  assign smp_half   = slot_half[head_slot];

  // ===========================================================================
  // Round control status
  // ===========================================================================

  logic accepted_in_buffer;

  // Accepted samples still inside
  always_comb begin
    accepted_in_buffer = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i] && slot_accepted[entry[i].slot]) begin
        accepted_in_buffer = 1'b1;
      end
    end
  end

  assign busy = (in_body & current_accepted)
              | (unpack_valid & slot_accepted[unpack_slot])
              | (split_valid & slot_accepted[split_slot])
              | accepted_in_buffer;

endmodule
