{
  "top": "shadow_sampler",
  "files": [
    "build/split_sram/src/rtl/sampler_pkg.sv",
    "build/split_sram/src/rtl/clock_gate.sv",
    "build/split_sram/src/rtl/reset_sync.sv",
    "build/split_sram/src/rtl/bit_sync.sv",
    "build/split_sram/src/rtl/input_skid.sv",
    "build/split_sram/src/rtl/cascade_select.sv",
    "build/split_sram/src/rtl/coord_transform.sv",
    "build/split_sram/src/rtl/footprint_setup.sv",
    "build/split_sram/src/rtl/lane_front.sv",
    "build/split_sram/src/rtl/config_ring_node.sv",
    "build/split_sram/src/rtl/config_commit.sv",
    "build/split_sram/src/rtl/tag_table.sv",
    "build/split_sram/src/rtl/tag_lookup.sv",
    "build/split_sram/src/rtl/bank_scheduler.sv",
    "build/split_sram/src/rtl/miss_handler.sv",
    "build/split_sram/src/rtl/sram_bank.sv",
    "build/split_sram/src/rtl/tile_buffer.sv",
    "build/split_sram/src/rtl/fetch_crossbar.sv",
    "build/split_sram/src/rtl/depth_filter.sv",
    "build/split_sram/src/rtl/cascade_blend.sv",
    "build/split_sram/src/rtl/result_queue.sv",
    "build/split_sram/src/rtl/sampler_back.sv",
    "build/split_sram/src/rtl/shadow_sampler.sv"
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
      "build/split_sram/src/tb/sampler_tb_pkg.sv",
      "build/split_sram/src/tb/l1_cache_model.sv",
      "build/split_sram/src/tb/shadow_sampler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_1_1"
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
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/split_sram.mk",
    "sdc": [
      "constraints/shadow_sampler_split_sram_func.sdc"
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
