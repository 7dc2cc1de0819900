{
  "top": "l2f_top",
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
    "build/eco/repair/src/rtl/l2f_bank.sv",
    "build/eco/repair/src/rtl/l2f_req_dist.sv",
    "build/eco/repair/src/rtl/l2f_rsp_merge.sv",
    "build/eco/repair/src/rtl/l2f_snoop_dist.sv",
    "build/eco/repair/src/rtl/l2f_wb_buffer.sv",
    "build/eco/repair/src/rtl/l2f_flush_seq.sv",
    "build/eco/repair/src/rtl/l2f_top.sv"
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
      "build/eco/repair/src/model/l2f_ref_pkg.sv",
      "build/eco/repair/src/tb/l2f_memsys_pkg.sv",
      "build/eco/repair/src/tb/l2f_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
      "+test=wb_sent",
      "+test=wb_sent_reset",
      "+test=ordering"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/repair/src/model/l2f_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "l2f_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l2f_top/config.mk",
    "sdc": [
      "constraints/l2f_top_func.sdc",
      "constraints/l2f_top_shift.sdc"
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
