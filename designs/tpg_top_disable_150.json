{
  "top": "tpg_top",
  "files": [
    "build/disable/src/rtl/tpg_pkg.sv",
    "build/disable/src/rtl/tpg_clock_gate.sv",
    "build/disable/src/rtl/tpg_reset_sync.sv",
    "build/disable/src/rtl/tpg_sram_2p_256x16.sv",
    "build/disable/src/rtl/tpg_sram_2p_256x32.sv",
    "build/disable/src/rtl/sector_link_in.sv",
    "build/disable/src/rtl/sector_merge.sv",
    "build/disable/src/rtl/sector_tables.sv",
    "build/disable/src/rtl/sector_bin_compare.sv",
    "build/disable/src/rtl/sector_tagger.sv",
    "build/disable/src/rtl/sector_vote_ring.sv",
    "build/disable/src/rtl/sector_result.sv",
    "build/disable/src/rtl/sector_config.sv",
    "build/disable/src/rtl/sector_bist.sv",
    "build/disable/src/rtl/tpg_sector.sv",
    "build/disable/src/rtl/tpg_sram_1p_256x48.sv",
    "build/disable/src/rtl/tpg_sram_1p_256x64.sv",
    "build/disable/src/rtl/top_credit_fifo.sv",
    "build/disable/src/rtl/top_align.sv",
    "build/disable/src/rtl/top_sum.sv",
    "build/disable/src/rtl/top_select.sv",
    "build/disable/src/rtl/top_ring_table.sv",
    "build/disable/src/rtl/top_primitive.sv",
    "build/disable/src/rtl/top_prim_buffer.sv",
    "build/disable/src/rtl/top_config.sv",
    "build/disable/src/rtl/top_mbist.sv",
    "build/disable/src/rtl/top_bist_repeater.sv",
    "build/disable/src/rtl/tpg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.6667,
      "target_ns": 6.6667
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
      "build/disable/src/tb/tpg_tb_link.sv",
      "build/disable/src/tb/tpg_tb_monitor.sv",
      "build/disable/src/tb/tpg_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/disable/src/tests/cases"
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
    "timescale": "1ns/1ps",
    "defines": {
      "TPG_CASES": "\"build/disable/src/tests/cases\""
    }
  },
  "spec": "doc/interface.rst",
  "model": "build/disable/src/model/tpg_model.py",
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
