{
  "top": "daugava_wqs",
  "files": [
    "rtl/wqs_pkg.sv",
    "rtl/wqs_clock_gate.sv",
    "rtl/wqs_clock_mux.sv",
    "rtl/wqs_clocks.sv",
    "rtl/wqs_counter.sv",
    "rtl/wqs_counter_ecc.sv",
    "rtl/wqs_counter_input.sv",
    "rtl/wqs_counter_pick.sv",
    "rtl/wqs_intake.sv",
    "rtl/wqs_intake_queue.sv",
    "rtl/wqs_qstate.sv",
    "rtl/wqs_qstate_queue.sv",
    "rtl/wqs_regs.sv",
    "rtl/wqs_release.sv",
    "rtl/wqs_ring.sv",
    "rtl/wqs_sram_2p.sv",
    "rtl/wqs_sram_sp.sv",
    "rtl/wqs_sync.sv",
    "rtl/wqs_wakeup.sv",
    "rtl/wqs_wakeup_merge.sv",
    "rtl/wqs_wakeup_refill.sv",
    "rtl/daugava_wqs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "daugava_wqs_tb",
    "files": [
      "tb/daugava_model.sv",
      "tb/daugava_wqs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=latency",
      "+test=workload",
      "+test=backpressure",
      "+test=lane",
      "+test=pool",
      "+test=flush",
      "+test=reset",
      "+test=ecc",
      "+test=ring",
      "+test=review",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/daugava_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cpl_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
