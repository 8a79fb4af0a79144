{
  "top": "pmh_top",
  "files": [
    "build/pmh_bist_map/src/rtl/pmh_pkg.sv",
    "build/pmh_bist_map/src/rtl/pmh_clock_gate.sv",
    "build/pmh_bist_map/src/rtl/pmh_sync.sv",
    "build/pmh_bist_map/src/rtl/pmh_reset_sync.sv",
    "build/pmh_bist_map/src/rtl/pmh_sram_bist.sv",
    "build/pmh_bist_map/src/rtl/pmh_sram_64x256.sv",
    "build/pmh_bist_map/src/rtl/pmh_sram_256x64.sv",
    "build/pmh_bist_map/src/rtl/pmh_sram_32x46.sv",
    "build/pmh_bist_map/src/rtl/pmh_rf_32x46.sv",
    "build/pmh_bist_map/src/rtl/pmh_fdt.sv",
    "build/pmh_bist_map/src/rtl/pmh_pb.sv",
    "build/pmh_bist_map/src/rtl/pmh_sq.sv",
    "build/pmh_bist_map/src/rtl/pmh_selector.sv",
    "build/pmh_bist_map/src/rtl/pmh_lookup.sv",
    "build/pmh_bist_map/src/rtl/pmh_pdc.sv",
    "build/pmh_bist_map/src/rtl/pmh_snoop.sv",
    "build/pmh_bist_map/src/rtl/pmh_replay.sv",
    "build/pmh_bist_map/src/rtl/pmh_walker.sv",
    "build/pmh_bist_map/src/rtl/pmh_walk_arb.sv",
    "build/pmh_bist_map/src/rtl/pmh_stride.sv",
    "build/pmh_bist_map/src/rtl/pmh_apb.sv",
    "build/pmh_bist_map/src/rtl/pmh_mbist.sv",
    "build/pmh_bist_map/src/rtl/pmh_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pmh_tb",
    "files": [
      "build/pmh_bist_map/src/tb/pmh_bench_pkg.sv",
      "build/pmh_bist_map/src/model/pmh_model.sv",
      "build/pmh_bist_map/src/tb/pmh_cache_agent.sv",
      "build/pmh_bist_map/src/tb/pmh_l2t_agent.sv",
      "build/pmh_bist_map/src/tb/pmh_store_agent.sv",
      "build/pmh_bist_map/src/tb/pmh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=walk_storm",
      "+test=hit_stream",
      "+test=partial_load",
      "+test=idle",
      "+test=mbist",
      "+test=reset_main",
      "+test=apb",
      "+test=snoop_retry",
      "+test=replay_order",
      "+test=invalidation",
      "+test=backpressure",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/pmh_bist_map/src/model/pmh_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram_32x46",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pmh.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_stream_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Pushing the envelope on free TLB prefetching"
    ]
  }
}
