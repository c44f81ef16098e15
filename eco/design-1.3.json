{
  "top": "propus_bme",
  "files": [
    "build/handshake/src/rtl/bme_pkg.sv",
    "build/handshake/src/rtl/bme_sync.sv",
    "build/handshake/src/rtl/bme_reset_sync.sv",
    "build/handshake/src/rtl/bme_clock_gate.sv",
    "build/handshake/src/rtl/bme_sram_clock_gate.sv",
    "build/handshake/src/rtl/bme_sram.sv",
    "build/handshake/src/rtl/bme_bank.sv",
    "build/handshake/src/rtl/bme_fill.sv",
    "build/handshake/src/rtl/bme_aligner.sv",
    "build/handshake/src/rtl/bme_pe_array.sv",
    "build/handshake/src/rtl/bme_adder_tree.sv",
    "build/handshake/src/rtl/bme_compare.sv",
    "build/handshake/src/rtl/bme_config.sv",
    "build/handshake/src/rtl/bme_config_core.sv",
    "build/handshake/src/rtl/bme_sequencer.sv",
    "build/handshake/src/rtl/propus_bme.sv"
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
      "build/handshake/src/model/bme_model.sv",
      "build/handshake/src/tb/bme_bench_pkg.sv",
      "build/handshake/src/tb/propus_bme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=frame_order,fill_ahead",
      "+test=core_reset,reg_reset_short",
      "+test=reg_reset",
      "+test=registers,weights,test_mode",
      "+test=alignments,reg_reset_short +reg_period_ns=97",
      "+test=fill_hold",
      "+test=random +seed=1",
      "+test=random +seed=2 +reg_period_ns=0.613",
      "+test=reg_ratios",
      "+test=clock_stops"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/handshake/src/model/bme_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/propus_bme/setup.tcl",
    "sdc": [
      "build/handshake/src/constraints/propus_bme.implementation.sdc"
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
