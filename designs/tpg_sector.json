{
  "top": "tpg_sector",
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
    "rtl/tpg_sector.sv"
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
      "tb/sector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/sector_cases"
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
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/tpg_model.py",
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
