--- a/tb/l2f_tb.sv
+++ b/tb/l2f_tb.sv
@@ -136,6 +136,7 @@
     bit         measure;         // counts toward the snoop latency figure
     int         latency_low;     // accepted latencies of a measured snoop
     int         latency_high;
+    int         slot;            // table slot it took, -1 until accepted
     int         phase;
   } snoop_t;
 
@@ -147,6 +148,8 @@
   int     snoop_flight [$];
   int     snoop_answered;        // the last snoop whose response left
   int     snoops_since_reset;    // so the next one takes slot snoops_since_reset % SNOOPS_IN_FLIGHT
+  int     requests_since_reset [NUM_BANKS];  // per bank, so its next takes ring entry count % BANK_RSP_DEPTH
+  int     update_entry [int];    // answer ring entry of each UPDATE accepted
   int     id_owner [2][256];
   logic [7:0] next_id [2];
   int     set_requests [NUM_BANKS][NUM_SETS];
@@ -357,6 +360,7 @@
     s.measure = 1'b0;
     s.latency_low = 0;
     s.latency_high = 1000;
+    s.slot = -1;
     s.phase = PH_WAITING;
     snoops.push_back(s);
     set_snoops[bank_of(line)][set_of(line)]++;
@@ -391,6 +395,34 @@
   endfunction
 
   // RESPONSES
+  // The model applies an UPDATE at its response, and a snoop answer in the
+  // same cycle is checked first. An answer from the tags that the model's
+  // state does not give, but the state written by an UPDATE of the line still
+  // in flight does, shows that the bank applied that UPDATE before the snoop's
+  // lookup. With DataTransfer the answer must then come after the UPDATE's
+  // response, or the data banks give the snooper the line without its store.
+  function automatic void snoop_after_update(int h, logic [7:0] answer);
+    line_t      line = snoops[h].line;
+    int         w = model.find_way(line);
+    logic [7:0] expected;
+    logic [7:0] updated;
+    logic [2:0] next;
+    if (!answer[0] || answer[5] || w < 0) return;
+    snoop_in_tags(snoops[h].kind, model.tags[bank_of(line)][set_of(line)][w].state, expected, next);
+    if (answer == expected) return;
+    for (int chan = 0; chan < 2; chan++)
+      foreach (chan_flight[chan][i]) begin
+        req_t r = reqs[chan_flight[chan][i]];
+        if (r.config_op || r.malformed || r.op != OP_UPDATE || r.line != line || r.state == ST_I) continue;
+        snoop_in_tags(snoops[h].kind, r.state, updated, next);
+        if (answer != updated) continue;
+        mismatch($sformatf("snoop type %0d to %h, accepted in cycle %0d, answered %s, the outcome of the %s written by the UPDATE with ID %h on channel %0d (accepted in cycle %0d), before that UPDATE's response; the line was %s before it",
+                           snoops[h].kind, line, snoops[h].t_accept, answer_name(answer), state_name(r.state), r.id,
+                           chan, r.t_accept, state_name(model.tags[bank_of(line)][set_of(line)][w].state)));
+        return;
+      end
+  endfunction
+
   function automatic void on_snoop_response(logic [7:0] answer);
     int      h;
     string   text;
@@ -409,6 +441,7 @@
     if (tracing && snoops[h].line == traced)
       $display("trace %0d: snoop type %0d accepted %0d answered %s", cycle, snoops[h].kind, snoops[h].t_accept,
                answer_name(answer));
+    snoop_after_update(h, answer);
     text = model.check_snoop(snoops[h].line, snoops[h].kind, snoops[h].t_accept, cycle, answer, e);
     if (text != "") mismatch(text);
     else if (e.kind == EF_SNOOP) begin
@@ -776,6 +809,10 @@
     r.t_accept = cycle;
     model.accept(r);
     reqs[h] = r;
+    if (is_tag_op(r.op) && !r.malformed) begin
+      if (r.op == OP_UPDATE) update_entry[h] = requests_since_reset[bank_of(r.line)] % BANK_RSP_DEPTH;
+      requests_since_reset[bank_of(r.line)]++;
+    end
     if (chan == 0 && r.config_op) begin
       config_alone[h] = 1'b1;
       foreach (chan_flight[0][i])
@@ -807,6 +844,7 @@
       return;
     end
     snoops[h].phase = PH_ACCEPTED;
+    snoops[h].slot = snoops_since_reset % SNOOPS_IN_FLIGHT;
     snoop_flight.push_back(h);
     snoops_since_reset++;
   endfunction
@@ -1055,6 +1093,7 @@
       reset_start = cycle;
       reset_cleanup_at = cycle + 1;
       snoops_since_reset = 0;
+      foreach (requests_since_reset[b]) requests_since_reset[b] = 0;
       for (int port = 0; port < 3; port++) begin
         port_open[port] = 1'b0;
         port_flagged[port] = 1'b0;
@@ -2054,9 +2093,14 @@
       int pending [3];
       request(0, OP_LOOKUP, ST_I, target, RSP_WB_PENDING, pending[0]);
       request(1, OP_FILL, ST_E, target, RSP_WB_PENDING, pending[1]);
-      request(0, OP_UPDATE, ST_S, target, RSP_WB_PENDING, pending[2]);
       h = push_snoop(SNP_READ_ONCE, target, cycle + 30);
       snoops[h].expect_answer = ANS_DT | ANS_Q | ANS_WU;
+      tick(10);
+
+      // An UPDATE reaches its bank only once the bank has answered every FILL
+      // taken before it, here after the blocked FILL, whose answer follows
+      // the victim's writeback. The line is gone by then.
+      request(0, OP_UPDATE, ST_S, target, RSP_MISS, pending[2]);
       tick(100);
       auto_credits(14, 14);
       foreach (pending[i]) wait_request(pending[i]);
@@ -2963,6 +3007,148 @@
     config_stream(OP_FILL, REG_STATUS, '{12});
     config_stream(OP_LOOKUP, REG_LEVELS, '{4, 7, 9, 10, 12, 15, 60});
     config_stream(OP_FILL, REG_LEVELS, '{5, 8, 11, 13, 14, 16, 200});
+
+    test_snoop_order();
+  endtask
+
+  // SNOOP ORDER
+  localparam int ORDER_BANK = 5;
+  localparam int SNOOPED_SET = 60;
+  localparam int DISPLACED_SET = 61;
+
+  // Every credit is out. A FILL of Y on channel 0 in cycle t displaces the
+  // dirty line X from a full set of bank 5 and waits for its writeback, an
+  // UPDATE of Z to M follows on the same channel in t+4, and a snoop of Z in
+  // t+24. Credits return in t+64. The UPDATE reaches the bank only after
+  // FILLED Y, so the snoop sees Z as it was, and a LOOKUP shows the state
+  // that the two left.
+  task automatic snoop_behind_update(logic [3:0] kind, logic [2:0] state, logic [7:0] expect_answer,
+                                     int expect_update, logic [2:0] expect_after);
+    string  name = $sformatf("snoop type %0d of a line in %s", kind, state_name(state));
+    line_t  snooped = random_line(ORDER_BANK, SNOOPED_SET);
+    int     pointer;
+    int     h;
+    int     fill;
+    int     update;
+    int     snoop;
+    int     lookup;
+    longint t;
+    auto_credits(14, 14);
+    while (credit_due.size() > 0) tick();
+    wait_quiet();
+    build_factory();
+    drain_credits(0);
+
+    // X in the way that the victim pointer names, Z alone in its set
+    pointer = model.victim_pointer[ORDER_BANK];
+    for (int w = 0; w < NUM_WAYS; w++) begin
+      do_request(0, OP_FILL, w == pointer ? ST_M : ST_S, random_line(ORDER_BANK, DISPLACED_SET), RSP_FILLED, h);
+      if (reqs[h].response[5:3] != 3'(w))
+        mismatch($sformatf("%s: FILL number %0d into set %0d of bank %0d took way %0d", name, w + 1, DISPLACED_SET,
+                           ORDER_BANK, reqs[h].response[5:3]));
+    end
+    do_request(0, OP_FILL, state, snooped, RSP_FILLED, h);
+
+    // FILL in t, UPDATE in t+4, snoop in t+24, credits in t+64
+    t = cycle + 4;
+    fill = push_packet(0, OP_FILL, ST_M, random_line(ORDER_BANK, DISPLACED_SET), '0, '0, RSP_FILLED, t);
+    update = push_packet(0, OP_UPDATE, ST_M, snooped, '0, '0, expect_update, t + 4);
+    snoop = push_snoop(kind, snooped, t + 24);
+    snoops[snoop].expect_answer = expect_answer;
+    for (int k = 0; k < WB_CREDITS; k++) credit_release_at.push_back(t + 64);
+    wait_snoop(snoop);
+    wait_fill(fill);
+    wait_request(update);
+    auto_credits(14, 14);
+    do_request(1, OP_LOOKUP, ST_I, snooped, expect_after == ST_I ? RSP_MISS : RSP_HIT, lookup);
+    if (expect_after != ST_I && reqs[lookup].response[2:0] != expect_after)
+      mismatch($sformatf("%s: LOOKUP after the case found %s, the case expects %s", name,
+                         state_name(reqs[lookup].response[2:0]), state_name(expect_after)));
+
+    if (reqs[fill].t_accept != t || reqs[update].t_accept != t + 4 || snoops[snoop].t_accept != t + 24)
+      mismatch($sformatf("%s: FILL, UPDATE and snoop accepted in t+%0d, t+%0d and t+%0d, not t, t+4 and t+24", name,
+                         reqs[fill].t_accept - t, reqs[update].t_accept - t, snoops[snoop].t_accept - t));
+    if (snoops[snoop].t_response - snoops[snoop].t_accept != SNOOP_IDLE_LATENCY)
+      mismatch($sformatf("%s: snoop answered %0d cycles after its acceptance, not %0d", name,
+                         snoops[snoop].t_response - snoops[snoop].t_accept, SNOOP_IDLE_LATENCY));
+    $display("snoop order %s: t = %0d, snoop answered %s in t+%0d, FILLED in t+%0d, UPDATE answered status %h state %s in t+%0d, LOOKUP %s",
+             name, t, answer_name(snoops[snoop].answer), snoops[snoop].t_response - t, reqs[fill].t_response - t,
+             reqs[update].response[39:36], state_name(reqs[update].response[2:0]), reqs[update].t_response - t,
+             reqs[lookup].response[39:36] == RSP_HIT ? state_name(reqs[lookup].response[2:0]) : "MISS");
+    flush(8'hFF, 32);
+  endtask
+
+  // A snoop of a line just updated, while the UPDATE's answer waits in its
+  // bank behind three LOOKUPs. Seven snoop offsets over four rounds put the
+  // UPDATE in every entry of the bank's answer ring at every offset, since
+  // each pass takes five requests of the bank.
+  // With others set, LOOKUPs of the banks above bank 5 follow the UPDATE on
+  // channel 0 and land in the merge in the same cycles as its UPDATED. The
+  // FILL of bank 5 had the channel's last grant, so the round robin lets them
+  // go first, and the UPDATED is still owed when the snoop's result returns.
+  localparam int QUEUED_SET = 62;
+  localparam int HELD_ENTRY = 2;
+
+  bit held_slots [int];  // slots of snoops that met the UPDATE in entry HELD_ENTRY at offsets 1 to 6
+
+  task automatic snoop_behind_lookups(int others);
+    line_t  snooped;
+    int     h;
+    int     update;
+    int     snoop;
+    int     ahead [$];
+    int     behind = 0;
+    longint t;
+    for (int round = 0; round < 4; round++)
+      for (int offset = 1; offset <= 7; offset++) begin
+        wait_quiet();
+        snooped = random_line(ORDER_BANK, QUEUED_SET);
+        do_request(0, OP_FILL, ST_E, snooped, RSP_FILLED, h);
+
+        t = cycle + 4;
+        for (int k = 0; k < 3; k++)
+          h = push_packet(1, OP_LOOKUP, ST_I, random_line(ORDER_BANK, QUEUED_SET + 1 + k), '0, '0, -1, t - 3 + k);
+        update = push_packet(0, OP_UPDATE, ST_M, snooped, '0, '0, -1, t);
+        ahead.delete();
+        for (int k = 0; k < others; k++)
+          ahead.push_back(push_packet(0, OP_LOOKUP, ST_I, random_line(ORDER_BANK + 1 + k, QUEUED_SET), '0, '0, -1,
+                                      t + 3 + k));
+        snoop = push_snoop(SNP_READ_UNIQUE, snooped, t + offset);
+        wait_snoop(snoop);
+        wait_request(update);
+        if (others > 0 && offset <= 6 && update_entry[update] == HELD_ENTRY) held_slots[snoops[snoop].slot] = 1'b1;
+
+        // Merge order
+        foreach (ahead[i]) wait_request(ahead[i]);
+        if (others > 0 && reqs[update].t_response > reqs[ahead[others - 1]].t_response) behind++;
+      end
+    wait_quiet();
+    if (others > 0)
+      $display("snoop order behind LOOKUPs: UPDATED after the responses of %0d other banks in %0d of 28 passes", others,
+               behind);
+  endtask
+
+  // READ_ONCE starts from S, because from E it answers the same and leaves
+  // the same state whether or not it saw the UPDATE's M
+  task automatic test_snoop_order();
+    string slots_seen = "";
+    snoop_behind_update(SNP_READ_UNIQUE, ST_E, ANS_DT | ANS_WU, RSP_MISS, ST_I);
+    snoop_behind_update(SNP_READ_SHARED, ST_E, ANS_DT | ANS_IS | ANS_WU, RSP_UPDATED, ST_M);
+    snoop_behind_update(SNP_READ_ONCE, ST_S, ANS_DT | ANS_IS, RSP_UPDATED, ST_M);
+    snoop_behind_lookups(0);
+
+    // A pass moves both the snoop slot and the UPDATE's ring entry by one,
+    // so a sweep meets entry 2 in only three of the twelve slots. A single
+    // snoop to bank 0 ahead of each repeat shifts the slot against the entry,
+    // and four sweeps meet entry 2 in every slot.
+    held_slots.delete();
+    for (int sweep = 0; sweep < 4; sweep++) begin
+      if (sweep > 0) snoop_slot_next((snoops_since_reset + 1) % SNOOPS_IN_FLIGHT);
+      snoop_behind_lookups(2);
+    end
+    foreach (held_slots[s]) slots_seen = {slots_seen, $sformatf(" %0d", s)};
+    $display("snoop order behind LOOKUPs: UPDATE in ring entry %0d with the snoop at offsets 1 to 6 in %0d of %0d slots:%0s",
+             HELD_ENTRY, held_slots.size(), SNOOPS_IN_FLIGHT, slots_seen);
   endtask
 
   // FINISH
@@ -3048,6 +3234,7 @@
     credit_on_snoop = -1;
     snoop_answered = -1;
     snoops_since_reset = 0;
+    foreach (requests_since_reset[b]) requests_since_reset[b] = 0;
     snoop_on_writeback = -1;
     snoop_on_writeback_delay = 0;
     record_writebacks = 1'b0;
