include = "signoff/tpg_top.limits.toml"
design = "designs/tpg_top.json"
patience = 4

[files]
synth = "build/tpg_top/synth.v"
def = "build/tpg_top/final.def"
gds = "build/tpg_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tpg_top.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tpg_top.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpg_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "tpg_sector"
lef = "build/tpg_sector/views/tpg_sector.lef"
gds = "build/tpg_sector/final.gds"
lib = { slow = "build/tpg_sector/views/tpg_sector_slow.lib", typical = "build/tpg_sector/views/tpg_sector_typ.lib", fast = "build/tpg_sector/views/tpg_sector_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow"

# Control and test pins: 30% of the period at speed, and every port 30% of the shift period.
[[timing.port]]
name = ["mbist_mode", "mbist_start", "mbist_done", "mbist_fail", "mbist_fail_macro", "mbist_fail_addr", "test_mode", "scan_en", "scan_in", "scan_out"]
modes = ["func", "mbist"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
