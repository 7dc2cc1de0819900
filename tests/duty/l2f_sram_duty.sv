// Cycle counts of one tag SRAM's chip enable and clock-gate enable.
module l2f_sram_duty
  import l2f_bank_pkg::*;
#(
  parameter bit PREDICT = 1'b0
) (
  input logic                 clk,
  input logic                 ce_in,
  input logic                 write_enable,
  input logic                 gate_enable,
  input logic [NUM_SRAMS-1:0] s5_write,
  input logic                 init_active,
  input logic                 write_now,
  input logic                 snoop_valid,
  input logic                 request_valid,
  input logic                 walk_valid,
  input logic                 vq_free_any
);

  // SRAM INDEX
  // The bind reaches every l2f_tag_sram alike, so the SRAM's index is read from the generate block in its path.
  int    sram = -1;
  string path;

  initial begin
    path = $sformatf("%m");
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_sram[") sram = path.substr(i + 7, i + 7).atoi();
    end
  end

  // FIXED EXPRESSION
  // With PREDICT set, the sources have no SRAM clock gate and the expression stands in for its enable.
  logic issue_open;
  logic expected_enable;
  logic enable;

  assign issue_open = ~init_active & ~write_now;
  assign expected_enable = (sram >= 0 && sram < NUM_SRAMS && s5_write[sram])
                         | (issue_open & (snoop_valid | request_valid | walk_valid & vq_free_any));
  assign enable = PREDICT ? expected_enable : gate_enable;

  // COUNTS
  longint cycles = 0;
  longint ce_cycles = 0;
  longint open_cycles = 0;
  longint write_cycles = 0;
  longint read_cycles = 0;
  longint idle_open_cycles = 0;
  longint missed_cycles = 0;
  longint differ_cycles = 0;
  longint first_missed = -1;

  always @(posedge clk) begin
    cycles++;
    if (ce_in === 1'b1) ce_cycles++;
    if (enable === 1'b1) open_cycles++;
    if (enable === 1'b1 && ce_in === 1'b1 && write_enable === 1'b1) write_cycles++;
    if (enable === 1'b1 && ce_in === 1'b1 && write_enable !== 1'b1) read_cycles++;
    if (enable === 1'b1 && ce_in !== 1'b1) idle_open_cycles++;
    if (enable !== expected_enable) differ_cycles++;
    if (ce_in === 1'b1 && enable !== 1'b1) begin
      missed_cycles++;
      if (first_missed < 0) begin
        first_missed = cycles;
        $display("DUTY MISSED %m cycle %0d time %0t: ce_in high with the gate enable low", cycles, $time);
      end
    end
  end

  final begin
    $display("DUTY %m sram %0d cycles %0d ce %0d open %0d write %0d read %0d idle_open %0d missed %0d differ %0d",
             sram, cycles, ce_cycles, open_cycles, write_cycles, read_cycles, idle_open_cycles, missed_cycles,
             differ_cycles);
  end

endmodule
