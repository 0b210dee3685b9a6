{
  "top": "knifefish",
  "files": [
    "rtl/knifefish_pkg.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/channel_aligner.sv",
    "rtl/cluster_cut.sv",
    "rtl/count_increment.sv",
    "rtl/prefix_and_level.sv",
    "rtl/histogram_engine.sv",
    "rtl/rate_counters.sv",
    "rtl/partition_registers.sv",
    "rtl/channel_partition.sv",
    "rtl/ahb_slave.sv",
    "rtl/ahb_bridge.sv",
    "rtl/register_bus.sv",
    "rtl/calibration_engine.sv",
    "rtl/trigger_output.sv",
    "rtl/l1_ring.sv",
    "rtl/daq_readout.sv",
    "rtl/knifefish.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "knifefish_tb",
    "files": [
      "tb/knifefish_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=histogram_same_bin",
      "+test=access_rules",
      "+test=latency_carry",
      "+test=bridge_resets",
      "+test=l1_latency",
      "+test=fifo_backpressure",
      "+test=reset_mid_event",
      "+test=resets",
      "+test=first_access",
      "+test=calibration",
      "+test=cluster_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/knifefish_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "channel_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/knifefish/config.mk",
    "sdc": [
      "constraints/knifefish_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trigger_strips_per_crossing",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
