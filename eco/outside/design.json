{
  "top": "shadow_sampler",
  "files": [
    "build/compact_eco/src/rtl/sampler_pkg.sv",
    "build/compact_eco/src/rtl/clock_gate.sv",
    "build/compact_eco/src/rtl/reset_sync.sv",
    "build/compact_eco/src/rtl/bit_sync.sv",
    "build/compact_eco/src/rtl/input_skid.sv",
    "build/compact_eco/src/rtl/cascade_select.sv",
    "build/compact_eco/src/rtl/coord_transform.sv",
    "build/compact_eco/src/rtl/footprint_setup.sv",
    "build/compact_eco/src/rtl/lane_front.sv",
    "build/compact_eco/src/rtl/config_ring_node.sv",
    "build/compact_eco/src/rtl/config_commit.sv",
    "build/compact_eco/src/rtl/tag_table.sv",
    "build/compact_eco/src/rtl/tag_lookup.sv",
    "build/compact_eco/src/rtl/bank_scheduler.sv",
    "build/compact_eco/src/rtl/miss_handler.sv",
    "build/compact_eco/src/rtl/sram_bank.sv",
    "build/compact_eco/src/rtl/tile_buffer.sv",
    "build/compact_eco/src/rtl/fetch_crossbar.sv",
    "build/compact_eco/src/rtl/depth_filter.sv",
    "build/compact_eco/src/rtl/cascade_blend.sv",
    "build/compact_eco/src/rtl/result_queue.sv",
    "build/compact_eco/src/rtl/sampler_back.sv",
    "build/compact_eco/src/rtl/shadow_sampler.sv"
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
      "build/compact_eco/src/tb/sampler_tb_pkg.sv",
      "build/compact_eco/src/tb/l1_cache_model.sv",
      "build/compact_eco/src/tb/shadow_sampler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_1_1",
      "tests/cases_3_1"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed +then=direction",
      "+test=peak",
      "+test=conflict +then=mixed",
      "+test=stall +then=equality",
      "+test=miss +then=outside +then_cases=cases_3_1",
      "+test=backpressure +then=clamp",
      "+test=commit +then=flip",
      "+test=core_reset +then=outside_reset +then_cases=cases_3_1",
      "+test=ring_reset +then=compare_reset",
      "+test=both_resets +then=outside_flip +then_cases=cases_3_1",
      "+test=workload",
      "+test=random +seed=1 +then=outside_random +then_cases=cases_3_1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/compact.mk",
    "sdc": [
      "constraints/shadow_sampler_compact_eco_func.sdc"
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
