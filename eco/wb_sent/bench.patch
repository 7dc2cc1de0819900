--- a/tb/l2f_tb.sv
+++ b/tb/l2f_tb.sv
@@ -163,6 +163,8 @@
   bit     port_open [3];
   bit     port_flagged [3];
   longint t_port_open [3];
+  int     first_read;             // STATUS read waiting through the power-up reset
+  longint config_latency;         // acceptance to response of a configuration packet
 
   // DATA BANKS AND CREDITS
   longint credit_due [$];
@@ -195,6 +197,7 @@
   int     answer_tags;
   int     writeback_count;
   int     sends_since_reset;     // place of the next send in the sent list
+  bit     writeback_at [longint]; // cycles with wb_valid high
 
   // FIGURES
   bit     record_writebacks;
@@ -225,6 +228,7 @@
   longint race_next;
   line_t  race_pool [$];
   int unsigned tag_counter;
+  int     gen_status_writes;
 
   // PACKETS
   // Fields that the interface gives as 0 are ignored, so every packet carries
@@ -248,7 +252,7 @@
   function automatic logic [31:0] unused_write_bits(logic [7:0] index);
     case (index)
       REG_CTRL:   return 32'hFFFF00FE;
-      REG_STATUS: return 32'hFFFFFFF1;
+      REG_STATUS: return 32'hFFFFFFD1;
       REG_INJECT: return 32'hFFFE0000;
       default:    return 32'hFFFFFFFF;
     endcase
@@ -490,6 +494,7 @@
     if (tracing && line == traced) $display("trace %0d: writeback way %0d entry %0d", cycle, way, packet[40:37]);
     last_writeback_of[line] = cycle;
     last_written_back = line;
+    writeback_at[cycle] = 1'b1;
     if (check_walk_order) begin
       if (set_of(line) < last_set_written[bank_of(line)])
         mismatch($sformatf("writeback of %h from set %0d after one from set %0d of its bank in a first pass", line,
@@ -802,7 +807,9 @@
       void'(push_packet(0, OP_CFG_READ, ST_I, '0, REG_LEVELS, '0, -1, 0));
     else if (gen_phase == 0) begin
       void'(push_packet(0, OP_CFG_READ, ST_I, '0, REG_STATUS, '0, -1, 0));
-      void'(push_packet(0, OP_CFG_WRITE, ST_I, '0, REG_STATUS, 32'h0000000A, -1, 0));
+      void'(push_packet(0, OP_CFG_WRITE, ST_I, '0, REG_STATUS, gen_status_writes % 2 == 0 ? 32'h0000002A : 32'h0000000A,
+                        -1, 0));
+      gen_status_writes++;
     end
     else
       void'(push_packet(0, OP_CFG_READ, ST_I, '0, REG_STATUS, '0, -1, 0));
@@ -2415,6 +2422,293 @@
     pool.delete();
   endtask
 
+  // WRITEBACK SENT
+  // A STATUS read shows bit 5 as it stood two cycles before its response.
+  // The checks below name that reference cycle, and the model checks every
+  // read as it is answered.
+  function automatic int sent_read(longint reference);
+    for (int h = reqs.size() - 1; h >= 0; h--)
+      if (reqs[h].phase == PH_ANSWERED && reqs[h].chan == 0 && reqs[h].op == OP_CFG_READ
+          && reqs[h].index == REG_STATUS && reqs[h].t_response - 2 == reference)
+        return int'(reqs[h].response[5]);
+    return -1;
+  endfunction
+
+  function automatic void expect_sent(longint reference, bit value, string name);
+    int seen = sent_read(reference);
+    if (seen < 0) mismatch($sformatf("%s: no STATUS read shows cycle %0d", name, reference));
+    else if (seen != int'(value))
+      mismatch($sformatf("%s: writeback sent reads %0d in cycle %0d, expected %0d", name, seen, reference, value));
+  endfunction
+
+  // Bit 5 in each cycle from first to last as the reads showed it, and the
+  // cycles of the writebacks and of C, for the log
+  function automatic void show_sent(string name, longint clear, longint first, longint last);
+    string bits = "";
+    string sends = "";
+    for (longint t = first; t <= last; t++) begin
+      int seen = sent_read(t);
+      bits = {bits, seen < 0 ? "." : seen == 1 ? "1" : "0"};
+      sends = {sends, writeback_at.exists(t) ? "w" : t == clear ? "C" : "-"};
+    end
+    $display("wb_sent %s: C %0d, cycles %0d to %0d, bit 5 %s, writebacks %s", name, clear, first, last, bits, sends);
+  endfunction
+
+  // STATUS reads offered one a cycle from cycle first on
+  function automatic void read_stream(longint first, int count);
+    for (int i = 0; i < count; i++)
+      if (push_packet(0, OP_CFG_READ, ST_I, '0, REG_STATUS, '0, RSP_CFG_OK, first + i) < 0)
+        mismatch("no request ID free for a STATUS read");
+  endfunction
+
+  // A read that waited through a reset is taken in the first cycle that
+  // ready is high, and shows the bit clear
+  task automatic first_cycle_read(int h, string name);
+    wait_request(h);
+    if (reqs[h].t_accept != t_port_open[0])
+      mismatch($sformatf("%s: STATUS read accepted in cycle %0d, but ready first rose in cycle %0d", name,
+                         reqs[h].t_accept, t_port_open[0]));
+    expect_sent(reqs[h].t_response - 2, 1'b0, name);
+    $display("wb_sent %s: accepted in cycle %0d, ready first high in %0d, bit 5 %0d", name, reqs[h].t_accept,
+             t_port_open[0], reqs[h].response[5]);
+  endtask
+
+  // A clear of bit 5 with writebacks chosen around its clear cycle C, taken
+  // from a loaded writeback buffer while no credit is held. The prime is a
+  // writeback in C-8, so that the bit is set on the way in. STATUS reads
+  // show every cycle from C-10 to C+6 but C itself.
+  task automatic clear_case(string name, bit prime, bit one_before, bit in_clear, bit one_after);
+    bit     sends [longint];
+    bit     value;
+    longint at;
+    longint clear;
+    int     write;
+    wait_quiet();
+    value = model.sent_at(cycle + 1);
+    at = cycle + 24;
+    clear = at + config_latency - 2;
+    if (prime) sends[clear - 8] = 1'b1;
+    if (one_before) sends[clear - 1] = 1'b1;
+    if (in_clear) sends[clear] = 1'b1;
+    if (one_after) sends[clear + 1] = 1'b1;
+    foreach (sends[t]) credit_release_at.push_back(t - CREDIT_TO_REQUEST);
+
+    read_stream(at - 10, 10);
+    write = push_packet(0, OP_CFG_WRITE, ST_I, '0, REG_STATUS, 32'h00000020, RSP_CFG_OK, at);
+    read_stream(at + 1, 6);
+    tick(int'(at - cycle) + 20);
+    wait_quiet();
+
+    // The case as built
+    if (reqs[write].t_accept != at || reqs[write].t_response - 2 != clear)
+      mismatch($sformatf("%s: clear accepted in cycle %0d with C %0d, the case needs %0d and %0d", name,
+                         reqs[write].t_accept, reqs[write].t_response - 2, at, clear));
+    for (longint t = clear - 10; t <= clear + 6; t++)
+      if (writeback_at.exists(t) != sends.exists(t))
+        mismatch($sformatf("%s: wb_valid %0d in cycle %0d, the case needs %0d", name, writeback_at.exists(t), t,
+                           sends.exists(t)));
+    show_sent(name, clear, clear - 10, clear + 6);
+
+    // Set from the cycle after a writeback, cleared from C+1 unless a
+    // writeback in C wins
+    for (longint t = clear - 10; t <= clear + 6; t++) begin
+      if (t != clear) expect_sent(t, value, name);
+      if (sends.exists(t)) value = 1'b1;
+      else if (t == clear) value = 1'b0;
+    end
+  endtask
+
+  // The clear waits in channel 0's queue behind a LOOKUP for a bank that
+  // owes four FILLED responses, whose dirty victims wait for credits. One
+  // credit sends the first victim, the bank takes the LOOKUP, and the clear
+  // reaches the registers in cycle C. Round 0 measures the cycles from that
+  // writeback to C. Round 1 adds writebacks of the next victims in C-1 and
+  // C+1, so that a clear at the acceptance or after C reads differently.
+  localparam int HELD_BANK = 5;
+  localparam int HELD_SET = 150;
+
+  task automatic held_clear();
+    line_t  lines [$];
+    longint lead = -1;
+    for (int w = 0; w < 4 * NUM_WAYS; w++) lines.push_back(random_line(HELD_BANK, HELD_SET + w % 4));
+    fill_lines(lines, ST_M);
+    wait_quiet();
+    for (int round = 0; round < 2; round++) begin
+      string  name = round == 0 ? "held clear" : "held clear with writebacks in C-1 and C+1";
+      bit     sends [longint];
+      int     fills [$];
+      int     lookup;
+      int     write;
+      int     h;
+      longint first;
+      longint clear;
+      while (credit_due.size() > 0) tick();
+      drain_credits(0);
+      for (int i = 0; i < 4; i++) begin
+        request(1, OP_FILL, ST_M, random_line(HELD_BANK, HELD_SET + i), RSP_FILLED, h);
+        fills.push_back(h);
+      end
+      wait_buffer(4, 2000);
+      request(0, OP_LOOKUP, ST_I, random_line(HELD_BANK, HELD_SET + 10), RSP_MISS, lookup);
+      config_request(OP_CFG_WRITE, REG_STATUS, 32'h00000020, RSP_CFG_OK, write);
+      read_stream(0, 6);
+      while (reqs[write].phase == PH_WAITING) tick();
+      tick(20);
+      if (reqs[write].phase != PH_ACCEPTED) mismatch($sformatf("%s: the clear was not held", name));
+
+      first = cycle + 2 + CREDIT_TO_REQUEST;
+      sends[first] = 1'b1;
+      if (lead >= 0) begin
+        if (lead < 1) mismatch($sformatf("%s: C is %0d cycles after the first writeback", name, lead));
+        sends[first + lead - 1] = 1'b1;
+        sends[first + lead + 1] = 1'b1;
+      end
+      foreach (sends[t]) credit_release_at.push_back(t - CREDIT_TO_REQUEST);
+      while (reqs[write].phase != PH_ANSWERED && cycle < first + 400) tick();
+      tick(20);
+      clear = reqs[write].t_response - 2;
+      if (reqs[write].phase != PH_ANSWERED) mismatch($sformatf("%s: the clear was never answered", name));
+      else if (reqs[write].t_accept > clear - 20)
+        mismatch($sformatf("%s: clear accepted in cycle %0d, C is %0d", name, reqs[write].t_accept, clear));
+      if (round == 0) lead = clear - first;
+
+      // The case as built
+      for (longint t = first - 2; t <= clear + 6; t++)
+        if (writeback_at.exists(t) != sends.exists(t))
+          mismatch($sformatf("%s: wb_valid %0d in cycle %0d, the case needs %0d", name, writeback_at.exists(t), t,
+                             sends.exists(t)));
+
+      // Reads behind the clear show C+1 onward
+      show_sent(name, clear, first - 2, clear + 6);
+      expect_sent(clear + 1, 1'b0, name);
+      for (longint t = clear + 2; t <= clear + 6; t++) expect_sent(t, round == 1, name);
+
+      auto_credits(14, 14);
+      wait_request(lookup);
+      foreach (fills[i]) wait_request(fills[i]);
+      wait_quiet();
+    end
+  endtask
+
+  // A start of a flush of two clean banks, with STATUS reads in the cycles
+  // around its start write and a refused start during the flush, leaves the
+  // bit as it was. No writeback leaves meanwhile.
+  task automatic start_case(string name);
+    bit     value;
+    longint at;
+    longint started;
+    int     start;
+    int     refused;
+    int     sent = writeback_count;
+    wait_quiet();
+    value = model.sent_at(cycle + 1);
+    at = cycle + 16;
+    read_stream(at - 4, 4);
+    start = push_packet(0, OP_CFG_WRITE, ST_I, '0, REG_CTRL, 32'h00008101, RSP_CFG_OK, at);
+    read_stream(at + 1, 6);
+    refused = push_packet(0, OP_CFG_WRITE, ST_I, '0, REG_CTRL, 32'h00008101, RSP_BUSY, at + 7);
+    read_stream(at + 8, 4);
+    wait_quiet();
+    wait_complete(16);
+    if (writeback_count != sent) mismatch($sformatf("%s: a flush of two clean banks sent a writeback", name));
+    started = reqs[start].t_response - 2;
+    show_sent(name, started, started - 4, started + 11);
+    for (longint t = started - 4; t <= started + 11; t++)
+      if (t != started && t != reqs[refused].t_response - 2) expect_sent(t, value, name);
+    read_stream(cycle, 1);
+    wait_quiet();
+    expect_sent(reqs[reqs.size() - 1].t_response - 2, value, name);
+  endtask
+
+  task automatic test_wb_sent();
+    first_cycle_read(first_read, "read after the power-up reset");
+    config_latency = reqs[first_read].t_response - reqs[first_read].t_accept;
+
+    // Clear cycle against writebacks from a loaded buffer. The load itself
+    // sets the bit, so the first case clears it with no writeback near.
+    build_factory();
+    load_in_order();
+    clear_case("clear with no writeback near it", 1'b0, 1'b0, 1'b0, 1'b0);
+    clear_case("writeback in C-1", 1'b1, 1'b1, 1'b0, 1'b0);
+    clear_case("writeback in C", 1'b1, 1'b0, 1'b1, 1'b0);
+    clear_case("writeback in C+1", 1'b1, 1'b0, 1'b0, 1'b1);
+    clear_case("writebacks in C and C+1", 1'b1, 1'b0, 1'b1, 1'b1);
+    clear_case("writebacks in C-1 and C+1", 1'b1, 1'b1, 1'b0, 1'b1);
+
+    // Held with no writeback for a while
+    for (int i = 0; i < 8; i++) begin
+      read_stream(cycle, 1);
+      tick(60);
+    end
+    wait_quiet();
+    for (int h = reqs.size() - 8; h < reqs.size(); h++) expect_sent(reqs[h].t_response - 2, 1'b1, "hold");
+    auto_credits(14, 14);
+    wait_complete(32);
+    age_check = 1'b0;
+    age_order.delete();
+
+    held_clear();
+
+    // Flush start, progress and completion, with the bit set and then clear
+    start_case("flush start with the bit set");
+    write_register(REG_STATUS, 32'h00000020);
+    start_case("flush start with the bit clear");
+  endtask
+
+  task automatic test_wb_sent_reset();
+    int          h;
+    logic [31:0] value;
+    first_cycle_read(first_read, "read after the power-up reset");
+
+    // One-cycle reset with the bit set and nothing in flight
+    build_factory();
+    drain_credits(WB_CREDITS - 2);
+    auto_credits(14, 14);
+    while (credit_due.size() > 0) tick();
+    read_stream(cycle, 1);
+    wait_quiet();
+    expect_sent(reqs[reqs.size() - 1].t_response - 2, 1'b1, "set before a reset");
+    rst_drive = 1'b0;
+    tick();
+    rst_drive = 1'b1;
+    config_request(OP_CFG_READ, REG_STATUS, '0, RSP_CFG_OK, h);
+    first_cycle_read(h, "read after a one-cycle reset");
+
+    // Set again after the reset
+    build_factory();
+    drain_credits(WB_CREDITS - 1);
+    auto_credits(14, 14);
+    while (credit_due.size() > 0) tick();
+    read_stream(cycle, 1);
+    wait_quiet();
+    expect_sent(reqs[reqs.size() - 1].t_response - 2, 1'b1, "set after a reset");
+
+    // Reset in the middle of a flush, with writebacks leaving
+    begin
+      line_t lines [$];
+      int    sent;
+      for (int s = 0; s < 24; s++)
+        for (int b = 0; b < NUM_BANKS; b++) lines.push_back(random_line(b, 8 * s + b));
+      fill_lines(lines, ST_M);
+      wait_quiet();
+      sent = writeback_count;
+      write_register(REG_CTRL, 32'h0000FF01);
+      while (writeback_count < sent + 40) tick();
+      read_register(REG_STATUS, value);
+      expect_sent(reqs[reqs.size() - 1].t_response - 2, 1'b1, "set during a flush");
+      if (!model.busy) mismatch("flush over before the reset");
+      pulse_reset(3);
+      config_request(OP_CFG_READ, REG_STATUS, '0, RSP_CFG_OK, h);
+      first_cycle_read(h, "read after a reset in mid-flush");
+      for (int i = 0; i < 4; i++) begin
+        tick(40);
+        read_stream(cycle, 1);
+        wait_quiet();
+        expect_sent(reqs[reqs.size() - 1].t_response - 2, 1'b0, "after a reset in mid-flush");
+      end
+    end
+  endtask
+
   // FINISH
   // Every run ends with a flush of every bank, a LOOKUP of every line it
   // filled, and the check that each line's newest version is in memory or
@@ -2425,6 +2719,7 @@
     int    chan = 0;
     int    lines_seen;
     int    bad;
+    int    sent_shown [2];
     string first;
     gen_on = 1'b0;
     race_snoops = 1'b0;
@@ -2453,6 +2748,11 @@
              status_count[8], status_count[9], status_count[10], answer_tags, answer_queued, answer_miss, answer_error,
              writeback_count);
     $display("flushes started: %0d", model.flushes);
+    sent_shown = '{0, 0};
+    foreach (reqs[h])
+      if (reqs[h].phase == PH_ANSWERED && reqs[h].chan == 0 && reqs[h].op == OP_CFG_READ && reqs[h].index == REG_STATUS)
+        sent_shown[reqs[h].response[5]]++;
+    $display("STATUS reads: writeback sent 0 in %0d, 1 in %0d", sent_shown[0], sent_shown[1]);
   endtask
 
   // MAIN
@@ -2473,6 +2773,8 @@
     t_port_open[0] = -1;
     t_port_open[1] = -1;
     t_port_open[2] = -1;
+    first_read = -1;
+    config_latency = 0;
     req0_valid = 1'b0;
     req1_valid = 1'b0;
     snp_valid = 1'b0;
@@ -2507,6 +2809,7 @@
     gen_phase = 0;
     gen_mask = '0;
     gen_start = -1;
+    gen_status_writes = 0;
     race_snoops = 1'b0;
     race_snoop_gap = 8;
     race_kind = -1;
@@ -2554,6 +2857,8 @@
     // Power-up reset
     tick(8);
     rst_drive = 1'b1;
+    if (test == "wb_sent" || test == "wb_sent_reset")
+      first_read = push_packet(0, OP_CFG_READ, ST_I, '0, REG_STATUS, '0, RSP_CFG_OK, 0);
     wait_ports();
 
     case (test)
@@ -2565,6 +2870,8 @@
       "ecc":           test_ecc();
       "reset":         test_reset();
       "races":         test_races();
+      "wb_sent":       test_wb_sent();
+      "wb_sent_reset": test_wb_sent_reset();
       default:         mismatch($sformatf("unknown test %s", test));
     endcase
     finish_run();
