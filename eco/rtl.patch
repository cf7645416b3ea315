diff -ruN a/rtl/adc_input.sv b/rtl/adc_input.sv
--- a/rtl/adc_input.sv
+++ b/rtl/adc_input.sv
@@ -20,7 +20,8 @@
   output logic        word_ready,
   output logic        word_last,
   output logic        word_restart,
-  output logic        dropped
+  output logic        dropped,
+  output logic        clipped           // the word accepted in the previous cycle had an end code
 );
 
   // INPUT REGISTERS
@@ -114,6 +115,13 @@
     end
   end
 
+  // END CODES
+  logic in_clipped;
+
+  assign in_clipped = in_x  == 14'h2000 || in_x  == 14'h1FFF
+                   || in_dx == 14'h2000 || in_dx == 14'h1FFF
+                   || in_dy == 14'h2000 || in_dy == 14'h1FFF;
+
   // WORD REGISTERS
   logic last_accepted;
 
@@ -126,9 +134,11 @@
       last_accepted <= 1'b0;
       word_restart  <= 1'b0;
       dropped       <= 1'b0;
+      clipped       <= 1'b0;
     end else begin
       word_valid <= accept;
       dropped    <= drop;
+      clipped    <= accept && in_clipped;
       if (accept) begin
         word_first    <= in_first || held_first;
         word_state    <= in_first ? in_state : held_state;
diff -ruN a/rtl/cfg_bridge.sv b/rtl/cfg_bridge.sv
--- a/rtl/cfg_bridge.sv
+++ b/rtl/cfg_bridge.sv
@@ -34,6 +34,7 @@
   input  logic        skipped,
   input  logic        abandoned,
   input  logic        span_done,
+  input  logic        clipped,
 
   // TABLES
   output logic        tw_men,
@@ -69,6 +70,7 @@
   logic is_status;
   logic is_config;
   logic is_counter;
+  logic is_clipped;
   logic allowed;
 
   assign in_regs    = req_addr[9:8] == 2'd0;
@@ -78,7 +80,8 @@
   assign is_ctrl    = in_regs && reg_index == 8'h00;
   assign is_status  = in_regs && reg_index == 8'h01;
   assign is_config  = in_regs && reg_index >= 8'h02 && reg_index <= 8'h06;
-  assign is_counter = in_regs && reg_index >= 8'h10 && reg_index <= 8'h14;
+  assign is_counter = in_regs && reg_index >= 8'h10 && reg_index <= 8'h15;
+  assign is_clipped = in_regs && reg_index == 8'h15;
   assign allowed    = idle || req_forced;
 
   // COPY AFTER A CORE RESET
@@ -291,6 +294,25 @@
     end
   end
 
+  // CLIPPED WORDS
+  // Any write that the core performs clears the count, at any time; one
+  // held between a core reset and the copy does not. A word clipped in the
+  // cycle of the clear is counted after it.
+  logic [15:0] count_clipped;
+  logic        clear_clipped;
+
+  assign clear_clipped = exec && req_we && is_clipped && !held;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count_clipped <= 16'd0;
+    end else if (clear_clipped) begin
+      count_clipped <= {15'd0, clipped};
+    end else if (clipped && count_clipped != 16'hFFFF) begin
+      count_clipped <= count_clipped + 16'd1;
+    end
+  end
+
   // ANSWER
   logic [31:0] reg_value;
   logic        refused;
@@ -315,7 +337,8 @@
         3'd1:    reg_value = {16'd0, count_overruns};
         3'd2:    reg_value = {16'd0, count_skipped};
         3'd3:    reg_value = {16'd0, count_abandoned};
-        default: reg_value = {16'd0, count_spans};
+        3'd4:    reg_value = {16'd0, count_spans};
+        default: reg_value = {16'd0, count_clipped};
       endcase
     end
   end
diff -ruN a/rtl/ova_rx.sv b/rtl/ova_rx.sv
--- a/rtl/ova_rx.sv
+++ b/rtl/ova_rx.sv
@@ -130,6 +130,7 @@
   logic [11:0] cfg_gate_width;
   logic [8:0]  cfg_taper_len;
   logic        dropped;
+  logic        clipped;
   logic        skipped;
   logic        abandoned;
   logic        span_done;
@@ -196,7 +197,8 @@
     .word_ready   (word_ready),
     .word_last    (word_last),
     .word_restart (word_restart),
-    .dropped      (dropped)
+    .dropped      (dropped),
+    .clipped      (clipped)
   );
 
   phase_tracker u_phase_tracker (
@@ -341,6 +343,7 @@
     .skipped        (skipped),
     .abandoned      (abandoned),
     .span_done      (span_done),
+    .clipped        (clipped),
     .tw_men         (bridge_tw_men),
     .tw_wen         (bridge_tw_wen),
     .tw_addr        (bridge_tw_addr),
