// Top level of the L2 tag banks and flush engine.
module l2f_top
  import l2f_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // REQUESTS
  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [63:0] req0_data,
  output logic        req0_rsp_valid,
  output logic [47:0] req0_rsp_data,
  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [63:0] req1_data,
  output logic        req1_rsp_valid,
  output logic [47:0] req1_rsp_data,

  // SNOOPS
  input  logic        snp_valid,
  output logic        snp_ready,
  input  logic [55:0] snp_data,
  output logic        snp_rsp_valid,
  output logic [7:0]  snp_rsp_data,

  // WRITEBACKS
  output logic        wb_valid,
  output logic [47:0] wb_data,
  input  logic        wb_credit,

  // SCAN
  input  logic        scan_en,
  // Chains 8 and 9 run through the top's own flops and are stitched after
  // synthesis, so their pins are left open here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  // RESET
  // The pin is registered at the west edge and sent registered to each bank,
  // which registers it again. The top stays in reset until the banks' reset
  // has taken effect, so a one-cycle pulse resets both levels and no stale
  // bank output is taken.
  // The port valids and readies take the pin itself through port_rst_n, so
  // that they are low from the cycle after the pin is first sampled low.
  // Every unit takes a registered copy of its own, which keeps the reset
  // tree off the path from the pin register, and what a unit does before its
  // copy falls never reaches a port.
  localparam logic [2:0] RESET_HOLD = 3'd4;

  logic                 rst_pin_q;
  logic [2:0]           hold_count_q;
  logic [NUM_BANKS-1:0] bank_rst_q;
  logic                 top_rst_n;
  logic                 port_rst_n;
  logic                 open_rst_q;
  logic                 req_rst_q;
  logic                 rsp_rst_q;
  logic                 snoop_rst_q;
  logic                 buffer_rst_q;
  logic                 seq_rst_q;

  always_ff @(posedge clk) begin
    rst_pin_q <= rst_n;
    bank_rst_q <= {NUM_BANKS{rst_pin_q}};
    if (!rst_pin_q) begin
      hold_count_q <= RESET_HOLD;
    end else if (hold_count_q != 3'd0) begin
      hold_count_q <= hold_count_q - 3'd1;
    end
  end

  assign top_rst_n = rst_pin_q & (hold_count_q == 3'd0);
  assign port_rst_n = rst_n & top_rst_n;

  always_ff @(posedge clk) begin
    open_rst_q <= top_rst_n;
    req_rst_q <= top_rst_n;
    rsp_rst_q <= top_rst_n;
    snoop_rst_q <= top_rst_n;
    buffer_rst_q <= top_rst_n;
    seq_rst_q <= top_rst_n;
  end

  // PORT OPENING
  // Ports open once every bank has reported its initialisation sweep done,
  // counting only a flag that has been seen low since this reset.
  logic [NUM_BANKS-1:0] bank_init_done;
  logic [NUM_BANKS-1:0] init_q;
  logic [NUM_BANKS-1:0] init_low_q;
  logic                 ports_open_q;

  always_ff @(posedge clk) begin
    if (!open_rst_q) begin
      init_q <= '0;
      init_low_q <= '0;
      ports_open_q <= 1'b0;
    end else begin
      init_q <= bank_init_done;
      init_low_q <= init_low_q | ~init_q;
      if ((init_low_q & init_q) == '1) ports_open_q <= 1'b1;
    end
  end

  // BANK SIGNALS
  logic [NUM_BANKS-1:0]              bank_req_valid;
  logic [NUM_BANKS-1:0]              bank_req_ready;
  logic [NUM_BANKS-1:0][3:0]         bank_req_op;
  logic [NUM_BANKS-1:0][2:0]         bank_req_state;
  logic [NUM_BANKS-1:0][7:0]         bank_req_id;
  logic [NUM_BANKS-1:0]              bank_req_chan;
  logic [NUM_BANKS-1:0][BADDR_W-1:0] bank_req_addr;
  logic [NUM_BANKS-1:0]              bank_req_hold;
  logic [NUM_BANKS-1:0]              bank_rsp_valid;
  logic [NUM_BANKS-1:0]              bank_rsp_ready;
  logic [NUM_BANKS-1:0]              bank_rsp_chan;
  logic [NUM_BANKS-1:0][47:0]        bank_rsp_data;
  logic [NUM_BANKS-1:0]              bank_snp_valid;
  logic [NUM_BANKS-1:0]              bank_snp_ready;
  logic [3:0]                        bank_snp_type;
  logic [BADDR_W-1:0]                bank_snp_addr;
  logic [3:0]                        bank_snp_slot;
  logic [NUM_BANKS-1:0]              bank_snprsp_valid;
  logic [NUM_BANKS-1:0][3:0]         bank_snprsp_slot;
  logic [NUM_BANKS-1:0][7:0]         bank_snprsp_data;
  logic [NUM_BANKS-1:0][3:0]         bank_snprsp_entry;
  logic [NUM_BANKS-1:0]              bank_snprsp_kill;
  logic [NUM_BANKS-1:0]              bank_vic_valid;
  logic [NUM_BANKS-1:0]              bank_vic_ready;
  logic [NUM_BANKS-1:0][3:0]         bank_vic_entry;
  logic [NUM_BANKS-1:0][BADDR_W-1:0] bank_vic_addr;
  logic [NUM_BANKS-1:0][2:0]         bank_vic_way;
  logic [NUM_BANKS-1:0]              bank_rel_valid;
  logic [NUM_BANKS-1:0][3:0]         bank_rel_entry;
  logic [NUM_BANKS-1:0]              bank_rel_cancel;
  logic [NUM_BANKS-1:0]              bank_walk_start;
  logic [NUM_BANKS-1:0]              bank_walk_done;
  logic [NUM_BANKS-1:0]              bank_err_valid;
  logic [NUM_BANKS-1:0][SET_W-1:0]   bank_err_set;
  logic [NUM_BANKS-1:0][2:0]         bank_err_way;

  // REQUEST DISTRIBUTION
  logic [1:0][NUM_BANKS-1:0] rsp_taken;
  logic                      cfg_valid;
  logic                      cfg_write;
  logic [7:0]                cfg_id;
  logic [7:0]                cfg_index;
  logic [16:0]               cfg_data;
  logic                      inject_valid;
  logic [BANK_W-1:0]         inject_bank;
  logic [12:0]               inject_addr;
  logic                      inject_taken;
  logic [1:0]                bad_valid;
  logic [1:0][47:0]          bad_data;
  logic [1:0]                port_ready;
  logic [1:0]                rsp_valid;
  logic [1:0][47:0]          rsp_data;

  l2f_req_dist u_req_dist (
    .clk          (clk),
    .rst_n        (req_rst_q),
    .port_rst_n   (port_rst_n),
    .ports_open   (ports_open_q),
    .port_valid   ({req1_valid, req0_valid}),
    .port_ready   (port_ready),
    .port_data    ({req1_data, req0_data}),
    .bank_ready   (bank_req_ready),
    .bank_valid   (bank_req_valid),
    .bank_op      (bank_req_op),
    .bank_state   (bank_req_state),
    .bank_id      (bank_req_id),
    .bank_chan    (bank_req_chan),
    .bank_addr    (bank_req_addr),
    .rsp_taken    (rsp_taken),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_id       (cfg_id),
    .cfg_index    (cfg_index),
    .cfg_data     (cfg_data),
    .inject_valid (inject_valid),
    .inject_bank  (inject_bank),
    .inject_addr  (inject_addr),
    .inject_taken (inject_taken),
    .bad_valid    (bad_valid),
    .bad_data     (bad_data)
  );

  assign req0_ready = port_ready[0];
  assign req1_ready = port_ready[1];

  // SNOOP DISTRIBUTION
  logic                                     search_valid;
  logic [3:0]                               search_slot;
  logic [LINE_W-1:0]                        search_line;
  logic [SNOOPS_IN_FLIGHT-1:0]              flight_valid;
  logic [SNOOPS_IN_FLIGHT-1:0][LINE_W-1:0]  flight_line;
  logic                                     hit_valid;
  logic [3:0]                               hit_slot;
  logic                                     hit_recent;
  logic                                     hit_recent_late;
  logic [WB_CREDITS-1:0]                    hit_wait;
  logic [WB_CREDITS-1:0]                    wait_clear;
  logic                                     depart_valid;
  logic [3:0]                               depart_slot;
  logic                                     depart_cancel;
  logic                                     depart_kill;
  logic [BANK_W-1:0]                        depart_bank;
  logic [3:0]                               depart_entry;
  logic                                     kill_busy;
  logic [SNOOPS_IN_FLIGHT-1:0][BANK_W-1:0]  flight_bank;

  l2f_snoop_dist u_snoop_dist (
    .clk             (clk),
    .rst_n           (snoop_rst_q),
    .port_rst_n      (port_rst_n),
    .ports_open      (ports_open_q),
    .snp_valid       (snp_valid),
    .snp_ready       (snp_ready),
    .snp_data        (snp_data),
    .snp_rsp_valid   (snp_rsp_valid),
    .snp_rsp_data    (snp_rsp_data),
    .bank_ready      (bank_snp_ready),
    .bank_valid      (bank_snp_valid),
    .bank_type       (bank_snp_type),
    .bank_addr       (bank_snp_addr),
    .bank_slot       (bank_snp_slot),
    .result_valid    (bank_snprsp_valid),
    .result_slot     (bank_snprsp_slot),
    .result_data     (bank_snprsp_data),
    .result_entry    (bank_snprsp_entry),
    .result_kill     (bank_snprsp_kill),
    .search_valid    (search_valid),
    .search_slot     (search_slot),
    .search_line     (search_line),
    .flight_valid    (flight_valid),
    .flight_line     (flight_line),
    .hit_valid       (hit_valid),
    .hit_slot        (hit_slot),
    .hit_recent      (hit_recent),
    .hit_recent_late (hit_recent_late),
    .hit_wait        (hit_wait),
    .wait_clear      (wait_clear),
    .depart_valid    (depart_valid),
    .depart_slot     (depart_slot),
    .depart_cancel   (depart_cancel),
    .depart_kill     (depart_kill),
    .depart_bank     (depart_bank),
    .depart_entry    (depart_entry),
    .kill_busy       (kill_busy),
    .flight_bank     (flight_bank)
  );

  // RESPONSE MERGE
  logic        seq_rsp_valid;
  logic [47:0] seq_rsp_data;

  l2f_rsp_merge u_rsp_merge (
    .clk           (clk),
    .rst_n         (rsp_rst_q),
    .port_rst_n    (port_rst_n),
    .bank_valid    (bank_rsp_valid),
    .bank_chan     (bank_rsp_chan),
    .bank_data     (bank_rsp_data),
    .bank_ready    (bank_rsp_ready),
    .taken         (rsp_taken),
    .flight_valid  (flight_valid),
    .flight_bank   (flight_bank),
    .depart_valid  (depart_valid),
    .depart_slot   (depart_slot),
    .seq_valid     (seq_rsp_valid),
    .seq_data      (seq_rsp_data),
    .bad_valid     (bad_valid),
    .bad_data      (bad_data),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data)
  );

  assign req0_rsp_valid = rsp_valid[0];
  assign req0_rsp_data = rsp_data[0];
  assign req1_rsp_valid = rsp_valid[1];
  assign req1_rsp_data = rsp_data[1];

  // WRITEBACK BUFFER
  logic [3:0] credits;
  logic [4:0] entries;
  logic       buffer_empty;
  logic       credit_overflow;

  l2f_wb_buffer u_wb_buffer (
    .clk             (clk),
    .rst_n           (buffer_rst_q),
    .port_rst_n      (port_rst_n),
    .vic_valid       (bank_vic_valid),
    .vic_ready       (bank_vic_ready),
    .vic_entry       (bank_vic_entry),
    .vic_addr        (bank_vic_addr),
    .vic_way         (bank_vic_way),
    .rel_valid       (bank_rel_valid),
    .rel_entry       (bank_rel_entry),
    .rel_cancel      (bank_rel_cancel),
    .wb_valid        (wb_valid),
    .wb_data         (wb_data),
    .wb_credit       (wb_credit),
    .search_valid    (search_valid),
    .search_slot     (search_slot),
    .search_line     (search_line),
    .flight_valid    (flight_valid),
    .flight_line     (flight_line),
    .hit_valid       (hit_valid),
    .hit_slot        (hit_slot),
    .hit_recent      (hit_recent),
    .hit_recent_late (hit_recent_late),
    .hit_wait        (hit_wait),
    .wait_clear      (wait_clear),
    .depart_valid    (depart_valid),
    .depart_slot     (depart_slot),
    .depart_cancel   (depart_cancel),
    .depart_kill     (depart_kill),
    .depart_bank     (depart_bank),
    .depart_entry    (depart_entry),
    .kill_busy       (kill_busy),
    .credits         (credits),
    .entries         (entries),
    .buffer_empty    (buffer_empty),
    .credit_overflow (credit_overflow)
  );

  // FLUSH SEQUENCER
  l2f_flush_seq u_flush_seq (
    .clk             (clk),
    .rst_n           (seq_rst_q),
    .ports_open      (ports_open_q),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_id          (cfg_id),
    .cfg_index       (cfg_index),
    .cfg_data        (cfg_data),
    .rsp_valid       (seq_rsp_valid),
    .rsp_data        (seq_rsp_data),
    .inject_valid    (inject_valid),
    .inject_bank     (inject_bank),
    .inject_addr     (inject_addr),
    .inject_taken    (inject_taken),
    .walk_start      (bank_walk_start),
    .req_hold        (bank_req_hold),
    .walk_done       (bank_walk_done),
    .walk_err_valid  (bank_err_valid),
    .walk_err_set    (bank_err_set),
    .walk_err_way    (bank_err_way),
    .credits         (credits),
    .entries         (entries),
    .buffer_empty    (buffer_empty),
    .credit_overflow (credit_overflow)
  );

  // BANKS
  // Bank n holds the lines whose address bits [2:0] are n. The victim's
  // state is not needed at the top, so vic_state is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  l2f_bank u_bank0 (
    .clk            (clk),
    .rst_n          (bank_rst_q[0]),
    .req_valid      (bank_req_valid[0]),
    .req_ready      (bank_req_ready[0]),
    .req_op         (bank_req_op[0]),
    .req_state      (bank_req_state[0]),
    .req_id         (bank_req_id[0]),
    .req_chan       (bank_req_chan[0]),
    .req_addr       (bank_req_addr[0]),
    .req_hold       (bank_req_hold[0]),
    .rsp_valid      (bank_rsp_valid[0]),
    .rsp_ready      (bank_rsp_ready[0]),
    .rsp_chan       (bank_rsp_chan[0]),
    .rsp_data       (bank_rsp_data[0]),
    .snp_valid      (bank_snp_valid[0]),
    .snp_ready      (bank_snp_ready[0]),
    .snp_type       (bank_snp_type),
    .snp_addr       (bank_snp_addr),
    .snp_slot       (bank_snp_slot),
    .snprsp_valid   (bank_snprsp_valid[0]),
    .snprsp_slot    (bank_snprsp_slot[0]),
    .snprsp_data    (bank_snprsp_data[0]),
    .snprsp_entry   (bank_snprsp_entry[0]),
    .snprsp_kill    (bank_snprsp_kill[0]),
    .vic_valid      (bank_vic_valid[0]),
    .vic_ready      (bank_vic_ready[0]),
    .vic_entry      (bank_vic_entry[0]),
    .vic_addr       (bank_vic_addr[0]),
    .vic_way        (bank_vic_way[0]),
    .vic_state      (),
    .vic_rel_valid  (bank_rel_valid[0]),
    .vic_rel_entry  (bank_rel_entry[0]),
    .vic_rel_cancel (bank_rel_cancel[0]),
    .walk_start     (bank_walk_start[0]),
    .walk_done      (bank_walk_done[0]),
    .walk_init_done (bank_init_done[0]),
    .walk_err_valid (bank_err_valid[0]),
    .walk_err_set   (bank_err_set[0]),
    .walk_err_way   (bank_err_way[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0]),
    .scan_out       (scan_out[0])
  );

  l2f_bank u_bank1 (
    .clk            (clk),
    .rst_n          (bank_rst_q[1]),
    .req_valid      (bank_req_valid[1]),
    .req_ready      (bank_req_ready[1]),
    .req_op         (bank_req_op[1]),
    .req_state      (bank_req_state[1]),
    .req_id         (bank_req_id[1]),
    .req_chan       (bank_req_chan[1]),
    .req_addr       (bank_req_addr[1]),
    .req_hold       (bank_req_hold[1]),
    .rsp_valid      (bank_rsp_valid[1]),
    .rsp_ready      (bank_rsp_ready[1]),
    .rsp_chan       (bank_rsp_chan[1]),
    .rsp_data       (bank_rsp_data[1]),
    .snp_valid      (bank_snp_valid[1]),
    .snp_ready      (bank_snp_ready[1]),
    .snp_type       (bank_snp_type),
    .snp_addr       (bank_snp_addr),
    .snp_slot       (bank_snp_slot),
    .snprsp_valid   (bank_snprsp_valid[1]),
    .snprsp_slot    (bank_snprsp_slot[1]),
    .snprsp_data    (bank_snprsp_data[1]),
    .snprsp_entry   (bank_snprsp_entry[1]),
    .snprsp_kill    (bank_snprsp_kill[1]),
    .vic_valid      (bank_vic_valid[1]),
    .vic_ready      (bank_vic_ready[1]),
    .vic_entry      (bank_vic_entry[1]),
    .vic_addr       (bank_vic_addr[1]),
    .vic_way        (bank_vic_way[1]),
    .vic_state      (),
    .vic_rel_valid  (bank_rel_valid[1]),
    .vic_rel_entry  (bank_rel_entry[1]),
    .vic_rel_cancel (bank_rel_cancel[1]),
    .walk_start     (bank_walk_start[1]),
    .walk_done      (bank_walk_done[1]),
    .walk_init_done (bank_init_done[1]),
    .walk_err_valid (bank_err_valid[1]),
    .walk_err_set   (bank_err_set[1]),
    .walk_err_way   (bank_err_way[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1]),
    .scan_out       (scan_out[1])
  );

  l2f_bank u_bank2 (
    .clk            (clk),
    .rst_n          (bank_rst_q[2]),
    .req_valid      (bank_req_valid[2]),
    .req_ready      (bank_req_ready[2]),
    .req_op         (bank_req_op[2]),
    .req_state      (bank_req_state[2]),
    .req_id         (bank_req_id[2]),
    .req_chan       (bank_req_chan[2]),
    .req_addr       (bank_req_addr[2]),
    .req_hold       (bank_req_hold[2]),
    .rsp_valid      (bank_rsp_valid[2]),
    .rsp_ready      (bank_rsp_ready[2]),
    .rsp_chan       (bank_rsp_chan[2]),
    .rsp_data       (bank_rsp_data[2]),
    .snp_valid      (bank_snp_valid[2]),
    .snp_ready      (bank_snp_ready[2]),
    .snp_type       (bank_snp_type),
    .snp_addr       (bank_snp_addr),
    .snp_slot       (bank_snp_slot),
    .snprsp_valid   (bank_snprsp_valid[2]),
    .snprsp_slot    (bank_snprsp_slot[2]),
    .snprsp_data    (bank_snprsp_data[2]),
    .snprsp_entry   (bank_snprsp_entry[2]),
    .snprsp_kill    (bank_snprsp_kill[2]),
    .vic_valid      (bank_vic_valid[2]),
    .vic_ready      (bank_vic_ready[2]),
    .vic_entry      (bank_vic_entry[2]),
    .vic_addr       (bank_vic_addr[2]),
    .vic_way        (bank_vic_way[2]),
    .vic_state      (),
    .vic_rel_valid  (bank_rel_valid[2]),
    .vic_rel_entry  (bank_rel_entry[2]),
    .vic_rel_cancel (bank_rel_cancel[2]),
    .walk_start     (bank_walk_start[2]),
    .walk_done      (bank_walk_done[2]),
    .walk_init_done (bank_init_done[2]),
    .walk_err_valid (bank_err_valid[2]),
    .walk_err_set   (bank_err_set[2]),
    .walk_err_way   (bank_err_way[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2]),
    .scan_out       (scan_out[2])
  );

  l2f_bank u_bank3 (
    .clk            (clk),
    .rst_n          (bank_rst_q[3]),
    .req_valid      (bank_req_valid[3]),
    .req_ready      (bank_req_ready[3]),
    .req_op         (bank_req_op[3]),
    .req_state      (bank_req_state[3]),
    .req_id         (bank_req_id[3]),
    .req_chan       (bank_req_chan[3]),
    .req_addr       (bank_req_addr[3]),
    .req_hold       (bank_req_hold[3]),
    .rsp_valid      (bank_rsp_valid[3]),
    .rsp_ready      (bank_rsp_ready[3]),
    .rsp_chan       (bank_rsp_chan[3]),
    .rsp_data       (bank_rsp_data[3]),
    .snp_valid      (bank_snp_valid[3]),
    .snp_ready      (bank_snp_ready[3]),
    .snp_type       (bank_snp_type),
    .snp_addr       (bank_snp_addr),
    .snp_slot       (bank_snp_slot),
    .snprsp_valid   (bank_snprsp_valid[3]),
    .snprsp_slot    (bank_snprsp_slot[3]),
    .snprsp_data    (bank_snprsp_data[3]),
    .snprsp_entry   (bank_snprsp_entry[3]),
    .snprsp_kill    (bank_snprsp_kill[3]),
    .vic_valid      (bank_vic_valid[3]),
    .vic_ready      (bank_vic_ready[3]),
    .vic_entry      (bank_vic_entry[3]),
    .vic_addr       (bank_vic_addr[3]),
    .vic_way        (bank_vic_way[3]),
    .vic_state      (),
    .vic_rel_valid  (bank_rel_valid[3]),
    .vic_rel_entry  (bank_rel_entry[3]),
    .vic_rel_cancel (bank_rel_cancel[3]),
    .walk_start     (bank_walk_start[3]),
    .walk_done      (bank_walk_done[3]),
    .walk_init_done (bank_init_done[3]),
    .walk_err_valid (bank_err_valid[3]),
    .walk_err_set   (bank_err_set[3]),
    .walk_err_way   (bank_err_way[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3]),
    .scan_out       (scan_out[3])
  );

  l2f_bank u_bank4 (
    .clk            (clk),
    .rst_n          (bank_rst_q[4]),
    .req_valid      (bank_req_valid[4]),
    .req_ready      (bank_req_ready[4]),
    .req_op         (bank_req_op[4]),
    .req_state      (bank_req_state[4]),
    .req_id         (bank_req_id[4]),
    .req_chan       (bank_req_chan[4]),
    .req_addr       (bank_req_addr[4]),
    .req_hold       (bank_req_hold[4]),
    .rsp_valid      (bank_rsp_valid[4]),
    .rsp_ready      (bank_rsp_ready[4]),
    .rsp_chan       (bank_rsp_chan[4]),
    .rsp_data       (bank_rsp_data[4]),
    .snp_valid      (bank_snp_valid[4]),
    .snp_ready      (bank_snp_ready[4]),
    .snp_type       (bank_snp_type),
    .snp_addr       (bank_snp_addr),
    .snp_slot       (bank_snp_slot),
    .snprsp_valid   (bank_snprsp_valid[4]),
    .snprsp_slot    (bank_snprsp_slot[4]),
    .snprsp_data    (bank_snprsp_data[4]),
    .snprsp_entry   (bank_snprsp_entry[4]),
    .snprsp_kill    (bank_snprsp_kill[4]),
    .vic_valid      (bank_vic_valid[4]),
    .vic_ready      (bank_vic_ready[4]),
    .vic_entry      (bank_vic_entry[4]),
    .vic_addr       (bank_vic_addr[4]),
    .vic_way        (bank_vic_way[4]),
    .vic_state      (),
    .vic_rel_valid  (bank_rel_valid[4]),
    .vic_rel_entry  (bank_rel_entry[4]),
    .vic_rel_cancel (bank_rel_cancel[4]),
    .walk_start     (bank_walk_start[4]),
    .walk_done      (bank_walk_done[4]),
    .walk_init_done (bank_init_done[4]),
    .walk_err_valid (bank_err_valid[4]),
    .walk_err_set   (bank_err_set[4]),
    .walk_err_way   (bank_err_way[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4]),
    .scan_out       (scan_out[4])
  );

  l2f_bank u_bank5 (
    .clk            (clk),
    .rst_n          (bank_rst_q[5]),
    .req_valid      (bank_req_valid[5]),
    .req_ready      (bank_req_ready[5]),
    .req_op         (bank_req_op[5]),
    .req_state      (bank_req_state[5]),
    .req_id         (bank_req_id[5]),
    .req_chan       (bank_req_chan[5]),
    .req_addr       (bank_req_addr[5]),
    .req_hold       (bank_req_hold[5]),
    .rsp_valid      (bank_rsp_valid[5]),
    .rsp_ready      (bank_rsp_ready[5]),
    .rsp_chan       (bank_rsp_chan[5]),
    .rsp_data       (bank_rsp_data[5]),
    .snp_valid      (bank_snp_valid[5]),
    .snp_ready      (bank_snp_ready[5]),
    .snp_type       (bank_snp_type),
    .snp_addr       (bank_snp_addr),
    .snp_slot       (bank_snp_slot),
    .snprsp_valid   (bank_snprsp_valid[5]),
    .snprsp_slot    (bank_snprsp_slot[5]),
    .snprsp_data    (bank_snprsp_data[5]),
    .snprsp_entry   (bank_snprsp_entry[5]),
    .snprsp_kill    (bank_snprsp_kill[5]),
    .vic_valid      (bank_vic_valid[5]),
    .vic_ready      (bank_vic_ready[5]),
    .vic_entry      (bank_vic_entry[5]),
    .vic_addr       (bank_vic_addr[5]),
    .vic_way        (bank_vic_way[5]),
    .vic_state      (),
    .vic_rel_valid  (bank_rel_valid[5]),
    .vic_rel_entry  (bank_rel_entry[5]),
    .vic_rel_cancel (bank_rel_cancel[5]),
    .walk_start     (bank_walk_start[5]),
    .walk_done      (bank_walk_done[5]),
    .walk_init_done (bank_init_done[5]),
    .walk_err_valid (bank_err_valid[5]),
    .walk_err_set   (bank_err_set[5]),
    .walk_err_way   (bank_err_way[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5]),
    .scan_out       (scan_out[5])
  );

  l2f_bank u_bank6 (
    .clk            (clk),
    .rst_n          (bank_rst_q[6]),
    .req_valid      (bank_req_valid[6]),
    .req_ready      (bank_req_ready[6]),
    .req_op         (bank_req_op[6]),
    .req_state      (bank_req_state[6]),
    .req_id         (bank_req_id[6]),
    .req_chan       (bank_req_chan[6]),
    .req_addr       (bank_req_addr[6]),
    .req_hold       (bank_req_hold[6]),
    .rsp_valid      (bank_rsp_valid[6]),
    .rsp_ready      (bank_rsp_ready[6]),
    .rsp_chan       (bank_rsp_chan[6]),
    .rsp_data       (bank_rsp_data[6]),
    .snp_valid      (bank_snp_valid[6]),
    .snp_ready      (bank_snp_ready[6]),
    .snp_type       (bank_snp_type),
    .snp_addr       (bank_snp_addr),
    .snp_slot       (bank_snp_slot),
    .snprsp_valid   (bank_snprsp_valid[6]),
    .snprsp_slot    (bank_snprsp_slot[6]),
    .snprsp_data    (bank_snprsp_data[6]),
    .snprsp_entry   (bank_snprsp_entry[6]),
    .snprsp_kill    (bank_snprsp_kill[6]),
    .vic_valid      (bank_vic_valid[6]),
    .vic_ready      (bank_vic_ready[6]),
    .vic_entry      (bank_vic_entry[6]),
    .vic_addr       (bank_vic_addr[6]),
    .vic_way        (bank_vic_way[6]),
    .vic_state      (),
    .vic_rel_valid  (bank_rel_valid[6]),
    .vic_rel_entry  (bank_rel_entry[6]),
    .vic_rel_cancel (bank_rel_cancel[6]),
    .walk_start     (bank_walk_start[6]),
    .walk_done      (bank_walk_done[6]),
    .walk_init_done (bank_init_done[6]),
    .walk_err_valid (bank_err_valid[6]),
    .walk_err_set   (bank_err_set[6]),
    .walk_err_way   (bank_err_way[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[6]),
    .scan_out       (scan_out[6])
  );

  l2f_bank u_bank7 (
    .clk            (clk),
    .rst_n          (bank_rst_q[7]),
    .req_valid      (bank_req_valid[7]),
    .req_ready      (bank_req_ready[7]),
    .req_op         (bank_req_op[7]),
    .req_state      (bank_req_state[7]),
    .req_id         (bank_req_id[7]),
    .req_chan       (bank_req_chan[7]),
    .req_addr       (bank_req_addr[7]),
    .req_hold       (bank_req_hold[7]),
    .rsp_valid      (bank_rsp_valid[7]),
    .rsp_ready      (bank_rsp_ready[7]),
    .rsp_chan       (bank_rsp_chan[7]),
    .rsp_data       (bank_rsp_data[7]),
    .snp_valid      (bank_snp_valid[7]),
    .snp_ready      (bank_snp_ready[7]),
    .snp_type       (bank_snp_type),
    .snp_addr       (bank_snp_addr),
    .snp_slot       (bank_snp_slot),
    .snprsp_valid   (bank_snprsp_valid[7]),
    .snprsp_slot    (bank_snprsp_slot[7]),
    .snprsp_data    (bank_snprsp_data[7]),
    .snprsp_entry   (bank_snprsp_entry[7]),
    .snprsp_kill    (bank_snprsp_kill[7]),
    .vic_valid      (bank_vic_valid[7]),
    .vic_ready      (bank_vic_ready[7]),
    .vic_entry      (bank_vic_entry[7]),
    .vic_addr       (bank_vic_addr[7]),
    .vic_way        (bank_vic_way[7]),
    .vic_state      (),
    .vic_rel_valid  (bank_rel_valid[7]),
    .vic_rel_entry  (bank_rel_entry[7]),
    .vic_rel_cancel (bank_rel_cancel[7]),
    .walk_start     (bank_walk_start[7]),
    .walk_done      (bank_walk_done[7]),
    .walk_init_done (bank_init_done[7]),
    .walk_err_valid (bank_err_valid[7]),
    .walk_err_set   (bank_err_set[7]),
    .walk_err_way   (bank_err_way[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7]),
    .scan_out       (scan_out[7])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign scan_out[9:8] = 2'b00;

endmodule
