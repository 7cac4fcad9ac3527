{
  "top": "elster_prach",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/reset_root.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_twiddle.sv",
    "rtl/bank_pair.sv",
    "rtl/zc_table.sv",
    "rtl/ingest_triangle.sv",
    "rtl/ingest.sv",
    "rtl/scheduler_step.sv",
    "rtl/scheduler.sv",
    "rtl/lane.sv",
    "rtl/combine.sv",
    "rtl/fit.sv",
    "rtl/ring_hop.sv",
    "rtl/ring_regs.sv",
    "rtl/ring_node.sv",
    "rtl/elster_prach.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "elster_prach_tb",
    "files": [
      "model/prach_model_pkg.sv",
      "tb/tb_ring_master.sv",
      "tb/tb_stream_source.sv",
      "tb/tb_result_sink.sv",
      "tb/elster_prach_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic +seed=1",
      "+test=candidates +seed=2",
      "+test=ring +seed=3",
      "+test=backpressure +seed=4",
      "+test=phases +seed=5",
      "+test=core_reset +seed=6",
      "+test=crossing +seed=7",
      "+test=slow +seed=8",
      "+test=window +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prach_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/elster_prach.sdc"
    ]
  },
  "goal": {
    "figure": "bench_occasion_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
