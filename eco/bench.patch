diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -22,14 +22,15 @@
                   $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                   $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
 
-BENCH_DEFINES  := -DFUNCTIONAL -DUNIT_DELAY=
+BENCH_DEFINES  := -DFUNCTIONAL -DUNIT_DELAY= -DEFC_REV2
 BENCH_FLAGS    := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --top-module $(BENCH_TOP) -j $(BENCH_THREADS)
 
 BENCH_PERIOD   := 13.333
 BENCH_RUNS     := test=workload test=order test=drops test=deadline test=saturate \
                   test=registers test=reset_dsp test=reset_core test=reset_axi \
-                  test=random,seed=1 test=random,seed=2
+                  test=random,seed=1 test=random,seed=2 \
+                  test=zero_codes test=zero_saturate test=zero_forwarding
 
 BENCH_SIM      := $(BENCH_DIR)/obj/V$(BENCH_TOP)
 
diff -ruN a/tb/efc_bench.sv b/tb/efc_bench.sv
--- a/tb/efc_bench.sv
+++ b/tb/efc_bench.sv
@@ -1524,7 +1524,12 @@
           bit [7:0] value;
           for (int d = 0; d < 4; d++) begin
             value[2 * d]     = d % 2;
+`ifdef EFC_REV2
+            // code 10 no longer adds
+            value[2 * d + 1] = (d % 2) ? 1'($urandom_range(1)) : 1'b0;
+`else
             value[2 * d + 1] = 1'($urandom_range(1));
+`endif
           end
           reg_write(probe_address(s, g), value);
         end
@@ -1717,6 +1722,154 @@
     endtask
 
     // =========================================================================
+    // Runs: zero elements
+    // =========================================================================
+
+    // Codes of disturber d in bits [2d+1:2d]
+    task write_codes(int symbol, bit [15:0] codes);
+      for (int g = 0; g < 2; g++)
+        reg_write(probe_address(symbol % 512, g), codes[8 * g +: 8]);
+    endtask
+
+    task zero_collect(int round);
+      repeat (20) @(posedge vif.clk_dsp);
+      settle();
+      reg_write(ADDR_ROUND_START, round);
+      reg_write(ADDR_STOP, 1);
+      wait_closed(round % 2);
+      settle();
+      check_state($sformatf("round %0d closed", round));
+    endtask
+
+    // In round 0 every probe byte holds codes 10 and 11 side by side. In
+    // round 1 symbols with code 10 on every disturber alternate with
+    // symbols of normal codes, so each word takes zero elements both before
+    // and after its updates.
+    task test_zero_codes();
+      start_up();
+      set_window(0, 0);
+
+      for (int s = 0; s < 16; s++) begin
+        bit [15:0] codes;
+        codes = 16'($urandom);
+        for (int g = 0; g < 2; g++) begin
+          int zero_at;
+          zero_at = $urandom_range(3);
+          codes[8 * g + 2 * zero_at +: 2]             = 2'b10;
+          codes[8 * g + 2 * ((zero_at + 1) % 4) +: 2] = 2'b11;
+        end
+        write_codes(s, codes);
+      end
+      full_round_reports(0, 8'hFF, 0);
+      zero_collect(0);
+      check_half(0, 1);
+      reg_write(ADDR_RELEASE, 1);
+
+      for (int s = 0; s < 16; s++) begin
+        bit [15:0] codes;
+        codes = 16'hAAAA;
+        if (s % 2)
+          for (int d = 0; d < 8; d++)
+            codes[2 * d +: 2] = ($urandom_range(2) == 0) ? 2'b11 : 2'($urandom_range(1));
+        write_codes(16 + s, codes);
+      end
+      full_round_reports(1, 8'hFF, 0);
+      zero_collect(1);
+      check_half(1, 1);
+      reg_write(ADDR_RELEASE, 2);
+      check_counters();
+    endtask
+
+    // Rounds 0 and 2 pile up in half 0 with plain signs until the words of
+    // lines 0 to 3 sit at the limits. From symbol 34 on, all disturbers but
+    // one take code 10 on those saturated words, and the last symbols pull
+    // back with codes 10 and 11 mixed.
+    task test_zero_saturate();
+      start_up();
+      reg_write(ADDR_LINES, 8'h0F);
+      set_window(0, 0);
+
+      for (int s = 0; s < 16; s++)
+        write_codes(s, 16'h4444);
+      saturate_round(0, 1);
+      zero_collect(0);
+      check_half(0, 0, 8'h0F);
+      reg_write(ADDR_RELEASE, 1);
+
+      for (int s = 32; s < 48; s++) begin
+        bit [15:0] codes;
+        codes = 16'h4444;
+        if (s >= 34 && s < 44)
+          for (int d = 0; d < 8; d++)
+            if (d != s % 8)
+              codes[2 * d +: 2] = 2'b10;
+        if (s >= 44)
+          for (int d = 0; d < 8; d++)
+            codes[2 * d +: 2] = (d % 2) ? 2'b10 : 2'b11;
+        write_codes(s, codes);
+      end
+      saturate_round(2, 1);
+      zero_collect(2);
+      check_half(0, 1, 8'h0F);
+      reg_write(ADDR_RELEASE, 1);
+      check_counters();
+    endtask
+
+    // First and second code of the contention word, one pair a disturber,
+    // rotated by one disturber each pass
+    bit [3:0] zero_pairs[8] = '{4'b0010, 4'b0110, 4'b1110, 4'b1000,
+                                4'b1001, 4'b1011, 4'b1010, 4'b1100};
+
+    // The contention passes of the saturate run, with the word that line 0
+    // updates twice taking code 10 before or after the other update on
+    // every disturber. The passes reach distances of 1, 2 and 4 arbiter cycles.
+    task test_zero_forwarding();
+      start_up();
+      reg_write(ADDR_LINES, 8'hFF);
+      set_window(0, 0);
+      for (int k = 0; k < CONTENTION_PASSES; k++) begin
+        bit [15:0] first_codes;
+        bit [15:0] second_codes;
+        int        round;
+        int        h;
+        round = 10 + k % 2;
+        h     = round % 2;
+        for (int d = 0; d < 8; d++) begin
+          first_codes[2 * d +: 2]  = zero_pairs[(d + k) % 8][3:2];
+          second_codes[2 * d +: 2] = zero_pairs[(d + k) % 8][1:0];
+        end
+        write_codes(16 * round, first_codes);
+        write_codes(16 * round + 1, second_codes);
+        send_report(0, make_report(0, 16 * round, 0, 3, 2, window_first, 4));
+        send_report(0, make_report(0, 16 * round + 1, 0, 3, 2, window_first + 3, 4));
+        for (int n = 1; n < 4; n++)
+          if (contention_length[k][n - 1] > 0)
+            send_report(n, make_report(n, 16 * round, 0, 3, 2, window_first, contention_length[k][n - 1]));
+        repeat (20) @(posedge vif.clk_dsp);
+        settle();
+        if (!lines_empty(8'h0F))
+          fail("setup: the contention reports do not fit inside the block");
+        reg_write(ADDR_ROUND_START, round);
+        reg_write(ADDR_STOP, 1);
+        strobe_to_deadline();
+        wait_closed(h);
+        settle();
+        check_state($sformatf("zero contention pass %0d closed", k));
+        for (int d = 0; d < 8; d++)
+          for (int i = 0; i < 7; i++)
+            reg_check(bank_address(bank_word(d, h, 0, i), 1));
+        reg_write(ADDR_RELEASE, 1 << h);
+      end
+
+      for (int h = 0; h < 2; h++)
+        for (int d = 0; d < 8; d++)
+          for (int n = 1; n < 4; n++)
+            for (int i = 0; i < 8; i++)
+              reg_check(bank_address(bank_word(d, h, n, i), 1));
+      check_counters();
+    endtask
+
+    // =========================================================================
     // Run: registers
     // =========================================================================
 
@@ -2496,17 +2649,20 @@
         line_driver(7);
       join_none
       case (test_name)
-        "workload":   test_workload();
-        "order":      test_order();
-        "drops":      test_drops();
-        "deadline":   test_deadline();
-        "saturate":   test_saturate();
-        "registers":  test_registers();
-        "reset_dsp":  test_reset_dsp();
-        "reset_core": test_reset_core();
-        "reset_axi":  test_reset_axi();
-        "random":     test_random();
-        default:      fail($sformatf("unknown test %s", test_name));
+        "workload":        test_workload();
+        "order":           test_order();
+        "drops":           test_drops();
+        "deadline":        test_deadline();
+        "saturate":        test_saturate();
+        "zero_codes":      test_zero_codes();
+        "zero_saturate":   test_zero_saturate();
+        "zero_forwarding": test_zero_forwarding();
+        "registers":       test_registers();
+        "reset_dsp":       test_reset_dsp();
+        "reset_core":      test_reset_core();
+        "reset_axi":       test_reset_axi();
+        "random":          test_random();
+        default:           fail($sformatf("unknown test %s", test_name));
       endcase
       repeat (20) @(posedge vif.clk_core);
       for (int n = 0; n < 8; n++)
diff -ruN a/tb/efc_ref_model.sv b/tb/efc_ref_model.sv
--- a/tb/efc_ref_model.sv
+++ b/tb/efc_ref_model.sv
@@ -85,6 +85,16 @@
     return value;
   endfunction
 
+  // The second revision reads code 10 as a zero element, which leaves the
+  // word unchanged. Code 11 still subtracts.
+  function automatic int code_sign(bit [1:0] code);
+`ifdef EFC_REV2
+    if (code == 2'b10)
+      return 0;
+`endif
+    return code[0] ? -1 : 1;
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Report builder
   // ---------------------------------------------------------------------------
@@ -960,13 +970,13 @@
         if (probe_other[k])
           error($sformatf("setup: probe byte %0d used while its value is uncertain", k));
         code = probe[k][2 * (d % 4) +: 2];
-        sign = code[0] ? -1 : 1;
+        sign = code_sign(code);
         w = bank_word(d, half, victim, index);
         if (race_on && k == race_probe) begin
           int old_sign;
           int new_sign;
-          old_sign = race_old[2 * (d % 4)] ? -1 : 1;
-          new_sign = race_new[2 * (d % 4)] ? -1 : 1;
+          old_sign = code_sign(race_old[2 * (d % 4) +: 2]);
+          new_sign = code_sign(race_new[2 * (d % 4) +: 2]);
           if (alt_on[w]) begin
             error($sformatf("setup: overlapping uncertain samples at word %0d", w));
             continue;
