{
  "top": "shadow_sampler",
  "files": [
    "build/three_lane/src/rtl/sampler_pkg.sv",
    "build/three_lane/src/rtl/clock_gate.sv",
    "build/three_lane/src/rtl/reset_sync.sv",
    "build/three_lane/src/rtl/bit_sync.sv",
    "build/three_lane/src/rtl/input_skid.sv",
    "build/three_lane/src/rtl/cascade_select.sv",
    "build/three_lane/src/rtl/coord_transform.sv",
    "build/three_lane/src/rtl/footprint_setup.sv",
    "build/three_lane/src/rtl/lane_front.sv",
    "build/three_lane/src/rtl/config_ring_node.sv",
    "build/three_lane/src/rtl/config_commit.sv",
    "build/three_lane/src/rtl/tag_table.sv",
    "build/three_lane/src/rtl/tag_lookup.sv",
    "build/three_lane/src/rtl/bank_scheduler.sv",
    "build/three_lane/src/rtl/miss_handler.sv",
    "build/three_lane/src/rtl/sram_bank.sv",
    "build/three_lane/src/rtl/tile_buffer.sv",
    "build/three_lane/src/rtl/fetch_crossbar.sv",
    "build/three_lane/src/rtl/depth_filter.sv",
    "build/three_lane/src/rtl/cascade_blend.sv",
    "build/three_lane/src/rtl/result_queue.sv",
    "build/three_lane/src/rtl/sampler_back.sv",
    "build/three_lane/src/rtl/shadow_sampler.sv"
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
      "build/three_lane/src/tb/sampler_tb_pkg.sv",
      "build/three_lane/src/tb/l1_cache_model.sv",
      "build/three_lane/src/tb/shadow_sampler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_three_lane"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed +then=direction",
      "+test=peak",
      "+test=conflict +then=mixed",
      "+test=stall +then=equality",
      "+test=miss",
      "+test=backpressure +then=clamp",
      "+test=commit +then=flip",
      "+test=core_reset",
      "+test=ring_reset +then=compare_reset",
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
    "config": "flow/three_lane.mk",
    "sdc": [
      "constraints/shadow_sampler_three_lane_func.sdc"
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
