kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Outline at 52% utilization of the frozen design's cells and SRAMs (about 690,700 um2), within 1.5 points.
[[goal]]
figure = "die_area_um2"
min = 1320000
max = 1400000

# Power of the partition on the workload at 7.2727 ns, about 4% below release 2.2.
[[goal]]
figure = "power_mw"
max = 26.7
