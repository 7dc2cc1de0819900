--- a/model/l2f_ref_pkg.sv
+++ b/model/l2f_ref_pkg.sv
@@ -244,6 +244,8 @@
     bit         overflow_before;
     longint     t_overflow;
     config_write_t config_writes [$];   // starts and STATUS clears, in order of acceptance
+    longint     sent_cycles [$];      // latest cycles with wb_valid high
+    longint     sent_clears [$];      // latest clear cycles of STATUS bit 5
 
     // INJECTION
     bit inject_armed [NUM_BANKS];
@@ -290,6 +292,8 @@
       overflow_before = 1'b0;
       t_overflow = -1000;
       config_writes.delete();
+      sent_cycles.delete();
+      sent_clears.delete();
     endfunction
 
     // Lines held dirty by the L2 that a reset throws away
@@ -865,6 +869,7 @@
 
     function string check_config(input req_t r, input logic [3:0] status, input logic [31:0] payload,
                                  input longint now);
+      if (r.op == OP_CFG_WRITE && r.index == REG_STATUS && r.wdata[5] && status == RSP_CFG_OK) sent_cleared(now);
       if (status != r.model_status)
         return $sformatf("configuration %s of register %0d answered %h, expected %h",
                          r.op == OP_CFG_WRITE ? "write" : "read", r.index, status, r.model_status);
@@ -901,6 +906,7 @@
       string       problem = "";
       int          count = int'(value[15:8]);
       bit          expect_overflow;
+      bit          expect_sent;
       int          lo;
       int          hi;
 
@@ -930,7 +936,7 @@
 
       // Busy and complete
       if (!value[4]) problem = {problem, " initialised reads 0;"};
-      if (value[7:5] != 0 || value[31:30] != 0) problem = {problem, $sformatf(" reserved bits set in %h;", value)};
+      if (value[7:6] != 0 || value[31:30] != 0) problem = {problem, $sformatf(" reserved bits set in %h;", value)};
       if (value[0] && value[1]) problem = {problem, " busy and complete both read 1;"};
       if (seen.busy) begin
         if (!value[0] && !value[1]) problem = {problem, " busy reads 0 during a flush;"};
@@ -964,6 +970,12 @@
       expect_overflow = now >= seen.t_overflow + 4 ? seen.overflow : seen.overflow_before;
       if (value[3] != expect_overflow)
         problem = {problem, $sformatf(" credit overflow reads %0d, expected %0d;", value[3], expect_overflow)};
+
+      // Writeback sent, as it stood two cycles before the response
+      expect_sent = sent_at(now - 2);
+      if (value[5] != expect_sent)
+        problem = {problem, $sformatf(" writeback sent reads %0d in cycle %0d, expected %0d;", value[5], now - 2,
+                                      expect_sent)};
       return problem == "" ? "" : {"STATUS", problem};
     endfunction
 
@@ -1131,12 +1143,38 @@
       return "";
     endfunction
 
+    // WRITEBACK SENT
+    // A read looks two cycles back, and writebacks are seen up to the current
+    // cycle, so the last four of each are enough to give the bit in any cycle
+    // that a response still to come can show.
+    function void sent_seen(longint now);
+      sent_cycles.push_back(now);
+      if (sent_cycles.size() > 4) void'(sent_cycles.pop_front());
+    endfunction
+
+    // A STATUS write with bit 5 set clears it two cycles before its CFG_OK
+    function void sent_cleared(longint now);
+      sent_clears.push_back(now - 2);
+      if (sent_clears.size() > 4) void'(sent_clears.pop_front());
+    endfunction
+
+    // The bit as it stands in cycle t. A writeback in the clear cycle wins.
+    function bit sent_at(longint t);
+      longint clear = -1;
+      foreach (sent_clears[i])
+        if (sent_clears[i] < t) clear = sent_clears[i];
+      foreach (sent_cycles[i])
+        if (sent_cycles[i] < t && sent_cycles[i] >= clear) return 1'b1;
+      return 1'b0;
+    endfunction
+
     // WRITEBACKS
     function string writeback(line_t line, int way, longint now, output effect_t e);
       int b = bank_of(line);
       int s = set_of(line);
       int w = find_way(line);
       int v = open_victim(line);
+      sent_seen(now);
       e = '{kind: EF_WRITEBACK, default: 0};
       e.line = line;
       e.bank = b;
