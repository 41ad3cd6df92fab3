// =============================================================================
// efc_bench.sv : stimulus, register master and runs of the testbench
// =============================================================================

`timescale 1ns/1ps

package efc_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import efc_ref_pkg::*;

  class efc_bench;

    // =========================================================================
    // Settings
    // =========================================================================

    localparam real DRIVE_NS = 1.0;
    localparam real QUIET_NS = 3000.0;

    virtual efc_tb_if vif;
    efc_ref_model     model;

    real    core_period_ns;
    string  test_name;
    int     errors;
    int     max_errors;
    int     checker_errors;
    longint core_cycles;
    real    start_ns;
    int     window_first;
    int     window_shift;

    function new(virtual efc_tb_if vif);
      this.vif       = vif;
      model          = new();
      errors         = 0;
      max_errors     = 10;
      checker_errors = 0;
      core_cycles    = 0;
      start_ns       = 0.0;
      window_first   = 0;
      window_shift   = 0;
      axi_phase      = 0;
      axi_ready_wait = 0;
      axi_gap        = 0;
      axi_taken      = 0;
      workload_done  = 0;
      for (int n = 0; n < 8; n++) begin
        line_item[n]    = null;
        line_pos[n]     = 0;
        line_resume[n]  = 0;
        line_mark[n]    = 0;
        line_last_ns[n] = -1.0e9;
        line_sent[n]    = 0;
        line_work[n]    = 0;
      end
    endfunction

    // =========================================================================
    // Run control
    // =========================================================================

    function void fail(string text);
      errors++;
      if (errors <= max_errors)
        $display("ERROR %0.3f ns: %s", $realtime, text);
    endfunction

    function int total_errors();
      return errors + checker_errors;
    endfunction

    task finish_run();
      int outcome[5];
      core_cycles = longint'(($realtime - start_ns) / core_period_ns);
      for (int k = 0; k < 5; k++) begin
        outcome[k] = 0;
        for (int n = 0; n < 8; n++)
          outcome[k] += model.judged[n][k];
      end
      $display("%s: %0d rounds opened, headers accepted %0d, held %0d, wrong line %0d, duplicate %0d, late %0d, %0d cut reports",
               test_name, model.rounds_opened, outcome[JUDGE_ACCEPTED], outcome[JUDGE_HELD],
               outcome[JUDGE_WRONG_LINE], outcome[JUDGE_DUPLICATE], outcome[JUDGE_LATE], model.cuts.size());
      $display("%s: %0d errors, %0d core cycles", test_name, total_errors(), core_cycles);
      if (total_errors() == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    // Model findings are collected every 200 ns.
    task monitor();
      forever begin
        #(200.0);
        core_cycles = longint'(($realtime - start_ns) / core_period_ns);
        while (model.errors.size() > 0)
          fail($sformatf("model: %s", model.errors.pop_front()));
        if (total_errors() >= max_errors)
          finish_run();
      end
    endtask

    // =========================================================================
    // Report stream drivers
    // =========================================================================

    efc_item line_queue   [8][$];
    efc_item line_item    [8];
    int      line_pos     [8];
    int      line_resume  [8];
    int      line_mark    [8];
    real     line_last_ns [8];
    int      line_sent    [8];
    bit      line_work    [8];

    function void line_idle(int n);
      vif.drive_rpt_tvalid[n] = 0;
      vif.drive_rpt_tlast[n]  = 1'($urandom_range(1));
      vif.drive_rpt_tdata[8*n +: 8] = 8'($urandom_range(255));
    endfunction

    // Picks what line n shows in the coming cycle, 1 with a byte.
    function bit line_next(int n, output byte unsigned value, output bit last);
      efc_item item;
      value = 0;
      last  = 0;
      forever begin
        if (line_item[n] == null) begin
          if (line_queue[n].size() == 0)
            return 0;
          item = line_queue[n][0];
          case (item.kind)
            ITEM_GATE: begin
              if (model.rounds_opened < item.value)
                return 0;
              void'(line_queue[n].pop_front());
            end
            ITEM_MARK: begin
              line_mark[n] = item.value;
              void'(line_queue[n].pop_front());
            end
            ITEM_DELAY: begin
              if (item.value > 0) begin
                item.value--;
                return 0;
              end
              void'(line_queue[n].pop_front());
            end
            default: begin
              line_item[n] = line_queue[n].pop_front();
              line_pos[n]  = 0;
            end
          endcase
          continue;
        end
        item = line_item[n];
        if (line_pos[n] >= item.bytes.size()) begin
          line_item[n] = null;
          continue;
        end
        if (item.stop_before == line_pos[n] && line_resume[n] < item.stop_flag)
          return 0;
        if (item.bubble_percent > 0 && $urandom_range(99) < item.bubble_percent)
          return 0;
        value = item.bytes[line_pos[n]];
        last  = line_pos[n] == item.bytes.size() - 1;
        return 1;
      end
    endfunction

    // A DSP reset drops the item in progress, as the sender is reset too.
    // Items queued during the reset start in the first cycle after it.
    task line_driver(int n);
      byte unsigned value;
      bit           last;
      bit           shown;
      shown = 0;
      value = 0;
      last  = 0;
      forever begin
        if (!vif.rst_dsp_n) begin
          line_item[n] = null;
          shown = 0;
          line_idle(n);
          wait (vif.rst_dsp_n == 1'b1);
        end else begin
          @(posedge vif.clk_dsp or negedge vif.rst_dsp_n);
          if (!vif.rst_dsp_n)
            continue;
          if (shown && vif.rpt_tready[n]) begin
            model.stream_byte(n, value, last);
            line_last_ns[n] = $realtime;
            line_sent[n]++;
            line_pos[n]++;
            shown = 0;
          end
          #(DRIVE_NS);
          if (!vif.rst_dsp_n)
            continue;
        end
        if (!shown)
          shown = line_next(n, value, last);
        if (shown) begin
          vif.drive_rpt_tdata[8*n +: 8] = value;
          vif.drive_rpt_tlast[n]  = last;
          vif.drive_rpt_tvalid[n] = 1;
        end else begin
          line_idle(n);
          if (line_item[n] == null && line_queue[n].size() == 0) begin
            line_work[n] = 0;
            wait (line_work[n]);
          end
        end
      end
    endtask

    function void send(int n, efc_item item);
      line_queue[n].push_back(item);
      line_work[n] = 1;
    endfunction

    function void send_report(int n, efc_report report, int bubble_percent = 0);
      efc_item item;
      item = new(ITEM_BYTES);
      item.bytes          = report.bytes;
      item.bubble_percent = bubble_percent;
      send(n, item);
    endfunction

    // Report whose sender stops before byte 'position' until line_resume
    // reaches 'flag'.
    function void send_stopping(int n, efc_report report, int position, int flag, int bubble_percent = 0);
      efc_item item;
      item = new(ITEM_BYTES);
      item.bytes          = report.bytes;
      item.stop_before    = position;
      item.stop_flag      = flag;
      item.bubble_percent = bubble_percent;
      send(n, item);
    endfunction

    function void send_control(int n, int kind, int value);
      efc_item item;
      item = new(kind);
      item.value = value;
      send(n, item);
    endfunction

    function bit lines_empty(bit [7:0] mask);
      for (int n = 0; n < 8; n++)
        if (mask[n] && (line_item[n] != null || line_queue[n].size() != 0))
          return 0;
      return 1;
    endfunction

    // Waits until no line has taken a byte for QUIET_NS, so that every byte
    // taken has been judged or lies behind a held header.
    task settle(bit [7:0] mask = 8'hFF, real limit_us = 600.0);
      real start;
      bit  quiet;
      start = $realtime;
      forever begin
        quiet = 1;
        for (int n = 0; n < 8; n++)
          if (mask[n] && $realtime - line_last_ns[n] < QUIET_NS)
            quiet = 0;
        if (quiet)
          return;
        if ($realtime - start > limit_us * 1000.0) begin
          fail("report streams did not settle");
          return;
        end
        #(200.0);
      end
    endtask

    task wait_lines_empty(bit [7:0] mask, real limit_us = 600.0);
      real start;
      start = $realtime;
      while (!lines_empty(mask)) begin
        if ($realtime - start > limit_us * 1000.0) begin
          fail($sformatf("lines 0x%02x did not send their reports", mask));
          return;
        end
        #(200.0);
      end
    endtask

    task wait_marks(bit [7:0] mask, int value, real limit_us = 600.0);
      real start;
      bit  done;
      start = $realtime;
      done  = 0;
      while (!done) begin
        done = 1;
        for (int n = 0; n < 8; n++)
          if (mask[n] && line_mark[n] < value)
            done = 0;
        if (!done) begin
          if ($realtime - start > limit_us * 1000.0) begin
            fail($sformatf("lines 0x%02x did not reach mark %0d", mask, value));
            return;
          end
          #(200.0);
        end
      end
    endtask

    task wait_line_state(int n, int state, real limit_us = 100.0);
      real start;
      start = $realtime;
      while (model.line_state[n] != state) begin
        if ($realtime - start > limit_us * 1000.0) begin
          fail($sformatf("line %0d did not reach state %0d", n, state));
          return;
        end
        @(posedge vif.clk_dsp);
      end
    endtask

    // =========================================================================
    // Probe strobe
    // =========================================================================

    task strobe(int count, int spacing = 2);
      for (int k = 0; k < count; k++) begin
        @(posedge vif.clk_core);
        #(DRIVE_NS);
        vif.drive_probe_strobe = 1;
        @(posedge vif.clk_core);
        model.strobe();
        #(DRIVE_NS);
        vif.drive_probe_strobe = 0;
        repeat (spacing) @(posedge vif.clk_core);
      end
    endtask

    // Two strobes in adjacent cycles.
    task strobe_pair();
      @(posedge vif.clk_core);
      #(DRIVE_NS);
      vif.drive_probe_strobe = 1;
      @(posedge vif.clk_core);
      model.strobe();
      @(posedge vif.clk_core);
      model.strobe();
      #(DRIVE_NS);
      vif.drive_probe_strobe = 0;
    endtask

    // Strobes until the open round stops taking headers.
    task strobe_to_deadline(int limit = 700);
      int count;
      int opened;
      count  = 0;
      opened = model.rounds_opened;
      while (model.opened && model.taking && model.rounds_opened == opened) begin
        if ($urandom_range(7) == 0 && count > 0)
          strobe_pair();
        else
          strobe(1, 1 + $urandom_range(2));
        count++;
        if (count > limit) begin
          fail("the round did not reach its deadline");
          return;
        end
      end
    endtask

    // =========================================================================
    // Register port master
    // =========================================================================

    int     axi_phase;
    int     axi_ready_wait;
    int     axi_gap;
    int     axi_taken;

    function void axi_idle();
      vif.drive_s_axil_awvalid = 0;
      vif.drive_s_axil_wvalid  = 0;
      vif.drive_s_axil_arvalid = 0;
      vif.drive_s_axil_bready  = 0;
      vif.drive_s_axil_rready  = 0;
      vif.drive_s_axil_awaddr  = 16'($urandom);
      vif.drive_s_axil_wdata   = $urandom;
      vif.drive_s_axil_araddr  = 16'($urandom);
    endfunction

    // Phase 0 drives just after the rising edge of clk_axi, phase 1 just
    // after its falling edge, which is the other rising edge of clk_core.
    task axi_drive_point();
      if (axi_phase == 0)
        #(DRIVE_NS);
      else begin
        @(negedge vif.clk_axi);
        #(DRIVE_NS);
      end
    endtask

    // True on a rising edge of clk_core, also before the clock process has
    // run in this time step.
    function bit on_core_edge();
      real since;
      since = $realtime - vif.core_rise_ns;
      return since < 0.1 || (since > core_period_ns - 0.1 && since < core_period_ns + 0.1);
    endfunction

    // Runs a write, a read or both at once. Returns after the last response,
    // at the next drive point, so a following call starts back to back.
    task axi_run(input bit do_write, input bit [15:0] waddr, input bit [31:0] wdata,
                 input bit do_read, input bit [15:0] raddr,
                 output bit [1:0] bresp, output bit [31:0] rdata, output bit [1:0] rresp,
                 output longint b_edge, output longint r_edge, output bit aborted);
      bit aw_wait;
      bit w_wait;
      bit ar_wait;
      bit b_wait;
      bit r_wait;
      bit counted;
      int b_seen;
      int r_seen;
      int edges;
      aborted = 0;
      bresp   = 0;
      rresp   = 0;
      rdata   = 0;
      b_edge  = 0;
      r_edge  = 0;

      // The port copy of a reset released in this time step may still be
      // low, so the bench's own drive value decides.
      if (!vif.drive_rst_axi_n) begin
        aborted = 1;
        return;
      end

      // A caller that waited for a clock edge starts DRIVE_NS later, so that
      // no request changes on a capturing edge of clk_axi.
      if (axi_gap == 0 && on_core_edge())
        #(DRIVE_NS);
      repeat (axi_gap) begin
        @(posedge vif.clk_axi);
        axi_drive_point();
      end
      aw_wait = do_write;
      w_wait  = do_write;
      b_wait  = do_write;
      ar_wait = do_read;
      r_wait  = do_read;
      counted = 0;
      if (do_write) begin
        vif.drive_s_axil_awaddr  = waddr;
        vif.drive_s_axil_awvalid = 1;
        vif.drive_s_axil_wdata   = wdata;
        vif.drive_s_axil_wvalid  = 1;
        vif.drive_s_axil_bready  = axi_ready_wait == 0;
      end
      if (do_read) begin
        vif.drive_s_axil_araddr  = raddr;
        vif.drive_s_axil_arvalid = 1;
        vif.drive_s_axil_rready  = axi_ready_wait == 0;
      end
      b_seen = 0;
      r_seen = 0;
      edges  = 0;
      while (b_wait || r_wait) begin
        @(posedge vif.clk_axi or negedge vif.rst_axi_n);
        if (!vif.rst_axi_n) begin
          axi_idle();
          aborted = 1;
          return;
        end
        edges++;
        if (aw_wait && vif.s_axil_awready)
          aw_wait = 0;
        if (w_wait && vif.s_axil_wready)
          w_wait = 0;
        if (do_write && !aw_wait && !w_wait && !counted) begin
          counted = 1;
          axi_taken++;
        end
        if (ar_wait && vif.s_axil_arready) begin
          ar_wait = 0;
          axi_taken++;
        end
        if (b_wait && vif.s_axil_bvalid) begin
          if (vif.s_axil_bready) begin
            bresp  = vif.s_axil_bresp;
            b_wait = 0;
            b_edge = longint'($realtime * 1000.0);
          end else
            b_seen++;
        end
        if (r_wait && vif.s_axil_rvalid) begin
          if (vif.s_axil_rready) begin
            rdata  = vif.s_axil_rdata;
            rresp  = vif.s_axil_rresp;
            r_wait = 0;
            r_edge = longint'($realtime * 1000.0);
          end else
            r_seen++;
        end
        if (edges > 4000) begin
          fail($sformatf("register access (write 0x%04x %0d, read 0x%04x %0d) got no response",
                         waddr, do_write, raddr, do_read));
          axi_idle();
          aborted = 1;
          return;
        end
        axi_drive_point();
        if (!vif.rst_axi_n) begin
          axi_idle();
          aborted = 1;
          return;
        end
        if (!aw_wait) begin
          vif.drive_s_axil_awvalid = 0;
          vif.drive_s_axil_awaddr  = 16'($urandom);
        end
        if (!w_wait) begin
          vif.drive_s_axil_wvalid = 0;
          vif.drive_s_axil_wdata  = $urandom;
        end
        if (!ar_wait) begin
          vif.drive_s_axil_arvalid = 0;
          vif.drive_s_axil_araddr  = 16'($urandom);
        end
        vif.drive_s_axil_bready = b_wait && b_seen >= axi_ready_wait;
        vif.drive_s_axil_rready = r_wait && r_seen >= axi_ready_wait;
      end
    endtask

    // =========================================================================
    // Register access with checks
    // =========================================================================

    task reg_write(input bit [15:0] addr, input bit [31:0] data);
      bit [1:0]  bresp;
      bit [1:0]  rresp;
      bit [31:0] rdata;
      bit [1:0]  want;
      longint    b_edge;
      longint    r_edge;
      bit        aborted;
      axi_run(1, addr, data, 0, 0, bresp, rdata, rresp, b_edge, r_edge, aborted);
      if (aborted)
        return;
      want = model.write(addr, data);
      if (bresp != want)
        fail($sformatf("write 0x%04x data 0x%08x: response %0d, expected %0d", addr, data, bresp, want));
    endtask

    task reg_read(input bit [15:0] addr, output bit [31:0] data);
      bit [1:0] bresp;
      bit [1:0] rresp;
      longint   b_edge;
      longint   r_edge;
      bit       aborted;
      string    why;
      axi_run(0, 0, 0, 1, addr, bresp, data, rresp, b_edge, r_edge, aborted);
      if (aborted)
        return;
      if (!model.read(addr, data, rresp, why))
        fail($sformatf("read 0x%04x: %s", addr, why));
    endtask

    task reg_check(input bit [15:0] addr);
      bit [31:0] data;
      reg_read(addr, data);
    endtask

    // Read without a check, for polling.
    task reg_peek(input bit [15:0] addr, output bit [31:0] data, output bit [1:0] resp);
      bit [1:0] bresp;
      longint   b_edge;
      longint   r_edge;
      bit       aborted;
      axi_run(0, 0, 0, 1, addr, bresp, data, resp, b_edge, r_edge, aborted);
      model.count_access();
    endtask

    // A write and a read offered in the same cycle: the write goes first.
    task reg_write_read(input bit [15:0] waddr, input bit [31:0] wdata, input bit [15:0] raddr);
      bit [1:0]  bresp;
      bit [1:0]  rresp;
      bit [31:0] rdata;
      bit [1:0]  want;
      longint    b_edge;
      longint    r_edge;
      bit        aborted;
      string     why;
      axi_run(1, waddr, wdata, 1, raddr, bresp, rdata, rresp, b_edge, r_edge, aborted);
      if (aborted)
        return;
      want = model.write(waddr, wdata);
      if (bresp != want)
        fail($sformatf("write 0x%04x beside a read: response %0d, expected %0d", waddr, bresp, want));
      if (!model.read(raddr, rdata, rresp, why))
        fail($sformatf("read 0x%04x beside a write to 0x%04x: %s", raddr, waddr, why));
      if (b_edge > r_edge)
        fail($sformatf("read response came %0d ps before the write response", b_edge - r_edge));
    endtask

    // Counters are read and then cleared by a write, as software does.
    task counter_check(int n, int reason);
      reg_check(count_address(n, reason));
      reg_write(count_address(n, reason), $urandom);
    endtask

    task check_counters();
      for (int n = 0; n < 8; n++)
        for (int reason = 0; reason < 4; reason++)
          counter_check(n, reason);
    endtask

    task check_state(string where);
      reg_check(ADDR_STATUS);
      reg_check(ADDR_HALF0);
      reg_check(ADDR_HALF1);
      if (vif.irq_round_done !== model.irq())
        fail($sformatf("%s: irq_round_done is %0b, expected %0b", where, vif.irq_round_done, model.irq()));
    endtask

    task check_half(int h, bit clear, bit [7:0] victims = 8'hFF);
      for (int d = 0; d < 8; d++)
        for (int v = 0; v < 8; v++)
          if (victims[v])
            for (int i = 0; i < 32; i++)
              reg_check(bank_address(bank_word(d, h, v, i), clear));
    endtask

    // Polls a half until the DUT shows it closed, then checks its status.
    task wait_closed(int h, real limit_us = 1500.0, bit check = 1);
      bit [31:0] data;
      bit [1:0]  resp;
      real       start;
      start = $realtime;
      forever begin
        reg_peek(h ? ADDR_HALF1 : ADDR_HALF0, data, resp);
        if (resp == RESP_OKAY && data[8] && model.half_state[h] == HALF_CLOSED)
          break;
        if ($realtime - start > limit_us * 1000.0) begin
          fail($sformatf("half %0d did not close (model state %0d)", h, model.half_state[h]));
          return;
        end
        repeat (40) @(posedge vif.clk_core);
        axi_drive_point();
      end
      if (check)
        reg_check(h ? ADDR_HALF1 : ADDR_HALF0);
    endtask

    task wait_opened(int count, real limit_us = 1500.0);
      real start;
      start = $realtime;
      while (model.rounds_opened < count) begin
        if ($realtime - start > limit_us * 1000.0) begin
          fail($sformatf("round %0d of the run did not open", count));
          return;
        end
        #(200.0);
      end
    endtask

    task write_probes(int first_symbol, int count);
      for (int s = first_symbol; s < first_symbol + count; s++)
        for (int g = 0; g < 2; g++)
          reg_write(probe_address(s % 512, g), $urandom);
    endtask

    task set_window(int first, int shift);
      window_first = first;
      window_shift = shift;
      reg_write(ADDR_WINDOW, (shift << 16) | first);
    endtask

    task read_perf(output int cycles, output int grants, output int slots, output int gap);
      bit [31:0] data;
      reg_read(ADDR_PERF_CYCLES, data);
      cycles = data;
      reg_read(ADDR_PERF_GRANTS, data);
      grants = data;
      reg_read(ADDR_PERF_SLOTS, data);
      slots = data;
      reg_read(ADDR_PERF_GAP, data);
      gap = data;
      if (longint'(grants) + longint'(slots) > longint'(cycles))
        fail($sformatf("measurement: %0d grants and %0d slots in %0d cycles", grants, slots, cycles));
    endtask

    // =========================================================================
    // Reports
    // =========================================================================

    function efc_report make_report(int field, int symbol, int decimation, int scale,
                                    int width_field, int tone, int samples);
      efc_report report;
      report = new(field, symbol % 512, decimation, scale, width_field, tone);
      report.add_random(samples);
      report.pack();
      return report;
    endfunction

    // Report whose samples fill the window exactly.
    function efc_report window_report(int n, int symbol);
      return make_report(n, symbol, window_shift, $urandom_range(1), 12, window_first, 32);
    endfunction

    // Report with random format whose samples partly fall in the window.
    function efc_report mixed_report(int n, int symbol);
      int decimation;
      int tone;
      int samples;
      int width_field;
      int scale;
      decimation  = window_shift + $urandom_range(1);
      width_field = $urandom_range(15);
      tone        = window_first - $urandom_range(3) * (1 << decimation);
      if (tone < 0)
        tone = window_first;
      if ($urandom_range(5) == 0)
        tone = tone + 1;
      samples = 4 + $urandom_range(36);
      scale   = ($urandom_range(3) == 0) ? $urandom_range(15) : 0;
      return make_report(n, symbol, decimation, scale, width_field, tone, samples);
    endfunction

    function efc_report fixed_report(int n, int symbol, int scale, int width_field, int tone,
                                     int samples, int re, int im);
      efc_report report;
      report = new(n, symbol, 0, scale, width_field, tone);
      for (int k = 0; k < samples; k++)
        report.add_sample(re, im);
      report.pack();
      return report;
    endfunction

    // Tone step 128 from 'tone', so sample 64 lies 8192 tones above sample 0.
    function efc_report far_tone_report(int n, int symbol, int tone);
      efc_report report;
      report = new(n, symbol, 7, 0, 2, tone);
      for (int k = 0; k < 70; k++)
        report.add_sample(1, -2);
      report.pack();
      return report;
    endfunction

    function efc_report cut_report(efc_report report, int length);
      efc_report copy;
      copy = new(report.line_field, report.symbol, report.decimation, report.scale,
                 report.width_field, report.tone);
      for (int k = 0; k < length; k++)
        copy.bytes.push_back(report.bytes[k]);
      return copy;
    endfunction

    function void shuffle(ref int values[$]);
      for (int k = values.size() - 1; k > 0; k--) begin
        int j;
        int t;
        j = $urandom_range(k);
        t = values[k];
        values[k] = values[j];
        values[j] = t;
      end
    endfunction

    function void symbols_of_round(int round, ref int values[$]);
      values.delete();
      for (int s = 0; s < 16; s++)
        values.push_back(16 * round + s);
      shuffle(values);
    endfunction

    function void full_round_reports(int round, bit [7:0] mask, int first_offset);
      for (int n = 0; n < 8; n++)
        if (mask[n])
          for (int s = first_offset; s < 16; s++)
            send_report(n, window_report(n, 16 * round + s));
    endfunction

    // =========================================================================
    // Resets
    // =========================================================================

    task start_up();
      model.power_up();
      repeat (8) @(posedge vif.clk_core);
      vif.armed = 1;
      repeat (24) @(posedge vif.clk_core);
      @(posedge vif.clk_dsp);
      #(4.0);
      vif.drive_rst_dsp_n = 1;
      @(posedge vif.clk_axi);
      #(3.0);
      vif.drive_rst_axi_n = 1;
      @(posedge vif.clk_core);
      #(3.0);
      vif.drive_rst_core_n = 1;
      reg_check(ADDR_ID);
      check_state("after power-up reset");
    endtask

    // All three resets asserted together. Unlike start_up, rst_dsp_n is
    // released last, after the init sweep has ended.
    task reset_all();
      @(posedge vif.clk_core);
      #(4.0);
      vif.drive_rst_core_n = 0;
      vif.drive_rst_axi_n  = 0;
      vif.drive_rst_dsp_n  = 0;
      axi_taken = 0;
      model.power_up();
      repeat (32) @(posedge vif.clk_core);
      reset_axi_end();
      @(posedge vif.clk_core);
      #(3.0);
      vif.drive_rst_core_n = 1;
      reg_check(ADDR_ID);
      reset_dsp_end();
      check_state("after the joint reset");
    endtask

    task reset_dsp_begin();
      @(posedge vif.clk_dsp);
      #(5.0);
      vif.drive_rst_dsp_n = 0;
      model.dsp_reset();
    endtask

    task reset_dsp_end(int cycles = 4);
      repeat (cycles) @(posedge vif.clk_dsp);
      #(4.0);
      vif.drive_rst_dsp_n = 1;
    endtask

    task reset_core_begin();
      #(4.0);
      vif.drive_rst_core_n = 0;
      model.core_reset_begin();
    endtask

    task reset_core_end();
      @(posedge vif.clk_core);
      #(3.0);
      vif.drive_rst_core_n = 1;
      model.core_reset_end();
    endtask

    task reset_axi_begin();
      #(5.0);
      vif.drive_rst_axi_n = 0;
    endtask

    task reset_axi_end();
      @(posedge vif.clk_axi);
      #(3.0);
      vif.drive_rst_axi_n = 1;
    endtask

    // =========================================================================
    // Run: workload
    // =========================================================================

    bit workload_done;

    task background_strobes(int spacing);
      while (!workload_done) begin
        #(spacing * core_period_ns);
        if (!workload_done)
          strobe(1, 0);
      end
    endtask

    task test_workload();
      int rounds;
      int base;
      int symbols[$];
      int figure;
      int gap_figure;
      rounds     = 3;
      figure     = 1 << 30;
      gap_figure = -1;
      start_up();
      reg_write(ADDR_DEADLINE, 200);
      set_window(64, 0);
      write_probes(0, 16 * rounds);
      base = model.rounds_opened;

      // all lines stream every round back to back
      for (int n = 0; n < 8; n++)
        for (int k = 0; k < rounds; k++) begin
          send_control(n, ITEM_GATE, base + k);
          symbols_of_round(k, symbols);
          foreach (symbols[j])
            send_report(n, window_report(n, symbols[j]));
        end

      fork
        background_strobes(256);
      join_none
      reg_write(ADDR_ROUND_START, 0);

      // software services each half as it closes
      for (int k = 0; k < rounds; k++) begin
        int             h;
        int             cycles;
        int             grants;
        int             slots;
        int             gap;
        int             rate;
        real            seen;
        efc_round_stats entry;
        h = k % 2;
        wait_closed(h);
        read_perf(cycles, grants, slots, gap);
        rate  = (cycles > slots) ? int'((64'd8000 * grants) / (cycles - slots)) : 0;
        entry = model.stats[base + k];
        seen  = 8000.0 * entry.samples_window
              / ((entry.window_end_ns - entry.first_sample_ns) / core_period_ns - entry.accesses_window);
        $display("workload round %0d: %0d cycles, %0d grants, %0d slots, rate %0d, testbench saw %0.0f",
                 k, cycles, grants, slots, rate, seen);
        if (grants > entry.samples_kept)
          fail($sformatf("round %0d: %0d grants but %0d samples kept", k, grants, entry.samples_kept));
        if (seen < 0.95 * rate || seen > 1.05 * rate)
          fail($sformatf("round %0d: measured rate %0d, testbench saw %0.0f", k, rate, seen));
        if (rate < figure)
          figure = rate;
        check_half(h, 1);
        if (k == 0) begin
          read_perf(cycles, grants, slots, gap);
          gap_figure = gap;
        end
        if (k == rounds - 2) begin
          wait_opened(base + rounds);
          reg_write(ADDR_STOP, 1);
        end
        reg_write(ADDR_RELEASE, 1 << h);
      end
      workload_done = 1;

      settle();
      check_state("after the workload");
      check_counters();
      $display("FIGURE pair_updates_per_kcycle %0d", figure);
      $display("FIGURE round_change_cycles %0d", gap_figure);
      if (figure < 8000)
        fail($sformatf("sustained rate %0d is below 8000 pair updates per kcycle", figure));
    endtask

    // =========================================================================
    // Run: order
    // =========================================================================

    task test_order();
      int base;
      int symbols[$];
      int sent[8];
      start_up();
      reg_write(ADDR_DEADLINE, 200);
      set_window(100, 1);
      write_probes(0, 48);
      base = model.rounds_opened;

      // Each line in its own order, with gaps. The ninth report of each
      // round is a bare header, sent straight after the one before and
      // straight before the one after.
      for (int n = 0; n < 8; n++)
        for (int k = 0; k < 3; k++) begin
          send_control(n, ITEM_GATE, base + k);
          symbols_of_round(k, symbols);
          foreach (symbols[j]) begin
            if (j == 8) begin
              send_report(n, make_report(n, symbols[j], 0, 0, 12, 0, 0));
              continue;
            end
            if (j > 0 && j != 9 && $urandom_range(3) == 0)
              send_control(n, ITEM_DELAY, $urandom_range(200));
            send_report(n, mixed_report(n, symbols[j]), $urandom_range(3) == 0 ? 20 : 0);
          end
        end
      reg_write(ADDR_ROUND_START, 0);

      // software leaves half 0 closed until round 1 has closed too
      wait_closed(1);
      settle();
      check_state("both halves closed");
      for (int n = 0; n < 8; n++) begin
        if (!model.line_held(n))
          fail($sformatf("line %0d holds no round 2 report", n));
        sent[n] = line_sent[n];
      end
      repeat (400) @(posedge vif.clk_core);
      for (int n = 0; n < 8; n++)
        if (line_sent[n] != sent[n])
          fail($sformatf("line %0d took bytes behind a held report", n));
      check_state("held reports wait");
      check_half(1, 1);
      check_half(0, 1);
      reg_write(ADDR_RELEASE, 2);
      settle();
      check_state("half 1 released, round 2 waits for half 0");
      reg_write(ADDR_RELEASE, 1);
      wait_opened(base + 3);
      reg_write(ADDR_STOP, 1);
      wait_closed(0);
      settle();
      check_state("round 2 closed");
      check_half(0, 1, 8'h81);
      reg_write(ADDR_RELEASE, 1);

      // round 3 reuses half 1, whose rows must hold nothing of round 2
      write_probes(48, 1);
      reg_write(ADDR_ROUND_START, 3);
      reg_write(ADDR_STOP, 1);
      send_report(0, window_report(0, 48));
      settle();
      strobe_to_deadline();
      wait_closed(1);
      settle();
      check_half(1, 1, 8'h81);
      reg_write(ADDR_RELEASE, 2);
      check_state("all released");
      check_counters();
    endtask

    // =========================================================================
    // Run: drops
    // =========================================================================

    task test_drops();
      efc_report report;
      start_up();
      reg_write(ADDR_LINES, 8'h03);
      reg_write(ADDR_DEADLINE, 2);
      set_window(0, 0);
      write_probes(80, 32);

      // while idle: wrong line counts, reports are held, short headers count
      send_report(2, make_report(5, 80, 0, 0, 12, 0, 10));
      report = make_report(3, 81, 0, 0, 12, 0, 4);
      send_report(3, cut_report(report, 3));
      send_report(3, cut_report(report, 1));
      send_report(4, make_report(4, 20, 0, 0, 12, 0, 8));
      send_report(6, make_report(6, 85, 0, 0, 12, 0, 0));
      settle();
      check_state("idle with held reports");
      counter_check(2, REASON_WRONG_LINE);
      counter_check(3, REASON_TRUNCATED);

      // round 5: held reports judged again, then late, duplicate and wrong line
      reg_write(ADDR_ROUND_START, 5);
      send_report(0, window_report(0, 83));
      send_report(0, window_report(0, 83));
      send_report(0, make_report(0, 84, 0, 0, 0, 0, 40));
      send_report(0, make_report(0, 86, 0, 3, 15, 2, 30));
      send_report(0, make_report(0, 87, 0, 0, 12, 0, 0));
      send_report(1, window_report(1, 81));
      send_report(1, make_report(1, 82, 1, 1, 7, 0, 20));
      send_report(1, make_report(1, 100, 0, 0, 12, 0, 32));
      send_report(5, make_report(5, 100, 0, 0, 12, 0, 32));
      send_report(6, make_report(6, 120, 0, 0, 12, 0, 12));
      send_report(6, make_report(6, 79, 0, 0, 12, 0, 12));
      send_report(6, make_report(6, 112, 0, 0, 12, 0, 12));
      send_report(7, make_report(3, 85, 0, 0, 12, 0, 12));
      send_report(7, cut_report(make_report(7, 88, 0, 0, 12, 0, 12), 4));
      send_report(7, window_report(7, 88));
      send_report(2, cut_report(make_report(2, 89, 0, 0, 12, 0, 12), 2));
      send_report(2, window_report(2, 89));
      settle();
      check_state("round 5 with drops");
      check_counters();

      // reports cut by a DSP reset: accepted, header only, held and dropped
      send_stopping(0, window_report(0, 90), 5 + 3 * 20, 1);
      send_stopping(3, make_report(3, 91, 0, 0, 12, 0, 8), 3, 1);
      send_stopping(6, make_report(6, 120, 0, 0, 12, 0, 30), 30, 1);
      settle();
      repeat (1200) @(posedge vif.clk_core);
      reset_dsp_begin();
      send_report(0, window_report(0, 90));
      send_report(1, make_report(1, 100, 0, 0, 12, 0, 32));
      send_report(0, window_report(0, 92));
      reset_dsp_end();
      settle();
      check_state("after the DSP reset");
      check_counters();

      // round 5 ends by deadline, round 6 takes the held report
      strobe_to_deadline();
      wait_closed(1);
      settle();
      send_report(3, window_report(3, 93));
      settle();
      check_state("round 5 closed by deadline");
      check_counters();
      check_half(1, 1, 8'h27);
      reg_write(ADDR_STOP, 1);
      strobe_to_deadline();
      wait_closed(0);
      settle();
      check_state("round 6 closed");
      check_half(0, 1, 8'h22);
      check_counters();
      reg_write(ADDR_RELEASE, 3);
      check_state("released");

      // With LINES = 0 the round stops as it opens, after its held reports
      // have been judged
      send_report(0, window_report(0, 82));
      send_report(1, window_report(1, 83));
      repeat (20) @(posedge vif.clk_dsp);
      settle();
      check_state("idle, two reports of round 5 held");
      reg_write(ADDR_LINES, 0);
      reg_write(ADDR_ROUND_START, 5);
      reg_write(ADDR_STOP, 1);
      wait_closed(1);
      settle();
      check_state("round 5 with LINES = 0 closed");
      check_counters();
      check_half(1, 1, 8'h03);
      reg_write(ADDR_RELEASE, 2);
    endtask

    // =========================================================================
    // Run: deadline
    // =========================================================================

    task test_deadline();
      int base;
      start_up();
      reg_write(ADDR_DEADLINE, 3);
      reg_write(ADDR_TIMEOUT, 3000);
      set_window(64, 0);
      write_probes(0, 112);
      write_probes(480, 32);
      base = model.rounds_opened;

      // round 2: a slow report on line 4 runs past the deadline, its window
      // samples come last
      reg_write(ADDR_ROUND_START, 2);
      for (int n = 0; n < 4; n++)
        for (int s = 0; s < 4; s++)
          send_report(n, window_report(n, 32 + 4 * n + s));
      send_report(4, make_report(4, 40, 0, 0, 12, 0, 96), 80);
      wait_line_state(4, LINE_ACCEPTED);
      settle(8'h0F);
      strobe_to_deadline();
      if (model.line_state[4] != LINE_ACCEPTED || line_pos[4] > 5 + 3 * 64)
        fail("setup: window samples of the slow report went before the deadline");
      check_state("round 2 stopped with a report in flight");
      send_report(5, window_report(5, 35));
      send_report(6, window_report(6, 50));
      wait_lines_empty(8'h10);
      wait_closed(0);
      settle();
      check_state("round 2 closed, round 3 open");
      check_counters();
      check_half(0, 0, 8'h31);

      // round 3: a sender stops before tlast and TIMEOUT cuts it
      reg_write(ADDR_TIMEOUT, 400);
      reg_write(ADDR_RELEASE, 1);
      for (int s = 0; s < 3; s++)
        send_report(1, window_report(1, 48 + s));
      send_stopping(7, window_report(7, 52), 50, 1);
      send_report(7, window_report(7, 64));
      settle();
      strobe_to_deadline();
      repeat (1200) @(posedge vif.clk_core);
      model.cut_timeout();
      line_resume[7] = 1;
      wait_closed(1);
      settle();
      check_state("round 3 cut by TIMEOUT");
      check_counters();
      check_half(1, 1, 8'hC2);

      // round 4 ends by deadline with round 5 held behind a closed half,
      // then strobes run past the end of round 5
      for (int n = 0; n < 4; n++) begin
        send_report(n, window_report(n, 65 + n));
        send_report(n, window_report(n, 80 + n));
      end
      repeat (20) @(posedge vif.clk_dsp);
      settle();
      strobe_to_deadline();
      wait_closed(0);
      strobe(24);
      settle();
      check_state("round 5 waits past its deadline");
      check_half(0, 1, 8'h89);
      reg_write(ADDR_RELEASE, 3);
      settle();
      for (int n = 4; n < 8; n++)
        send_report(n, window_report(n, 84 + n));
      settle();
      check_state("round 5 opened late");
      strobe_to_deadline();
      send_report(2, window_report(2, 95));
      wait_closed(1);
      settle();
      check_state("round 5 closed");
      check_counters();
      check_half(1, 1, 8'h35);
      reg_write(ADDR_STOP, 1);
      strobe_to_deadline();
      wait_closed(0);
      settle();
      reg_write(ADDR_RELEASE, 3);
      check_state("idle after round 6");

      // round 31 wraps to round 0
      reg_write(ADDR_LINES, 8'h01);
      reg_write(ADDR_ROUND_START, 31);
      for (int s = 0; s < 6; s++)
        send_report(2 + s, window_report(2 + s, 496 + 2 * s));
      send_report(1, window_report(1, 480));
      send_report(0, window_report(0, 500));
      for (int s = 0; s < 16; s++)
        send_report(0, window_report(0, s));
      settle();
      check_state("round 31 open with round 0 held");
      strobe_to_deadline();
      wait_closed(1);
      wait_closed(0);
      reg_write(ADDR_STOP, 1);
      settle();
      check_state("rounds 31 and 0 closed");
      check_counters();
      check_half(1, 1, 8'h0D);
      check_half(0, 1, 8'h03);
      reg_write(ADDR_RELEASE, 3);
      check_state("released");

      stop_with_report_open();
      timeout_across_change();
      cut_against_tlast();
      senders_stopped();
      cut_with_queued_samples();
      cut_against_held_tlast();
    endtask

    // Round 4 stops by deadline while line 1 is paused inside a report. The
    // ROUND_START that follows STOP must not open round 5 until that report
    // has ended, or its tlast would complete symbol 5 of round 5.
    task stop_with_report_open();
      reg_write(ADDR_LINES, 8'h0F);
      reg_write(ADDR_DEADLINE, 3);
      reg_write(ADDR_TIMEOUT, 20000);
      reg_write(ADDR_ROUND_START, 4);
      for (int n = 0; n < 4; n++)
        if (n != 1)
          send_report(n, window_report(n, 64 + 2 * n));
      send_stopping(1, window_report(1, 69), 5 + 3 * 10, 1);
      wait_line_state(1, LINE_ACCEPTED);
      settle();
      strobe_to_deadline();
      check_state("round 4 stopped with line 1 inside a report");

      reg_write(ADDR_STOP, 1);
      reg_write(ADDR_ROUND_START, 5);
      send_report(0, window_report(0, 80));
      send_report(2, window_report(2, 85));
      send_report(1, window_report(1, 89));
      repeat (20) @(posedge vif.clk_dsp);
      settle();
      check_state("round 5 waits for the report of round 4");
      repeat (600) @(posedge vif.clk_core);
      check_state("round 5 still waits");
      for (int n = 0; n < 4; n++) begin
        counter_check(n, REASON_LATE);
        counter_check(n, REASON_DUPLICATE);
      end

      line_resume[1] = 1;
      wait_closed(0);
      settle();
      check_state("round 4 closed, round 5 open");
      reg_write(ADDR_STOP, 1);
      strobe_to_deadline();
      wait_closed(1);
      settle();
      check_state("round 5 closed");
      check_counters();
      check_half(0, 1, 8'h0F);
      check_half(1, 1, 8'h07);
      reg_write(ADDR_RELEASE, 3);
    endtask

    // Round 2 stops with nothing open, so its TIMEOUT must not carry into
    // round 3, whose long report still arrives well after it.
    task timeout_across_change();
      efc_report report;
      reg_write(ADDR_TIMEOUT, 300);
      set_window(2000, 0);
      reg_write(ADDR_ROUND_START, 2);
      for (int n = 0; n < 4; n++)
        send_report(n, window_report(n, 32 + n));
      report = make_report(5, 53, 0, 0, 2, 0, 2100);
      send_report(5, report);
      wait_lines_empty(8'h0F);
      settle();
      strobe_to_deadline();
      reg_write(ADDR_STOP, 1);
      repeat (700) @(posedge vif.clk_core);
      if (line_item[5] == null || line_pos[5] > report.bytes.size() - 200)
        fail("setup: the long report of round 3 ended before the TIMEOUT of round 2");
      wait_lines_empty(8'h20);
      settle();
      check_state("round 3 with its long report done");
      strobe_to_deadline();
      wait_closed(1);
      settle();
      check_state("rounds 2 and 3 closed");
      check_counters();
      check_half(0, 1, 8'h0F);
      check_half(1, 1, 8'h20);
      reg_write(ADDR_RELEASE, 3);
      set_window(64, 0);
    endtask

    // TIMEOUT is swept across the arrival of a tlast that the sender holds
    // back. The last byte carries only a sample outside the window, so the
    // outcome shows only in the counter and the missing count.
    task cut_against_tlast();
      int complete_seen;
      int cut_seen;
      complete_seen = 0;
      cut_seen      = 0;
      reg_write(ADDR_LINES, 8'h04);
      reg_write(ADDR_DEADLINE, 0);
      for (int limit = 34; limit <= 48; limit++) begin
        efc_report report;
        bit [31:0] data;
        bit [1:0]  resp;
        int        flag;
        flag = limit;
        reg_write(ADDR_TIMEOUT, limit);
        reg_write(ADDR_ROUND_START, 6);
        reg_write(ADDR_STOP, 1);
        report = make_report(2, 98, 0, 0, 12, window_first, 33);
        send_stopping(2, report, report.bytes.size() - 1, flag);
        wait_line_state(2, LINE_ACCEPTED);
        settle();
        strobe_to_deadline();
        repeat (40) @(posedge vif.clk_core);
        line_resume[2] = flag;
        wait_lines_empty(8'h04);
        wait_closed(0, 100.0, 0);
        settle();
        reg_peek(count_address(2, REASON_TRUNCATED), data, resp);
        if (data > 1)
          fail($sformatf("TIMEOUT %0d: report counted as truncated %0d times", limit, data));
        if (data == 1) begin
          model.retract_complete(2, 98, 0);
          cut_seen++;
        end else
          complete_seen++;
        check_state($sformatf("TIMEOUT %0d against the tlast", limit));
        counter_check(2, REASON_TRUNCATED);
        if (limit < 48)
          reg_write(ADDR_RELEASE, 1);
      end
      if (complete_seen == 0 || cut_seen == 0)
        fail($sformatf("setup: TIMEOUT sweep gave %0d complete and %0d cut reports", complete_seen, cut_seen));
      check_counters();
      check_half(0, 1, 8'h04);
      reg_write(ADDR_RELEASE, 1);
    endtask

    // Every line stops inside an accepted report. The round closes only
    // once TIMEOUT has cut them, and round 5 then opens.
    task senders_stopped();
      reg_write(ADDR_LINES, 8'hFF);
      reg_write(ADDR_DEADLINE, 3);
      reg_write(ADDR_TIMEOUT, 1000);
      reg_write(ADDR_ROUND_START, 4);
      for (int n = 0; n < 8; n++) begin
        send_stopping(n, window_report(n, 64 + n), 5 + 3 * (4 + n), 100);
        send_report(n, window_report(n, 80 + n));
      end
      repeat (20) @(posedge vif.clk_dsp);
      settle();
      strobe_to_deadline();
      repeat (800) @(posedge vif.clk_core);
      check_state("senders stopped, TIMEOUT not reached");
      repeat (450) @(posedge vif.clk_core);
      model.cut_timeout();
      wait_closed(0, 20.0);
      check_state("round 4 cut, round 5 open");
      for (int n = 0; n < 8; n++)
        line_resume[n] = 100;
      reg_write(ADDR_STOP, 1);
      wait_lines_empty(8'hFF);
      settle();
      strobe_to_deadline();
      wait_closed(1);
      settle();
      check_state("round 5 closed");
      check_counters();
      check_half(0, 1, 8'h11);
      check_half(1, 1, 8'h22);
      reg_write(ADDR_RELEASE, 3);
      check_state("idle");
    endtask

    // All eight lines hold a report of round 7 and drain it together when
    // the round opens. Line 7 then starts a second report, which the stop
    // strobe cuts at once with TIMEOUT = 0 while the arbiter still owes
    // line 7 samples of the first. The strobe is placed for that by cycle
    // count from the opening, as all bytes are inside the block by then.
    localparam int QUEUED_CUT_CYCLES = 188;

    task cut_with_queued_samples();
      efc_report report;
      reg_write(ADDR_LINES, 8'h80);
      reg_write(ADDR_DEADLINE, 0);
      reg_write(ADDR_TIMEOUT, 0);
      write_probes(112, 16);
      for (int n = 0; n < 8; n++)
        send_report(n, make_report(n, 112 + n, 0, 0, 2, window_first, 32));
      report = make_report(7, 121, 0, 0, 2, 3000, 40);
      send_stopping(7, report, 6, line_resume[7] + 1);
      settle();
      #(model.settle_ns);
      reg_write(ADDR_ROUND_START, 7);
      reg_write(ADDR_STOP, 1);
      strobe(15, 0);
      repeat (QUEUED_CUT_CYCLES) @(posedge vif.clk_core);
      strobe(1, 0);
      model.cut_timeout();
      line_resume[7]++;
      wait_closed(1);
      settle();
      check_state("round 7 cut with samples of line 7 queued");
      check_counters();
      check_half(1, 1, 8'h80);
      reg_write(ADDR_RELEASE, 2);
    endtask

    // Every line holds a report of round 6 whose bytes all lie inside the
    // block, so its tlast is taken a fixed number of cycles after RELEASE
    // opens the round. The stop strobe, with TIMEOUT = 0, is stepped by one
    // core cycle a pass across those tlasts. The samples lie outside the
    // window, so the outcome shows only in the counters and missing counts.
    // The second complete pass is the one whose cut meets the tlast.
    localparam int HELD_CUT_FIRST = 10;
    localparam int HELD_CUT_LAST  = 26;

    task cut_against_held_tlast();
      int cut_passes[8];
      int complete_passes[8];
      reg_write(ADDR_LINES, 8'hFF);
      reg_write(ADDR_DEADLINE, 0);
      reg_write(ADDR_TIMEOUT, 0);
      for (int n = 0; n < 8; n++) begin
        cut_passes[n]      = 0;
        complete_passes[n] = 0;
      end

      // empty rounds 5 and 6 leave both halves closed
      reg_write(ADDR_ROUND_START, 5);
      strobe_to_deadline();
      strobe_to_deadline();
      reg_write(ADDR_STOP, 1);
      wait_closed(1);
      wait_closed(0);

      for (int delay = HELD_CUT_FIRST; delay <= HELD_CUT_LAST; delay++) begin
        bit [31:0] data;
        bit [1:0]  resp;
        for (int n = 0; n < 8; n++)
          send_report(n, make_report(n, 96 + n, 0, 0, 2, window_first + 32, 40));
        reg_write(ADDR_ROUND_START, 6);
        settle();
        if (!lines_empty(8'hFF))
          fail("setup: a held report of round 6 does not fit inside the block");
        strobe(15, 0);
        reg_write(ADDR_RELEASE, 1);
        repeat (delay) @(posedge vif.clk_core);
        strobe(1, 0);
        wait_closed(0, 100.0, 0);
        reg_write(ADDR_STOP, 1);

        for (int n = 0; n < 8; n++) begin
          reg_peek(count_address(n, REASON_TRUNCATED), data, resp);
          if (data > 1)
            fail($sformatf("stop %0d cycles after RELEASE: line %0d counted as truncated %0d times", delay, n, data));
          if (data == 1) begin
            model.retract_complete(n, 96 + n, 0);
            if (complete_passes[n] > 0)
              fail($sformatf("line %0d cut by a stop %0d cycles after RELEASE, later than a stop that let it complete", n, delay));
            cut_passes[n]++;
          end else
            complete_passes[n]++;
          counter_check(n, REASON_TRUNCATED);
        end
        check_state($sformatf("stop %0d cycles after RELEASE", delay));
      end

      for (int n = 0; n < 8; n++)
        if (cut_passes[n] == 0 || complete_passes[n] < 2)
          fail($sformatf("setup: stop sweep gave line %0d %0d cut and %0d complete passes",
                         n, cut_passes[n], complete_passes[n]));
      reg_write(ADDR_RELEASE, 3);
      check_counters();
    endtask

    // =========================================================================
    // Run: saturate
    // =========================================================================

    // Even disturbers add and odd ones subtract, each with both of its codes.
    task write_sign_probes(int first_symbol, int count);
      for (int s = first_symbol; s < first_symbol + count; s++)
        for (int g = 0; g < 2; g++) begin
          bit [7:0] value;
          for (int d = 0; d < 4; d++) begin
            value[2 * d]     = d % 2;
            value[2 * d + 1] = 1'($urandom_range(1));
          end
          reg_write(probe_address(s, g), value);
        end
    endtask

    function void saturate_round(int round, bit up);
      for (int s = 0; s < 16; s++) begin
        int symbol;
        symbol = 16 * round + s;
        if (up) begin
          send_report(0, fixed_report(0, symbol, 0, 12, 0, 32, 2047, -2048));
          send_report(1, fixed_report(1, symbol, 0, 12, 0, 32, -2048, 2047));
          send_report(2, fixed_report(2, symbol, 15, 2, 0, 32, 1, -2));
          send_report(3, fixed_report(3, symbol, 0, 12, 7, 1, 1500, -1700));
        end else begin
          send_report(0, fixed_report(0, symbol, 0, 12, 0, 32, -2048, 2047));
          send_report(1, fixed_report(1, symbol, 0, 12, 0, 32, 2047, -2048));
          send_report(2, fixed_report(2, symbol, 15, 2, 0, 32, -2, 1));
          send_report(3, fixed_report(3, symbol, 0, 12, 7, 1, -1500, 1700));
        end
      end
    endfunction

    task test_saturate();
      int base;
      start_up();
      reg_write(ADDR_LINES, 8'h0F);
      set_window(0, 0);
      write_sign_probes(0, 64);
      base = model.rounds_opened;

      // Lines 4 to 7 queue a two-sample report of the next round behind
      // their last accepted report of rounds 0 and 1, which come after 32
      // and after 34 samples of the line. Each must wait without holding
      // up the end of the round.
      for (int n = 4; n < 8; n++) begin
        send_report(n, make_report(n, n, 0, 0, 12, 0, 32));
        send_report(n, make_report(n, 16 + n, 0, 0, 12, 0, 2));
        send_report(n, make_report(n, 32 + n, 0, 0, 12, 0, 2));
      end

      // rounds 0 and 1 reach the limits, halves kept without clearing
      saturate_round(0, 1);
      reg_write(ADDR_ROUND_START, 0);
      wait_closed(0);
      settle();
      check_half(0, 0, 8'h0F);
      saturate_round(1, 0);
      wait_closed(1);
      settle();
      check_half(1, 0, 8'h0F);
      reg_write(ADDR_RELEASE, 3);

      // round 2 piles onto both limits, round 3 comes back from them
      saturate_round(2, 1);
      wait_closed(0);
      settle();
      check_half(0, 0, 8'h0F);
      reg_write(ADDR_RELEASE, 1);
      wait_opened(base + 4);
      reg_write(ADDR_STOP, 1);
      saturate_round(3, 1);
      wait_closed(1);
      settle();
      check_state("after saturation");
      check_half(1, 1, 8'h1F);
      check_counters();
      forwarding_distances();
      forwarding_contention();
    endtask

    // Held first reports, in samples. Lines 0 to 3 end theirs on word 30,
    // line 4 on words 9 and 10, and lines 5 to 7 only load the arbiter.
    localparam int FORWARD_WORD = 30;
    int forward_length[8] = '{14, 17, 20, 23, 11, 3, 6, 9};

    // All held first reports drain together when the round opens, so the
    // one-sample reports queued behind them reach the arbiter about as many
    // cycles apart as lines still compete. They bring the sums to the
    // limits, and symbols from 'turn' on send the other signs.
    function void forwarding_round(int round, int turn);
      for (int n = 0; n < 8; n++) begin
        efc_report report;
        int        first;
        first = (n < 4) ? FORWARD_WORD + 1 - forward_length[n] : 0;
        report = new(n, 16 * round, 0, 11, 2, first);
        for (int k = 0; k < forward_length[n]; k++)
          report.add_sample(1, -1);
        report.pack();
        send_report(n, report);
        if (n > 4)
          continue;
        for (int s = 1; s < 16; s++) begin
          bit up;
          up = s < turn;
          send_report(n, fixed_report(n, 16 * round + s, 11, 2, (n < 4) ? FORWARD_WORD : 9,
                                      (n < 4) ? 1 : 2, up ? 1 : -2, up ? -1 : 1));
        end
      end
    endfunction

    task forwarding_words(int h, bit clear);
      for (int d = 0; d < 8; d++) begin
        for (int n = 0; n < 4; n++)
          reg_check(bank_address(bank_word(d, h, n, FORWARD_WORD), clear));
        reg_check(bank_address(bank_word(d, h, 4, 9), clear));
        reg_check(bank_address(bank_word(d, h, 4, 10), clear));
      end
    endtask

    task forwarding_collect(int round, int turn);
      forwarding_round(round, turn);
      repeat (20) @(posedge vif.clk_dsp);
      settle();
      reg_write(ADDR_ROUND_START, round);
      reg_write(ADDR_STOP, 1);
      wait_closed(round % 2);
      settle();
      check_state($sformatf("forwarding round %0d closed", round));
    endtask

    // Rounds 4 and 6 pile up in half 0 past both limits and back, then the
    // words are read and cleared and round 8 starts again from zero.
    task forwarding_distances();
      reg_write(ADDR_LINES, 8'h1F);
      reg_write(ADDR_RELEASE, 3);
      write_sign_probes(64, 16);
      write_sign_probes(96, 16);
      write_sign_probes(128, 16);
      forwarding_collect(4, 16);
      reg_write(ADDR_RELEASE, 1);
      forwarding_collect(6, 4);
      forwarding_words(0, 1);
      reg_write(ADDR_RELEASE, 1);
      forwarding_collect(8, 16);
      forwarding_words(0, 1);
      reg_write(ADDR_RELEASE, 1);
      check_counters();
    endtask

    // Line 0 holds two reports of four samples, the second starting on the
    // tone index where the first ends, and lines 1 to 3 hold short reports
    // that keep the arbiter busy. All bytes lie inside the block when the
    // round opens, so the contention and the round-robin state left by the
    // pass before fix the distance between the two updates of that word.
    // The passes reach distances of 1, 2 and 4 arbiter cycles, never 3.
    localparam int CONTENTION_PASSES = 8;

    int contention_length[CONTENTION_PASSES][3] = '{
      '{2, 3, 2}, '{3, 3, 2}, '{0, 3, 2}, '{2, 5, 2},
      '{6, 5, 2}, '{2, 5, 5}, '{6, 5, 5}, '{8, 7, 8}
    };

    task forwarding_contention();
      reg_write(ADDR_LINES, 8'hFF);
      write_probes(160, 32);
      for (int k = 0; k < CONTENTION_PASSES; k++) begin
        int round;
        int h;
        round = 10 + k % 2;
        h     = round % 2;
        send_report(0, make_report(0, 16 * round, 0, 3, 2, window_first, 4));
        send_report(0, make_report(0, 16 * round + 1, 0, 3, 2, window_first + 3, 4));
        for (int n = 1; n < 4; n++)
          if (contention_length[k][n - 1] > 0)
            send_report(n, make_report(n, 16 * round, 0, 3, 2, window_first, contention_length[k][n - 1]));
        repeat (20) @(posedge vif.clk_dsp);
        settle();
        if (!lines_empty(8'h0F))
          fail("setup: the contention reports do not fit inside the block");
        reg_write(ADDR_ROUND_START, round);
        reg_write(ADDR_STOP, 1);
        strobe_to_deadline();
        wait_closed(h);
        settle();
        check_state($sformatf("contention pass %0d closed", k));
        for (int d = 0; d < 8; d++)
          for (int i = 0; i < 7; i++)
            reg_check(bank_address(bank_word(d, h, 0, i), 1));
        reg_write(ADDR_RELEASE, 1 << h);
      end

      // rows of the busy lines
      for (int h = 0; h < 2; h++)
        for (int d = 0; d < 8; d++)
          for (int n = 1; n < 4; n++)
            for (int i = 0; i < 8; i++)
              reg_check(bank_address(bank_word(d, h, n, i), 1));
      check_counters();
    endtask

    // =========================================================================
    // Run: registers
    // =========================================================================

    task check_plain_registers();
      reg_check(ADDR_ID);
      reg_check(ADDR_LINES);
      reg_check(ADDR_ROUND_START);
      reg_check(ADDR_STOP);
      reg_check(ADDR_DEADLINE);
      reg_check(ADDR_TIMEOUT);
      reg_check(ADDR_WINDOW);
      reg_check(ADDR_STATUS);
      reg_check(ADDR_HALF0);
      reg_check(ADDR_HALF1);
      reg_check(ADDR_RELEASE);
      reg_check(ADDR_PERF_CYCLES);
      reg_check(ADDR_PERF_GRANTS);
      reg_check(ADDR_PERF_SLOTS);
      reg_check(ADDR_PERF_GAP);
    endtask

    // Back-to-back accesses on a closed half in every timing mode.
    task register_bursts(int h);
      for (int phase = 0; phase < 2; phase++)
        for (int gap = 0; gap < 3; gap++) begin
          int step;
          int w;
          int other;
          step           = 3 * phase + gap;
          axi_phase      = phase;
          axi_gap        = gap;
          axi_ready_wait = (phase + gap) % 3;
          w     = bank_word(step, h, step % 2, 5 * step + 1);
          other = bank_word(step, h, 2 + step % 2, 5 * step + 1);
          if (!model.word_nonzero(w))
            fail("setup: burst word is zero");
          reg_check(bank_address(w, 1));
          reg_check(bank_address(w, 1));
          reg_check(bank_address(w, 0));
          reg_check(bank_address(other, 0));
          reg_write(bank_address(other, 0), $urandom);
          reg_check(bank_address(other, 1));
          reg_write(ADDR_LINES, 8'h03);
          reg_check(ADDR_LINES);
          reg_check(ADDR_ID);
          reg_write(probe_address(300 + gap, phase), $urandom);
          reg_check(probe_address(300 + gap, phase));
          reg_check(bank_address(w + 1, 1));
          reg_write(bank_address(w + 2, 1), 0);
          reg_check(bank_address(w + 2, 1));
        end
      axi_phase      = 0;
      axi_gap        = 0;
      axi_ready_wait = 0;
    endtask

    // The drop and the clear meet near the same cycle: either order is
    // allowed there, the ends of the sweep must show the plain outcome.
    task counter_clear_race();
      int offsets[$];
      offsets = '{-2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 60};
      foreach (offsets[j]) begin
        int offset;
        offset = offsets[j];
        settle(8'h04);
        if (offset >= 0)
          send_control(2, ITEM_DELAY, offset);
        send_report(2, make_report(5, 40, 0, 0, 12, 0, 2));
        if (offset == -2)
          repeat (300) @(posedge vif.clk_core);
        else if (offset == -1)
          repeat (30) @(posedge vif.clk_core);
        #(DRIVE_NS);
        reg_write(count_address(2, REASON_WRONG_LINE), 0);
        wait_lines_empty(8'h04);
        settle(8'h04);
        if (offset == -2)
          model.counter_range(2, REASON_WRONG_LINE, 0, 0);
        else if (offset == 60)
          model.counter_range(2, REASON_WRONG_LINE, 1, 1);
        else
          model.counter_range(2, REASON_WRONG_LINE, 0, 1);
        counter_check(2, REASON_WRONG_LINE);
      end
    endtask

    task test_registers();
      bit [15:0] bad[$];
      efc_report report;
      start_up();

      // reset values, reserved bits, read-only and write-only registers
      check_plain_registers();
      reg_write(ADDR_LINES, 32'hFFFF_FF5A);
      reg_write(ADDR_DEADLINE, 32'hFFFF_FF21);
      reg_write(ADDR_TIMEOUT, 32'hFFFF_1234);
      reg_write(ADDR_WINDOW, 32'hFFFF_FFFF);
      reg_write(ADDR_ID, 0);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_write(ADDR_HALF0, 32'hFFFF_FFFF);
      reg_write(ADDR_HALF1, 32'hFFFF_FFFF);
      reg_write(ADDR_PERF_CYCLES, 32'hFFFF_FFFF);
      reg_write(ADDR_PERF_GAP, 32'hFFFF_FFFF);
      reg_write(ADDR_RELEASE, 3);
      reg_write(ADDR_STOP, 1);
      check_plain_registers();

      // no region gives DECERR, a released half SLVERR
      bad = '{16'h002C, 16'h0040, 16'h00FC, 16'h0180, 16'h0800, 16'h0FFC,
              16'h2000, 16'h3FFC, 16'hC000, 16'hFFFC};
      foreach (bad[j]) begin
        reg_check(bad[j]);
        reg_write(bad[j], $urandom);
      end
      for (int k = 0; k < 8; k++) begin
        int w;
        w = $urandom_range(4095);
        reg_check(bank_address(w, k % 2));
        reg_write(bank_address(w, k % 2), $urandom);
      end
      write_probes(0, 32);
      for (int k = 0; k < 8; k++)
        reg_check(probe_address($urandom_range(31), $urandom_range(1)));
      reg_write(probe_address(7, 1), 32'hFFFF_FF5A);
      reg_check(probe_address(7, 1));
      reg_check(probe_address(7, 0));
      check_plain_registers();

      // round 0 with bank accesses to the half in use
      reg_write(ADDR_LINES, 8'h03);
      set_window(10, 2);
      reg_write(ADDR_ROUND_START, 0);
      send_report(0, make_report(0, 3, 2, 0, 12, 10, 200), 50);

      // tones past 8191 must not wrap into the window
      send_report(3, far_tone_report(3, 9, 30));
      repeat (100) @(posedge vif.clk_core);
      for (int i = 0; i < 4; i++) begin
        reg_check(bank_address(bank_word(i, 0, 0, i), 1));
        reg_write(bank_address(bank_word(i + 4, 0, 0, i), 0), 0);
        reg_check(bank_address(bank_word(i, 1, 0, i), 0));
      end
      reg_write(ADDR_ROUND_START, 4);
      check_state("round 0 in use");
      wait_lines_empty(8'h01);
      settle();

      // probe writes between samples of one symbol
      reg_write(probe_address(3, 0), $urandom);
      reg_write(probe_address(3, 1), $urandom);
      send_report(1, make_report(1, 3, 2, 0, 12, 10, 32));
      settle();
      reg_write(probe_address(5, 1), $urandom);
      send_report(0, make_report(0, 5, 2, 0, 12, 10, 32));
      settle();
      reg_write(probe_address(5, 0), $urandom);
      send_report(1, make_report(1, 5, 2, 0, 12, 10, 32));
      settle();

      // STOP first, then the rest of round 0
      reg_write(ADDR_STOP, 1);
      for (int s = 0; s < 16; s++) begin
        if (s != 3 && s != 5) begin
          send_report(0, make_report(0, s, 2, 1, 12, 10, 32));
          send_report(1, make_report(1, s, 2, 0, 12, 10 - 4 * $urandom_range(2), 34));
        end
      end
      wait_closed(0);
      settle();
      check_state("round 0 closed, idle");

      // back to back on the closed half, both phases
      register_bursts(0);

      // a write and a read offered together
      reg_write_read(bank_address(bank_word(3, 0, 1, 9), 0), 32'hDEAD_BEEF, bank_address(bank_word(3, 0, 1, 9), 1));
      reg_write_read(ADDR_LINES, 8'h3C, ADDR_LINES);
      reg_write_read(probe_address(200, 1), 8'hA5, probe_address(200, 1));
      axi_phase = 1;
      reg_write_read(ADDR_DEADLINE, 8'h44, ADDR_DEADLINE);
      reg_write_read(bank_address(bank_word(6, 0, 0, 14), 1), 0, bank_address(bank_word(6, 0, 0, 14), 0));
      axi_phase = 0;

      // counter clear against a drop
      counter_clear_race();

      // closed half read out and released
      check_half(0, 1, 8'h03);
      check_half(0, 0, 8'h0C);
      reg_write(ADDR_RELEASE, 3);
      check_state("released");
      check_counters();
      probe_write_race();
    endtask

    // Every line holds a report of symbol 40, and group 0 of its probe byte
    // is rewritten with all four signs flipped just after the round opens,
    // while those samples fill the arbiter. Each line must use the old code
    // for a prefix of its samples and the new one after. Line 3 then sends
    // symbol 41, whose bytes were written before the report was sent.
    task probe_write_race();
      bit [7:0] old_value;
      bit [7:0] new_value;
      old_value = 8'($urandom);
      new_value = old_value ^ 8'h55;
      reg_write(ADDR_LINES, 8'h01);
      reg_write(probe_address(40, 0), old_value);
      reg_write(probe_address(40, 1), $urandom);
      reg_write(probe_address(41, 0), $urandom);
      reg_write(probe_address(41, 1), $urandom);
      for (int n = 0; n < 8; n++)
        send_report(n, make_report(n, 40, window_shift, 0, 2, window_first, 8));
      send_report(3, make_report(3, 41, window_shift, 3, 2, window_first, 8));
      repeat (20) @(posedge vif.clk_dsp);
      settle();
      model.probe_race_begin(80, old_value, new_value);
      reg_write(ADDR_ROUND_START, 2);
      reg_write(probe_address(40, 0), new_value);
      reg_write(ADDR_STOP, 1);
      settle();
      strobe_to_deadline();
      wait_closed(0);
      settle();
      model.probe_race_end();
      check_state("probe race round closed");
      for (int n = 0; n < 8; n++)
        for (int d = 0; d < 4; d++)
          for (int i = 0; i < 8; i++)
            reg_check(bank_address(bank_word(d, 0, n, i), 1));
      for (int d = 4; d < 8; d++)
        for (int i = 0; i < 8; i++)
          reg_check(bank_address(bank_word(d, 0, 3, i), 1));
      reg_write(ADDR_RELEASE, 1);
      check_counters();
    endtask

    // =========================================================================
    // Runs: resets
    // =========================================================================

    // Window samples of line 2 sit in bytes 905 to 1001 of its report, so
    // the reset lands among them.
    localparam int RESET_WINDOW = 300;

    // Lines with reports in every state: accepted and streaming (0 to 2),
    // held (3), header only (4), dropped (5), done (6), accepted and
    // paused (7).
    function void traffic_for_reset(int round, int flag);
      int symbol;
      symbol = 16 * round;
      send_report(0, make_report(0, symbol + 1, 0, 0, 2, RESET_WINDOW, 4000));
      send_report(1, make_report(1, symbol + 1, 0, 0, 2, RESET_WINDOW, 4000));
      send_report(2, make_report(2, symbol + 1, 0, 0, 12, 0, 700), 30);
      send_report(3, make_report(3, (symbol + 19) % 512, 0, 0, 12, RESET_WINDOW, 200));
      send_stopping(4, make_report(4, symbol + 4, 0, 0, 12, RESET_WINDOW, 10), 3, flag);
      send_stopping(5, make_report(5, (symbol + 200) % 512, 0, 0, 12, RESET_WINDOW, 100), 60, flag);
      send_report(6, window_report(6, symbol + 6));
      send_stopping(7, window_report(7, symbol + 7), 5 + 3 * 12, flag);
    endfunction

    // Waits until line 2 is among its window samples, the other streaming
    // lines well inside their reports and the paused lines long settled.
    task wait_reset_point();
      real start;
      start = $realtime;
      repeat (1600) @(posedge vif.clk_core);
      forever begin
        if (line_item[2] != null && line_pos[2] >= 930 && line_pos[2] < 990
            && line_item[0] != null && line_pos[0] >= 100
            && line_item[1] != null && line_pos[1] >= 100)
          return;
        if ($realtime - start > 300000.0) begin
          fail("setup: streaming lines missed the reset point");
          return;
        end
        @(posedge vif.clk_dsp);
      end
    endtask

    task test_reset_dsp();
      int cycles;
      int grants;
      int slots;
      int gap;
      int kept;
      start_up();
      reg_write(ADDR_LINES, 8'h0F);
      reg_write(ADDR_DEADLINE, 2);
      set_window(RESET_WINDOW, 0);
      write_probes(0, 64);
      write_probes(400, 4);
      reg_write(ADDR_ROUND_START, 0);

      for (int pass = 0; pass < 2; pass++) begin
        int round;
        round = pass;
        traffic_for_reset(round, pass + 1);
        wait_reset_point();

        // a register write and read in flight across the reset
        fork
          begin
            reg_write(probe_address(400 + pass, 0), 8'h5A + pass);
            reg_check(probe_address(400 + pass, 0));
          end
          begin
            repeat (2) @(posedge vif.clk_dsp);
            reset_dsp_begin();
            send_report(0, window_report(0, 16 * round + 1));
            send_report(7, window_report(7, 16 * round + 7));
            full_round_reports(round, 8'h0F, 8);
            send_report(3, window_report(3, 16 * round + 19));
            reset_dsp_end(3 + pass);
          end
        join
        if (model.cuts.size() <= pass)
          fail("setup: the DSP reset fell outside the window samples of line 2");
        settle();
        check_state($sformatf("pass %0d after the DSP reset", pass));
        check_counters();
        strobe_to_deadline();
        wait_closed(round % 2);
        settle();
        check_state($sformatf("pass %0d round closed", pass));
        check_half(round % 2, 1, pass == 0 ? 8'hFF : 8'h8F);
        reg_write(ADDR_RELEASE, 1 << (round % 2));
      end
      reg_write(ADDR_STOP, 1);
      strobe_to_deadline();
      wait_closed(0);
      settle();
      check_half(0, 1, 8'h0F);
      reg_write(ADDR_RELEASE, 1);
      check_state("end");
      check_counters();

      // A joint reset clears everything, and reports sent after it are
      // held. The next round uses half 1 and nothing follows it, so the
      // measurement must come from that round alone.
      reset_all();
      write_probes(16, 16);
      set_window(0, 0);
      for (int n = 0; n < 8; n++)
        send_report(n, window_report(n, 16 + n));
      settle();
      check_state("reports held after the joint reset");
      check_counters();
      reg_write(ADDR_ROUND_START, 1);
      reg_write(ADDR_STOP, 1);
      strobe_to_deadline();
      wait_closed(1);
      settle();
      check_state("round 1 after the joint reset");
      read_perf(cycles, grants, slots, gap);
      kept = model.stats[model.stats.size() - 1].samples_kept;
      if (grants == 0 || grants > kept)
        fail($sformatf("round 1 after the joint reset: %0d grants measured, %0d samples kept", grants, kept));
      check_half(1, 1, 8'h21);
      reg_write(ADDR_RELEASE, 2);
      check_counters();
    endtask

    // Parity of the accesses taken since the joint reset.
    task make_parity(int parity);
      if (axi_taken % 2 != parity)
        reg_check(ADDR_ID);
    endtask

    task wait_ar_taken();
      do
        @(posedge vif.clk_axi);
      while (!(vif.s_axil_arvalid && vif.s_axil_arready));
    endtask

    task wait_aw_taken();
      do
        @(posedge vif.clk_axi);
      while (!(vif.s_axil_awvalid && vif.s_axil_awready));
    endtask

    // Pass 0 cuts a read, pass 1 a write; passes 2 and 3 reset with
    // nothing in flight after a LINES write that a repeated access would
    // show. The count of accesses taken is odd at passes 0 and 2.
    task test_reset_core();
      start_up();
      write_probes(0, 128);
      write_probes(400, 4);

      for (int pass = 0; pass < 4; pass++) begin
        bit [31:0] data;
        bit [31:0] want_data;
        bit [1:0]  want_resp;
        bit [1:0]  resp;
        bit [1:0]  bresp;
        longint    b_edge;
        longint    r_edge;
        bit        aborted;
        int        round;
        round = 2 * pass;
        reg_write(ADDR_LINES, 8'h0F);
        reg_write(ADDR_DEADLINE, 2);
        set_window(RESET_WINDOW, 0);
        reg_write(ADDR_ROUND_START, round);
        traffic_for_reset(round, pass + 1);
        wait_reset_point();

        case (pass)
          0: begin
            make_parity(0);
            model.peek(probe_address(401, 1), want_data, want_resp);
            fork
              axi_run(0, 0, 0, 1, probe_address(401, 1), bresp, data, resp, b_edge, r_edge, aborted);
              begin
                wait_ar_taken();
                reset_core_begin();
              end
            join
            if (!((resp == want_resp && data == want_data) || (resp == RESP_SLVERR && data == 0)))
              fail($sformatf("read cut by the core reset: response %0d data 0x%08x", resp, data));
          end
          1: begin
            make_parity(1);
            fork
              axi_run(1, ADDR_LINES, 8'h33, 0, 0, bresp, data, resp, b_edge, r_edge, aborted);
              begin
                wait_aw_taken();
                reset_core_begin();
              end
            join
            if (!(bresp == RESP_OKAY || bresp == RESP_SLVERR))
              fail($sformatf("write cut by the core reset: response %0d", bresp));
          end
          default: begin
            make_parity(pass % 2);
            reg_write(ADDR_LINES, 8'h5A);
            @(posedge vif.clk_core);
            reset_core_begin();
          end
        endcase
        if (axi_taken % 2 != (pass % 2 == 0))
          fail("setup: wrong parity of accesses at the core reset");
        repeat (6 + pass) @(posedge vif.clk_core);

        // an access and a header waiting from the first cycle after the reset
        send_report(6, window_report(6, 16 * round + 9));
        fork
          reset_core_end();
          begin
            @(posedge vif.rst_core_n);
            reg_check(ADDR_LINES);
          end
        join
        check_state($sformatf("pass %0d after the core reset", pass));
        for (int k = 0; k < 4; k++)
          reg_check(probe_address($urandom_range(127), $urandom_range(1)));
        reg_check(probe_address(401, 1));
        check_counters();

        // a full round after the reset
        reg_write(ADDR_LINES, 8'h0F);
        reg_write(ADDR_DEADLINE, 2);
        set_window(RESET_WINDOW, 0);
        reg_write(ADDR_ROUND_START, round);
        full_round_reports(round, 8'h0F, 0);
        line_resume[4] = pass + 1;
        line_resume[5] = pass + 1;
        line_resume[7] = pass + 1;
        wait_closed(0);
        reg_write(ADDR_STOP, 1);
        settle();
        check_state($sformatf("pass %0d round closed", pass));
        check_counters();
        check_half(0, 1, 8'h4D);
        if (model.opened && model.taking)
          strobe_to_deadline();
        settle();
        if (model.half_state[1] == HALF_CLOSED)
          wait_closed(1);
        reg_write(ADDR_RELEASE, 3);
        check_state($sformatf("pass %0d released", pass));
      end
    endtask

    task test_reset_axi();
      start_up();
      reg_write(ADDR_LINES, 8'h0F);
      reg_write(ADDR_DEADLINE, 2);
      set_window(0, 0);
      write_probes(0, 32);
      write_probes(400, 8);

      // round 0 closed, so there are words to read
      reg_write(ADDR_ROUND_START, 0);
      full_round_reports(0, 8'h0F, 0);
      wait_closed(0);
      settle();
      full_round_reports(1, 8'h0F, 0);

      for (int pass = 0; pass < 6; pass++) begin
        bit [31:0] data;
        bit [1:0]  resp;
        bit [1:0]  bresp;
        longint    b_edge;
        longint    r_edge;
        bit        aborted;
        int        w;

        // the last access before the reset clears a counter that a drop
        // then sets, so a repeated access would show
        w = bank_word(pass, 0, pass % 4, 3 + pass);
        make_parity(1 - pass % 2);
        reg_write(count_address(4, REASON_WRONG_LINE), 0);
        send_report(4, make_report(1, 40, 0, 0, 12, 0, 3));
        repeat (200) @(posedge vif.clk_core);
        case (pass / 2)
          0: begin
            @(posedge vif.clk_axi);
            reset_axi_begin();
          end
          1: begin
            fork
              axi_run(0, 0, 0, 1, bank_address(w, 1), bresp, data, resp, b_edge, r_edge, aborted);
              begin
                wait_ar_taken();
                reset_axi_begin();
              end
            join
            if (!aborted)
              fail("setup: the read finished before the register port reset");
            model.word_maybe_cleared(w);
          end
          default: begin
            fork
              axi_run(1, probe_address(402 + pass, 0), 8'hC3, 0, 0, bresp, data, resp, b_edge, r_edge, aborted);
              begin
                wait_aw_taken();
                reset_axi_begin();
              end
            join
            if (!aborted)
              fail("setup: the write finished before the register port reset");
            model.probe_maybe_written((402 + pass) * 2, 8'hC3);
          end
        endcase
        repeat (3 + pass) @(posedge vif.clk_axi);

        // the first access starts in the first cycle after the reset
        fork
          reset_axi_end();
          begin
            @(posedge vif.rst_axi_n);
            axi_phase = pass % 2;
            reg_check(count_address(4, REASON_WRONG_LINE));
            axi_phase = 0;
          end
        join
        reg_write(count_address(4, REASON_WRONG_LINE), 0);
        reg_check(bank_address(w, 0));
        reg_check(probe_address(402 + pass, 0));
        check_state($sformatf("pass %0d after the register port reset", pass));
      end

      // sums of both rounds are exact
      check_half(0, 1, 8'h1F);
      reg_write(ADDR_STOP, 1);
      reg_write(ADDR_RELEASE, 1);
      wait_closed(1);
      settle();
      check_state("round 1 closed");
      check_half(1, 1, 8'h1F);
      reg_write(ADDR_RELEASE, 3);
      check_counters();
      check_state("end");
    endtask

    // =========================================================================
    // Run: random
    // =========================================================================

    task service_half(int h);
      bit [7:0] victims;
      victims        = (8'($urandom) & 8'($urandom)) | (8'd1 << $urandom_range(7));
      axi_phase      = $urandom_range(1);
      axi_gap        = $urandom_range(3) == 0 ? $urandom_range(2) : 0;
      axi_ready_wait = $urandom_range(3) == 0 ? $urandom_range(2) : 0;
      case ($urandom_range(2))
        0: check_half(h, 1, victims);
        1: begin
          check_half(h, 0, victims);
          for (int k = 0; k < 20; k++)
            reg_write(bank_address(bank_word($urandom_range(7), h, $urandom_range(7), $urandom_range(31)),
                                   1'($urandom_range(1))), $urandom);
        end
        default: check_half(h, 0, victims);
      endcase
      reg_write(ADDR_RELEASE, 1 << h);
      axi_phase      = 0;
      axi_gap        = 0;
      axi_ready_wait = 0;
    endtask

    // Drops that cannot race with the end of the round, as the line still
    // has a report of the round to send.
    function void random_extra(int n, int round, int symbol);
      efc_report report;
      case ($urandom_range(9))
        0: send_report(n, mixed_report(n, symbol));
        1: send_report(n, mixed_report((n + 1 + $urandom_range(6)) % 8, symbol));
        2: send_report(n, cut_report(mixed_report(n, symbol), 1 + $urandom_range(3)));
        3: send_report(n, mixed_report(n, 16 * ((round + 31) % 32) + $urandom_range(15)));
        4: send_report(n, mixed_report(n, 16 * ((round + 2 + $urandom_range(20)) % 32) + $urandom_range(15)));
        default: ;
      endcase
    endfunction

    task random_collection();
      int       first_round;
      int       rounds;
      int       base;
      bit       deadline_round[4];
      bit       late_release[4];
      int       stall_line[4];
      int       symbols[$];
      int       pending[$];
      bit [7:0] mask;

      first_round = $urandom_range(31);
      rounds      = 3 + $urandom_range(1);
      mask        = ($urandom_range(2) == 0) ? 8'($urandom_range(1, 255)) : 8'hFF;
      reg_write(ADDR_LINES, mask);
      reg_write(ADDR_DEADLINE, 2 + $urandom_range(4));
      reg_write(ADDR_TIMEOUT, 1500);
      set_window($urandom_range(120), $urandom_range(2));
      write_probes(16 * first_round, 16 * rounds);
      base = model.rounds_opened;

      for (int k = 0; k < rounds; k++) begin
        deadline_round[k] = $urandom_range(2) == 0;
        late_release[k]   = $urandom_range(3) == 0;
        stall_line[k]     = -1;
        if (deadline_round[k] && $urandom_range(1))
          stall_line[k] = $urandom_range(7);
      end

      // streams of every round, each gated on the round before
      for (int n = 0; n < 8; n++)
        for (int k = 0; k < rounds; k++) begin
          int round;
          round = (first_round + k) % 32;
          send_control(n, ITEM_GATE, base + k);
          if (!mask[n] && !deadline_round[k]) begin
            send_control(n, ITEM_MARK, k + 1);
            continue;
          end
          symbols_of_round(round, symbols);
          if (deadline_round[k])
            symbols = symbols[0:$urandom_range(14)];
          foreach (symbols[j]) begin
            bit last;
            last = j == symbols.size() - 1;
            if (last && stall_line[k] == n) begin
              efc_report report;
              report = mixed_report(n, symbols[j]);
              send_control(n, ITEM_MARK, k + 1);
              send_stopping(n, report, 5 + $urandom_range(report.bytes.size() - 6), k + 1);
            end else
              send_report(n, mixed_report(n, symbols[j]), $urandom_range(3) == 0 ? 25 : 0);
            if (mask[n] && !last)
              random_extra(n, round, symbols[j]);
            if (!last && $urandom_range(7) == 0)
              send_control(n, ITEM_DELAY, $urandom_range(100));
          end
          if (stall_line[k] != n)
            send_control(n, ITEM_MARK, k + 1);
        end

      reg_write(ADDR_ROUND_START, first_round);

      for (int k = 0; k < rounds; k++) begin
        int h;
        wait_opened(base + k + 1);
        if (k == rounds - 1)
          reg_write(ADDR_STOP, 1);
        if (deadline_round[k]) begin
          wait_marks(8'hFF, k + 1);
          settle();
          if ($urandom_range(1))
            check_state("before the deadline");
          strobe_to_deadline();
          if (stall_line[k] >= 0) begin
            repeat (1800) @(posedge vif.clk_core);
            model.cut_timeout();
            line_resume[stall_line[k]] = k + 1;
          end
        end
        h = (first_round + k) % 2;
        wait_closed(h);
        pending.push_back(h);
        if (late_release[k] && k < rounds - 1 && pending.size() < 2)
          continue;
        if (pending.size() == 2) begin
          settle();
          check_state("both halves closed");
        end
        while (pending.size() > 0)
          service_half(pending.pop_front());
      end

      // close whatever the STOP left behind
      settle();
      if (model.opened && model.taking)
        strobe_to_deadline();
      settle();
      for (int h = 0; h < 2; h++)
        if (model.half_state[h] == HALF_CLOSED) begin
          wait_closed(h);
          service_half(h);
        end
      settle();
      check_state("collection done");
      check_counters();
    endtask

    task test_random();
      start_up();
      for (int c = 0; c < 2; c++) begin
        random_collection();
        case ($urandom_range(3))
          0: begin
            reset_dsp_begin();
            reset_dsp_end();
          end
          1: begin
            @(posedge vif.clk_axi);
            reset_axi_begin();
            repeat (4) @(posedge vif.clk_axi);
            reset_axi_end();
          end
          2: begin
            @(posedge vif.clk_core);
            reset_core_begin();
            repeat (5) @(posedge vif.clk_core);
            reset_core_end();
          end
          default: ;
        endcase
        check_state("after the reset between collections");
      end
    endtask

    // =========================================================================
    // Entry
    // =========================================================================

    task run();
      vif.armed              = 0;
      vif.drive_rst_core_n   = 0;
      vif.drive_rst_axi_n    = 0;
      vif.drive_rst_dsp_n    = 0;
      vif.drive_probe_strobe = 0;
      vif.drive_scan_en      = 0;
      vif.drive_scan_mode    = 0;
      vif.drive_scan_in      = 0;
      axi_idle();
      for (int n = 0; n < 8; n++)
        line_idle(n);
      start_ns        = $realtime;
      fork
        monitor();
        line_driver(0);
        line_driver(1);
        line_driver(2);
        line_driver(3);
        line_driver(4);
        line_driver(5);
        line_driver(6);
        line_driver(7);
      join_none
      case (test_name)
        "workload":   test_workload();
        "order":      test_order();
        "drops":      test_drops();
        "deadline":   test_deadline();
        "saturate":   test_saturate();
        "registers":  test_registers();
        "reset_dsp":  test_reset_dsp();
        "reset_core": test_reset_core();
        "reset_axi":  test_reset_axi();
        "random":     test_random();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase
      repeat (20) @(posedge vif.clk_core);
      for (int n = 0; n < 8; n++)
        if (!lines_empty(8'(1 << n)))
          fail($sformatf("line %0d still holds bytes at the end of the run", n));
      finish_run();
    endtask

    // =========================================================================
    // Run: register port reset against raised readys
    // =========================================================================

    // Offers one access and waits for the edge that raises its readys. In
    // the first or second core cycle after that edge rst_axi_n falls and the
    // valids drop in the same step, while address and data stay driven.
    task cut_offered(bit do_write, bit [15:0] addr, bit [31:0] data, int core_cycle);
      int edges;
      bit raised;
      @(posedge vif.clk_axi);
      #(DRIVE_NS);
      if (do_write) begin
        vif.drive_s_axil_awaddr  = addr;
        vif.drive_s_axil_wdata   = data;
        vif.drive_s_axil_awvalid = 1;
        vif.drive_s_axil_wvalid  = 1;
      end else begin
        vif.drive_s_axil_araddr  = addr;
        vif.drive_s_axil_arvalid = 1;
      end
      vif.drive_s_axil_bready = 1;
      vif.drive_s_axil_rready = 1;

      // edge that raises the readys
      edges = 0;
      do begin
        @(posedge vif.clk_axi);
        #(DRIVE_NS);
        edges++;
        raised = do_write ? vif.s_axil_awready && vif.s_axil_wready : vif.s_axil_arready;
      end while (!raised && edges < 200);
      if (!raised) begin
        fail($sformatf("setup: access to 0x%04x never raised its readys", addr));
        axi_idle();
        return;
      end

      // reset and withdrawal in one step
      #(core_cycle * core_period_ns + 4.0);
      vif.drive_rst_axi_n      = 0;
      vif.drive_s_axil_awvalid = 0;
      vif.drive_s_axil_wvalid  = 0;
      vif.drive_s_axil_arvalid = 0;
      vif.drive_s_axil_bready  = 0;
      vif.drive_s_axil_rready  = 0;
      #(0.5);
      if (do_write && (vif.s_axil_awready || vif.s_axil_wready))
        fail($sformatf("write to 0x%04x withdrawn in core cycle %0d of the reset: awready %0b wready %0b after the assertion",
                       addr, core_cycle, vif.s_axil_awready, vif.s_axil_wready));
      if (!do_write && vif.s_axil_arready)
        fail($sformatf("read of 0x%04x withdrawn in core cycle %0d of the reset: arready high after the assertion",
                       addr, core_cycle));

      repeat (3) @(posedge vif.clk_axi);
      reset_axi_end();
    endtask

    task test_reset_axi_cut();
      start_up();
      reg_write(ADDR_LINES, 8'h0F);
      reg_write(ADDR_DEADLINE, 2);
      set_window(0, 0);
      write_probes(0, 16);

      // round 0 closed, so BANK_RC reads are taken
      reg_write(ADDR_ROUND_START, 0);
      full_round_reports(0, 8'h0F, 0);
      wait_closed(0);
      settle();
      reg_check(ADDR_TIMEOUT);

      for (int cycle = 0; cycle < 2; cycle++) begin
        bit [31:0] data;
        bit [1:0]  resp;
        int        w;

        // write to TIMEOUT withdrawn
        cut_offered(1, ADDR_TIMEOUT, 32'h0000_B0B3, cycle);
        reg_check(ADDR_TIMEOUT);

        // BANK_RC read withdrawn, word then read without clearing
        w = bank_word(1 + cycle, 0, 2 * cycle + 1, 5 + cycle);
        model.peek(bank_address(w, 0), data, resp);
        if (resp != RESP_OKAY || data == 0)
          fail($sformatf("setup: word %0d holds no sum to lose (0x%08x, response %0d)", w, data, resp));
        cut_offered(0, bank_address(w, 1), 0, cycle);
        reg_check(bank_address(w, 0));
        check_state($sformatf("withdrawn accesses in core cycle %0d", cycle));
      end

      // whole half and the next round
      check_half(0, 1, 8'h0F);
      reg_write(ADDR_RELEASE, 1);
      reg_write(ADDR_STOP, 1);
      strobe_to_deadline();
      wait_closed(1);
      settle();
      reg_write(ADDR_RELEASE, 2);
      check_counters();
      check_state("end");
    endtask

    // =========================================================================
    // Run: forwarding
    // =========================================================================

    // Report lengths of lines 1 to 7 in each pass, 0 for an idle line. All
    // bytes lie inside the block when the round opens, so these lengths fix
    // the distance between the two updates of word 3 by line 0. On the RTL
    // the passes give 7, 5, 5, 1, 1, 2, 2, 3, 3, 3, 3, 4, 4 and 3 arbiter
    // cycles. The distance of 3, where only W2 holds the earlier sum, is
    // kept in both halves and with busy lines on either side of line 0.
    localparam int FORWARDING_PASSES = 14;
    localparam int BUSY_WORDS        = 8;

    int forwarding_length[FORWARDING_PASSES][7] = '{
      '{0, 0, 0, 0, 0, 0, 0}, '{1, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 2},
      '{2, 3, 2, 0, 0, 0, 0}, '{3, 3, 0, 0, 0, 0, 0}, '{0, 5, 2, 0, 0, 0, 0},
      '{0, 6, 4, 0, 0, 0, 0}, '{6, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 6},
      '{8, 8, 0, 0, 0, 0, 0}, '{0, 0, 0, 8, 0, 8, 0}, '{7, 7, 7, 0, 0, 0, 0},
      '{0, 0, 0, 0, 7, 7, 7}, '{0, 0, 0, 0, 6, 0, 0}
    };

    // Line 0 meets word 3 with the last sample of its first report and the
    // first of its second. Both samples are nonzero, so a lost update shows
    // in every disturber whatever its code.
    task test_forwarding();
      start_up();
      reg_write(ADDR_LINES, 8'hFF);
      set_window(0, 0);
      write_probes(160, 32);

      for (int k = 0; k < FORWARDING_PASSES; k++) begin
        int round;
        int h;
        round = 10 + k % 2;
        h     = round % 2;
        send_report(0, fixed_report(0, 16 * round, 3, 2, window_first, 4, 1, -2));
        send_report(0, fixed_report(0, 16 * round + 1, 3, 2, window_first + 3, 4, -2, 1));
        for (int n = 1; n < 8; n++)
          if (forwarding_length[k][n - 1] > 0)
            send_report(n, make_report(n, 16 * round, 0, 3, 2, window_first, forwarding_length[k][n - 1]));
        repeat (20) @(posedge vif.clk_dsp);
        settle();
        if (!lines_empty(8'hFF))
          fail("setup: the forwarding reports do not fit inside the block");

        reg_write(ADDR_ROUND_START, round);
        reg_write(ADDR_STOP, 1);
        strobe_to_deadline();
        wait_closed(h);
        settle();
        check_state($sformatf("forwarding pass %0d closed", k));
        for (int d = 0; d < 8; d++)
          for (int i = 0; i < 7; i++)
            reg_check(bank_address(bank_word(d, h, 0, i), 1));
        reg_write(ADDR_RELEASE, 1 << h);
      end

      // rows of the busy lines
      for (int h = 0; h < 2; h++)
        for (int d = 0; d < 8; d++)
          for (int n = 1; n < 8; n++)
            for (int i = 0; i < BUSY_WORDS; i++)
              reg_check(bank_address(bank_word(d, h, n, i), 1));
      check_counters();
      check_state("end");
    endtask

    // =========================================================================
    // Entry of added runs
    // =========================================================================

    // Same start and end as run(), which is left as it stands so that the
    // second revision's bench patch still applies without offset.
    // All three resets asserted between the parts of a joined run; the next
    // part's start_up then releases them as at power-up.
    task restart();
      @(posedge vif.clk_core);
      #(4.0);
      vif.drive_rst_core_n = 0;
      vif.drive_rst_axi_n  = 0;
      vif.drive_rst_dsp_n  = 0;
      axi_taken = 0;
    endtask

    task run_added();
      string parts[$];
      string part;
      vif.armed              = 0;
      vif.drive_rst_core_n   = 0;
      vif.drive_rst_axi_n    = 0;
      vif.drive_rst_dsp_n    = 0;
      vif.drive_probe_strobe = 0;
      vif.drive_scan_en      = 0;
      vif.drive_scan_mode    = 0;
      vif.drive_scan_in      = 0;
      axi_idle();
      for (int n = 0; n < 8; n++)
        line_idle(n);
      start_ns = $realtime;
      fork
        monitor();
        line_driver(0);
        line_driver(1);
        line_driver(2);
        line_driver(3);
        line_driver(4);
        line_driver(5);
        line_driver(6);
        line_driver(7);
      join_none
      // A name of several added runs joined by '+' runs them in turn, each
      // from all three resets asserted, as at power-up; the bench takes
      // twelve runs at most.
      parts = '{};
      part  = "";
      for (int i = 0; i < test_name.len(); i++) begin
        if (test_name[i] == "+") begin
          parts.push_back(part);
          part = "";
        end else begin
          part = {part, string'(test_name[i])};
        end
      end
      parts.push_back(part);
      foreach (parts[k]) begin
        if (k > 0) begin
          repeat (20) @(posedge vif.clk_core);
          if (!lines_empty(8'hFF))
            fail($sformatf("lines still hold bytes at the end of part %s", parts[k - 1]));
          restart();
        end
        case (parts[k])
          "reset_axi_cut": test_reset_axi_cut();
          "forwarding":    test_forwarding();
          default:         fail($sformatf("unknown test %s", parts[k]));
        endcase
      end
      repeat (20) @(posedge vif.clk_core);
      for (int n = 0; n < 8; n++)
        if (!lines_empty(8'(1 << n)))
          fail($sformatf("line %0d still holds bytes at the end of the run", n));
      finish_run();
    endtask

  endclass

endpackage
