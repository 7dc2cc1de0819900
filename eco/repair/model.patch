--- a/model/l2f_ref_pkg.sv
+++ b/model/l2f_ref_pkg.sv
@@ -700,6 +700,15 @@
       endcase
     endfunction
 
+    // A FILL or UPDATE that its bank took before a flush start is served as
+    // usual, because the walk waits for its response. One accepted in the
+    // start's own cycle or earlier may still have been waiting on its channel
+    // when the start acted, and is then REFUSED.
+    function bit held(input req_t r, input logic [3:0] status);
+      if (!hold[bank_of(r.line)]) return 1'b0;
+      return r.t_accept > t_start || status == RSP_REFUSED;
+    endfunction
+
     function string hold_outcome(input req_t r, input logic [3:0] status, input logic [31:0] payload);
       int b = bank_of(r.line);
       int s = set_of(r.line);
@@ -730,7 +739,10 @@
       string problem;
       string pointer_problem;
       e = '{kind: EF_NONE, default: 0};
-      if (hold[b]) return hold_outcome(r, status, payload);
+      if (held(r, status)) begin
+        if (fills[b][s].on && fills[b][s].line == r.line && fills[b][s].t_accept == r.t_accept) fills[b][s].on = 1'b0;
+        return hold_outcome(r, status, payload);
+      end
       if (fills[b][s].on && fills[b][s].line != r.line) return "model: two fills of one set in flight";
       if (set_double(b, s)) begin
         fills[b][s].on = 1'b0;
@@ -827,7 +839,7 @@
       entry_t entry;
       string problem;
       e = '{kind: EF_NONE, default: 0};
-      if (hold[b]) return hold_outcome(r, status, payload);
+      if (held(r, status)) return hold_outcome(r, status, payload);
       if (set_double(b, s)) begin
         if (status != RSP_ECC_ERROR) return $sformatf("UPDATE in a set with a double-bit error answered %h, not ECC_ERROR", status);
         return bare_payload("ECC_ERROR", payload, b, s);
@@ -1180,8 +1192,10 @@
       e.bank = b;
       e.set = s;
       e.way = way;
-      if (v < 0 && w >= 0 && walk_pending[b][s]) v = walk_way(b, s, w, now);
-      else if (v < 0 && w >= 0 && fills[b][s].on && fills[b][s].way < 0) v = fill_displaces(b, s, w, now);
+      // A fill in flight beside a pending walk was taken before the start, and
+      // the walk of its bank waits for its response, so the line is its victim
+      if (v < 0 && w >= 0 && fills[b][s].on && fills[b][s].way < 0) v = fill_displaces(b, s, w, now);
+      else if (v < 0 && w >= 0 && walk_pending[b][s]) v = walk_way(b, s, w, now);
       if (v < 0) begin
         int ended = last_ended(line);
         e.kind = EF_NONE;
