--- a/rtl/l2f_flush_seq.sv
+++ b/rtl/l2f_flush_seq.sv
@@ -29,6 +29,10 @@
   input  logic [NUM_BANKS-1:0][SET_W-1:0]   walk_err_set,
   input  logic [NUM_BANKS-1:0][2:0]         walk_err_way,
 
+  // RESPONSES OWED BY THE BANKS
+  input  logic [NUM_BANKS-1:0][2:0]         bank_owed,      // requests taken less responses counted
+  input  logic [NUM_BANKS-1:0]              bank_answered,  // response taken by the merge a cycle ago
+
   // WRITEBACK LEVELS
   input  logic [3:0]                        credits,
   input  logic [4:0]                        entries,
@@ -78,8 +82,8 @@
   end
 
   // FLUSH PROGRESS
-  // A bank counts as done only after its flag has been seen low since the
-  // start, so a flag left over from the previous walk is not taken.
+  // A bank counts as done only after its flag has been seen low since its
+  // walk started, so a flag left over from the previous walk is not taken.
   logic [NUM_BANKS-1:0] mask_q;
   logic [NUM_BANKS-1:0] seen_low_q;
   logic                 quiet_q;
@@ -87,6 +91,33 @@
   logic                 finished;
   logic                 quiet;
 
+  // WALK START
+  // A selected bank starts its walk only once every request that it took up
+  // to the start has been answered at the port. A fill or update served
+  // before the hold may still wait for its response, behind its victim's
+  // writeback or behind snoops, and the L2 control writes the line's data
+  // only when it has that response, so the walker must not queue the line
+  // before. The bank answers in the order it takes requests, so the count of
+  // responses owed at the start runs out exactly with the last of them.
+  logic [NUM_BANKS-1:0]      pending_q;   // selected, walk not started
+  logic                      counted_q;   // first cycle after the start
+  logic [NUM_BANKS-1:0][2:0] remaining_q;
+  logic [NUM_BANKS-1:0][2:0] remaining;
+  logic [NUM_BANKS-1:0]      walk_go;
+
+  always_comb begin
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      remaining[b] = (counted_q ? bank_owed[b] : remaining_q[b]) - 3'(bank_answered[b]);
+      walk_go[b] = pending_q[b] & (remaining[b] == 3'd0);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    remaining_q <= remaining;
+  end
+
+  assign walk_start = walk_go;
+
   always_comb begin
     finished = 1'b1;
     for (int b = 0; b < NUM_BANKS; b++) begin
@@ -102,18 +133,21 @@
       quiet_q <= 1'b0;
       mask_q <= '0;
       seen_low_q <= '0;
-      walk_start <= '0;
+      pending_q <= '0;
+      counted_q <= 1'b0;
     end else begin
-      walk_start <= start ? cfg_data[15:8] : '0;
+      counted_q <= start;
       if (start) begin
         busy_q <= 1'b1;
         complete_q <= 1'b0;
         quiet_q <= 1'b0;
         mask_q <= cfg_data[15:8];
         seen_low_q <= '0;
+        pending_q <= cfg_data[15:8];
       end else begin
         quiet_q <= quiet;
-        seen_low_q <= seen_low_q | ~done_q;
+        seen_low_q <= seen_low_q | ~done_q & ~pending_q;
+        pending_q <= pending_q & ~walk_go;
         if (quiet & quiet_q) begin
           busy_q <= 1'b0;
           complete_q <= 1'b1;
--- a/rtl/l2f_req_dist.sv
+++ b/rtl/l2f_req_dist.sv
@@ -26,8 +26,11 @@
 
   // RESPONSES TAKEN BY THE MERGE
   input  logic [1:0][NUM_BANKS-1:0]         rsp_taken,
+  output logic [NUM_BANKS-1:0][2:0]         bank_owed,
+  output logic [NUM_BANKS-1:0]              bank_answered,
 
   // CONFIGURATION
+  input  logic                              cfg_hold,   // a tag response of channel 0 goes first
   output logic                              cfg_valid,
   output logic                              cfg_write,
   output logic [7:0]                        cfg_id,
@@ -210,7 +213,7 @@
   always_comb begin
     for (int ch = 0; ch < CHANNELS; ch++) begin
       bad_go[ch] = head_valid[ch] & ~head_tag[ch] & ~head_cfg[ch] & (channel_owed_q[ch] == 6'd0);
-      pop[ch] = (|taken[ch]) | bad_go[ch] | (head_valid[ch] & head_cfg[ch]);
+      pop[ch] = (|taken[ch]) | bad_go[ch] | (head_valid[ch] & head_cfg[ch] & ((ch != 0) | ~cfg_hold));
     end
   end
 
@@ -255,6 +258,14 @@
     end
   end
 
+  assign bank_owed = bank_owed_q;
+
+  always_comb begin
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      bank_answered[b] = rsp_taken_q[0][b] | rsp_taken_q[1][b];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       bank_owed_q <= '0;
@@ -278,7 +289,10 @@
   end
 
   // CONFIGURATION PACKETS
-  assign cfg_valid = head_valid[0] & head_cfg[0];
+  // A configuration packet waits one cycle when the previous one's response
+  // holds the channel and a bank's response is ready, so that a packet in
+  // every cycle cannot hold tag responses back.
+  assign cfg_valid = head_valid[0] & head_cfg[0] & ~cfg_hold;
   assign cfg_write = head_op[0] == OP_CFG_WRITE;
   assign cfg_id = head_id[0];
   assign cfg_index = head[0][39:32];
--- a/rtl/l2f_rsp_merge.sv
+++ b/rtl/l2f_rsp_merge.sv
@@ -27,6 +27,7 @@
   input  logic [47:0]                    seq_data,
   input  logic [1:0]                     bad_valid,
   input  logic [1:0][47:0]               bad_data,
+  output logic                           cfg_hold,
 
   // RESPONSE PORTS
   output logic [1:0]                     rsp_valid,
@@ -119,6 +120,9 @@
   // LOCAL SOURCES
   // Sequencer and malformed-request answers are one-cycle pulses that never
   // meet on one channel, and they go first so that they need no storage.
+  // When one of them holds channel 0 while a bank response for it is ready,
+  // the next configuration packet is held back a cycle, and the bank response
+  // takes that cycle.
   logic [CHANNELS-1:0]       local_valid;
   logic [CHANNELS-1:0][47:0] local_data;
 
@@ -129,6 +133,8 @@
     local_data[1] = bad_data[1];
   end
 
+  assign cfg_hold = local_valid[0] & (|(land_ready & ~land_chan_q));
+
   // ROUND ROBIN OVER BANKS
   logic [CHANNELS-1:0][NUM_BANKS-1:0] upper_q;  // banks after the last grant
   logic [CHANNELS-1:0][NUM_BANKS-1:0] grant;
--- a/rtl/l2f_top.sv
+++ b/rtl/l2f_top.sv
@@ -144,6 +144,9 @@
 
   // REQUEST DISTRIBUTION
   logic [1:0][NUM_BANKS-1:0] rsp_taken;
+  logic [NUM_BANKS-1:0][2:0] bank_owed;
+  logic [NUM_BANKS-1:0]      bank_answered;
+  logic                      cfg_hold;
   logic                      cfg_valid;
   logic                      cfg_write;
   logic [7:0]                cfg_id;
@@ -175,6 +178,9 @@
     .bank_chan    (bank_req_chan),
     .bank_addr    (bank_req_addr),
     .rsp_taken    (rsp_taken),
+    .bank_owed    (bank_owed),
+    .bank_answered (bank_answered),
+    .cfg_hold     (cfg_hold),
     .cfg_valid    (cfg_valid),
     .cfg_write    (cfg_write),
     .cfg_id       (cfg_id),
@@ -274,6 +280,7 @@
     .seq_data      (seq_rsp_data),
     .bad_valid     (bad_valid),
     .bad_data      (bad_data),
+    .cfg_hold      (cfg_hold),
     .rsp_valid     (rsp_valid),
     .rsp_data      (rsp_data)
   );
@@ -350,6 +357,8 @@
     .walk_err_valid  (bank_err_valid),
     .walk_err_set    (bank_err_set),
     .walk_err_way    (bank_err_way),
+    .bank_owed       (bank_owed),
+    .bank_answered   (bank_answered),
     .credits         (credits),
     .entries         (entries),
     .buffer_empty    (buffer_empty),
