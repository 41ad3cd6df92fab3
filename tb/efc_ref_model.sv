// =============================================================================
// efc_ref_model.sv : reference model and scoreboard of the collector
// =============================================================================

`timescale 1ns/1ps

package efc_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam bit [15:0] ADDR_ID          = 16'h0000;
  localparam bit [15:0] ADDR_LINES       = 16'h0004;
  localparam bit [15:0] ADDR_ROUND_START = 16'h0008;
  localparam bit [15:0] ADDR_STOP        = 16'h000C;
  localparam bit [15:0] ADDR_DEADLINE    = 16'h0010;
  localparam bit [15:0] ADDR_TIMEOUT     = 16'h0014;
  localparam bit [15:0] ADDR_WINDOW      = 16'h0018;
  localparam bit [15:0] ADDR_STATUS      = 16'h001C;
  localparam bit [15:0] ADDR_HALF0       = 16'h0020;
  localparam bit [15:0] ADDR_HALF1       = 16'h0024;
  localparam bit [15:0] ADDR_RELEASE     = 16'h0028;
  localparam bit [15:0] ADDR_PERF_CYCLES = 16'h0030;
  localparam bit [15:0] ADDR_PERF_GRANTS = 16'h0034;
  localparam bit [15:0] ADDR_PERF_SLOTS  = 16'h0038;
  localparam bit [15:0] ADDR_PERF_GAP    = 16'h003C;
  localparam bit [15:0] ADDR_COUNT       = 16'h0100;
  localparam bit [15:0] ADDR_PROBE       = 16'h1000;
  localparam bit [15:0] ADDR_BANK        = 16'h4000;
  localparam bit [15:0] ADDR_BANK_RC     = 16'h8000;

  localparam bit [31:0] ID_VALUE = 32'h4546_4301;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam bit [1:0] RESP_DECERR = 2'b11;

  localparam int REASON_LATE       = 0;
  localparam int REASON_DUPLICATE  = 1;
  localparam int REASON_WRONG_LINE = 2;
  localparam int REASON_TRUNCATED  = 3;

  localparam int HALF_RELEASED = 0;
  localparam int HALF_IN_USE   = 1;
  localparam int HALF_CLOSED   = 2;

  localparam int LINE_IDLE     = 0;
  localparam int LINE_HEADER   = 1;
  localparam int LINE_HELD     = 2;
  localparam int LINE_ACCEPTED = 3;
  localparam int LINE_DROPPING = 4;
  localparam int LINE_FLUSH    = 5;

  localparam int JUDGE_WRONG_LINE = 0;
  localparam int JUDGE_HELD       = 1;
  localparam int JUDGE_ACCEPTED   = 2;
  localparam int JUDGE_DUPLICATE  = 3;
  localparam int JUDGE_LATE       = 4;

  function automatic int bank_word(int disturber, int half, int victim, int tone_index);
    return disturber * 512 + half * 256 + victim * 32 + tone_index;
  endfunction

  function automatic bit [15:0] bank_address(int word, bit clear);
    return (clear ? ADDR_BANK_RC : ADDR_BANK) + 16'(word * 4);
  endfunction

  function automatic bit [15:0] count_address(int line, int reason);
    return ADDR_COUNT + 16'((4 * line + reason) * 4);
  endfunction

  function automatic bit [15:0] probe_address(int symbol, int group);
    return ADDR_PROBE + 16'((symbol * 2 + group) * 4);
  endfunction

  function automatic int saturate(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Report builder
  // ---------------------------------------------------------------------------

  class efc_report;
    int           line_field;
    int           symbol;
    int           decimation;
    int           scale;
    int           width_field;
    int           tone;
    int           real_part[$];
    int           imag_part[$];
    int           header_junk;
    byte unsigned bytes[$];

    function new(int line_field, int symbol, int decimation, int scale, int width_field, int tone);
      this.line_field  = line_field;
      this.symbol      = symbol;
      this.decimation  = decimation;
      this.scale       = scale;
      this.width_field = width_field;
      this.tone        = tone;
      this.header_junk = $urandom_range(31);
    endfunction

    function int width();
      if (width_field < 2)
        return 2;
      if (width_field > 12)
        return 12;
      return width_field;
    endfunction

    function void add_sample(int re, int im);
      real_part.push_back(re);
      imag_part.push_back(im);
    endfunction

    function void add_random(int count);
      int m;
      m = width();
      for (int k = 0; k < count; k++)
        add_sample(int'($urandom_range((1 << m) - 1)) - (1 << (m - 1)),
                   int'($urandom_range((1 << m) - 1)) - (1 << (m - 1)));
    endfunction

    // The last byte is filled with zeros. With m = 2 and an odd count the
    // fill holds one more sample of value zero, counted like any other.
    function void pack();
      longint unsigned acc;
      int              count;
      int              m;
      m = width();
      bytes.delete();
      bytes.push_back(byte'((header_junk << 3) | (line_field & 7)));
      bytes.push_back(byte'(symbol & 8'hFF));
      bytes.push_back(byte'(((scale & 15) << 4) | ((decimation & 7) << 1) | ((symbol >> 8) & 1)));
      bytes.push_back(byte'(((tone & 15) << 4) | (width_field & 15)));
      bytes.push_back(byte'((tone >> 4) & 8'hFF));
      acc = 0;
      count = 0;
      for (int k = 0; k < real_part.size(); k++) begin
        longint unsigned field;
        field = (longint'(real_part[k]) & ((64'd1 << m) - 1))
              | ((longint'(imag_part[k]) & ((64'd1 << m) - 1)) << m);
        acc = acc | (field << count);
        count += 2 * m;
        while (count >= 8) begin
          bytes.push_back(byte'(acc & 8'hFF));
          acc = acc >> 8;
          count -= 8;
        end
      end
      if (count > 0)
        bytes.push_back(byte'(acc & 8'hFF));
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Stream item for a line driver
  // ---------------------------------------------------------------------------

  localparam int ITEM_BYTES = 0;
  localparam int ITEM_GATE  = 1;
  localparam int ITEM_DELAY = 2;
  localparam int ITEM_MARK  = 3;

  class efc_item;
    int           kind;
    byte unsigned bytes[$];
    int           stop_before;
    int           stop_flag;
    int           value;
    int           bubble_percent;

    function new(int kind);
      this.kind           = kind;
      this.stop_before    = -1;
      this.stop_flag      = 0;
      this.value          = 0;
      this.bubble_percent = 0;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Round statistics for the rate cross-check
  // ---------------------------------------------------------------------------

  class efc_round_stats;
    real first_sample_ns;
    real window_end_ns;
    int  samples_window;
    int  samples_kept;
    int  accesses_window;
    bit  started;
    bit  ended;
  endclass

  // ---------------------------------------------------------------------------
  // Cut report whose last samples may or may not have been added
  // ---------------------------------------------------------------------------

  class efc_cut_record;
    int    id;
    int    low;
    int    high;
    int    words[$];
    string what;

    function new();
      what = "the samples kept from a cut report are not a prefix";
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------

  class efc_ref_model;

    // A byte is taken as processed once this much time or this many later
    // bytes of its line have passed.
    real settle_ns;
    int  buffer_bytes;

    // registers
    bit [7:0]  lines;
    bit [7:0]  deadline;
    bit [15:0] timeout;
    bit [11:0] window_first;
    bit [2:0]  window_shift;

    // probe table
    bit [7:0] probe       [1024];
    bit       probe_known [1024];
    bit       probe_other [1024];
    bit [7:0] probe_alt   [1024];

    // banks, with a second value for words of a cut report
    int bank_re   [4096];
    int bank_im   [4096];
    bit alt_on    [4096];
    int alt_re    [4096];
    int alt_im    [4096];
    int alt_owner [4096];
    int alt_index [4096];
    efc_cut_record cuts[$];

    // probe byte written while its samples stream, old code up to some sample
    bit            race_on;
    int            race_probe;
    bit [7:0]      race_old;
    bit [7:0]      race_new;
    int            race_count  [8];
    efc_cut_record race_record [8];

    // halves
    int half_state   [2];
    int half_round   [2];
    int half_missing [2];

    // collection
    bit active;
    bit stop_asked;
    bit opened;
    int start_round;
    int open_round;
    int open_half;
    bit taking;
    bit closed_current;
    int deadline_count;
    int symbol_count;
    int inflight;
    bit taken    [8][16];
    bit complete [8][16];
    int rounds_opened;
    bit perf_valid;
    bit window_line_done;
    bit rejudging;

    // lines
    int              line_state    [8];
    byte unsigned    header        [8][5];
    int              header_count  [8];
    bit              held_last     [8];
    int              rpt_symbol    [8];
    int              rpt_half      [8];
    int              rpt_scale     [8];
    int              rpt_width     [8];
    int              rpt_tone      [8];
    int              rpt_decim     [8];
    int              rpt_index     [8];
    longint unsigned bit_buffer    [8];
    int              bit_count     [8];
    real             header_ns     [8];
    int              header_ord    [8];
    real             last_ns       [8];
    int              last_ord      [8];
    int              ordinal       [8];
    bit              sender_inside [8];
    bit              core_in_reset;
    byte unsigned    queue_data    [8][$];
    bit              queue_last    [8][$];
    real             queue_ns      [8][$];
    int              queue_ord     [8][$];
    real             byte_ns;
    int              byte_ord;

    // samples of the accepted report of each line
    int  log_index [8][$];
    int  log_tone  [8][$];
    real log_ns    [8][$];
    int  log_ord   [8][$];
    int  log_re    [8][$];
    int  log_im    [8][$];

    // counters as ranges
    int count_low  [32];
    int count_high [32];

    // outcomes seen, for tests that look at them
    int judged [8][5];

    // statistics
    efc_round_stats stats[$];

    // findings
    string errors[$];

    function new();
      settle_ns        = 15000.0;
      buffer_bytes     = 96;
      rounds_opened    = 0;
      window_line_done = 0;
      byte_ns          = 0.0;
      byte_ord         = 0;
      for (int n = 0; n < 8; n++)
        for (int k = 0; k < 5; k++)
          judged[n][k] = 0;
      power_up();
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    function void power_up();
      for (int k = 0; k < 1024; k++) begin
        probe[k]       = 0;
        probe_known[k] = 0;
        probe_other[k] = 0;
      end
      for (int n = 0; n < 8; n++) begin
        sender_inside[n] = 0;
        ordinal[n]       = 0;
        last_ns[n]       = -1.0e9;
        last_ord[n]      = -1000000;
      end
      reset_core_state();
      clear_lines();
      core_in_reset = 0;
    endfunction

    function void reset_core_state();
      lines          = 8'hFF;
      deadline       = 8'd8;
      timeout        = 16'd4096;
      window_first   = 0;
      window_shift   = 0;
      for (int w = 0; w < 4096; w++) begin
        bank_re[w] = 0;
        bank_im[w] = 0;
        alt_on[w]  = 0;
      end
      cuts.delete();
      race_on = 0;
      for (int h = 0; h < 2; h++) begin
        half_state[h]   = HALF_RELEASED;
        half_round[h]   = 0;
        half_missing[h] = 0;
      end
      active         = 0;
      stop_asked     = 0;
      opened         = 0;
      start_round    = 0;
      open_round     = 0;
      open_half      = 0;
      taking         = 0;
      closed_current = 1;
      deadline_count = 0;
      symbol_count   = 0;
      inflight       = 0;
      perf_valid     = 0;
      rejudging      = 0;
      for (int n = 0; n < 8; n++)
        for (int s = 0; s < 16; s++) begin
          taken[n][s]    = 0;
          complete[n][s] = 0;
        end
      for (int k = 0; k < 32; k++) begin
        count_low[k]  = 0;
        count_high[k] = 0;
      end
    endfunction

    function void clear_lines();
      for (int n = 0; n < 8; n++) begin
        line_state[n]   = LINE_IDLE;
        header_count[n] = 0;
        bit_count[n]    = 0;
        bit_buffer[n]   = 0;
        queue_data[n].delete();
        queue_last[n].delete();
        queue_ns[n].delete();
        queue_ord[n].delete();
        clear_log(n);
      end
    endfunction

    function void clear_log(int n);
      log_index[n].delete();
      log_tone[n].delete();
      log_ns[n].delete();
      log_ord[n].delete();
      log_re[n].delete();
      log_im[n].delete();
    endfunction

    function void core_reset_begin();
      reset_core_state();
      clear_lines();
      core_in_reset = 1;
    endfunction

    function void core_reset_end();
      core_in_reset = 0;
      for (int n = 0; n < 8; n++)
        line_state[n] = sender_inside[n] ? LINE_FLUSH : LINE_IDLE;
    endfunction

    function bit recent(int n, real stamp, int ord);
      return ($realtime - stamp < settle_ns) && (ordinal[n] - ord < buffer_bytes);
    endfunction

    function void dsp_reset();
      for (int n = 0; n < 8; n++) begin
        case (line_state[n])
          LINE_IDLE: begin
            if (recent(n, last_ns[n], last_ord[n]))
              error($sformatf("setup: DSP reset too close to the last byte of line %0d", n));
          end
          LINE_HEADER: begin
            if (recent(n, header_ns[n], header_ord[n]))
              error($sformatf("setup: DSP reset too close to the header on line %0d", n));
            bump(n, REASON_TRUNCATED);
          end
          LINE_HELD: begin
            if (recent(n, header_ns[n], header_ord[n]))
              error($sformatf("setup: DSP reset too close to the held header on line %0d", n));
            bump(n, REASON_TRUNCATED);
          end
          LINE_ACCEPTED: begin
            if (recent(n, header_ns[n], header_ord[n]))
              error($sformatf("setup: DSP reset too close to the header on line %0d", n));
            make_cut_record(n);
            bump(n, REASON_TRUNCATED);
            inflight--;
          end
          default: ;
        endcase
        line_state[n]    = LINE_IDLE;
        header_count[n]  = 0;
        sender_inside[n] = 0;
        queue_data[n].delete();
        queue_last[n].delete();
        queue_ns[n].delete();
        queue_ord[n].delete();
        clear_log(n);
      end
      advance();
    endfunction

    // Samples near the reset may still have been in the stream FIFO, so the
    // sum holds some prefix of them. Both values of each word are kept until
    // a read decides.
    function void make_cut_record(int n);
      efc_cut_record record;
      int first_open;
      first_open = -1;
      for (int j = 0; j < log_index[n].size(); j++)
        if (recent(n, log_ns[n][j], log_ord[n][j])) begin
          first_open = j;
          break;
        end
      if (first_open < 0)
        return;
      record = new();
      record.id   = cuts.size();
      record.low  = log_index[n][first_open];
      record.high = log_index[n][log_index[n].size() - 1] + 1;
      for (int j = first_open; j < log_index[n].size(); j++)
        for (int d = 0; d < 8; d++) begin
          int w;
          w = bank_word(d, rpt_half[n], n, log_tone[n][j]);
          if (alt_on[w]) begin
            error($sformatf("setup: overlapping uncertain samples at word %0d", w));
            continue;
          end
          alt_on[w]    = 1;
          alt_re[w]    = bank_re[w];
          alt_im[w]    = bank_im[w];
          alt_owner[w] = record.id;
          alt_index[w] = log_index[n][j];
          bank_re[w]   = log_re[n][j * 8 + d];
          bank_im[w]   = log_im[n][j * 8 + d];
          record.words.push_back(w);
        end
      cuts.push_back(record);
    endfunction

    function void settle_record(efc_cut_record record, int applied);
      foreach (record.words[j]) begin
        int w;
        w = record.words[j];
        if (alt_on[w] && alt_owner[w] == record.id) begin
          if (alt_index[w] < applied) begin
            bank_re[w] = alt_re[w];
            bank_im[w] = alt_im[w];
          end
          alt_on[w] = 0;
        end
      end
    endfunction

    // An in-flight BANK_RC read cut by a register port reset may or may not
    // have cleared its word.
    function void word_maybe_cleared(int w);
      efc_cut_record record;
      if (alt_on[w]) begin
        error($sformatf("setup: overlapping uncertain word %0d", w));
        return;
      end
      record = new();
      record.id   = cuts.size();
      record.low  = 0;
      record.high = 1;
      alt_on[w]    = 1;
      alt_re[w]    = 0;
      alt_im[w]    = 0;
      alt_owner[w] = record.id;
      alt_index[w] = 0;
      record.words.push_back(w);
      cuts.push_back(record);
    endfunction

    function void probe_maybe_written(int k, bit [7:0] value);
      if (probe_known[k] && probe[k] == value)
        return;
      probe_other[k] = 1;
      probe_alt[k]   = value;
    endfunction

    // Samples of probe byte k taken between the two calls may use either
    // code, but the old one only for a prefix of each line's samples.
    function void probe_race_begin(int k, bit [7:0] old_value, bit [7:0] new_value);
      race_on    = 1;
      race_probe = k;
      race_old   = old_value;
      race_new   = new_value;
      for (int n = 0; n < 8; n++) begin
        race_count[n]       = 0;
        race_record[n]      = new();
        race_record[n].id   = cuts.size();
        race_record[n].low  = 0;
        race_record[n].high = 1 << 30;
        race_record[n].what = $sformatf("line %0d used the old probe byte %0d after the new one", n, k);
        cuts.push_back(race_record[n]);
      end
    endfunction

    function void probe_race_end();
      race_on = 0;
      for (int n = 0; n < 8; n++) begin
        if (race_record[n].high > race_count[n])
          race_record[n].high = race_count[n];
        if (race_record[n].low == race_record[n].high)
          settle_record(race_record[n], race_record[n].low);
      end
    endfunction

    function void counter_range(int n, int reason, int low, int high);
      count_low[4 * n + reason]  = low;
      count_high[4 * n + reason] = high;
    endfunction

    function void bump(int n, int reason);
      int k;
      k = 4 * n + reason;
      if (count_low[k] < 65535)
        count_low[k]++;
      if (count_high[k] < 65535)
        count_high[k]++;
    endfunction

    // -------------------------------------------------------------------------
    // Round control
    // -------------------------------------------------------------------------

    function bit all_complete();
      for (int n = 0; n < 8; n++)
        if (lines[n])
          for (int s = 0; s < 16; s++)
            if (!complete[n][s])
              return 0;
      return 1;
    endfunction

    function void check_stop();
      if (!rejudging && opened && taking && all_complete())
        stop_taking();
    endfunction

    function void stop_taking();
      taking = 0;
      if (stop_asked)
        active = 0;
    endfunction

    function void close_round();
      int missing;
      missing = 0;
      for (int n = 0; n < 8; n++)
        if (lines[n])
          for (int s = 0; s < 16; s++)
            if (!complete[n][s])
              missing++;
      half_state[open_half]   = HALF_CLOSED;
      half_missing[open_half] = missing;
      closed_current = 1;
      perf_valid     = 1;
    endfunction

    function void open_next(int round);
      efc_round_stats entry;
      open_round     = round;
      open_half      = round % 2;
      half_state[open_half] = HALF_IN_USE;
      half_round[open_half] = round;
      opened         = 1;
      taking         = 1;
      closed_current = 0;
      deadline_count = 0;
      rounds_opened++;
      window_line_done = 0;
      for (int n = 0; n < 8; n++)
        for (int s = 0; s < 16; s++) begin
          taken[n][s]    = 0;
          complete[n][s] = 0;
        end
      entry = new();
      stats.push_back(entry);
      rejudging = 1;
      for (int n = 0; n < 8; n++)
        if (line_state[n] == LINE_HELD)
          judge(n, 1);
      rejudging = 0;
      check_stop();
      for (int n = 0; n < 8; n++)
        drain(n);
    endfunction

    function void advance();
      bit progress;
      progress = 1;
      while (progress) begin
        progress = 0;
        if (opened && taking && all_complete()) begin
          stop_taking();
          progress = 1;
        end
        if (!taking && !closed_current && inflight == 0) begin
          close_round();
          progress = 1;
        end
        if (active && !stop_asked) begin
          int next;
          next = -1;
          if (!opened && inflight == 0)
            next = start_round;
          else if (!taking && inflight == 0)
            next = (open_round + 1) % 32;
          if (next >= 0 && half_state[next % 2] == HALF_RELEASED) begin
            open_next(next);
            progress = 1;
          end
        end
      end
    endfunction

    function void strobe();
      symbol_count = (symbol_count + 1) % 512;
      if (opened && taking) begin
        int offset;
        offset = (symbol_count - 16 * open_round + 512) % 512;
        if (offset >= 16 && offset <= 271) begin
          deadline_count++;
          if (deadline_count > deadline)
            stop_taking();
        end
      end
      advance();
    endfunction

    function void cut_timeout();
      if (taking || (closed_current && inflight == 0))
        error("setup: timeout cut requested with no stopped round");
      for (int n = 0; n < 8; n++)
        if (line_state[n] == LINE_ACCEPTED) begin
          if (recent(n, last_ns[n], last_ord[n]))
            error($sformatf("setup: timeout cut too close to the last byte of line %0d", n));
          bump(n, REASON_TRUNCATED);
          inflight--;
          line_state[n] = LINE_FLUSH;
          clear_log(n);
        end
      advance();
    endfunction

    // -------------------------------------------------------------------------
    // Report streams
    // -------------------------------------------------------------------------

    function void stream_byte(int n, byte unsigned data, bit last);
      ordinal[n]++;
      last_ns[n]  = $realtime;
      last_ord[n] = ordinal[n];
      sender_inside[n] = !last;
      if (core_in_reset)
        return;
      queue_data[n].push_back(data);
      queue_last[n].push_back(last);
      queue_ns[n].push_back($realtime);
      queue_ord[n].push_back(ordinal[n]);
      drain(n);
      advance();
    endfunction

    function void drain(int n);
      while (queue_data[n].size() > 0 && line_state[n] != LINE_HELD) begin
        byte_ns  = queue_ns[n].pop_front();
        byte_ord = queue_ord[n].pop_front();
        consume(n, queue_data[n].pop_front(), queue_last[n].pop_front());
      end
    endfunction

    function void consume(int n, byte unsigned data, bit last);
      case (line_state[n])
        LINE_IDLE, LINE_HEADER: begin
          if (header_count[n] == 0) begin
            header_ns[n]  = byte_ns;
            header_ord[n] = byte_ord;
          end
          header[n][header_count[n]] = data;
          header_count[n]++;
          line_state[n] = LINE_HEADER;
          if (header_count[n] == 5) begin
            header_count[n] = 0;
            header_ns[n]    = byte_ns;
            header_ord[n]   = byte_ord;
            held_last[n]    = last;
            judge(n, 0);
          end else if (last) begin
            header_count[n] = 0;
            line_state[n]   = LINE_IDLE;
            bump(n, REASON_TRUNCATED);
          end
        end
        LINE_ACCEPTED: begin
          unpack(n, data);
          if (last)
            finish(n);
        end
        LINE_DROPPING, LINE_FLUSH: begin
          if (last)
            line_state[n] = LINE_IDLE;
        end
        default: ;
      endcase
    endfunction

    function int judge_rule(int n);
      int field;
      int symbol;
      int round;
      field  = header[n][0] & 7;
      symbol = header[n][1] | ((header[n][2] & 1) << 8);
      round  = symbol / 16;
      if (field != n)
        return JUDGE_WRONG_LINE;
      if (!active || !opened)
        return JUDGE_HELD;
      if (round == (open_round + 1) % 32)
        return JUDGE_HELD;
      if (round == open_round && taking)
        return taken[n][symbol % 16] ? JUDGE_DUPLICATE : JUDGE_ACCEPTED;
      return JUDGE_LATE;
    endfunction

    function void judge(int n, bit again);
      int outcome;
      int symbol;
      outcome = judge_rule(n);
      symbol  = header[n][1] | ((header[n][2] & 1) << 8);
      judged[n][outcome]++;
      case (outcome)
        JUDGE_HELD: begin
          line_state[n] = LINE_HELD;
        end
        JUDGE_ACCEPTED: begin
          taken[n][symbol % 16] = 1;
          line_state[n]  = LINE_ACCEPTED;
          rpt_symbol[n]  = symbol;
          rpt_half[n]    = open_half;
          rpt_decim[n]   = (header[n][2] >> 1) & 7;
          rpt_scale[n]   = (header[n][2] >> 4) & 15;
          rpt_width[n]   = saturate(header[n][3] & 15, 2, 12);
          rpt_tone[n]    = (header[n][3] >> 4) | (header[n][4] << 4);
          rpt_index[n]   = 0;
          bit_buffer[n]  = 0;
          bit_count[n]   = 0;
          inflight++;
          clear_log(n);
          if (held_last[n])
            finish(n);
        end
        default: begin
          case (outcome)
            JUDGE_WRONG_LINE: bump(n, REASON_WRONG_LINE);
            JUDGE_DUPLICATE:  bump(n, REASON_DUPLICATE);
            default:          bump(n, REASON_LATE);
          endcase
          line_state[n] = held_last[n] ? LINE_IDLE : LINE_DROPPING;
        end
      endcase
    endfunction

    function void finish(int n);
      complete[n][rpt_symbol[n] % 16] = 1;
      inflight--;
      line_state[n] = LINE_IDLE;
      clear_log(n);
      if (!window_line_done && lines[n]) begin
        bit whole;
        whole = 1;
        for (int s = 0; s < 16; s++)
          if (!complete[n][s])
            whole = 0;
        if (whole && stats.size() > 0) begin
          window_line_done = 1;
          stats[stats.size() - 1].ended         = 1;
          stats[stats.size() - 1].window_end_ns = $realtime;
        end
      end
      check_stop();
    endfunction

    function void unpack(int n, byte unsigned data);
      int m;
      m = rpt_width[n];
      bit_buffer[n] = bit_buffer[n] | (longint'(data) << bit_count[n]);
      bit_count[n] += 8;
      while (bit_count[n] >= 2 * m) begin
        int raw_re;
        int raw_im;
        raw_re = int'(bit_buffer[n] & ((64'd1 << m) - 1));
        raw_im = int'((bit_buffer[n] >> m) & ((64'd1 << m) - 1));
        bit_buffer[n] = bit_buffer[n] >> (2 * m);
        bit_count[n] -= 2 * m;
        if (raw_re >= (1 << (m - 1)))
          raw_re -= (1 << m);
        if (raw_im >= (1 << (m - 1)))
          raw_im -= (1 << m);
        sample(n, raw_re, raw_im);
        rpt_index[n]++;
      end
    endfunction

    function int rebuild(int mantissa, int scale);
      longint value;
      value = longint'(mantissa) <<< scale;
      if (value < -2048)
        return -2048;
      if (value > 2047)
        return 2047;
      return int'(value);
    endfunction

    function void sample(int n, int raw_re, int raw_im);
      longint tone;
      longint offset;
      int     index;
      int     re;
      int     im;
      tone = longint'(rpt_tone[n]) + (longint'(rpt_index[n]) << rpt_decim[n]);
      if (tone < window_first)
        return;
      offset = tone - window_first;
      if ((offset & ((64'd1 << window_shift) - 1)) != 0)
        return;
      if ((offset >> window_shift) >= 32)
        return;
      index = int'(offset >> window_shift);
      re = rebuild(raw_re, rpt_scale[n]);
      im = rebuild(raw_im, rpt_scale[n]);
      log_index[n].push_back(rpt_index[n]);
      log_tone[n].push_back(index);
      log_ns[n].push_back(($realtime > byte_ns) ? $realtime : byte_ns);
      log_ord[n].push_back(byte_ord);
      for (int d = 0; d < 8; d++) begin
        int w;
        w = bank_word(d, rpt_half[n], n, index);
        log_re[n].push_back(bank_re[w]);
        log_im[n].push_back(bank_im[w]);
      end
      accumulate(n, rpt_symbol[n], rpt_half[n], index, re, im);
      if (stats.size() > 0) begin
        efc_round_stats entry;
        entry = stats[stats.size() - 1];
        entry.samples_kept++;
        if (!entry.started) begin
          entry.started         = 1;
          entry.first_sample_ns = $realtime;
        end
        if (!entry.ended)
          entry.samples_window++;
      end
    endfunction

    function void accumulate(int victim, int symbol, int half, int index, int re, int im);
      for (int d = 0; d < 8; d++) begin
        int       k;
        int       w;
        bit [1:0] code;
        int       sign;
        k = symbol * 2 + d / 4;
        if (!probe_known[k])
          error($sformatf("setup: probe byte %0d used before it was written", k));
        if (probe_other[k])
          error($sformatf("setup: probe byte %0d used while its value is uncertain", k));
        code = probe[k][2 * (d % 4) +: 2];
        sign = code[0] ? -1 : 1;
        w = bank_word(d, half, victim, index);
        if (race_on && k == race_probe) begin
          int old_sign;
          int new_sign;
          old_sign = race_old[2 * (d % 4)] ? -1 : 1;
          new_sign = race_new[2 * (d % 4)] ? -1 : 1;
          if (alt_on[w]) begin
            error($sformatf("setup: overlapping uncertain samples at word %0d", w));
            continue;
          end
          alt_on[w]    = 1;
          alt_re[w]    = saturate(bank_re[w] + old_sign * re, -32768, 32767);
          alt_im[w]    = saturate(bank_im[w] + old_sign * im, -32768, 32767);
          alt_owner[w] = race_record[victim].id;
          alt_index[w] = race_count[victim];
          bank_re[w]   = saturate(bank_re[w] + new_sign * re, -32768, 32767);
          bank_im[w]   = saturate(bank_im[w] + new_sign * im, -32768, 32767);
          race_record[victim].words.push_back(w);
          continue;
        end
        bank_re[w] = saturate(bank_re[w] + sign * re, -32768, 32767);
        bank_im[w] = saturate(bank_im[w] + sign * im, -32768, 32767);
        if (alt_on[w]) begin
          alt_re[w] = saturate(alt_re[w] + sign * re, -32768, 32767);
          alt_im[w] = saturate(alt_im[w] + sign * im, -32768, 32767);
        end
      end
      if (race_on && race_probe / 2 == symbol)
        race_count[victim]++;
    endfunction

    // -------------------------------------------------------------------------
    // Register port
    // -------------------------------------------------------------------------

    function void count_access();
      if (stats.size() > 0)
        if (stats[stats.size() - 1].started && !stats[stats.size() - 1].ended)
          stats[stats.size() - 1].accesses_window++;
    endfunction

    function bit in_region(bit [15:0] addr, bit [15:0] first, bit [15:0] last);
      return addr >= first && addr <= last;
    endfunction

    function bit [1:0] decode(bit [15:0] addr);
      if (addr <= 16'h0028 || in_region(addr, 16'h0030, 16'h003C))
        return RESP_OKAY;
      if (in_region(addr, 16'h0100, 16'h017C) || in_region(addr, 16'h1000, 16'h1FFC))
        return RESP_OKAY;
      if (in_region(addr, 16'h4000, 16'hBFFC))
        return RESP_OKAY;
      return RESP_DECERR;
    endfunction

    function int word_of(bit [15:0] addr);
      return int'((addr & 16'h3FFF) >> 2);
    endfunction

    function int half_of_word(int w);
      return (w >> 8) & 1;
    endfunction

    function bit [31:0] word_value(int w);
      return {bank_im[w][15:0], bank_re[w][15:0]};
    endfunction

    function bit [31:0] status_value();
      bit [31:0] value;
      value        = 0;
      value[4:0]   = open_round[4:0];
      value[8]     = active;
      value[9]     = opened && taking;
      value[10]    = 0;
      value[24:16] = symbol_count[8:0];
      return value;
    endfunction

    function bit [31:0] half_value(int h, output bit [31:0] mask);
      bit [31:0] value;
      value        = 0;
      value[4:0]   = half_round[h][4:0];
      value[8]     = half_state[h] == HALF_CLOSED;
      value[9]     = half_state[h] == HALF_RELEASED;
      value[23:16] = half_missing[h][7:0];
      mask         = 32'hFFFF_FFFF;
      if (half_state[h] != HALF_CLOSED)
        mask[23:16] = 0;
      return value;
    endfunction

    function bit [1:0] write(bit [15:0] addr, bit [31:0] data);
      bit [1:0] resp;
      count_access();
      addr[1:0] = 0;
      resp = decode(addr);
      if (resp != RESP_OKAY)
        return resp;
      if (addr >= ADDR_BANK) begin
        int w;
        w = word_of(addr);
        if (half_state[half_of_word(w)] != HALF_CLOSED)
          return RESP_SLVERR;
        bank_re[w] = 0;
        bank_im[w] = 0;
        if (alt_on[w]) begin
          alt_re[w] = 0;
          alt_im[w] = 0;
        end
        return RESP_OKAY;
      end
      if (addr >= ADDR_PROBE) begin
        int k;
        k = int'((addr - ADDR_PROBE) >> 2);
        probe[k]       = data[7:0];
        probe_known[k] = 1;
        probe_other[k] = 0;
        return RESP_OKAY;
      end
      if (addr >= ADDR_COUNT) begin
        int k;
        k = int'((addr - ADDR_COUNT) >> 2);
        count_low[k]  = 0;
        count_high[k] = 0;
        return RESP_OKAY;
      end
      case (addr)
        ADDR_LINES: begin
          lines = data[7:0];
          check_stop();
        end
        ADDR_ROUND_START: begin
          if (active)
            return RESP_SLVERR;
          active       = 1;
          stop_asked   = 0;
          opened       = 0;
          start_round  = data[4:0];
          symbol_count = 16 * start_round;
        end
        ADDR_STOP: begin
          if (active) begin
            stop_asked = 1;
            if (!opened || !taking)
              active = 0;
          end
        end
        ADDR_DEADLINE: deadline = data[7:0];
        ADDR_TIMEOUT:  timeout  = data[15:0];
        ADDR_WINDOW: begin
          window_first = data[11:0];
          window_shift = data[18:16];
        end
        ADDR_RELEASE: begin
          for (int h = 0; h < 2; h++)
            if (data[h] && half_state[h] == HALF_CLOSED)
              half_state[h] = HALF_RELEASED;
        end
        default: ;
      endcase
      advance();
      return RESP_OKAY;
    endfunction

    // Expected value of a read that has one answer, for accesses cut by a reset.
    function void peek(bit [15:0] addr, output bit [31:0] data, output bit [1:0] resp);
      bit [31:0] mask;
      data = 0;
      addr[1:0] = 0;
      resp = decode(addr);
      if (resp != RESP_OKAY)
        return;
      if (addr >= ADDR_BANK) begin
        int w;
        w = word_of(addr);
        if (half_state[half_of_word(w)] != HALF_CLOSED)
          resp = RESP_SLVERR;
        else
          data = word_value(w);
        return;
      end
      if (addr >= ADDR_PROBE) begin
        data = {24'd0, probe[int'((addr - ADDR_PROBE) >> 2)]};
        return;
      end
      if (addr >= ADDR_COUNT) begin
        data = count_low[int'((addr - ADDR_COUNT) >> 2)];
        return;
      end
      case (addr)
        ADDR_ID:       data = ID_VALUE;
        ADDR_LINES:    data = {24'd0, lines};
        ADDR_DEADLINE: data = {24'd0, deadline};
        ADDR_TIMEOUT:  data = {16'd0, timeout};
        ADDR_WINDOW:   data = {13'd0, window_shift, 4'd0, window_first};
        ADDR_STATUS:   data = status_value();
        ADDR_HALF0:    data = half_value(0, mask);
        ADDR_HALF1:    data = half_value(1, mask);
        default:       data = 0;
      endcase
    endfunction

    // Checks a read against the model and takes in its effect. Returns 0 and
    // a reason on a mismatch.
    function bit read(bit [15:0] addr, bit [31:0] data, bit [1:0] resp, output string why);
      bit [1:0]  want;
      bit [31:0] value;
      bit [31:0] mask;
      why = "";
      count_access();
      addr[1:0] = 0;
      want = decode(addr);
      if (want == RESP_OKAY && addr >= ADDR_BANK)
        if (half_state[half_of_word(word_of(addr))] != HALF_CLOSED)
          want = RESP_SLVERR;
      if (resp != want) begin
        why = $sformatf("response %0d, expected %0d", resp, want);
        return 0;
      end
      if (want != RESP_OKAY) begin
        if (data != 0) begin
          why = $sformatf("data 0x%08x with an error response, expected zero", data);
          return 0;
        end
        return 1;
      end
      if (addr >= ADDR_BANK)
        return read_word(word_of(addr), addr >= ADDR_BANK_RC, data, why);
      if (addr >= ADDR_PROBE) begin
        int k;
        k = int'((addr - ADDR_PROBE) >> 2);
        if (!probe_known[k] && !probe_other[k]) begin
          probe[k]       = data[7:0];
          probe_known[k] = 1;
        end
        if (data[31:8] != 0) begin
          why = $sformatf("probe read 0x%08x has reserved bits set", data);
          return 0;
        end
        if (probe_other[k] && data[7:0] == probe_alt[k]) begin
          probe[k]       = probe_alt[k];
          probe_known[k] = 1;
          probe_other[k] = 0;
          return 1;
        end
        if (!probe_known[k] || data[7:0] != probe[k]) begin
          why = $sformatf("probe byte 0x%02x, expected 0x%02x%s", data[7:0], probe[k],
                          probe_other[k] ? $sformatf(" or 0x%02x", probe_alt[k]) : "");
          return 0;
        end
        probe_other[k] = 0;
        return 1;
      end
      if (addr >= ADDR_COUNT) begin
        int k;
        k = int'((addr - ADDR_COUNT) >> 2);
        if (data < count_low[k] || data > count_high[k]) begin
          why = (count_low[k] == count_high[k])
              ? $sformatf("counter line %0d reason %0d is %0d, expected %0d", k / 4, k % 4, data, count_low[k])
              : $sformatf("counter line %0d reason %0d is %0d, expected %0d to %0d", k / 4, k % 4, data,
                          count_low[k], count_high[k]);
          return 0;
        end
        count_low[k]  = data;
        count_high[k] = data;
        return 1;
      end
      if (addr >= ADDR_PERF_CYCLES && addr <= ADDR_PERF_GAP) begin
        if (!perf_valid && data != 0) begin
          why = $sformatf("measurement register reads 0x%08x before any round closed", data);
          return 0;
        end
        return 1;
      end
      mask = 32'hFFFF_FFFF;
      case (addr)
        ADDR_ID:       value = ID_VALUE;
        ADDR_LINES:    value = {24'd0, lines};
        ADDR_DEADLINE: value = {24'd0, deadline};
        ADDR_TIMEOUT:  value = {16'd0, timeout};
        ADDR_WINDOW:   value = {13'd0, window_shift, 4'd0, window_first};
        ADDR_STATUS:   value = status_value();
        ADDR_HALF0:    value = half_value(0, mask);
        ADDR_HALF1:    value = half_value(1, mask);
        default:       value = 0;
      endcase
      if ((data & mask) != (value & mask)) begin
        why = $sformatf("read 0x%08x, expected 0x%08x (mask 0x%08x)", data, value, mask);
        return 0;
      end
      return 1;
    endfunction

    function bit read_word(int w, bit clear, bit [31:0] data, output string why);
      bit [31:0] main_value;
      bit [31:0] other_value;
      why = "";
      main_value = word_value(w);
      if (alt_on[w]) begin
        efc_cut_record record;
        bit            is_main;
        bit            is_other;
        record      = cuts[alt_owner[w]];
        other_value = {alt_im[w][15:0], alt_re[w][15:0]};
        is_main     = data == main_value;
        is_other    = data == other_value;
        if (!is_main && !is_other) begin
          why = $sformatf("word %0d (d%0d h%0d v%0d i%0d) is 0x%08x, expected 0x%08x or 0x%08x",
                          w, w / 512, (w / 256) % 2, (w / 32) % 8, w % 32, data, main_value, other_value);
          alt_on[w] = 0;
          return 0;
        end
        if (is_other && !is_main) begin
          if (alt_index[w] + 1 > record.low)
            record.low = alt_index[w] + 1;
          bank_re[w] = alt_re[w];
          bank_im[w] = alt_im[w];
        end else if (is_main && !is_other) begin
          if (alt_index[w] < record.high)
            record.high = alt_index[w];
          alt_re[w] = bank_re[w];
          alt_im[w] = bank_im[w];
        end
        if (clear) begin
          bank_re[w] = 0;
          bank_im[w] = 0;
          alt_re[w]  = 0;
          alt_im[w]  = 0;
        end
        if (record.low > record.high) begin
          why = $sformatf("word %0d: %s", w, record.what);
          settle_record(record, record.low);
          return 0;
        end
        if (record.low == record.high)
          settle_record(record, record.low);
        return 1;
      end
      if (clear) begin
        bank_re[w] = 0;
        bank_im[w] = 0;
      end
      if (data != main_value) begin
        why = $sformatf("word %0d (d%0d h%0d v%0d i%0d) is 0x%08x, expected 0x%08x",
                        w, w / 512, (w / 256) % 2, (w / 32) % 8, w % 32, data, main_value);
        return 0;
      end
      return 1;
    endfunction

    // A cut that met the tlast of a report was seen to win. The report had
    // no sample in its last byte, so only its symbol and counter change.
    function void retract_complete(int n, int symbol, int h);
      if (!complete[n][symbol % 16] || half_state[h] != HALF_CLOSED)
        error($sformatf("setup: no complete symbol %0d on line %0d to retract", symbol, n));
      complete[n][symbol % 16] = 0;
      if (lines[n])
        half_missing[h]++;
      bump(n, REASON_TRUNCATED);
    endfunction

    // -------------------------------------------------------------------------
    // Queries for the testbench
    // -------------------------------------------------------------------------

    function bit irq();
      return half_state[0] == HALF_CLOSED || half_state[1] == HALF_CLOSED;
    endfunction

    function bit line_held(int n);
      return line_state[n] == LINE_HELD;
    endfunction

    function bit word_nonzero(int w);
      return bank_re[w] != 0 || bank_im[w] != 0 || alt_on[w];
    endfunction

  endclass

endpackage
