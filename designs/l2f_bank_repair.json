{
  "top": "l2f_bank",
  "files": [
    "build/eco/repair/src/rtl/l2f_pkg.sv",
    "build/eco/repair/src/rtl/l2f_bank_pkg.sv",
    "build/eco/repair/src/rtl/l2f_ecc_enc.sv",
    "build/eco/repair/src/rtl/l2f_ecc_dec.sv",
    "build/eco/repair/src/rtl/l2f_tag_sram.sv",
    "build/eco/repair/src/rtl/l2f_clock_gate.sv",
    "build/eco/repair/src/rtl/l2f_bank_input_queue.sv",
    "build/eco/repair/src/rtl/l2f_bank_rsp_queue.sv",
    "build/eco/repair/src/rtl/l2f_tag_pipe.sv",
    "build/eco/repair/src/rtl/l2f_set_walker.sv",
    "build/eco/repair/src/rtl/l2f_victim_queue.sv",
    "build/eco/repair/src/rtl/l2f_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l2f_tb",
    "files": [
      "build/eco/repair/src/rtl/l2f_req_dist.sv",
      "build/eco/repair/src/rtl/l2f_rsp_merge.sv",
      "build/eco/repair/src/rtl/l2f_snoop_dist.sv",
      "build/eco/repair/src/rtl/l2f_wb_buffer.sv",
      "build/eco/repair/src/rtl/l2f_flush_seq.sv",
      "build/eco/repair/src/rtl/l2f_top.sv",
      "build/eco/repair/src/model/l2f_ref_pkg.sv",
      "build/eco/repair/src/tb/l2f_memsys_pkg.sv",
      "build/eco/repair/src/tb/l2f_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=clean_sweep",
      "+test=snoop_latency",
      "+test=credit",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ecc",
      "+test=reset",
      "+test=races",
      "+test=ordering"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/repair/src/model/l2f_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l2f_bank/config.mk",
    "sdc": [
      "constraints/l2f_bank_func.sdc",
      "constraints/l2f_bank_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Problems of functional verification of Elbrus microprocessor L2-cache"
    ]
  }
}
