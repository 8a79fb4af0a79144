{
  "top": "pmh_top",
  "files": [
    "rtl/pmh_pkg.sv",
    "rtl/pmh_clock_gate.sv",
    "rtl/pmh_sync.sv",
    "rtl/pmh_reset_sync.sv",
    "rtl/pmh_sram_bist.sv",
    "rtl/pmh_sram_64x256.sv",
    "rtl/pmh_sram_256x64.sv",
    "rtl/pmh_sram_32x46.sv",
    "rtl/pmh_rf_32x46.sv",
    "rtl/pmh_fdt.sv",
    "rtl/pmh_pb.sv",
    "rtl/pmh_sq.sv",
    "rtl/pmh_selector.sv",
    "rtl/pmh_lookup.sv",
    "rtl/pmh_pdc.sv",
    "rtl/pmh_snoop.sv",
    "rtl/pmh_replay.sv",
    "rtl/pmh_walker.sv",
    "rtl/pmh_walk_arb.sv",
    "rtl/pmh_stride.sv",
    "rtl/pmh_apb.sv",
    "rtl/pmh_mbist.sv",
    "rtl/pmh_top.sv"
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
      "tb/pmh_bench_pkg.sv",
      "model/pmh_model.sv",
      "tb/pmh_cache_agent.sv",
      "tb/pmh_l2t_agent.sv",
      "tb/pmh_store_agent.sv",
      "tb/pmh_tb.sv"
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
  "model": "model/pmh_model.sv",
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
