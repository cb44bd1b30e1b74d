{
  "top": "shadow_sampler",
  "files": [
    "build/grade/src/rtl/sampler_pkg.sv",
    "build/grade/src/rtl/clock_gate.sv",
    "build/grade/src/rtl/reset_sync.sv",
    "build/grade/src/rtl/bit_sync.sv",
    "build/grade/src/rtl/input_skid.sv",
    "build/grade/src/rtl/cascade_select.sv",
    "build/grade/src/rtl/coord_transform.sv",
    "build/grade/src/rtl/footprint_setup.sv",
    "build/grade/src/rtl/lane_front.sv",
    "build/grade/src/rtl/config_ring_node.sv",
    "build/grade/src/rtl/config_commit.sv",
    "build/grade/src/rtl/tag_table.sv",
    "build/grade/src/rtl/tag_lookup.sv",
    "build/grade/src/rtl/bank_scheduler.sv",
    "build/grade/src/rtl/miss_handler.sv",
    "build/grade/src/rtl/sram_bank.sv",
    "build/grade/src/rtl/tile_buffer.sv",
    "build/grade/src/rtl/fetch_crossbar.sv",
    "build/grade/src/rtl/depth_filter.sv",
    "build/grade/src/rtl/cascade_blend.sv",
    "build/grade/src/rtl/result_queue.sv",
    "build/grade/src/rtl/sampler_back.sv",
    "build/grade/src/rtl/shadow_sampler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/grade/src/tb/sampler_tb_pkg.sv",
      "build/grade/src/tb/l1_cache_model.sv",
      "build/grade/src/tb/shadow_sampler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_1_1"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed +then=direction +period_ns=0.833",
      "+test=peak +period_ns=0.833",
      "+test=conflict +then=mixed +period_ns=0.833",
      "+test=stall +then=equality +period_ns=0.833",
      "+test=miss +period_ns=0.833",
      "+test=backpressure +then=clamp +period_ns=0.833",
      "+test=commit +then=flip +period_ns=0.833",
      "+test=core_reset +period_ns=0.833",
      "+test=ring_reset +then=compare_reset +period_ns=0.833",
      "+test=both_resets +period_ns=0.833",
      "+test=workload +period_ns=0.833",
      "+test=random +seed=1 +period_ns=0.833"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade.mk",
    "sdc": [
      "constraints/shadow_sampler_1200_func.sdc"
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
