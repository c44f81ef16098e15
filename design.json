{
  "top": "propus_bme",
  "files": [
    "rtl/bme_pkg.sv",
    "rtl/bme_sync.sv",
    "rtl/bme_reset_sync.sv",
    "rtl/bme_clock_gate.sv",
    "rtl/bme_sram.sv",
    "rtl/bme_bank.sv",
    "rtl/bme_fill.sv",
    "rtl/bme_aligner.sv",
    "rtl/bme_pe_array.sv",
    "rtl/bme_adder_tree.sv",
    "rtl/bme_compare.sv",
    "rtl/bme_config.sv",
    "rtl/bme_config_core.sv",
    "rtl/bme_sequencer.sv",
    "rtl/propus_bme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "propus_bme_tb",
    "files": [
      "model/bme_model.sv",
      "tb/bme_bench_pkg.sv",
      "tb/propus_bme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=frame_order",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=weights",
      "+test=fill_ahead",
      "+test=alignments",
      "+test=registers",
      "+test=fill_hold",
      "+test=random +seed=1",
      "+test=random +seed=2 +reg_period_ns=0.613"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bme_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/propus_bme/setup.tcl",
    "sdc": [
      "constraints/propus_bme.implementation.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Adaptive Bilateral Motion Estimation Algorithm and its Hardware Architecture (VLSI-SoC 2010)",
      "Memory Accesses Reduction for MIME Algorithm"
    ]
  }
}
