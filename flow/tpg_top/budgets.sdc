# RESET
# The chip's reset bound of 3.6 ns runs through the partitions, whose views hold their 1.2 ns share only as a
# check at the pin, so the top's repairs saw slack on the reset net and sized it down until the flat run missed
# the bound by 0.18 ns. The layout holds the top's own share, 2.4 ns to every partition's reset pin.
set_max_delay 2.4 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins -of_objects [get_cells u_sector*] -filter "lib_pin_name == rst_n"]
