include = "signoff/tpg_top_vote.limits.toml"
design = "designs/tpg_top_vote.json"
patience = 4

# The vote threshold change of release 1.2 on the routed top of release 1.1: the patched RTL's synthesized
# netlist, and the layout of the change stage.
[files]
synth = "build/tpg_top_vote/synth.v"
def = "build/tpg_top_vote/change.def"
gds = "build/tpg_top_vote/change.gds"

# The bench holds twelve runs at most. The second back-pressure seed, which plays the same cases as the first with
# another prim_ready pattern, gave its place to vote_threshold and runs here and in make vote-bench.
[[extra_bench]]
top = "tpg_tb"
files = ["build/tpg_top_vote/tree/tb/tpg_tb_link.sv", "build/tpg_top_vote/tree/tb/tpg_tb_monitor.sv", "build/tpg_top_vote/tree/tb/tpg_tb.sv"]
plusargs = ["+test=backpressure +seed=2"]

[frozen]
start = "build/tpg_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # the new registers, their clock gate and the gate's two inverter stages, which join the clock tree
    "u_config.u_vote_threshold_gate.u_cell", "u_config.vote_threshold*", "u_config.vote_clkbuf*",
    # cells of the frozen compare that fed only the replaced input of entry_pass, one inverter of threshold[0] among them
    "u_config._536_", "u_primitive._051_", "u_primitive._073_", "u_primitive._074_", "u_primitive._075_", "u_primitive._076_",
    "u_primitive._077_", "u_primitive._078_", "u_primitive._079_", "u_primitive._080_", "u_primitive._081_", "u_primitive._082_",
    "u_primitive._083_", "u_primitive._084_", "u_primitive._085_", "u_primitive._086_", "u_primitive._087_", "u_primitive._088_",
    "u_primitive._089_", "u_primitive._090_", "u_primitive._091_", "u_primitive._092_", "u_primitive._093_", "u_primitive._094_",
]
reason = "The new registers and their clock gate are sinks and cells of the clock tree that the change adds. The removed cells are the frozen compare that fed u_primitive.entry_pass, whose data input the change replaces, with the inverter of threshold[0] in u_config that fed only that compare."

# Goals on the change's size, from its synthesized netlist: 9 new registers and clock gate and 68 cells of their
# cones and of the new entry_pass input (77 in all), and 36 cells in the frozen cones of that input. At most as
# many cells again may come for the clock stages, hold and fanout buffers and diodes, every dead cell of the old
# cones may go, no frozen cell moves or changes size, and each new cell may bring three nets to route.
[[goal]]
figure = "cells_added"
max = 154

[[goal]]
figure = "cells_removed"
max = 36

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 231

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
gds = "build/tpg_sector/eco.gds"
lib = { slow = "build/tpg_sector/views/tpg_sector_slow.lib", typical = "build/tpg_sector/views/tpg_sector_typ.lib", fast = "build/tpg_sector/views/tpg_sector_fast.lib" }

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
modes = ["func", "mbist"]
reason = "rst_n asserts asynchronously and is released through the level's own two-flop synchronizers"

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
