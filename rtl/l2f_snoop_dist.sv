// Snoop broadcast to the banks and in-order snoop responses.
module l2f_snoop_dist
  import l2f_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     port_rst_n,   // port valids and readies, from the reset pin itself
  input  logic                                     ports_open,

  // SNOOP PORT
  input  logic                                     snp_valid,
  output logic                                     snp_ready,
  // Reserved packet field [51:34] is not checked.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [55:0]                              snp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                     snp_rsp_valid,
  output logic [7:0]                               snp_rsp_data,

  // BANK SNOOPS
  input  logic [NUM_BANKS-1:0]                     bank_ready,
  output logic [NUM_BANKS-1:0]                     bank_valid,
  output logic [3:0]                               bank_type,
  output logic [BADDR_W-1:0]                       bank_addr,
  output logic [3:0]                               bank_slot,

  // BANK RESULTS
  input  logic [NUM_BANKS-1:0]                     result_valid,
  input  logic [NUM_BANKS-1:0][3:0]                result_slot,
  input  logic [NUM_BANKS-1:0][7:0]                result_data,
  input  logic [NUM_BANKS-1:0][3:0]                result_entry,
  input  logic [NUM_BANKS-1:0]                     result_kill,

  // WRITEBACK BUFFER
  output logic                                     search_valid,
  output logic [3:0]                               search_slot,
  output logic [LINE_W-1:0]                        search_line,
  output logic [SNOOPS_IN_FLIGHT-1:0]              flight_valid,
  output logic [SNOOPS_IN_FLIGHT-1:0][LINE_W-1:0]  flight_line,
  input  logic                                     hit_valid,
  input  logic [3:0]                               hit_slot,
  input  logic                                     hit_recent,
  input  logic                                     hit_recent_late,
  input  logic [WB_CREDITS-1:0]                    hit_wait,
  input  logic [WB_CREDITS-1:0]                    wait_clear,
  output logic                                     depart_valid,
  output logic [3:0]                               depart_slot,
  output logic                                     depart_cancel,
  output logic                                     depart_kill,    // the bank killed a queued victim
  output logic [BANK_W-1:0]                        depart_bank,
  output logic [3:0]                               depart_entry,
  input  logic                                     kill_busy,      // no cancel notice can be taken now
  output logic [SNOOPS_IN_FLIGHT-1:0][BANK_W-1:0]  flight_bank
);

  localparam int SLOTS = SNOOPS_IN_FLIGHT;
  localparam int ENTRY_W = 4 + LINE_W;  // {type, line}

  // INPUT QUEUE
  // Two entries, loaded straight from the port, so that the head is a
  // register and the broadcast starts at a flop.
  logic                    push;
  logic                    issue;
  logic                    ready_q;
  logic [ENTRY_W-1:0]      port_entry;
  logic                    head_valid;
  logic [ENTRY_W-1:0]      head;
  logic                    tail_valid;
  logic [ENTRY_W-1:0]      tail;

  assign snp_ready = ready_q;
  assign push = snp_valid & ready_q;
  assign port_entry = {snp_data[55:52], snp_data[LINE_W-1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (issue) begin
      head_valid <= tail_valid | push;
      tail_valid <= tail_valid & push;
    end else begin
      head_valid <= head_valid | push;
      tail_valid <= tail_valid | (head_valid & push);
    end
  end

  always_ff @(posedge clk) begin
    if (issue || !head_valid) begin
      head <= tail_valid ? tail : port_entry;
    end
    if (issue || !tail_valid) begin
      tail <= port_entry;
    end
  end

  // HEAD AND BANK CHOICE
  // The head is offered to its bank in every cycle and issues in the cycle
  // that the bank's ready is high. The ready wire from the far bank reaches
  // only the issue logic, never the broadcast.
  logic [3:0]            head_type;
  logic [LINE_W-1:0]     head_line;
  logic [BANK_W-1:0]     head_bank;
  logic [3:0]            tail_q;
  logic [3:0]            front_q;
  logic [3:0]            table_count;
  logic [3:0]            table_next;

  always_comb begin
    head_type = head[ENTRY_W-1:LINE_W];
    head_line = head[LINE_W-1:0];
    head_bank = head_line[BANK_W-1:0];
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_valid[b] = head_valid & (head_bank == BANK_W'(b));
    end
    issue = head_valid & bank_ready[head_bank];
  end

  assign bank_type = head_type;
  assign bank_addr = head_line[LINE_W-1:BANK_W];
  assign bank_slot = tail_q;
  assign search_valid = issue;
  assign search_slot = tail_q;
  assign search_line = head_line;

  // TABLE OF SNOOPS IN FLIGHT
  logic [SLOTS-1:0]                  slot_valid;
  logic [SLOTS-1:0][BANK_W-1:0]      slot_bank;         // low bits of slot_line
  logic [SLOTS-1:0][3:0]             slot_type;
  logic [SLOTS-1:0][LINE_W-1:0]      slot_line;
  logic [SLOTS-1:0]                  slot_done;
  logic [SLOTS-1:0][7:0]             slot_result;
  logic [SLOTS-1:0]                  slot_recent;       // line sent at the search
  logic [SLOTS-1:0]                  slot_recent_late;  // sent a cycle after it
  logic [SLOTS-1:0][2:0]             slot_age;          // cycles since the search, less one
  logic [SLOTS-1:0][WB_CREDITS-1:0]  slot_wait;
  logic [SLOTS-1:0]                  slot_kill;         // the bank killed the victim that answered
  logic [SLOTS-1:0][3:0]             slot_entry;        // and this is its queue entry

  assign flight_valid = slot_valid;
  assign flight_line = slot_line;
  assign flight_bank = slot_bank;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_bank
    assign slot_bank[s] = slot_line[s][BANK_W-1:0];
  end

  // RESULT RETURN REGISTERS
  logic [NUM_BANKS-1:0]      return_valid;
  logic [NUM_BANKS-1:0][3:0] return_slot;
  logic [NUM_BANKS-1:0][7:0] return_data;
  logic [NUM_BANKS-1:0][3:0] return_entry;
  logic [NUM_BANKS-1:0]      return_kill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (result_valid[b]) begin
        return_slot[b] <= result_slot[b];
        return_data[b] <= result_data[b];
        return_entry[b] <= result_entry[b];
        return_kill[b] <= result_kill[b];
      end
    end
  end

  // A Queued answer that reaches this stage at most 5 cycles after a send
  // of the same line at the port is replaced by a miss, because the bank
  // searched before its release freed the entry.
  logic [SLOTS-1:0]       arriving;
  logic [SLOTS-1:0][7:0]  arrival_data;
  logic [SLOTS-1:0]       arrival_kill;
  logic [SLOTS-1:0][3:0]  arrival_entry;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [7:0] answer;
      logic       stale;
      arriving[s] = return_valid[slot_bank[s]] & (return_slot[slot_bank[s]] == 4'(s));
      arrival_kill[s] = return_kill[slot_bank[s]];
      arrival_entry[s] = return_entry[slot_bank[s]];
      answer = return_data[slot_bank[s]];
      stale = slot_recent[s] & answer[CR_QUEUED] & (slot_age[s] <= (slot_recent_late[s] ? 3'd5 : 3'd4));
      arrival_data[s] = stale ? 8'h00 : answer;
    end
  end

  // OLDEST RESPONSE
  // A response whose bank killed a victim waits while the buffer cannot take
  // the cancel notice that frees the victim's entry.
  logic       front_ready;
  logic [7:0] final_byte;
  logic       owning;

  always_comb begin
    depart_kill = slot_done[front_q] ? slot_kill[front_q] : arrival_kill[front_q];
    depart_entry = slot_done[front_q] ? slot_entry[front_q] : arrival_entry[front_q];
    front_ready = slot_valid[front_q] & (slot_done[front_q] | arriving[front_q]) & (slot_wait[front_q] == '0)
                & ~(depart_kill & kill_busy);
    final_byte = slot_done[front_q] ? slot_result[front_q] : arrival_data[front_q];
    owning = (slot_type[front_q] == SNP_READ_UNIQUE)
           | (slot_type[front_q] == SNP_CLEAN_INVALID)
           | (slot_type[front_q] == SNP_MAKE_INVALID);
  end

  assign depart_valid = front_ready;
  assign depart_slot = front_q;
  assign depart_bank = slot_bank[front_q];
  assign depart_cancel = owning & final_byte[CR_QUEUED];

  // SLOT POINTERS AND COUNT
  function automatic logic [3:0] next_slot(input logic [3:0] slot);
    next_slot = (slot == 4'(SLOTS - 1)) ? 4'd0 : slot + 4'd1;
  endfunction

  assign table_next = table_count + 4'(issue) - 4'(front_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
      front_q <= '0;
      table_count <= '0;
    end else begin
      table_count <= table_next;
      if (issue) tail_q <= next_slot(tail_q);
      if (front_ready) front_q <= next_slot(front_q);
    end
  end

  // The ready is a function of state alone: a transfer is assumed in every
  // cycle that it is high, which keeps the port's valid out of it. A snoop
  // waiting in the queue is counted against the table as if it had issued.
  logic [1:0] held;
  logic [1:0] held_after;

  assign held = 2'(head_valid) + 2'(tail_valid);
  assign held_after = held - 2'(issue);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ports_open & ((held_after + 2'(ready_q)) <= 2'd1)
               & ((5'(table_count) + 5'(held) + 5'(ready_q)) < 5'(SLOTS));
    end
  end

  // SLOT STATE
  // The free slot at the tail is loaded from the queue head in every cycle,
  // so that only its valid bit waits for the bank's late ready.
  logic [SLOTS-1:0] prepare;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      prepare[s] = (tail_q == 4'(s)) & ~slot_valid[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_done <= '0;
      slot_wait <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (prepare[s]) begin
          slot_valid[s] <= issue;
          slot_done[s] <= 1'b0;
          slot_wait[s] <= '0;
        end else begin
          if (front_ready & (front_q == 4'(s))) slot_valid[s] <= 1'b0;
          if (arriving[s]) slot_done[s] <= 1'b1;
          if (hit_valid & (hit_slot == 4'(s))) begin
            slot_wait[s] <= hit_wait;
          end else begin
            slot_wait[s] <= slot_wait[s] & ~wait_clear;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (prepare[s]) begin
        slot_type[s] <= head_type;
        slot_line[s] <= head_line;
        slot_recent[s] <= 1'b0;
        slot_recent_late[s] <= 1'b0;
        slot_age[s] <= 3'd0;
      end else begin
        if (hit_valid & (hit_slot == 4'(s))) begin
          slot_recent[s] <= hit_recent;
          slot_recent_late[s] <= hit_recent_late;
        end
        if (slot_age[s] != 3'd7) slot_age[s] <= slot_age[s] + 3'd1;
      end
      if (arriving[s]) begin
        slot_result[s] <= arrival_data[s];
        slot_kill[s] <= arrival_kill[s];
        slot_entry[s] <= arrival_entry[s];
      end
    end
  end

  // OUTPUT REGISTER
  logic       rsp_valid_q;
  logic [7:0] rsp_data_q;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= front_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (front_ready) rsp_data_q <= final_byte;
  end

  assign snp_rsp_valid = rsp_valid_q;
  assign snp_rsp_data = rsp_data_q;

endmodule
