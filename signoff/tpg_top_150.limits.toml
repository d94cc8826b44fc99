kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

[[timing.port]]
name = ["hit_valid", "hit_data", "hit_ready"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["prim_valid", "prim_data", "prim_ready"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[goal]]
figure = "bench_hits_per_cycle"
min = 8.0

# Four partitions at 52% in a row, channels of at most 30 um, about 2:1, as in the 137.5 MHz limits.
[[goal]]
figure = "die_area_um2"
max = 9250000

# Power of the core on the workload at 6.6667 ns, each partition counted once, about 4% below release 2.2.
[[goal]]
figure = "power_mw"
max = 129.2
