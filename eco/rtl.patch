diff -ruN a/rtl/efc_lane.sv b/rtl/efc_lane.sv
--- a/rtl/efc_lane.sv
+++ b/rtl/efc_lane.sv
@@ -10,9 +10,11 @@
   input  logic [11:0] sample_im,
   input  logic [31:0] bank_rdata,
   input  logic        probe_sub,
+  input  logic        probe_high,
   input  logic [3:0]  forward_select,
   input  logic        add,
   output logic [31:0] write_data,
+  output logic        zero_element,
   input  logic        read_select,
   input  logic [31:0] chain_in,
   output logic [31:0] chain_out
@@ -58,6 +60,7 @@
   logic [11:0] l2_im;
   logic [31:0] read_data;
   logic        subtract;
+  logic        code_high;
   logic [31:0] w1_data;
   logic [31:0] w2_data;
   logic [31:0] next_data;
@@ -70,6 +73,7 @@
     l2_im      <= l1_im;
     read_data  <= bank_rdata;
     subtract   <= probe_sub;
+    code_high  <= probe_high;
     write_data <= next_data;
     w1_data    <= write_data;
     w2_data    <= w1_data;
@@ -100,4 +104,13 @@
     end
   end
 
+  // ===========================================================================
+  // Zero element
+  // ===========================================================================
+
+  // Code 10 leaves the word as it is. The sum is still formed, but the lane
+  // control drops the write and its forwarding entry. Code 11 subtracts as
+  // in the base revision.
+  assign zero_element = add & code_high & ~subtract;
+
 endmodule
diff -ruN a/rtl/efc_lane_ctrl.sv b/rtl/efc_lane_ctrl.sv
--- a/rtl/efc_lane_ctrl.sv
+++ b/rtl/efc_lane_ctrl.sv
@@ -19,11 +19,14 @@
   // Bank read data and probe codes, entry 2 * phase + lane
   input  logic [64*PHASES-1:0]  bank_rdata,
   input  logic [2*PHASES-1:0]   probe_sub,
+  input  logic [2*PHASES-1:0]   probe_high,
 
   // Lanes
   output logic [1:0]            lane_enable,
   output logic [63:0]           lane_rdata,
   output logic [1:0]            lane_sub,
+  output logic [1:0]            lane_high,
+  input  logic [1:0]            lane_zero,
   output logic [7:0]            lane_select,
   output logic                  lane_add,
 
@@ -45,6 +48,7 @@
   logic [1:0]           l1_write;
   logic [1:0]           l2_use;
   logic [1:0]           l2_write;
+  logic [1:0]           l2_store;
   logic [1:0]           w_valid;
   logic [1:0]           w1_valid;
 
@@ -70,12 +74,20 @@
       l1_write <= op_write;
       l2_use   <= l1_use;
       l2_write <= l1_write;
-      w_valid  <= l2_write;
+      w_valid  <= l2_store;
       w1_valid <= w_valid;
     end
   end
 
   // ===========================================================================
+  // Zero elements
+  // ===========================================================================
+
+  // A zero element drops the lane's write and with it the forwarding entry,
+  // so a later sample to the word takes the older entry or the bank word.
+  assign l2_store = l2_write & ~lane_zero;
+
+  // ===========================================================================
   // Forwarding compares
   // ===========================================================================
 
@@ -92,7 +104,7 @@
 
   always_comb begin
     for (int lane = 0; lane < 2; lane++) begin
-      next_select[4*lane]   = match_l2 & l2_write[lane];
+      next_select[4*lane]   = match_l2 & l2_store[lane];
       next_select[4*lane+1] = ~next_select[4*lane] & match_w & w_valid[lane];
       next_select[4*lane+2] = ~next_select[4*lane] & ~next_select[4*lane+1] & match_w1 & w1_valid[lane];
       next_select[4*lane+3] = ~next_select[4*lane] & ~next_select[4*lane+1] & ~next_select[4*lane+2];
@@ -118,12 +130,14 @@
   if (PHASES == 1) begin : g_direct
     assign lane_rdata = bank_rdata;
     assign lane_sub   = probe_sub;
+    assign lane_high  = probe_high;
     assign bank_write = w_valid;
   end else begin : g_phased
     // The top address bit is the phase. Phase 1 reaches the banks four above
     // those of phase 0.
     assign lane_rdata = l1_address[9] ? bank_rdata[127:64] : bank_rdata[63:0];
     assign lane_sub   = l1_address[9] ? probe_sub[3:2] : probe_sub[1:0];
+    assign lane_high  = l1_address[9] ? probe_high[3:2] : probe_high[1:0];
     assign bank_write = {w_valid & {2{w_address[9]}}, w_valid & {2{~w_address[9]}}};
   end
 
diff -ruN a/rtl/gianyar_efc.sv b/rtl/gianyar_efc.sv
--- a/rtl/gianyar_efc.sv
+++ b/rtl/gianyar_efc.sv
@@ -345,13 +345,15 @@
     .rdata1 (probe_rdata1)
   );
 
-  // Bit 0 of the code of disturber d. Bit 1 of every code is reserved and
-  // left unconnected.
+  // Bits 0 and 1 of the code of disturber d
   logic [7:0] probe_sub;
+  logic [7:0] probe_high;
 
   for (genvar d = 0; d < 4; d++) begin : g_probe_sub
-    assign probe_sub[d]     = probe_rdata0[2*d];
-    assign probe_sub[d + 4] = probe_rdata1[2*d];
+    assign probe_sub[d]      = probe_rdata0[2*d];
+    assign probe_sub[d + 4]  = probe_rdata1[2*d];
+    assign probe_high[d]     = probe_rdata0[2*d + 1];
+    assign probe_high[d + 4] = probe_rdata1[2*d + 1];
   end
 
   // ===========================================================================
@@ -366,6 +368,8 @@
   logic [LANES-1:0]      lane_enable;
   logic [32*LANES-1:0]   lane_rdata;
   logic [LANES-1:0]      lane_sub;
+  logic [LANES-1:0]      lane_high;
+  logic [LANES-1:0]      lane_zero;
   logic [4*LANES-1:0]    lane_select;
   logic [CHANNELS-1:0]   lane_add;
   logic [32*LANES-1:0]   write_data;
@@ -373,11 +377,13 @@
   for (genvar c = 0; c < CHANNELS; c++) begin : u_lane_ctrl
     logic [64*PHASES-1:0] channel_rdata;
     logic [2*PHASES-1:0]  channel_sub;
+    logic [2*PHASES-1:0]  channel_high;
     logic [2*PHASES-1:0]  channel_write;
 
     for (genvar p = 0; p < PHASES; p++) begin : g_phase
       assign channel_rdata[64*p +: 64]  = bank_rdata[32*(2*c + 4*p) +: 64];
       assign channel_sub[2*p +: 2]      = probe_sub[2*c + 4*p +: 2];
+      assign channel_high[2*p +: 2]     = probe_high[2*c + 4*p +: 2];
       assign bank_write[2*c + 4*p +: 2] = channel_write[2*p +: 2];
     end
 
@@ -392,9 +398,12 @@
       .op_add      (op_add),
       .bank_rdata  (channel_rdata),
       .probe_sub   (channel_sub),
+      .probe_high  (channel_high),
       .lane_enable (lane_enable[2*c +: 2]),
       .lane_rdata  (lane_rdata[64*c +: 64]),
       .lane_sub    (lane_sub[2*c +: 2]),
+      .lane_high   (lane_high[2*c +: 2]),
+      .lane_zero   (lane_zero[2*c +: 2]),
       .lane_select (lane_select[8*c +: 8]),
       .lane_add    (lane_add[c]),
       .bank_write  (channel_write),
@@ -427,9 +436,11 @@
       .sample_im      (op_im),
       .bank_rdata     (lane_rdata[32*d +: 32]),
       .probe_sub      (lane_sub[d]),
+      .probe_high     (lane_high[d]),
       .forward_select (lane_select[4*d +: 4]),
       .add            (lane_add[d/2]),
       .write_data     (write_data[32*d +: 32]),
+      .zero_element   (lane_zero[d]),
       .read_select    (read_select[d]),
       .chain_in       (chain_in),
       .chain_out      (lane_chain[32*d +: 32])
