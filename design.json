{
  "top": "dac",
  "files": [
    "rtl/dac.v",
    "rtl/dac_answer_buffer.v",
    "rtl/dac_cdc_fifo.v",
    "rtl/dac_clock_gate.v",
    "rtl/dac_context_lookup.v",
    "rtl/dac_fault_queue.v",
    "rtl/dac_fence.v",
    "rtl/dac_granule_check.v",
    "rtl/dac_magnitude_compare.v",
    "rtl/dac_miss_queue.v",
    "rtl/dac_pipe.v",
    "rtl/dac_range_match.v",
    "rtl/dac_reset_sample.v",
    "rtl/dac_reset_sync.v",
    "rtl/dac_ring_node.v",
    "rtl/dac_sram_256x32.v",
    "rtl/dac_sram_256x64.v",
    "rtl/dac_sram_32x46.v",
    "rtl/dac_sync.v",
    "rtl/dac_walker.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "dac_tb",
    "files": [
      "tb/dac_ref_model.sv",
      "tb/dac_tb_env.sv",
      "tb/dac_ref_cases.sv",
      "tb/dac_axi_slave.sv",
      "tb/dac_check_port.sv",
      "tb/dac_ring_root.sv",
      "tb/dac_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=misses",
      "+test=invalidates",
      "+test=fences",
      "+test=errors",
      "+test=floods",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=core_reset_held,base_move",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dac_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/dac.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_checks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}