{
  "top": "rce_bank",
  "files": [
    "build/eco1/source/rtl/rce_pkg.sv",
    "build/eco1/source/rtl/rce_clock_gate.sv",
    "build/eco1/source/rtl/rce_rf_1r1w.sv",
    "build/eco1/source/rtl/rce_divider.sv",
    "build/eco1/source/rtl/rce_event_buffer.sv",
    "build/eco1/source/rtl/rce_event_pipeline.sv",
    "build/eco1/source/rtl/rce_scrubber.sv",
    "build/eco1/source/rtl/rce_pacing_pipeline.sv",
    "build/eco1/source/rtl/rce_bank_init.sv",
    "build/eco1/source/rtl/rce_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rce_bank_tb",
    "files": [
      "model/rce_model_pkg.sv",
      "tb/rce_bank_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=r1_forwarding",
      "+test=r3_overflow",
      "+test=r8_partner",
      "+test=r9_rebase",
      "+test=slow_flow",
      "+test=r7_idle_refill",
      "+test=reset_traffic",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+5",
      "+test=alt_config",
      "+test=scrub_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rce_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rce_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rate_loop_cycles",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
