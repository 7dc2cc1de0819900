// Duty monitor on every tag SRAM of every bank.
bind l2f_tag_sram l2f_sram_duty #(
`ifdef DUTY_CLOCK_ENABLE
  .PREDICT       (1'b0)
`else
  .PREDICT       (1'b1)
`endif
) u_duty (
  .clk           (clk),
  .ce_in         (enable),
  .write_enable  (write_enable),
`ifdef DUTY_CLOCK_ENABLE
  .gate_enable   (clock_enable),
`else
  .gate_enable   (1'b0),
`endif
  // The pipeline's terms are reached upward from the SRAM wrapper, through its bank.
  .s5_write      (u_pipe.s5_write),
  .init_active   (u_pipe.init_active),
  .write_now     (u_pipe.write_now),
  .snoop_valid   (u_pipe.snoop_valid),
  .request_valid (u_pipe.request_valid),
  .walk_valid    (u_pipe.walk_valid),
  .vq_free_any   (u_pipe.vq_free_any)
);
