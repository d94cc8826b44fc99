kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# 150 MHz grade: the functional and MBIST clock at 6.6667 ns; scan shift stays at 25 MHz.
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 6.6667
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Outline at 52% utilization within 1.5 points, the bounds of the 137.5 MHz limits, so the grade fits the same chip floorplan.
[[goal]]
figure = "die_area_um2"
min = 1320000
max = 1400000

# Power of the partition on the workload at 6.6667 ns, about 4% below release 2.2.
[[goal]]
figure = "power_mw"
max = 29.1
