{
  "top": "bsd_slice",
  "files": [
    "rtl/bsd_sync.sv",
    "rtl/bsd_cdc_word.sv",
    "rtl/bsd_reset_sync.sv",
    "rtl/bsd_clock_gate.sv",
    "rtl/bsd_mbist_collar.sv",
    "rtl/bsd_mem_trie.sv",
    "rtl/bsd_mem_tag.sv",
    "rtl/bsd_mem_data.sv",
    "rtl/bsd_mem_heap.sv",
    "rtl/bsd_mem_finished.sv",
    "rtl/bsd_mbist.sv",
    "rtl/bsd_tap.sv",
    "rtl/bsd_apb.sv",
    "rtl/bsd_ingress.sv",
    "rtl/bsd_select.sv",
    "rtl/bsd_cache.sv",
    "rtl/bsd_label_queue.sv",
    "rtl/bsd_trie.sv",
    "rtl/bsd_frame.sv",
    "rtl/bsd_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.066667,
      "target_ns": 1.066667
    },
    {
      "port": "apb_pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsd_slice_tb",
    "files": [
      "tb/bsd_tb_pkg.sv",
      "tb/bsd_joint_engine.sv",
      "tb/bsd_predict_engine.sv",
      "tb/bsd_label_receiver.sv",
      "tb/bsd_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=backpressure +then=node_reserve",
      "+test=apb_tap",
      "+test=mbist",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=long_utterance",
      "+test=node_pressure",
      "+test=forced_commit",
      "+test=ties",
      "+test=stop_rule +then=deep_scores"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bsd_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_64x21",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bsd_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
