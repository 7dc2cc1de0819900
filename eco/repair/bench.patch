--- a/tb/l2f_tb.sv
+++ b/tb/l2f_tb.sv
@@ -25,6 +25,13 @@
   // Snoop latency in a bank with no other work; a walk write can add a cycle
   localparam int SNOOP_IDLE_LATENCY = 7;
 
+  // Bound on a tag response from an idle bank while configuration packets
+  // arrive on channel 0 in every cycle. The interface gives no latency for
+  // tag operations, and an idle bank answers in about ten cycles.
+  localparam longint TAG_LATENCY_IDLE = 24;
+
+  localparam int CONFIG_STREAM = 400;
+
   localparam longint STALL_LIMIT = 20000;
   localparam int CREDIT_HISTORY = 4096;
 
@@ -164,7 +171,6 @@
   bit     port_flagged [3];
   longint t_port_open [3];
   int     first_read;             // STATUS read waiting through the power-up reset
-  longint config_latency;         // acceptance to response of a configuration packet
 
   // DATA BANKS AND CREDITS
   longint credit_due [$];
@@ -210,6 +216,14 @@
   int     snoop_latency_count;
   longint clean_sweep_cycles;
 
+  // ORDERING
+  bit     config_alone [int];     // configuration packets accepted with no other request of channel 0 outstanding
+  longint config_answered;        // last configuration response on channel 0
+  longint tag_answered;           // last response to any other request on channel 0
+  bit     slot_check;
+  longint update_writeback [int]; // UPDATEs in flight when a dirty copy of their line left
+  longint order_distance [$];     // FILLED to the writeback request of its line, in the flush cases
+
   // RANDOM TRAFFIC
   bit     gen_on;
   int     gen_request_percent;
@@ -507,6 +521,7 @@
         mismatch($sformatf("writeback of %h left in cycle %0d while a snoop to it, accepted in cycle %0d, was in flight",
                            line, cycle, s.t_accept));
     end
+    writeback_order(line);
     text = model.writeback(line, way, cycle, e);
     if (text != "") mismatch(text);
     copy = '{kind: EF_WRITEBACK, default: 0};
@@ -556,6 +571,67 @@
     if (place >= 0) chan_flight[chan].delete(place);
   endfunction
 
+  // A line that a FILL or UPDATE wrote may leave at the wb_ port only once
+  // that request's FILLED or UPDATED has been valid at its channel, so that the
+  // L2 control has written the way before the data banks read it. The copy
+  // that a writeback carries is told from the model. With no dirty copy of the
+  // line known there, it can only be one that a request still in flight
+  // wrote. An UPDATE of a dirty line is judged at its response instead,
+  // because a walk may take the older copy first, and the UPDATE is then not
+  // answered UPDATED.
+  function automatic bit answered_now(int chan, logic [7:0] id);
+    logic        valid = chan == 0 ? req0_rsp_valid : req1_rsp_valid;
+    logic [47:0] packet = chan == 0 ? req0_rsp_data : req1_rsp_data;
+    return valid && packet[47:40] == id && (packet[39:36] == RSP_FILLED || packet[39:36] == RSP_UPDATED);
+  endfunction
+
+  function automatic void writeback_order(line_t line);
+    int w = model.find_way(line);
+    bit in_tags = w >= 0;
+    bit dirty_tags = in_tags && dirty(model.tags[bank_of(line)][set_of(line)][w].state);
+    bit shown = 1'b0;
+    if (model.open_victim(line) >= 0) return;
+    for (int chan = 0; chan < 2; chan++)
+      foreach (chan_flight[chan][i]) begin
+        int    h = chan_flight[chan][i];
+        req_t  r = reqs[h];
+        string what = r.op == OP_FILL ? "FILL" : "UPDATE";
+        if (r.line != line || r.config_op || r.malformed || (r.op != OP_FILL && r.op != OP_UPDATE)) continue;
+        if (answered_now(chan, r.id)) continue;
+        if (r.op == OP_UPDATE && dirty_tags) begin
+          if (!update_writeback.exists(h)) update_writeback[h] = cycle;
+        end else if (!shown && (r.op == OP_FILL ? !in_tags : in_tags)) begin
+          mismatch($sformatf("writeback of %h before the response of the %s that wrote it (ID %h on channel %0d, accepted in cycle %0d)",
+                             line, what, r.id, chan, r.t_accept));
+          shown = 1'b1;
+        end
+      end
+  endfunction
+
+  // Channel 0 answers one configuration packet a cycle, two cycles after the
+  // cycle in which it acts. A packet accepted in cycle A acts in A+1 at the
+  // soonest, and never before the cycle after the packet ahead of it acted.
+  // With no other request of channel 0 outstanding it acts exactly then.
+  // Otherwise it may act a cycle later, so that a tag response of channel 0
+  // leaves between two configuration responses, or wait in the channel's
+  // queue behind a request for a busy bank. Where slot_check is set the tag
+  // requests go to idle banks, and only the first of these applies.
+  function automatic void config_timing(int h);
+    longint due = reqs[h].t_accept + 3;
+    if (config_answered + 1 > due) due = config_answered + 1;
+    if (cycle < due)
+      mismatch($sformatf("configuration packet ID %h, accepted in cycle %0d, answered in cycle %0d, before cycle %0d",
+                         reqs[h].id, reqs[h].t_accept, cycle, due));
+    else if (config_alone.exists(h) && config_alone[h] && cycle != due)
+      mismatch($sformatf("configuration packet ID %h, accepted in cycle %0d with no other request of channel 0 outstanding, answered in cycle %0d, not %0d",
+                         reqs[h].id, reqs[h].t_accept, cycle, due));
+    else if (slot_check && cycle != due && !(cycle == due + 1 && tag_answered == due))
+      mismatch($sformatf("configuration packet ID %h, accepted in cycle %0d, answered in cycle %0d, not %0d%s",
+                         reqs[h].id, reqs[h].t_accept, cycle, due,
+                         tag_answered == due ? $sformatf(" or %0d behind the tag response", due + 1) : ""));
+    config_answered = cycle;
+  endfunction
+
   function automatic void on_response(int chan, logic [47:0] packet);
     logic [7:0] id = packet[47:40];
     int         h = id_owner[chan][id];
@@ -568,6 +644,11 @@
     end
     r = reqs[h];
     response_order(chan, h);
+    if (chan == 0 && r.config_op) config_timing(h);
+    else if (chan == 0) tag_answered = cycle;
+    if (update_writeback.exists(h) && packet[39:36] == RSP_UPDATED)
+      mismatch($sformatf("writeback of %h in cycle %0d, before the UPDATED of the UPDATE that wrote it (ID %h on channel %0d, accepted in cycle %0d)",
+                         r.line, update_writeback[h], r.id, chan, r.t_accept));
     r.t_response = cycle;
     r.response = packet;
     r.phase = PH_ANSWERED;
@@ -695,6 +776,11 @@
     r.t_accept = cycle;
     model.accept(r);
     reqs[h] = r;
+    if (chan == 0 && r.config_op) begin
+      config_alone[h] = 1'b1;
+      foreach (chan_flight[0][i])
+        if (!reqs[chan_flight[0][i]].config_op) config_alone[h] = 1'b0;
+    end
     chan_flight[chan].push_back(h);
   endfunction
 
@@ -2486,7 +2572,11 @@
     wait_quiet();
     value = model.sent_at(cycle + 1);
     at = cycle + 24;
-    clear = at + config_latency - 2;
+
+    // Only configuration packets use channel 0 here, so no tag response of
+    // the channel can hold the clear back, and it acts in the cycle after its
+    // acceptance
+    clear = at + 1;
     if (prime) sends[clear - 8] = 1'b1;
     if (one_before) sends[clear - 1] = 1'b1;
     if (in_clear) sends[clear] = 1'b1;
@@ -2622,7 +2712,6 @@
 
   task automatic test_wb_sent();
     first_cycle_read(first_read, "read after the power-up reset");
-    config_latency = reqs[first_read].t_response - reqs[first_read].t_accept;
 
     // Clear cycle against writebacks from a loaded buffer. The load itself
     // sets the bit, so the first case clears it with no writeback near.
@@ -2709,6 +2798,173 @@
     end
   endtask
 
+  // ORDERING
+  localparam line_t ORDER_UPDATED = 34'h0_0000_08F5;   // bank 5 set 30, way 0
+  localparam line_t ORDER_FILLED  = 34'h0_0001_40F5;   // bank 5 set 30
+  localparam line_t ORDER_SNOOPED = 34'h0_0000_0853;   // bank 3 set 10
+  localparam line_t ORDER_BEHIND  = 34'h0_0000_38A3;   // bank 3 set 20
+
+  function automatic void fill_to_writeback(string name, int fill);
+    line_t line = reqs[fill].line;
+    if (reqs[fill].phase != PH_ANSWERED || !writebacks_of.exists(line)) begin
+      mismatch($sformatf("%s: %h was never written back after its FILL", name, line));
+      return;
+    end
+    $display("ordering %s: FILLED of %h in cycle %0d, its writeback request in cycle %0d (%0d cycles)", name, line,
+             reqs[fill].t_response, last_writeback_of[line], last_writeback_of[line] - reqs[fill].t_response);
+    order_distance.push_back(last_writeback_of[line] - reqs[fill].t_response);
+  endfunction
+
+  // Every credit is out, a FILL into a full set of bank 5 displaces the
+  // dirty line in way 0 and waits for its writeback, and a flush of the bank
+  // starts meanwhile. The filled line is dirty, so the walk writes it back,
+  // but only after its FILLED.
+  task automatic flush_behind_fill();
+    line_t lines [$];
+    int    h;
+    int    fill;
+    int    start;
+    build_factory();
+    drain_credits(0);
+
+    if (model.victim_pointer[5] != 0)
+      mismatch($sformatf("flush behind a FILL: victim pointer of bank 5 at way %0d, the case needs 0", model.victim_pointer[5]));
+    do_request(0, OP_FILL, ST_S, ORDER_UPDATED, RSP_FILLED, h);
+    for (int w = 1; w < NUM_WAYS; w++) lines.push_back(random_line(5, 30));
+    fill_lines(lines, ST_S);
+    wait_quiet();
+    do_request(0, OP_UPDATE, ST_M, ORDER_UPDATED, RSP_UPDATED, h);
+    if (reqs[h].response[5:3] != 3'd0)
+      mismatch($sformatf("flush behind a FILL: %h in way %0d, the case needs way 0", ORDER_UPDATED, reqs[h].response[5:3]));
+
+    // FILL, start 20 cycles later, three credits 100 cycles after the start
+    request(0, OP_FILL, ST_M, ORDER_FILLED, RSP_FILLED, fill);
+    while (reqs[fill].phase == PH_WAITING) tick();
+    start = push_packet(0, OP_CFG_WRITE, ST_I, '0, REG_CTRL, 32'h00002001, RSP_CFG_OK, reqs[fill].t_accept + 20);
+    wait_request(start);
+    for (int k = 0; k < 3; k++) credit_release_at.push_back(reqs[start].t_accept + 100);
+    tick(400);
+    auto_credits(14, 14);
+    wait_fill(fill);
+    wait_complete(32);
+    fill_to_writeback("flush behind a FILL", fill);
+    flush(8'hFF, 32);
+  endtask
+
+  // The dirty line in set 10 of bank 3 is displaced and written back, and
+  // the data banks keep its credit. A READ_SHARED to it 6 cycles later waits
+  // for that credit, a FILL into an empty way of set 20 12 cycles after the
+  // snoop waits for the snoop, and a flush of the bank starts 20 cycles after
+  // the FILL.
+  task automatic flush_behind_snoop();
+    int h;
+    int snoop;
+    int displace;
+    int fill;
+    int start;
+    int pointer = model.victim_pointer[3];
+    for (int w = 0; w < NUM_WAYS; w++) begin
+      do_request(0, OP_FILL, w == pointer ? ST_M : ST_S, w == pointer ? ORDER_SNOOPED : random_line(3, 10), RSP_FILLED, h);
+      if (reqs[h].response[5:3] != 3'(w))
+        mismatch($sformatf("flush behind a snoop: FILL number %0d into set 10 of bank 3 took way %0d", w + 1,
+                           reqs[h].response[5:3]));
+    end
+    auto_credits(14, 14);
+    while (credit_due.size() > 0) tick();
+    credit_auto = 1'b0;
+
+    snoop = new_snoop(SNP_READ_SHARED, ORDER_SNOOPED, 0);
+    snoops[snoop].expect_answer = 8'h00;
+    snoop_on_writeback = snoop;
+    snoop_on_writeback_delay = 6;
+    request(0, OP_FILL, ST_S, random_line(3, 10), RSP_FILLED, displace);
+    while (snoops[snoop].phase == PH_WAITING) tick();
+    fill = push_packet(0, OP_FILL, ST_M, ORDER_BEHIND, '0, '0, RSP_FILLED, snoops[snoop].t_accept + 12);
+    while (reqs[fill].phase == PH_WAITING) tick();
+    start = push_packet(0, OP_CFG_WRITE, ST_I, '0, REG_CTRL, 32'h00000801, RSP_CFG_OK, reqs[fill].t_accept + 20);
+    wait_request(start);
+    tick(150);
+    if (snoops[snoop].phase != PH_ACCEPTED) mismatch("flush behind a snoop: the snoop did not wait for the credit");
+    credit_release++;
+    auto_credits(14, 14);
+    wait_snoop(snoop);
+    wait_fill(fill);
+    wait_request(displace);
+    wait_complete(32);
+    fill_to_writeback("flush behind a snoop", fill);
+    flush(8'hFF, 32);
+  endtask
+
+  // A tag request to idle bank 1 in cycle t, and from t+1 a configuration read
+  // in every cycle that channel 0 takes one. Credits given at the offsets
+  // move LEVELS, and a victim waiting for the first of them sets STATUS bit
+  // 5, so that a read with the wrong reference cycle shows it.
+  task automatic config_stream(logic [3:0] op, logic [7:0] index, int offsets [$]);
+    string  what = op == OP_FILL ? "FILL" : "LOOKUP";
+    string  name = {what, " beside ", index == REG_STATUS ? "STATUS" : "LEVELS", " reads"};
+    line_t  line = random_line(1, 40 + below(100));
+    int     tag;
+    int     victim = -1;
+    int     pushed = 0;
+    int     ahead = 0;
+    bit     late = 1'b0;
+    longint t;
+    auto_credits(14, 14);
+    while (credit_due.size() > 0) tick();
+    wait_quiet();
+    drain_credits(0);
+    if (index == REG_STATUS) begin
+      request(1, OP_FILL, ST_M, random_line(FACTORY_BANK, FACTORY_SET), RSP_FILLED, victim);
+      wait_buffer(1, 400);
+      write_register(REG_STATUS, 32'h00000020);
+    end
+
+    t = cycle + 4;
+    tag = push_packet(0, op, op == OP_FILL ? ST_S : ST_I, line, '0, '0, op == OP_FILL ? RSP_FILLED : RSP_MISS, t);
+    foreach (offsets[i]) credit_release_at.push_back(t + offsets[i]);
+    slot_check = 1'b1;
+    while (pushed < CONFIG_STREAM) begin
+      while (pushed < CONFIG_STREAM && chan_queue[0].size() < 4) begin
+        if (push_packet(0, OP_CFG_READ, ST_I, '0, index, '0, RSP_CFG_OK, t + 1) < 0)
+          mismatch("no request ID free for a configuration read");
+        pushed++;
+      end
+      tick();
+      if (!late && reqs[tag].phase == PH_ACCEPTED && cycle > reqs[tag].t_accept + TAG_LATENCY_IDLE) begin
+        mismatch($sformatf("%s: %s to bank 1, accepted in cycle %0d, not answered %0d cycles later", name, what,
+                           reqs[tag].t_accept, TAG_LATENCY_IDLE));
+        late = 1'b1;
+      end
+    end
+    wait_request(tag);
+    wait_quiet();
+    slot_check = 1'b0;
+
+    if (reqs[tag].t_accept != t) mismatch($sformatf("%s: tag request accepted in cycle %0d, not %0d", name, reqs[tag].t_accept, t));
+    for (int h = tag + 1; h < reqs.size(); h++)
+      if (reqs[h].config_op && reqs[h].chan == 0 && reqs[h].t_response < reqs[tag].t_response) ahead++;
+    if (!late && reqs[tag].t_response - reqs[tag].t_accept > TAG_LATENCY_IDLE)
+      mismatch($sformatf("%s: tag response %0d cycles after its acceptance", name, reqs[tag].t_response - reqs[tag].t_accept));
+    $display("ordering %s: tag response %0d cycles after its acceptance, after %0d of %0d configuration responses", name,
+             reqs[tag].t_response - reqs[tag].t_accept, ahead, CONFIG_STREAM);
+    if (victim >= 0) wait_request(victim);
+    auto_credits(14, 14);
+  endtask
+
+  task automatic test_ordering();
+    flush_behind_fill();
+    flush_behind_snoop();
+    if (order_distance.size() == 2)
+      $display("NOTE ordering: writeback request of a line whose FILL was in flight at the flush start, %0d cycles after its FILLED at the least (%0d in set 30, %0d in set 20)",
+               order_distance.min()[0], order_distance[0], order_distance[1]);
+
+    build_factory();
+    config_stream(OP_LOOKUP, REG_STATUS, '{9});
+    config_stream(OP_FILL, REG_STATUS, '{12});
+    config_stream(OP_LOOKUP, REG_LEVELS, '{4, 7, 9, 10, 12, 15, 60});
+    config_stream(OP_FILL, REG_LEVELS, '{5, 8, 11, 13, 14, 16, 200});
+  endtask
+
   // FINISH
   // Every run ends with a flush of every bank, a LOOKUP of every line it
   // filled, and the check that each line's newest version is in memory or
@@ -2774,7 +3030,6 @@
     t_port_open[1] = -1;
     t_port_open[2] = -1;
     first_read = -1;
-    config_latency = 0;
     req0_valid = 1'b0;
     req1_valid = 1'b0;
     snp_valid = 1'b0;
@@ -2805,6 +3060,9 @@
     snoop_latency_max = 0;
     snoop_latency_count = 0;
     clean_sweep_cycles = 0;
+    config_answered = -10;
+    tag_answered = -10;
+    slot_check = 1'b0;
     gen_on = 1'b0;
     gen_phase = 0;
     gen_mask = '0;
@@ -2872,6 +3130,7 @@
       "races":         test_races();
       "wb_sent":       test_wb_sent();
       "wb_sent_reset": test_wb_sent_reset();
+      "ordering":      test_ordering();
       default:         mismatch($sformatf("unknown test %s", test));
     endcase
     finish_run();
