{
  "top": "weald_iov",
  "files": [
    "rtl/weald_reset_sync.sv",
    "rtl/weald_clock_gate.sv",
    "rtl/weald_sram_512x32.sv",
    "rtl/weald_ingress.sv",
    "rtl/weald_queue_mgr.sv",
    "rtl/weald_pair_sched.sv",
    "rtl/weald_compare.sv",
    "rtl/weald_release.sv",
    "rtl/weald_axil_regs.sv",
    "rtl/weald_iov.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "weald_iov_tb",
    "files": [
      "tb/weald_ref_model.sv",
      "tb/weald_iov_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=doorbell",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=freeze_ingress",
      "+test=freeze_compare",
      "+test=skew",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_min",
      "+test=axil"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/weald_ref_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/weald_iov_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
