{
  "top": "tpg_top",
  "files": [
    "rtl/tpg_pkg.sv",
    "rtl/tpg_clock_gate.sv",
    "rtl/tpg_reset_sync.sv",
    "rtl/tpg_sram_2p_256x16.sv",
    "rtl/tpg_sram_2p_256x32.sv",
    "rtl/sector_link_in.sv",
    "rtl/sector_merge.sv",
    "rtl/sector_tables.sv",
    "rtl/sector_bin_compare.sv",
    "rtl/sector_tagger.sv",
    "rtl/sector_vote_ring.sv",
    "rtl/sector_result.sv",
    "rtl/sector_config.sv",
    "rtl/sector_bist.sv",
    "rtl/tpg_sector.sv",
    "rtl/tpg_sram_1p_256x48.sv",
    "rtl/tpg_sram_1p_256x64.sv",
    "rtl/top_credit_fifo.sv",
    "rtl/top_align.sv",
    "rtl/top_sum.sv",
    "rtl/top_select.sv",
    "rtl/top_ring_table.sv",
    "rtl/top_primitive.sv",
    "rtl/top_prim_buffer.sv",
    "rtl/top_config.sv",
    "rtl/top_mbist.sv",
    "rtl/top_bist_repeater.sv",
    "rtl/tpg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tpg_tb",
    "files": [
      "tb/tpg_tb_link.sv",
      "tb/tpg_tb_monitor.sv",
      "tb/tpg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst_gap",
      "+test=wrap",
      "+test=latency",
      "+test=reset",
      "+test=silent",
      "+test=watchdog",
      "+test=backpressure +seed=1",
      "+test=mbist",
      "+test=config",
      "+test=model_trace",
      "+test=channel_disable"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/tpg_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "tpg_sector"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tpg_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
