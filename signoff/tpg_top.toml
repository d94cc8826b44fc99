include = "signoff/tpg_top.limits.toml"
design = "designs/tpg_top.json"
patience = 4

[files]
synth = "build/tpg_top/synth.v"
def = "build/tpg_top/sram.def"
gds = "build/tpg_top/sram.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_137.sdc", "constraints/tpg_top.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/grade_137.sdc", "constraints/tpg_top.mbist.sdc"]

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
report = "build/signoff/tpg_sector/report.json"
lef = "build/tpg_sector/views/tpg_sector.lef"
gds = "build/tpg_sector/sram.gds"
lib = { slow = "build/tpg_sector/views/tpg_sector_slow.lib", typical = "build/tpg_sector/views/tpg_sector_typ.lib", fast = "build/tpg_sector/views/tpg_sector_fast.lib" }

# Chip bench runs beyond the twelve that the design's bench may hold
[[extra_bench]]
top = "tpg_tb"
files = ["tb/tpg_tb_link.sv", "tb/tpg_tb_monitor.sv", "tb/tpg_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=backpressure +seed=2", "+test=estimate_step", "+test=vote_threshold", "+test=top_write_order",
            "+test=table_write_order"]

# Chip bench runs that hold mbist_mode high from power-up and flood the top with configuration writes
[[extra_bench]]
top = "tpg_tb_ready"
files = ["tb/tpg_tb_link.sv", "tb/tpg_tb_monitor.sv", "tb/tpg_tb_ready.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=mbist_held", "+test=write_flood"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow"

# The clock comes from a strong buffer of the clock pad's driver; every other port from a drive-4 buffer.
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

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

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Both ends of every TopMetal2 strap, where the pad ring feeds it.
[power]
sources.VDD = [
    ["TopMetal2", 5.0, 83.16], ["TopMetal2", 4255.0, 83.16], ["TopMetal2", 5.0, 183.96], ["TopMetal2", 4255.0, 183.96],
    ["TopMetal2", 5.0, 284.76], ["TopMetal2", 4255.0, 284.76], ["TopMetal2", 5.0, 385.56], ["TopMetal2", 4255.0, 385.56],
    ["TopMetal2", 5.0, 486.36], ["TopMetal2", 4255.0, 486.36], ["TopMetal2", 5.0, 587.16], ["TopMetal2", 4255.0, 587.16],
    ["TopMetal2", 5.0, 687.96], ["TopMetal2", 4255.0, 687.96], ["TopMetal2", 5.0, 788.76], ["TopMetal2", 4255.0, 788.76],
    ["TopMetal2", 5.0, 889.56], ["TopMetal2", 4255.0, 889.56], ["TopMetal2", 5.0, 990.36], ["TopMetal2", 4255.0, 990.36],
    ["TopMetal2", 5.0, 1091.16], ["TopMetal2", 4255.0, 1091.16], ["TopMetal2", 5.0, 1191.96], ["TopMetal2", 4255.0, 1191.96],
    ["TopMetal2", 5.0, 1292.76], ["TopMetal2", 4255.0, 1292.76], ["TopMetal2", 5.0, 1393.56], ["TopMetal2", 4255.0, 1393.56],
    ["TopMetal2", 5.0, 1494.36], ["TopMetal2", 4255.0, 1494.36], ["TopMetal2", 5.0, 1595.16], ["TopMetal2", 4255.0, 1595.16],
    ["TopMetal2", 5.0, 1695.96], ["TopMetal2", 4255.0, 1695.96], ["TopMetal2", 5.0, 1796.76], ["TopMetal2", 4255.0, 1796.76],
    ["TopMetal2", 5.0, 1897.56], ["TopMetal2", 4255.0, 1897.56], ["TopMetal2", 5.0, 1998.36], ["TopMetal2", 4255.0, 1998.36],
    ["TopMetal2", 5.0, 2099.16], ["TopMetal2", 4255.0, 2099.16],
]
sources.VSS = [
    ["TopMetal2", 5.0, 32.76], ["TopMetal2", 4255.0, 32.76], ["TopMetal2", 5.0, 133.56], ["TopMetal2", 4255.0, 133.56],
    ["TopMetal2", 5.0, 234.36], ["TopMetal2", 4255.0, 234.36], ["TopMetal2", 5.0, 335.16], ["TopMetal2", 4255.0, 335.16],
    ["TopMetal2", 5.0, 435.96], ["TopMetal2", 4255.0, 435.96], ["TopMetal2", 5.0, 536.76], ["TopMetal2", 4255.0, 536.76],
    ["TopMetal2", 5.0, 637.56], ["TopMetal2", 4255.0, 637.56], ["TopMetal2", 5.0, 738.36], ["TopMetal2", 4255.0, 738.36],
    ["TopMetal2", 5.0, 839.16], ["TopMetal2", 4255.0, 839.16], ["TopMetal2", 5.0, 939.96], ["TopMetal2", 4255.0, 939.96],
    ["TopMetal2", 5.0, 1040.76], ["TopMetal2", 4255.0, 1040.76], ["TopMetal2", 5.0, 1141.56], ["TopMetal2", 4255.0, 1141.56],
    ["TopMetal2", 5.0, 1242.36], ["TopMetal2", 4255.0, 1242.36], ["TopMetal2", 5.0, 1343.16], ["TopMetal2", 4255.0, 1343.16],
    ["TopMetal2", 5.0, 1443.96], ["TopMetal2", 4255.0, 1443.96], ["TopMetal2", 5.0, 1544.76], ["TopMetal2", 4255.0, 1544.76],
    ["TopMetal2", 5.0, 1645.56], ["TopMetal2", 4255.0, 1645.56], ["TopMetal2", 5.0, 1746.36], ["TopMetal2", 4255.0, 1746.36],
    ["TopMetal2", 5.0, 1847.16], ["TopMetal2", 4255.0, 1847.16], ["TopMetal2", 5.0, 1947.96], ["TopMetal2", 4255.0, 1947.96],
    ["TopMetal2", 5.0, 2048.76], ["TopMetal2", 4255.0, 2048.76],
]

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_bist_reset.stages", "u_func_reset.stages"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the level's own two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_bist_reset.stages"]
modes = ["mbist"]
reason = "rst_n asserts asynchronously and the BIST logic is released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_func_reset.stages"]
modes = ["mbist"]
reason = "in MBIST the mode register, which takes no reset, holds the functional synchronizer's stages at 0 from the first edge after a release of rst_n, and its case value makes them constant"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan test bypasses the synchronizers, and the tester changes rst_n only while the clock stands"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_sector*.rst_n"]
modes = ["func", "mbist"]
reason = "each partition releases rst_n through its own two-flop synchronizer, which the partition's sign-off checks"

# The extra rules of the kit's deck take over an hour on this 9.1 mm2 die. A release leaves them out above
# 10,000 cells, so the working runs do the same, and make signoff-extra-rules runs them on their own.
[decks]
extra_rules = false
