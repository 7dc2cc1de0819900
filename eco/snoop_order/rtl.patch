--- a/rtl/l2f_req_dist.sv
+++ b/rtl/l2f_req_dist.sv
@@ -28,6 +28,11 @@
   input  logic [1:0][NUM_BANKS-1:0]         rsp_taken,
   output logic [NUM_BANKS-1:0][2:0]         bank_owed,
   output logic [NUM_BANKS-1:0]              bank_answered,
+  // OWED UPDATES, BY ANSWER ORDER
+  output logic [NUM_BANKS-1:0][BANK_RSP_DEPTH-1:0]            update_owed,
+  output logic [NUM_BANKS-1:0][BANK_RSP_DEPTH-1:0][SET_W-1:0] update_set,
+  output logic [NUM_BANKS-1:0][BANK_RSP_DEPTH-1:0]            update_put,   // taken in this cycle
+  output logic [NUM_BANKS-1:0][BANK_RSP_DEPTH-1:0]            update_done,  // answered in this cycle
 
   // CONFIGURATION
   input  logic                              cfg_hold,   // a tag response of channel 0 goes first
@@ -57,6 +62,8 @@
   logic [CHANNELS-1:0][ENTRY_W-1:0]   port_entry;
   logic [CHANNELS-1:0]                port_tag;    // well-formed LOOKUP, FILL or UPDATE
   logic [CHANNELS-1:0]                port_cfg;    // configuration packet on channel 0
+  logic [CHANNELS-1:0]                port_fill;   // well-formed FILL
+  logic [CHANNELS-1:0]                port_update; // well-formed UPDATE
   logic [CHANNELS-1:0][NUM_BANKS-1:0] port_bank;   // one-hot bank of the line
 
   always_comb begin
@@ -76,6 +83,8 @@
       port_entry[ch] = {packet[63:57], packet[47:0]};
       port_tag[ch] = (op == OP_LOOKUP) | ((op == OP_FILL) & state_fill) | ((op == OP_UPDATE) & state_used);
       port_cfg[ch] = (ch == 0) & ((op == OP_CFG_WRITE) | (op == OP_CFG_READ));
+      port_fill[ch] = (op == OP_FILL) & state_fill;
+      port_update[ch] = (op == OP_UPDATE) & state_used;
       port_bank[ch] = NUM_BANKS'(1) << packet[BANK_W-1:0];
     end
   end
@@ -89,11 +98,15 @@
   logic [CHANNELS-1:0][ENTRY_W-1:0]   head;
   logic [CHANNELS-1:0]                head_tag;
   logic [CHANNELS-1:0]                head_cfg;
+  logic [CHANNELS-1:0]                head_fill;
+  logic [CHANNELS-1:0]                head_update;
   logic [CHANNELS-1:0][NUM_BANKS-1:0] head_bank;
   logic [CHANNELS-1:0]                tail_valid;
   logic [CHANNELS-1:0][ENTRY_W-1:0]   tail;
   logic [CHANNELS-1:0]                tail_tag;
   logic [CHANNELS-1:0]                tail_cfg;
+  logic [CHANNELS-1:0]                tail_fill;
+  logic [CHANNELS-1:0]                tail_update;
   logic [CHANNELS-1:0][NUM_BANKS-1:0] tail_bank;
 
   assign port_ready = ready_q;
@@ -122,12 +135,16 @@
         head[ch] <= tail_valid[ch] ? tail[ch] : port_entry[ch];
         head_tag[ch] <= tail_valid[ch] ? tail_tag[ch] : port_tag[ch];
         head_cfg[ch] <= tail_valid[ch] ? tail_cfg[ch] : port_cfg[ch];
+        head_fill[ch] <= tail_valid[ch] ? tail_fill[ch] : port_fill[ch];
+        head_update[ch] <= tail_valid[ch] ? tail_update[ch] : port_update[ch];
         head_bank[ch] <= tail_valid[ch] ? tail_bank[ch] : port_bank[ch];
       end
       if (pop[ch] || !tail_valid[ch]) begin
         tail[ch] <= port_entry[ch];
         tail_tag[ch] <= port_tag[ch];
         tail_cfg[ch] <= port_cfg[ch];
+        tail_fill[ch] <= port_fill[ch];
+        tail_update[ch] <= port_update[ch];
         tail_bank[ch] <= port_bank[ch];
       end
     end
@@ -184,16 +201,32 @@
 
   // CHANNEL ARBITRATION PER BANK
   logic [CHANNELS-1:0][NUM_BANKS-1:0] target;
+  logic [CHANNELS-1:0][NUM_BANKS-1:0] update_held;
+  logic [CHANNELS-1:0][NUM_BANKS-1:0] held;
+  logic [CHANNELS-1:0][NUM_BANKS-1:0] eligible;
   logic [CHANNELS-1:0][NUM_BANKS-1:0] want;
   logic [CHANNELS-1:0][NUM_BANKS-1:0] grant;
   logic [CHANNELS-1:0][NUM_BANKS-1:0] taken;
   logic [NUM_BANKS-1:0]               prefer_q;  // 1 gives channel 1 the next tie
   logic [NUM_BANKS-1:0]               select_second;
+  logic [NUM_BANKS-1:0]               fill_owed;
 
   always_comb begin
     for (int ch = 0; ch < CHANNELS; ch++) begin
       target[ch] = head_bank[ch] & {NUM_BANKS{head_valid[ch] & head_tag[ch]}};
-      want[ch] = target[ch] & bank_open_q & ~inject_here;
+    end
+
+    // An UPDATE waits while its bank owes the answer to a FILL, because that
+    // answer may wait for a snoop which in turn waits for the UPDATE's answer.
+    // A FILL of the other channel waits behind such an UPDATE, so that a
+    // stream of fills cannot hold it for ever.
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      update_held[ch] = target[ch] & fill_owed & {NUM_BANKS{head_update[ch]}};
+    end
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      held[ch] = update_held[ch] | (target[ch] & update_held[1 - ch] & {NUM_BANKS{head_fill[ch]}});
+      eligible[ch] = target[ch] & ~held[ch];
+      want[ch] = eligible[ch] & bank_open_q & ~inject_here;
     end
     for (int b = 0; b < NUM_BANKS; b++) begin
       grant[0][b] = want[0][b] & (~want[1][b] | ~prefer_q[b]);
@@ -205,7 +238,7 @@
 
   // The data follows the channel that would win, whether or not the bank is
   // open, which keeps the owed counts off the wide select.
-  assign select_second = target[1] & (~target[0] | prefer_q);
+  assign select_second = eligible[1] & (~eligible[0] | prefer_q);
 
   // HEAD RETIREMENT
   logic [CHANNELS-1:0] bad_go;
@@ -288,6 +321,77 @@
     end
   end
 
+  // ANSWER ORDER
+  // A bank answers its requests in the order it took them. A ring per bank
+  // marks each owed answer that belongs to a FILL or an UPDATE, with the
+  // UPDATE's set, for the snoop ordering and the UPDATE hold above. An entry
+  // is freed when its answer leaves the landing register.
+  logic [NUM_BANKS-1:0][1:0]                             put_q;
+  logic [NUM_BANKS-1:0][1:0]                             out_q;
+  logic [NUM_BANKS-1:0][BANK_RSP_DEPTH-1:0]              ring_fill_q;
+  logic [NUM_BANKS-1:0][BANK_RSP_DEPTH-1:0]              ring_update_q;
+  logic [NUM_BANKS-1:0][BANK_RSP_DEPTH-1:0][SET_W-1:0]   ring_set_q;
+  logic [NUM_BANKS-1:0]                                  bank_taken;
+  logic [NUM_BANKS-1:0]                                  bank_fill;
+  logic [NUM_BANKS-1:0]                                  bank_update;
+  logic [NUM_BANKS-1:0]                                  bank_left;
+  logic [NUM_BANKS-1:0][BANK_RSP_DEPTH-1:0]              put_mask;
+  logic [NUM_BANKS-1:0][BANK_RSP_DEPTH-1:0]              out_mask;
+
+  always_comb begin
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      bank_taken[b] = taken[0][b] | taken[1][b];
+      bank_fill[b] = select_second[b] ? head_fill[1] : head_fill[0];
+      bank_update[b] = select_second[b] ? head_update[1] : head_update[0];
+      bank_left[b] = rsp_taken[0][b] | rsp_taken[1][b];
+      fill_owed[b] = |ring_fill_q[b];
+      put_mask[b] = bank_taken[b] ? BANK_RSP_DEPTH'(1) << put_q[b] : '0;
+      out_mask[b] = bank_left[b] ? BANK_RSP_DEPTH'(1) << out_q[b] : '0;
+      update_put[b] = put_mask[b] & {BANK_RSP_DEPTH{bank_update[b]}};
+      update_done[b] = out_mask[b] & ring_update_q[b];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      put_q <= '0;
+      out_q <= '0;
+      ring_fill_q <= '0;
+      ring_update_q <= '0;
+    end else begin
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        if (bank_taken[b]) put_q[b] <= put_q[b] + 2'd1;
+        if (bank_left[b]) out_q[b] <= out_q[b] + 2'd1;
+        ring_fill_q[b] <= (ring_fill_q[b] & ~out_mask[b]) | (put_mask[b] & {BANK_RSP_DEPTH{bank_fill[b]}});
+        ring_update_q[b] <= (ring_update_q[b] & ~out_mask[b]) | update_put[b];
+      end
+    end
+  end
+
+  logic [NUM_BANKS-1:0][BANK_RSP_DEPTH-1:0][SET_W-1:0]   ring_set_next;
+
+  always_comb begin
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      logic [BANK_RSP_DEPTH-1:0]            put_entry;
+      logic [BANK_RSP_DEPTH-1:0][SET_W-1:0] sets;
+      logic [BADDR_W-1:0]                   addr;
+      put_entry = update_put[b];
+      sets = ring_set_q[b];
+      addr = bank_addr[b];
+      for (int k = 0; k < BANK_RSP_DEPTH; k++) begin
+        if (put_entry[k]) sets[k] = addr[SET_W-1:0];
+      end
+      ring_set_next[b] = sets;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    ring_set_q <= ring_set_next;
+  end
+
+  assign update_owed = ring_update_q;
+  assign update_set = ring_set_q;
+
   // CONFIGURATION PACKETS
   // A configuration packet waits one cycle when the previous one's response
   // holds the channel and a bank's response is ready, so that a packet in
--- a/rtl/l2f_snoop_dist.sv
+++ b/rtl/l2f_snoop_dist.sv
@@ -50,7 +50,13 @@
   output logic [BANK_W-1:0]                        depart_bank,
   output logic [3:0]                               depart_entry,
   input  logic                                     kill_busy,      // no cancel notice can be taken now
-  output logic [SNOOPS_IN_FLIGHT-1:0][BANK_W-1:0]  flight_bank
+  output logic [SNOOPS_IN_FLIGHT-1:0][BANK_W-1:0]  flight_bank,
+
+  // OWED UPDATES
+  input  logic [NUM_BANKS-1:0][BANK_RSP_DEPTH-1:0]            update_owed,
+  input  logic [NUM_BANKS-1:0][BANK_RSP_DEPTH-1:0][SET_W-1:0] update_set,
+  input  logic [NUM_BANKS-1:0][BANK_RSP_DEPTH-1:0]            update_put,
+  input  logic [NUM_BANKS-1:0][BANK_RSP_DEPTH-1:0]            update_done
 );
 
   localparam int SLOTS = SNOOPS_IN_FLIGHT;
@@ -136,6 +142,8 @@
   logic [SLOTS-1:0][WB_CREDITS-1:0]  slot_wait;
   logic [SLOTS-1:0]                  slot_kill;         // the bank killed the victim that answered
   logic [SLOTS-1:0][3:0]             slot_entry;        // and this is its queue entry
+  logic [SLOTS-1:0][BANK_RSP_DEPTH-1:0] slot_order;  // owed UPDATEs that the snoop may follow
+  logic [SLOTS-1:0]                  slot_follows;      // some of them are still owed
 
   assign flight_valid = slot_valid;
   assign flight_line = slot_line;
@@ -195,16 +203,20 @@
   // OLDEST RESPONSE
   // A response whose bank killed a victim waits while the buffer cannot take
   // the cancel notice that frees the victim's entry.
+  // An answer that transfers data also waits for the answers of the UPDATEs
+  // that its bank may have applied before the snoop's lookup.
   logic       front_ready;
   logic [7:0] final_byte;
   logic       owning;
+  logic       front_follows;
 
   always_comb begin
     depart_kill = slot_done[front_q] ? slot_kill[front_q] : arrival_kill[front_q];
     depart_entry = slot_done[front_q] ? slot_entry[front_q] : arrival_entry[front_q];
-    front_ready = slot_valid[front_q] & (slot_done[front_q] | arriving[front_q]) & (slot_wait[front_q] == '0)
-                & ~(depart_kill & kill_busy);
     final_byte = slot_done[front_q] ? slot_result[front_q] : arrival_data[front_q];
+    front_follows = final_byte[CR_DATA_TRANSFER] & slot_follows[front_q];
+    front_ready = slot_valid[front_q] & (slot_done[front_q] | arriving[front_q]) & (slot_wait[front_q] == '0)
+                & ~(depart_kill & kill_busy) & ~front_follows;
     owning = (slot_type[front_q] == SNP_READ_UNIQUE)
            | (slot_type[front_q] == SNP_CLEAN_INVALID)
            | (slot_type[front_q] == SNP_MAKE_INVALID);
@@ -310,6 +322,51 @@
     end
   end
 
+  // UPDATE ORDER
+  // A snoop may follow an owed UPDATE of the same set that its bank took
+  // before the snoop left for it, and any UPDATE that its bank takes until
+  // the snoop's result returns. Entries drop out as their answers leave the
+  // landing registers, and all of them when the answer carries no data.
+  logic [BANK_RSP_DEPTH-1:0] head_order;
+
+  logic [BANK_RSP_DEPTH-1:0]            head_put;
+  logic [BANK_RSP_DEPTH-1:0]            head_owed;
+  logic [BANK_RSP_DEPTH-1:0][SET_W-1:0] head_sets;
+
+  always_comb begin
+    head_put = update_put[head_bank];
+    head_owed = update_owed[head_bank];
+    head_sets = update_set[head_bank];
+    for (int k = 0; k < BANK_RSP_DEPTH; k++) begin
+      head_order[k] = head_put[k] | (head_owed[k] & (head_sets[k] == head_line[BANK_W +: SET_W]));
+    end
+  end
+
+  logic [SLOTS-1:0][BANK_RSP_DEPTH-1:0] order_next;
+
+  always_comb begin
+    for (int s = 0; s < SLOTS; s++) begin
+      logic [7:0] data;
+      data = arrival_data[s];
+      if (prepare[s]) begin
+        order_next[s] = head_order & ~update_done[head_bank];
+      end else if (arriving[s] & ~slot_done[s]) begin
+        order_next[s] = data[CR_DATA_TRANSFER] ? slot_order[s] & ~update_done[slot_bank[s]] : '0;
+      end else if (slot_done[s]) begin
+        order_next[s] = slot_order[s] & ~update_done[slot_bank[s]];
+      end else begin
+        order_next[s] = (slot_order[s] | update_put[slot_bank[s]]) & ~update_done[slot_bank[s]];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int s = 0; s < SLOTS; s++) begin
+      slot_order[s] <= order_next[s];
+      slot_follows[s] <= order_next[s] != '0;
+    end
+  end
+
   // OUTPUT REGISTER
   logic       rsp_valid_q;
   logic [7:0] rsp_data_q;
--- a/rtl/l2f_top.sv
+++ b/rtl/l2f_top.sv
@@ -146,6 +146,10 @@
   logic [1:0][NUM_BANKS-1:0] rsp_taken;
   logic [NUM_BANKS-1:0][2:0] bank_owed;
   logic [NUM_BANKS-1:0]      bank_answered;
+  logic [NUM_BANKS-1:0][BANK_RSP_DEPTH-1:0]            update_owed;
+  logic [NUM_BANKS-1:0][BANK_RSP_DEPTH-1:0][SET_W-1:0] update_set;
+  logic [NUM_BANKS-1:0][BANK_RSP_DEPTH-1:0]            update_put;
+  logic [NUM_BANKS-1:0][BANK_RSP_DEPTH-1:0]            update_done;
   logic                      cfg_hold;
   logic                      cfg_valid;
   logic                      cfg_write;
@@ -180,6 +184,10 @@
     .rsp_taken    (rsp_taken),
     .bank_owed    (bank_owed),
     .bank_answered (bank_answered),
+    .update_owed  (update_owed),
+    .update_set   (update_set),
+    .update_put   (update_put),
+    .update_done  (update_done),
     .cfg_hold     (cfg_hold),
     .cfg_valid    (cfg_valid),
     .cfg_write    (cfg_write),
@@ -256,7 +264,11 @@
     .depart_bank     (depart_bank),
     .depart_entry    (depart_entry),
     .kill_busy       (kill_busy),
-    .flight_bank     (flight_bank)
+    .flight_bank     (flight_bank),
+    .update_owed     (update_owed),
+    .update_set      (update_set),
+    .update_put      (update_put),
+    .update_done     (update_done)
   );
 
   // RESPONSE MERGE
