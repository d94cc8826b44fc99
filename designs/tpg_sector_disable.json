{
  "top": "tpg_sector",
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
    "build/disable/src/rtl/tpg_sector.sv"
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
    "top": "sector_tb",
    "files": [
      "build/disable/src/tb/sector_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/disable/src/tests/sector_cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=traffic",
      "+test=wrap",
      "+test=watchdog",
      "+test=credits",
      "+test=config",
      "+test=reset",
      "+test=bist",
      "+test=bursts",
      "+test=forward",
      "+test=timing",
      "+test=channel_disable"
    ],
    "timescale": "1ns/1ps",
    "defines": {
      "TPG_SECTOR_CASES": "\"build/disable/src/tests/sector_cases\""
    }
  },
  "spec": "doc/interface.rst",
  "model": "build/disable/src/model/tpg_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tpg_sector.func.sdc"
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
