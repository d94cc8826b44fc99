include = "signoff/tpg_sector_disable.limits.toml"
design = "designs/tpg_sector_disable.json"

# Release 2.2: the channel disable, a metal-only change on a copy of release 2.1's partition hand-off database
# (eco/tpg_sector_disable.change). Its netlist is compared with the patched RTL synthesized again.
[files]
synth = "build/disable/tpg_sector/synth.v"
def = "build/disable/tpg_sector/change.def"
gds = "build/disable/tpg_sector/change.gds"

# The change lays wires and vias on Metal1 to Metal5 and reconnects six spare cells. Every cell, its place and the
# fill stay, and so do the clock tree, the ports, the pins and the outline. The power grid's upper layers carry no
# signal wire. The start is the copy of release 2.1's hand-off DEF that the stage keeps beside its database.
[frozen]
start = "build/disable/tpg_sector/start.def"
keep = ["base_layers", "placement", "logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["u_tagger0/tag_valid*", "u_tagger1/tag_valid*"]
reason = "each lane's tag_valid register takes valid && !offset[offset_parity][15] in release 2.2, so the logic ahead of both lanes' registers changes"

# No cell is added, removed, resized or moved, and only the seventeen nets of the change are routed again: the four
# read data nets of offset bit 15, both lanes' bank select and valid, the six new nets and three tie nets.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 17

[[mode]]
name = "func"
sdc = ["constraints/grade_137.sdc", "constraints/tpg_sector.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/grade_137.sdc", "constraints/tpg_sector.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpg_sector.shift.sdc"]

# Partition budgets: half the period each way at speed, 30% of the shift period on the test pins.
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.636]
output_ns = [0.0, 3.636]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top's macros, for the testbench that runs the partition inside the top
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_function.stages", "u_reset_memory.stages"]
modes = ["func", "mbist"]
reason = "rst_n asserts asynchronously and is released through the level's own two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan test bypasses the synchronizers, and the tester changes rst_n only while the clock stands"

[[extra_bench]]
top = "tpg_tb"
files = ["build/disable/src/rtl/tpg_sram_1p_256x48.sv", "build/disable/src/rtl/tpg_sram_1p_256x64.sv", "build/disable/src/rtl/top_credit_fifo.sv", "build/disable/src/rtl/top_align.sv",
         "build/disable/src/rtl/top_sum.sv", "build/disable/src/rtl/top_select.sv", "build/disable/src/rtl/top_ring_table.sv", "build/disable/src/rtl/top_primitive.sv",
         "build/disable/src/rtl/top_prim_buffer.sv", "build/disable/src/rtl/top_config.sv", "build/disable/src/rtl/top_mbist.sv", "build/disable/src/rtl/top_bist_repeater.sv",
         "build/disable/src/rtl/tpg_top.sv", "build/disable/src/tb/tpg_tb_link.sv", "build/disable/src/tb/tpg_tb_monitor.sv", "build/disable/src/tb/tpg_tb.sv"]
timescale = "1ns/1ps"
defines = { TPG_CASES = "\"build/disable/src/tests/cases\"" }
plusargs = ["+test=workload", "+test=burst_gap", "+test=wrap", "+test=latency", "+test=reset", "+test=silent",
            "+test=watchdog", "+test=backpressure +seed=1", "+test=backpressure +seed=2", "+test=mbist",
            "+test=config", "+test=model_trace", "+test=vote_threshold", "+test=estimate_step",
            "+test=channel_disable"]
