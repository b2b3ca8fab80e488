# ctp_top limits
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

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

# summary, to the trigger serializers across the hub
[[timing.port]]
name = "sum_*"
modes = ["func"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# fit records, valid/ready
[[timing.port]]
name = "fit_*"
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 10

# sample lanes 0 to 7 with their controls
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 10

# reset and scan ports in operation
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

# sustained workload: 128 fits per 512-cycle frame
[[goal]]
figure = "bench_fits_per_kcycle"
min = 250.0

# frame map snapshot to sum_data at the port
[[goal]]
figure = "bench_summary_latency_cycles"
max = 6

# outline under 7 mm2, fixed again at RTL freeze (release 4.0: 3267.84 x 2075.22 um)
[[goal]]
figure = "die_area_um2"
max = 7000000

# workload power at typ and 166.7 MHz with each tile at its own run's figure, 15% below release 1.1's 123.2 mW at 150 MHz
[[goal]]
figure = "power_mw"
max = 104.7
