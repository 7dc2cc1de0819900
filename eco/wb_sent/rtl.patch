--- a/rtl/l2f_flush_seq.sv
+++ b/rtl/l2f_flush_seq.sv
@@ -33,7 +33,8 @@
   input  logic [3:0]                        credits,
   input  logic [4:0]                        entries,
   input  logic                              buffer_empty,
-  input  logic                              credit_overflow
+  input  logic                              credit_overflow,
+  input  logic                              wb_valid
 );
 
   // BANK STATUS REGISTERS
@@ -185,6 +186,20 @@
     end
   end
 
+  // WRITEBACK SENT
+  // A writeback in the clearing cycle wins, so that none goes unreported.
+  logic wb_sent_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      wb_sent_q <= 1'b0;
+    end else if (wb_valid) begin
+      wb_sent_q <= 1'b1;
+    end else if (status_write & cfg_data[5]) begin
+      wb_sent_q <= 1'b0;
+    end
+  end
+
   // ERROR INJECTION
   logic              inject_q;
   logic [BANK_W-1:0] inject_bank_q;
@@ -219,7 +234,7 @@
 
   always_comb begin
     status_value = {2'd0, ecc_way_q, ecc_set_q, ecc_bank_q, ecc_count_q,
-                    3'd0, ports_open, overflow_q, ecc_q, complete_q, busy_q};
+                    2'd0, wb_sent_q, ports_open, overflow_q, ecc_q, complete_q, busy_q};
     levels_value = {12'd0, done_q, 3'd0, entries, credits};
     case (cfg_index)
       REG_STATUS: read_value = status_value;
--- a/rtl/l2f_top.sv
+++ b/rtl/l2f_top.sv
@@ -353,7 +353,8 @@
     .credits         (credits),
     .entries         (entries),
     .buffer_empty    (buffer_empty),
-    .credit_overflow (credit_overflow)
+    .credit_overflow (credit_overflow),
+    .wb_valid        (wb_valid)
   );
 
   // BANKS
