# ctp_e2_tile limits: the tile of the two-engine derivative, two fit engines and two coefficient SRAMs
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clk: 166.7 MHz in operation, as the full block's release 3.0; 25 MHz in scan shift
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

# outline at most 0.66 mm2: about 10% above the estimate of 0.60 mm2 for two engines at 68% utilization
[[goal]]
figure = "die_area_um2"
max = 660000

# workload power at typ and 166.7 MHz: about 20% above half of the full block's tile in release 3.0 (14.90 mW)
[[goal]]
figure = "power_mw"
max = 9.0
