# ctp_e2_top limits: the top of the two-engine derivative, four ctp_e2_tile and four sample SRAMs
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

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

# sustained workload: 128 fits per 1,024-cycle frame
[[goal]]
figure = "bench_fits_per_kcycle"
min = 125.0

# frame map snapshot to sum_data at the port
[[goal]]
figure = "bench_summary_latency_cycles"
max = 6

# outline at most 4.7 mm2: about 10% above the estimate of 4.25 mm2 at 1.6:1 with the spine as wide as a sample SRAM and its corridors
[[goal]]
figure = "die_area_um2"
max = 4700000

# workload power at typ and 166.7 MHz with each tile at its own run's figure: about 15% above 18.5 mW of the top's own cells and four tiles of 7.7 mW
[[goal]]
figure = "power_mw"
max = 56.0
