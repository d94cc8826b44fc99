{
  "top": "tpg_top",
  "files": [
    "build/tpg_top_vote/tree/rtl/tpg_pkg.sv",
    "build/tpg_top_vote/tree/rtl/tpg_clock_gate.sv",
    "build/tpg_top_vote/tree/rtl/tpg_reset_sync.sv",
    "build/tpg_top_vote/tree/rtl/tpg_sram_2p_256x16.sv",
    "build/tpg_top_vote/tree/rtl/tpg_sram_2p_256x32.sv",
    "build/tpg_top_vote/tree/rtl/sector_link_in.sv",
    "build/tpg_top_vote/tree/rtl/sector_merge.sv",
    "build/tpg_top_vote/tree/rtl/sector_tables.sv",
    "build/tpg_top_vote/tree/rtl/sector_bin_compare.sv",
    "build/tpg_top_vote/tree/rtl/sector_tagger.sv",
    "build/tpg_top_vote/tree/rtl/sector_vote_ring.sv",
    "build/tpg_top_vote/tree/rtl/sector_result.sv",
    "build/tpg_top_vote/tree/rtl/sector_config.sv",
    "build/tpg_top_vote/tree/rtl/sector_bist.sv",
    "build/tpg_top_vote/tree/rtl/tpg_sector.sv",
    "build/tpg_top_vote/tree/rtl/tpg_sram_1p_256x48.sv",
    "build/tpg_top_vote/tree/rtl/tpg_sram_1p_256x64.sv",
    "build/tpg_top_vote/tree/rtl/top_credit_fifo.sv",
    "build/tpg_top_vote/tree/rtl/top_align.sv",
    "build/tpg_top_vote/tree/rtl/top_sum.sv",
    "build/tpg_top_vote/tree/rtl/top_select.sv",
    "build/tpg_top_vote/tree/rtl/top_ring_table.sv",
    "build/tpg_top_vote/tree/rtl/top_primitive.sv",
    "build/tpg_top_vote/tree/rtl/top_prim_buffer.sv",
    "build/tpg_top_vote/tree/rtl/top_config.sv",
    "build/tpg_top_vote/tree/rtl/top_mbist.sv",
    "build/tpg_top_vote/tree/rtl/top_bist_repeater.sv",
    "build/tpg_top_vote/tree/rtl/tpg_top.sv"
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
      "build/tpg_top_vote/tree/tb/tpg_tb_link.sv",
      "build/tpg_top_vote/tree/tb/tpg_tb_monitor.sv",
      "build/tpg_top_vote/tree/tb/tpg_tb.sv"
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
      "+test=vote_threshold"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/tpg_top_vote/tree/model/tpg_model.py",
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
