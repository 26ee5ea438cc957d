{
  "top": "rce_top",
  "files": [
    "build/eco3/source-spare/rtl/rce_pkg.sv",
    "build/eco3/source-spare/rtl/rce_clock_gate.sv",
    "build/eco3/source-spare/rtl/rce_rf_1r1w.sv",
    "build/eco3/source-spare/rtl/rce_divider.sv",
    "build/eco3/source-spare/rtl/rce_event_buffer.sv",
    "build/eco3/source-spare/rtl/rce_event_pipeline.sv",
    "build/eco3/source-spare/rtl/rce_scrubber.sv",
    "build/eco3/source-spare/rtl/rce_pacing_pipeline.sv",
    "build/eco3/source-spare/rtl/rce_bank_init.sv",
    "build/eco3/source-spare/rtl/rce_bank.sv",
    "build/eco3/source-spare/rtl/rce_sync.sv",
    "build/eco3/source-spare/rtl/rce_sram_sp.sv",
    "build/eco3/source-spare/rtl/rce_reset.sv",
    "build/eco3/source-spare/rtl/rce_hop_lane.sv",
    "build/eco3/source-spare/rtl/rce_worst_hop.sv",
    "build/eco3/source-spare/rtl/rce_ingress.sv",
    "build/eco3/source-spare/rtl/rce_bank_queue.sv",
    "build/eco3/source-spare/rtl/rce_event_link.sv",
    "build/eco3/source-spare/rtl/rce_pacing_port.sv",
    "build/eco3/source-spare/rtl/rce_ring_node.sv",
    "build/eco3/source-spare/rtl/rce_config.sv",
    "build/eco3/source-spare/rtl/rce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "rce_top_tb",
    "files": [
      "build/eco3/source-spare/model/rce_model_pkg.sv",
      "build/eco3/source-spare/tb/rce_top_tb.sv"
    ],
    "inc": [
      "build/eco3/source-spare/tb"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=2",
      "+test=scrub",
      "+test=directed",
      "+test=stall",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=handshake",
      "+test=line_rate",
      "+test=staging +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/source-spare/model/rce_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "rce_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rce_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pacing_latency_cycles",
    "claimed": 7
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
