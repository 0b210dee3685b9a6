{
  "top": "channel_partition",
  "files": [
    "build/strip_mask/source/rtl/knifefish_pkg.sv",
    "build/strip_mask/source/rtl/sram_2p_512x32.sv",
    "build/strip_mask/source/rtl/clock_gate.sv",
    "build/strip_mask/source/rtl/channel_aligner.sv",
    "build/strip_mask/source/rtl/cluster_cut.sv",
    "build/strip_mask/source/rtl/prefix_and_level.sv",
    "build/strip_mask/source/rtl/histogram_engine.sv",
    "build/strip_mask/source/rtl/rate_counters.sv",
    "build/strip_mask/source/rtl/partition_registers.sv",
    "build/strip_mask/source/rtl/channel_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "knifefish_tb",
    "files": [
      "build/strip_mask/source/rtl/sram_1p_512x32.sv",
      "build/strip_mask/source/rtl/sync_2ff.sv",
      "build/strip_mask/source/rtl/reset_sync.sv",
      "build/strip_mask/source/rtl/ahb_slave.sv",
      "build/strip_mask/source/rtl/ahb_bridge.sv",
      "build/strip_mask/source/rtl/register_bus.sv",
      "build/strip_mask/source/rtl/calibration_engine.sv",
      "build/strip_mask/source/rtl/trigger_output.sv",
      "build/strip_mask/source/rtl/l1_ring.sv",
      "build/strip_mask/source/rtl/daq_readout.sv",
      "build/strip_mask/source/rtl/knifefish.sv",
      "build/strip_mask/source/tb/knifefish_tb.sv"
    ],
    "instance": "dut.u_partition0",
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
  "model": "build/strip_mask/source/model/knifefish_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/channel_partition/config.mk",
    "sdc": [
      "constraints/channel_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_histogram_updates_per_crossing",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
