include = "signoff/tpg_sector.limits.toml"
design = "designs/tpg_sector.json"

[files]
synth = "build/tpg_sector/synth.v"
def = "build/tpg_sector/sram.def"
gds = "build/tpg_sector/sram.gds"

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
files = ["rtl/tpg_sram_1p_256x48.sv", "rtl/tpg_sram_1p_256x64.sv", "rtl/top_credit_fifo.sv", "rtl/top_align.sv",
         "rtl/top_sum.sv", "rtl/top_select.sv", "rtl/top_ring_table.sv", "rtl/top_primitive.sv",
         "rtl/top_prim_buffer.sv", "rtl/top_config.sv", "rtl/top_mbist.sv", "rtl/top_bist_repeater.sv",
         "rtl/tpg_top.sv", "tb/tpg_tb_link.sv", "tb/tpg_tb_monitor.sv", "tb/tpg_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=burst_gap", "+test=wrap", "+test=latency", "+test=reset", "+test=silent",
            "+test=watchdog", "+test=backpressure +seed=1", "+test=backpressure +seed=2", "+test=mbist",
            "+test=config", "+test=model_trace", "+test=vote_threshold", "+test=estimate_step",
            "+test=channel_disable"]
