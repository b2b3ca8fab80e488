# ctp_tile limits
kind = "block"
kit = "ihp-sg13g2"
cells = 52000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clk: 166.7 MHz in operation (release 3.0 speed grade), 25 MHz in scan shift
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 6.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# outline at most 1.13 mm2: release 4.0's 1067.52 x 1028.16 um with room for the memory BIST at 68% utilization; fixed again at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 1130000

# workload power at typ and 166.7 MHz, 15% below release 1.1's 22.7 mW at 150 MHz
[[goal]]
figure = "power_mw"
max = 19.3
