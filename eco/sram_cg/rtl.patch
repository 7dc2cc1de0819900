--- a/rtl/l2f_tag_pipe.sv
+++ b/rtl/l2f_tag_pipe.sv
@@ -65,6 +65,7 @@
 
   // TAG MEMORIES
   output logic [NUM_SRAMS-1:0]          sram_enable,
+  output logic [NUM_SRAMS-1:0]          sram_clock_enable,
   output logic [NUM_SRAMS-1:0]          sram_write,
   output logic [SET_W-1:0]              sram_address,
   output logic [NUM_SRAMS*WORD_W-1:0]   sram_write_data,
@@ -267,6 +268,11 @@
   assign sram_enable = s5_write | {NUM_SRAMS{issue_valid & issue_op.reads}};
   assign sram_write_data = s5_data;
 
+  // The memories' clock gates open on any waiting source, before hazards and priority, because the
+  // gates need their enable earlier than sram_enable arrives. It is a superset of sram_enable. The walker
+  // waits for victim queue space through most of a flush, so its term takes vq_free_any as well.
+  assign sram_clock_enable = s5_write | {NUM_SRAMS{issue_open & (snoop_valid | request_valid | walk_valid & vq_free_any)}};
+
   // Injection arms on the request queue head and fires on the next word written
   logic inject_fire;
 
--- a/rtl/l2f_bank.sv
+++ b/rtl/l2f_bank.sv
@@ -169,6 +169,7 @@
   logic                            rsp_push;
   bank_rsp_t                       rsp_entry;
   logic [NUM_SRAMS-1:0]            sram_enable;
+  logic [NUM_SRAMS-1:0]            sram_clock_enable;
   logic [NUM_SRAMS-1:0]            sram_write;
   logic [SET_W-1:0]                sram_address;
   logic [NUM_SRAMS*WORD_W-1:0]     sram_write_data;
@@ -227,6 +228,7 @@
     .snprsp_entry         (snprsp_entry),
     .snprsp_kill          (snprsp_kill),
     .sram_enable          (sram_enable),
+    .sram_clock_enable    (sram_clock_enable),
     .sram_write           (sram_write),
     .sram_address         (sram_address),
     .sram_write_data      (sram_write_data),
@@ -238,6 +240,7 @@
     l2f_tag_sram u_sram (
       .clk          (clk),
       .scan_en      (scan_en),
+      .clock_enable (sram_clock_enable[sram]),
       .chip_enable  (sram_enable[sram]),
       .write_enable (sram_write[sram]),
       .address      (sram_address),
--- a/rtl/l2f_tag_sram.sv
+++ b/rtl/l2f_tag_sram.sv
@@ -4,6 +4,7 @@
 (
   input  logic                       clk,
   input  logic                       scan_en,
+  input  logic                       clock_enable,
   input  logic                       chip_enable,
   input  logic                       write_enable,
   input  logic [l2f_pkg::SET_W-1:0]  address,
@@ -16,8 +17,20 @@
 
   assign enable = chip_enable & ~scan_en;
 
+  // CLOCK GATE
+  logic ram_clk;
+
+  l2f_clock_gate u_clock_gate (.clk(clk), .enable(clock_enable), .scan_en(scan_en), .gated_clk(ram_clk));
+
+  // The gate must be open at every access. An enable still unknown before reset is not judged.
+  always_ff @(posedge clk) begin
+    if (enable) begin
+      assert (clock_enable);
+    end
+  end
+
   fakeram_256x64 u_ram (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (enable),
     .we_in   (write_enable),
     .addr_in (address),
