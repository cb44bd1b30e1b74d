{
  "top": "shadow_sampler",
  "files": [
    "rtl/sampler_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/input_skid.sv",
    "rtl/cascade_select.sv",
    "rtl/coord_transform.sv",
    "rtl/footprint_setup.sv",
    "rtl/lane_front.sv",
    "rtl/config_ring_node.sv",
    "rtl/config_commit.sv",
    "rtl/tag_table.sv",
    "rtl/tag_lookup.sv",
    "rtl/bank_scheduler.sv",
    "rtl/miss_handler.sv",
    "rtl/sram_bank.sv",
    "rtl/tile_buffer.sv",
    "rtl/fetch_crossbar.sv",
    "rtl/depth_filter.sv",
    "rtl/cascade_blend.sv",
    "rtl/result_queue.sv",
    "rtl/sampler_back.sv",
    "rtl/shadow_sampler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "shadow_sampler_tb",
    "files": [
      "tb/sampler_tb_pkg.sv",
      "tb/l1_cache_model.sv",
      "tb/shadow_sampler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=peak",
      "+test=conflict",
      "+test=stall",
      "+test=miss",
      "+test=backpressure",
      "+test=commit",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=workload",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/shadow_sampler_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fragments_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
