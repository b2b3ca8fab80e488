include = "signoff/ctp_top.limits.toml"
design = "designs/ctp_top.json"

# The top reads the four routed tiles flat, so its tools get three times the usual time
patience = 3

# The veto run, beside the twelve runs that the design's bench list can hold
[[extra_bench]]
top = "ctp_tb"
files = ["model/ctp_model_pkg.sv", "tb/ctp_tb.sv"]
plusargs = ["+test=veto"]

[files]
synth = "build/ctp_top/synth.v"
def = "build/ctp_top/final.def"
gds = "build/ctp_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctp_top_shift.sdc"]

# The flow platform's copies of the SRAM views give max_capacitance in the wrong unit, so the kit's own views are named.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# hardened tile, views written from its routed layout
[[macro]]
name = "ctp_tile"
lef = "build/ctp_tile/views/ctp_tile.lef"
gds = "build/ctp_tile/final.gds"
lib = { slow = "build/ctp_tile/views/ctp_tile_slow.lib", typical = "build/ctp_tile/views/ctp_tile_typ.lib", fast = "build/ctp_tile/views/ctp_tile_fast.lib" }


[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL declares the ports and ties scan_out low"

# Feed points where the chip's TopMetal2 straps cross the top's TopMetal1 straps, written by scripts/feed_points from
# the top's grid. TopMetal2 runs east to west at a pitch of 200 um for each net, VDD at y = 100 + 200k um and VSS
# 100 um above each VDD strap.
[power]
sources.VDD = [
  ["TopMetal1", 38.56, 100.0], ["TopMetal1", 138.56, 100.0], ["TopMetal1", 238.56, 100.0], ["TopMetal1", 338.56, 100.0], ["TopMetal1", 438.56, 100.0], ["TopMetal1", 538.56, 100.0], ["TopMetal1", 638.56, 100.0], ["TopMetal1", 738.56, 100.0], ["TopMetal1", 838.56, 100.0], ["TopMetal1", 938.56, 100.0], ["TopMetal1", 1038.56, 100.0], ["TopMetal1", 1138.56, 100.0], ["TopMetal1", 1238.56, 100.0], ["TopMetal1", 1338.56, 100.0], ["TopMetal1", 1438.56, 100.0], ["TopMetal1", 1538.56, 100.0], ["TopMetal1", 1638.56, 100.0], ["TopMetal1", 1738.56, 100.0], ["TopMetal1", 1838.56, 100.0], ["TopMetal1", 1938.56, 100.0], ["TopMetal1", 2038.56, 100.0], ["TopMetal1", 2138.56, 100.0], ["TopMetal1", 2238.56, 100.0], ["TopMetal1", 2338.56, 100.0], ["TopMetal1", 2438.56, 100.0], ["TopMetal1", 2538.56, 100.0], ["TopMetal1", 2638.56, 100.0], ["TopMetal1", 2738.56, 100.0], ["TopMetal1", 2838.56, 100.0], ["TopMetal1", 2938.56, 100.0], ["TopMetal1", 3038.56, 100.0], ["TopMetal1", 3138.56, 100.0], ["TopMetal1", 3238.56, 100.0],
  ["TopMetal1", 38.56, 300.0], ["TopMetal1", 138.56, 300.0], ["TopMetal1", 238.56, 300.0], ["TopMetal1", 338.56, 300.0], ["TopMetal1", 438.56, 300.0], ["TopMetal1", 538.56, 300.0], ["TopMetal1", 638.56, 300.0], ["TopMetal1", 738.56, 300.0], ["TopMetal1", 838.56, 300.0], ["TopMetal1", 938.56, 300.0], ["TopMetal1", 1038.56, 300.0], ["TopMetal1", 1138.56, 300.0], ["TopMetal1", 1238.56, 300.0], ["TopMetal1", 1338.56, 300.0], ["TopMetal1", 1438.56, 300.0], ["TopMetal1", 1538.56, 300.0], ["TopMetal1", 1638.56, 300.0], ["TopMetal1", 1738.56, 300.0], ["TopMetal1", 1838.56, 300.0], ["TopMetal1", 1938.56, 300.0], ["TopMetal1", 2038.56, 300.0], ["TopMetal1", 2138.56, 300.0], ["TopMetal1", 2238.56, 300.0], ["TopMetal1", 2338.56, 300.0], ["TopMetal1", 2438.56, 300.0], ["TopMetal1", 2538.56, 300.0], ["TopMetal1", 2638.56, 300.0], ["TopMetal1", 2738.56, 300.0], ["TopMetal1", 2838.56, 300.0], ["TopMetal1", 2938.56, 300.0], ["TopMetal1", 3038.56, 300.0], ["TopMetal1", 3138.56, 300.0], ["TopMetal1", 3238.56, 300.0],
  ["TopMetal1", 38.56, 500.0], ["TopMetal1", 138.56, 500.0], ["TopMetal1", 238.56, 500.0], ["TopMetal1", 338.56, 500.0], ["TopMetal1", 438.56, 500.0], ["TopMetal1", 538.56, 500.0], ["TopMetal1", 638.56, 500.0], ["TopMetal1", 738.56, 500.0], ["TopMetal1", 838.56, 500.0], ["TopMetal1", 938.56, 500.0], ["TopMetal1", 1038.56, 500.0], ["TopMetal1", 1138.56, 500.0], ["TopMetal1", 1238.56, 500.0], ["TopMetal1", 1338.56, 500.0], ["TopMetal1", 1438.56, 500.0], ["TopMetal1", 1538.56, 500.0], ["TopMetal1", 1638.56, 500.0], ["TopMetal1", 1738.56, 500.0], ["TopMetal1", 1838.56, 500.0], ["TopMetal1", 1938.56, 500.0], ["TopMetal1", 2038.56, 500.0], ["TopMetal1", 2138.56, 500.0], ["TopMetal1", 2238.56, 500.0], ["TopMetal1", 2338.56, 500.0], ["TopMetal1", 2438.56, 500.0], ["TopMetal1", 2538.56, 500.0], ["TopMetal1", 2638.56, 500.0], ["TopMetal1", 2738.56, 500.0], ["TopMetal1", 2838.56, 500.0], ["TopMetal1", 2938.56, 500.0], ["TopMetal1", 3038.56, 500.0], ["TopMetal1", 3138.56, 500.0], ["TopMetal1", 3238.56, 500.0],
  ["TopMetal1", 38.56, 700.0], ["TopMetal1", 138.56, 700.0], ["TopMetal1", 238.56, 700.0], ["TopMetal1", 338.56, 700.0], ["TopMetal1", 438.56, 700.0], ["TopMetal1", 538.56, 700.0], ["TopMetal1", 638.56, 700.0], ["TopMetal1", 738.56, 700.0], ["TopMetal1", 838.56, 700.0], ["TopMetal1", 938.56, 700.0], ["TopMetal1", 1038.56, 700.0], ["TopMetal1", 1138.56, 700.0], ["TopMetal1", 1238.56, 700.0], ["TopMetal1", 1338.56, 700.0], ["TopMetal1", 1438.56, 700.0], ["TopMetal1", 1538.56, 700.0], ["TopMetal1", 1638.56, 700.0], ["TopMetal1", 1738.56, 700.0], ["TopMetal1", 1838.56, 700.0], ["TopMetal1", 1938.56, 700.0], ["TopMetal1", 2038.56, 700.0], ["TopMetal1", 2138.56, 700.0], ["TopMetal1", 2238.56, 700.0], ["TopMetal1", 2338.56, 700.0], ["TopMetal1", 2438.56, 700.0], ["TopMetal1", 2538.56, 700.0], ["TopMetal1", 2638.56, 700.0], ["TopMetal1", 2738.56, 700.0], ["TopMetal1", 2838.56, 700.0], ["TopMetal1", 2938.56, 700.0], ["TopMetal1", 3038.56, 700.0], ["TopMetal1", 3138.56, 700.0], ["TopMetal1", 3238.56, 700.0],
  ["TopMetal1", 38.56, 900.0], ["TopMetal1", 138.56, 900.0], ["TopMetal1", 238.56, 900.0], ["TopMetal1", 338.56, 900.0], ["TopMetal1", 438.56, 900.0], ["TopMetal1", 538.56, 900.0], ["TopMetal1", 638.56, 900.0], ["TopMetal1", 738.56, 900.0], ["TopMetal1", 838.56, 900.0], ["TopMetal1", 938.56, 900.0], ["TopMetal1", 1038.56, 900.0], ["TopMetal1", 1138.56, 900.0], ["TopMetal1", 1238.56, 900.0], ["TopMetal1", 1338.56, 900.0], ["TopMetal1", 1438.56, 900.0], ["TopMetal1", 1538.56, 900.0], ["TopMetal1", 1638.56, 900.0], ["TopMetal1", 1738.56, 900.0], ["TopMetal1", 1838.56, 900.0], ["TopMetal1", 1938.56, 900.0], ["TopMetal1", 2038.56, 900.0], ["TopMetal1", 2138.56, 900.0], ["TopMetal1", 2238.56, 900.0], ["TopMetal1", 2338.56, 900.0], ["TopMetal1", 2438.56, 900.0], ["TopMetal1", 2538.56, 900.0], ["TopMetal1", 2638.56, 900.0], ["TopMetal1", 2738.56, 900.0], ["TopMetal1", 2838.56, 900.0], ["TopMetal1", 2938.56, 900.0], ["TopMetal1", 3038.56, 900.0], ["TopMetal1", 3138.56, 900.0], ["TopMetal1", 3238.56, 900.0],
  ["TopMetal1", 38.56, 1100.0], ["TopMetal1", 138.56, 1100.0], ["TopMetal1", 238.56, 1100.0], ["TopMetal1", 338.56, 1100.0], ["TopMetal1", 438.56, 1100.0], ["TopMetal1", 538.56, 1100.0], ["TopMetal1", 638.56, 1100.0], ["TopMetal1", 738.56, 1100.0], ["TopMetal1", 838.56, 1100.0], ["TopMetal1", 938.56, 1100.0], ["TopMetal1", 1038.56, 1100.0], ["TopMetal1", 1138.56, 1100.0], ["TopMetal1", 1238.56, 1100.0], ["TopMetal1", 1338.56, 1100.0], ["TopMetal1", 1438.56, 1100.0], ["TopMetal1", 1538.56, 1100.0], ["TopMetal1", 1638.56, 1100.0], ["TopMetal1", 1738.56, 1100.0], ["TopMetal1", 1838.56, 1100.0], ["TopMetal1", 1938.56, 1100.0], ["TopMetal1", 2038.56, 1100.0], ["TopMetal1", 2138.56, 1100.0], ["TopMetal1", 2238.56, 1100.0], ["TopMetal1", 2338.56, 1100.0], ["TopMetal1", 2438.56, 1100.0], ["TopMetal1", 2538.56, 1100.0], ["TopMetal1", 2638.56, 1100.0], ["TopMetal1", 2738.56, 1100.0], ["TopMetal1", 2838.56, 1100.0], ["TopMetal1", 2938.56, 1100.0], ["TopMetal1", 3038.56, 1100.0], ["TopMetal1", 3138.56, 1100.0], ["TopMetal1", 3238.56, 1100.0],
  ["TopMetal1", 38.56, 1300.0], ["TopMetal1", 138.56, 1300.0], ["TopMetal1", 238.56, 1300.0], ["TopMetal1", 338.56, 1300.0], ["TopMetal1", 438.56, 1300.0], ["TopMetal1", 538.56, 1300.0], ["TopMetal1", 638.56, 1300.0], ["TopMetal1", 738.56, 1300.0], ["TopMetal1", 838.56, 1300.0], ["TopMetal1", 938.56, 1300.0], ["TopMetal1", 1038.56, 1300.0], ["TopMetal1", 1138.56, 1300.0], ["TopMetal1", 1238.56, 1300.0], ["TopMetal1", 1338.56, 1300.0], ["TopMetal1", 1438.56, 1300.0], ["TopMetal1", 1538.56, 1300.0], ["TopMetal1", 1638.56, 1300.0], ["TopMetal1", 1738.56, 1300.0], ["TopMetal1", 1838.56, 1300.0], ["TopMetal1", 1938.56, 1300.0], ["TopMetal1", 2038.56, 1300.0], ["TopMetal1", 2138.56, 1300.0], ["TopMetal1", 2238.56, 1300.0], ["TopMetal1", 2338.56, 1300.0], ["TopMetal1", 2438.56, 1300.0], ["TopMetal1", 2538.56, 1300.0], ["TopMetal1", 2638.56, 1300.0], ["TopMetal1", 2738.56, 1300.0], ["TopMetal1", 2838.56, 1300.0], ["TopMetal1", 2938.56, 1300.0], ["TopMetal1", 3038.56, 1300.0], ["TopMetal1", 3138.56, 1300.0], ["TopMetal1", 3238.56, 1300.0],
  ["TopMetal1", 38.56, 1500.0], ["TopMetal1", 138.56, 1500.0], ["TopMetal1", 238.56, 1500.0], ["TopMetal1", 338.56, 1500.0], ["TopMetal1", 438.56, 1500.0], ["TopMetal1", 538.56, 1500.0], ["TopMetal1", 638.56, 1500.0], ["TopMetal1", 738.56, 1500.0], ["TopMetal1", 838.56, 1500.0], ["TopMetal1", 938.56, 1500.0], ["TopMetal1", 1038.56, 1500.0], ["TopMetal1", 1138.56, 1500.0], ["TopMetal1", 1238.56, 1500.0], ["TopMetal1", 1338.56, 1500.0], ["TopMetal1", 1438.56, 1500.0], ["TopMetal1", 1538.56, 1500.0], ["TopMetal1", 1638.56, 1500.0], ["TopMetal1", 1738.56, 1500.0], ["TopMetal1", 1838.56, 1500.0], ["TopMetal1", 1938.56, 1500.0], ["TopMetal1", 2038.56, 1500.0], ["TopMetal1", 2138.56, 1500.0], ["TopMetal1", 2238.56, 1500.0], ["TopMetal1", 2338.56, 1500.0], ["TopMetal1", 2438.56, 1500.0], ["TopMetal1", 2538.56, 1500.0], ["TopMetal1", 2638.56, 1500.0], ["TopMetal1", 2738.56, 1500.0], ["TopMetal1", 2838.56, 1500.0], ["TopMetal1", 2938.56, 1500.0], ["TopMetal1", 3038.56, 1500.0], ["TopMetal1", 3138.56, 1500.0], ["TopMetal1", 3238.56, 1500.0],
  ["TopMetal1", 38.56, 1700.0], ["TopMetal1", 138.56, 1700.0], ["TopMetal1", 238.56, 1700.0], ["TopMetal1", 338.56, 1700.0], ["TopMetal1", 438.56, 1700.0], ["TopMetal1", 538.56, 1700.0], ["TopMetal1", 638.56, 1700.0], ["TopMetal1", 738.56, 1700.0], ["TopMetal1", 838.56, 1700.0], ["TopMetal1", 938.56, 1700.0], ["TopMetal1", 1038.56, 1700.0], ["TopMetal1", 1138.56, 1700.0], ["TopMetal1", 1238.56, 1700.0], ["TopMetal1", 1338.56, 1700.0], ["TopMetal1", 1438.56, 1700.0], ["TopMetal1", 1538.56, 1700.0], ["TopMetal1", 1638.56, 1700.0], ["TopMetal1", 1738.56, 1700.0], ["TopMetal1", 1838.56, 1700.0], ["TopMetal1", 1938.56, 1700.0], ["TopMetal1", 2038.56, 1700.0], ["TopMetal1", 2138.56, 1700.0], ["TopMetal1", 2238.56, 1700.0], ["TopMetal1", 2338.56, 1700.0], ["TopMetal1", 2438.56, 1700.0], ["TopMetal1", 2538.56, 1700.0], ["TopMetal1", 2638.56, 1700.0], ["TopMetal1", 2738.56, 1700.0], ["TopMetal1", 2838.56, 1700.0], ["TopMetal1", 2938.56, 1700.0], ["TopMetal1", 3038.56, 1700.0], ["TopMetal1", 3138.56, 1700.0], ["TopMetal1", 3238.56, 1700.0],
  ["TopMetal1", 38.56, 1900.0], ["TopMetal1", 138.56, 1900.0], ["TopMetal1", 238.56, 1900.0], ["TopMetal1", 338.56, 1900.0], ["TopMetal1", 438.56, 1900.0], ["TopMetal1", 538.56, 1900.0], ["TopMetal1", 638.56, 1900.0], ["TopMetal1", 738.56, 1900.0], ["TopMetal1", 838.56, 1900.0], ["TopMetal1", 938.56, 1900.0], ["TopMetal1", 1038.56, 1900.0], ["TopMetal1", 1138.56, 1900.0], ["TopMetal1", 1238.56, 1900.0], ["TopMetal1", 1338.56, 1900.0], ["TopMetal1", 1438.56, 1900.0], ["TopMetal1", 1538.56, 1900.0], ["TopMetal1", 1638.56, 1900.0], ["TopMetal1", 1738.56, 1900.0], ["TopMetal1", 1838.56, 1900.0], ["TopMetal1", 1938.56, 1900.0], ["TopMetal1", 2038.56, 1900.0], ["TopMetal1", 2138.56, 1900.0], ["TopMetal1", 2238.56, 1900.0], ["TopMetal1", 2338.56, 1900.0], ["TopMetal1", 2438.56, 1900.0], ["TopMetal1", 2538.56, 1900.0], ["TopMetal1", 2638.56, 1900.0], ["TopMetal1", 2738.56, 1900.0], ["TopMetal1", 2838.56, 1900.0], ["TopMetal1", 2938.56, 1900.0], ["TopMetal1", 3038.56, 1900.0], ["TopMetal1", 3138.56, 1900.0], ["TopMetal1", 3238.56, 1900.0],
]
sources.VSS = [
  ["TopMetal1", 88.56, 200.0], ["TopMetal1", 188.56, 200.0], ["TopMetal1", 288.56, 200.0], ["TopMetal1", 388.56, 200.0], ["TopMetal1", 488.56, 200.0], ["TopMetal1", 588.56, 200.0], ["TopMetal1", 688.56, 200.0], ["TopMetal1", 788.56, 200.0], ["TopMetal1", 888.56, 200.0], ["TopMetal1", 988.56, 200.0], ["TopMetal1", 1088.56, 200.0], ["TopMetal1", 1188.56, 200.0], ["TopMetal1", 1288.56, 200.0], ["TopMetal1", 1388.56, 200.0], ["TopMetal1", 1488.56, 200.0], ["TopMetal1", 1588.56, 200.0], ["TopMetal1", 1688.56, 200.0], ["TopMetal1", 1788.56, 200.0], ["TopMetal1", 1888.56, 200.0], ["TopMetal1", 1988.56, 200.0], ["TopMetal1", 2088.56, 200.0], ["TopMetal1", 2188.56, 200.0], ["TopMetal1", 2288.56, 200.0], ["TopMetal1", 2388.56, 200.0], ["TopMetal1", 2488.56, 200.0], ["TopMetal1", 2588.56, 200.0], ["TopMetal1", 2688.56, 200.0], ["TopMetal1", 2788.56, 200.0], ["TopMetal1", 2888.56, 200.0], ["TopMetal1", 2988.56, 200.0], ["TopMetal1", 3088.56, 200.0], ["TopMetal1", 3188.56, 200.0],
  ["TopMetal1", 88.56, 400.0], ["TopMetal1", 188.56, 400.0], ["TopMetal1", 288.56, 400.0], ["TopMetal1", 388.56, 400.0], ["TopMetal1", 488.56, 400.0], ["TopMetal1", 588.56, 400.0], ["TopMetal1", 688.56, 400.0], ["TopMetal1", 788.56, 400.0], ["TopMetal1", 888.56, 400.0], ["TopMetal1", 988.56, 400.0], ["TopMetal1", 1088.56, 400.0], ["TopMetal1", 1188.56, 400.0], ["TopMetal1", 1288.56, 400.0], ["TopMetal1", 1388.56, 400.0], ["TopMetal1", 1488.56, 400.0], ["TopMetal1", 1588.56, 400.0], ["TopMetal1", 1688.56, 400.0], ["TopMetal1", 1788.56, 400.0], ["TopMetal1", 1888.56, 400.0], ["TopMetal1", 1988.56, 400.0], ["TopMetal1", 2088.56, 400.0], ["TopMetal1", 2188.56, 400.0], ["TopMetal1", 2288.56, 400.0], ["TopMetal1", 2388.56, 400.0], ["TopMetal1", 2488.56, 400.0], ["TopMetal1", 2588.56, 400.0], ["TopMetal1", 2688.56, 400.0], ["TopMetal1", 2788.56, 400.0], ["TopMetal1", 2888.56, 400.0], ["TopMetal1", 2988.56, 400.0], ["TopMetal1", 3088.56, 400.0], ["TopMetal1", 3188.56, 400.0],
  ["TopMetal1", 88.56, 600.0], ["TopMetal1", 188.56, 600.0], ["TopMetal1", 288.56, 600.0], ["TopMetal1", 388.56, 600.0], ["TopMetal1", 488.56, 600.0], ["TopMetal1", 588.56, 600.0], ["TopMetal1", 688.56, 600.0], ["TopMetal1", 788.56, 600.0], ["TopMetal1", 888.56, 600.0], ["TopMetal1", 988.56, 600.0], ["TopMetal1", 1088.56, 600.0], ["TopMetal1", 1188.56, 600.0], ["TopMetal1", 1288.56, 600.0], ["TopMetal1", 1388.56, 600.0], ["TopMetal1", 1488.56, 600.0], ["TopMetal1", 1588.56, 600.0], ["TopMetal1", 1688.56, 600.0], ["TopMetal1", 1788.56, 600.0], ["TopMetal1", 1888.56, 600.0], ["TopMetal1", 1988.56, 600.0], ["TopMetal1", 2088.56, 600.0], ["TopMetal1", 2188.56, 600.0], ["TopMetal1", 2288.56, 600.0], ["TopMetal1", 2388.56, 600.0], ["TopMetal1", 2488.56, 600.0], ["TopMetal1", 2588.56, 600.0], ["TopMetal1", 2688.56, 600.0], ["TopMetal1", 2788.56, 600.0], ["TopMetal1", 2888.56, 600.0], ["TopMetal1", 2988.56, 600.0], ["TopMetal1", 3088.56, 600.0], ["TopMetal1", 3188.56, 600.0],
  ["TopMetal1", 88.56, 800.0], ["TopMetal1", 188.56, 800.0], ["TopMetal1", 288.56, 800.0], ["TopMetal1", 388.56, 800.0], ["TopMetal1", 488.56, 800.0], ["TopMetal1", 588.56, 800.0], ["TopMetal1", 688.56, 800.0], ["TopMetal1", 788.56, 800.0], ["TopMetal1", 888.56, 800.0], ["TopMetal1", 988.56, 800.0], ["TopMetal1", 1088.56, 800.0], ["TopMetal1", 1188.56, 800.0], ["TopMetal1", 1288.56, 800.0], ["TopMetal1", 1388.56, 800.0], ["TopMetal1", 1488.56, 800.0], ["TopMetal1", 1588.56, 800.0], ["TopMetal1", 1688.56, 800.0], ["TopMetal1", 1788.56, 800.0], ["TopMetal1", 1888.56, 800.0], ["TopMetal1", 1988.56, 800.0], ["TopMetal1", 2088.56, 800.0], ["TopMetal1", 2188.56, 800.0], ["TopMetal1", 2288.56, 800.0], ["TopMetal1", 2388.56, 800.0], ["TopMetal1", 2488.56, 800.0], ["TopMetal1", 2588.56, 800.0], ["TopMetal1", 2688.56, 800.0], ["TopMetal1", 2788.56, 800.0], ["TopMetal1", 2888.56, 800.0], ["TopMetal1", 2988.56, 800.0], ["TopMetal1", 3088.56, 800.0], ["TopMetal1", 3188.56, 800.0],
  ["TopMetal1", 88.56, 1000.0], ["TopMetal1", 188.56, 1000.0], ["TopMetal1", 288.56, 1000.0], ["TopMetal1", 388.56, 1000.0], ["TopMetal1", 488.56, 1000.0], ["TopMetal1", 588.56, 1000.0], ["TopMetal1", 688.56, 1000.0], ["TopMetal1", 788.56, 1000.0], ["TopMetal1", 888.56, 1000.0], ["TopMetal1", 988.56, 1000.0], ["TopMetal1", 1088.56, 1000.0], ["TopMetal1", 1188.56, 1000.0], ["TopMetal1", 1288.56, 1000.0], ["TopMetal1", 1388.56, 1000.0], ["TopMetal1", 1488.56, 1000.0], ["TopMetal1", 1588.56, 1000.0], ["TopMetal1", 1688.56, 1000.0], ["TopMetal1", 1788.56, 1000.0], ["TopMetal1", 1888.56, 1000.0], ["TopMetal1", 1988.56, 1000.0], ["TopMetal1", 2088.56, 1000.0], ["TopMetal1", 2188.56, 1000.0], ["TopMetal1", 2288.56, 1000.0], ["TopMetal1", 2388.56, 1000.0], ["TopMetal1", 2488.56, 1000.0], ["TopMetal1", 2588.56, 1000.0], ["TopMetal1", 2688.56, 1000.0], ["TopMetal1", 2788.56, 1000.0], ["TopMetal1", 2888.56, 1000.0], ["TopMetal1", 2988.56, 1000.0], ["TopMetal1", 3088.56, 1000.0], ["TopMetal1", 3188.56, 1000.0],
  ["TopMetal1", 88.56, 1200.0], ["TopMetal1", 188.56, 1200.0], ["TopMetal1", 288.56, 1200.0], ["TopMetal1", 388.56, 1200.0], ["TopMetal1", 488.56, 1200.0], ["TopMetal1", 588.56, 1200.0], ["TopMetal1", 688.56, 1200.0], ["TopMetal1", 788.56, 1200.0], ["TopMetal1", 888.56, 1200.0], ["TopMetal1", 988.56, 1200.0], ["TopMetal1", 1088.56, 1200.0], ["TopMetal1", 1188.56, 1200.0], ["TopMetal1", 1288.56, 1200.0], ["TopMetal1", 1388.56, 1200.0], ["TopMetal1", 1488.56, 1200.0], ["TopMetal1", 1588.56, 1200.0], ["TopMetal1", 1688.56, 1200.0], ["TopMetal1", 1788.56, 1200.0], ["TopMetal1", 1888.56, 1200.0], ["TopMetal1", 1988.56, 1200.0], ["TopMetal1", 2088.56, 1200.0], ["TopMetal1", 2188.56, 1200.0], ["TopMetal1", 2288.56, 1200.0], ["TopMetal1", 2388.56, 1200.0], ["TopMetal1", 2488.56, 1200.0], ["TopMetal1", 2588.56, 1200.0], ["TopMetal1", 2688.56, 1200.0], ["TopMetal1", 2788.56, 1200.0], ["TopMetal1", 2888.56, 1200.0], ["TopMetal1", 2988.56, 1200.0], ["TopMetal1", 3088.56, 1200.0], ["TopMetal1", 3188.56, 1200.0],
  ["TopMetal1", 88.56, 1400.0], ["TopMetal1", 188.56, 1400.0], ["TopMetal1", 288.56, 1400.0], ["TopMetal1", 388.56, 1400.0], ["TopMetal1", 488.56, 1400.0], ["TopMetal1", 588.56, 1400.0], ["TopMetal1", 688.56, 1400.0], ["TopMetal1", 788.56, 1400.0], ["TopMetal1", 888.56, 1400.0], ["TopMetal1", 988.56, 1400.0], ["TopMetal1", 1088.56, 1400.0], ["TopMetal1", 1188.56, 1400.0], ["TopMetal1", 1288.56, 1400.0], ["TopMetal1", 1388.56, 1400.0], ["TopMetal1", 1488.56, 1400.0], ["TopMetal1", 1588.56, 1400.0], ["TopMetal1", 1688.56, 1400.0], ["TopMetal1", 1788.56, 1400.0], ["TopMetal1", 1888.56, 1400.0], ["TopMetal1", 1988.56, 1400.0], ["TopMetal1", 2088.56, 1400.0], ["TopMetal1", 2188.56, 1400.0], ["TopMetal1", 2288.56, 1400.0], ["TopMetal1", 2388.56, 1400.0], ["TopMetal1", 2488.56, 1400.0], ["TopMetal1", 2588.56, 1400.0], ["TopMetal1", 2688.56, 1400.0], ["TopMetal1", 2788.56, 1400.0], ["TopMetal1", 2888.56, 1400.0], ["TopMetal1", 2988.56, 1400.0], ["TopMetal1", 3088.56, 1400.0], ["TopMetal1", 3188.56, 1400.0],
  ["TopMetal1", 88.56, 1600.0], ["TopMetal1", 188.56, 1600.0], ["TopMetal1", 288.56, 1600.0], ["TopMetal1", 388.56, 1600.0], ["TopMetal1", 488.56, 1600.0], ["TopMetal1", 588.56, 1600.0], ["TopMetal1", 688.56, 1600.0], ["TopMetal1", 788.56, 1600.0], ["TopMetal1", 888.56, 1600.0], ["TopMetal1", 988.56, 1600.0], ["TopMetal1", 1088.56, 1600.0], ["TopMetal1", 1188.56, 1600.0], ["TopMetal1", 1288.56, 1600.0], ["TopMetal1", 1388.56, 1600.0], ["TopMetal1", 1488.56, 1600.0], ["TopMetal1", 1588.56, 1600.0], ["TopMetal1", 1688.56, 1600.0], ["TopMetal1", 1788.56, 1600.0], ["TopMetal1", 1888.56, 1600.0], ["TopMetal1", 1988.56, 1600.0], ["TopMetal1", 2088.56, 1600.0], ["TopMetal1", 2188.56, 1600.0], ["TopMetal1", 2288.56, 1600.0], ["TopMetal1", 2388.56, 1600.0], ["TopMetal1", 2488.56, 1600.0], ["TopMetal1", 2588.56, 1600.0], ["TopMetal1", 2688.56, 1600.0], ["TopMetal1", 2788.56, 1600.0], ["TopMetal1", 2888.56, 1600.0], ["TopMetal1", 2988.56, 1600.0], ["TopMetal1", 3088.56, 1600.0], ["TopMetal1", 3188.56, 1600.0],
  ["TopMetal1", 88.56, 1800.0], ["TopMetal1", 188.56, 1800.0], ["TopMetal1", 288.56, 1800.0], ["TopMetal1", 388.56, 1800.0], ["TopMetal1", 488.56, 1800.0], ["TopMetal1", 588.56, 1800.0], ["TopMetal1", 688.56, 1800.0], ["TopMetal1", 788.56, 1800.0], ["TopMetal1", 888.56, 1800.0], ["TopMetal1", 988.56, 1800.0], ["TopMetal1", 1088.56, 1800.0], ["TopMetal1", 1188.56, 1800.0], ["TopMetal1", 1288.56, 1800.0], ["TopMetal1", 1388.56, 1800.0], ["TopMetal1", 1488.56, 1800.0], ["TopMetal1", 1588.56, 1800.0], ["TopMetal1", 1688.56, 1800.0], ["TopMetal1", 1788.56, 1800.0], ["TopMetal1", 1888.56, 1800.0], ["TopMetal1", 1988.56, 1800.0], ["TopMetal1", 2088.56, 1800.0], ["TopMetal1", 2188.56, 1800.0], ["TopMetal1", 2288.56, 1800.0], ["TopMetal1", 2388.56, 1800.0], ["TopMetal1", 2488.56, 1800.0], ["TopMetal1", 2588.56, 1800.0], ["TopMetal1", 2688.56, 1800.0], ["TopMetal1", 2788.56, 1800.0], ["TopMetal1", 2888.56, 1800.0], ["TopMetal1", 2988.56, 1800.0], ["TopMetal1", 3088.56, 1800.0], ["TopMetal1", 3188.56, 1800.0],
  ["TopMetal1", 88.56, 2000.0], ["TopMetal1", 188.56, 2000.0], ["TopMetal1", 288.56, 2000.0], ["TopMetal1", 388.56, 2000.0], ["TopMetal1", 488.56, 2000.0], ["TopMetal1", 588.56, 2000.0], ["TopMetal1", 688.56, 2000.0], ["TopMetal1", 788.56, 2000.0], ["TopMetal1", 888.56, 2000.0], ["TopMetal1", 988.56, 2000.0], ["TopMetal1", 1088.56, 2000.0], ["TopMetal1", 1188.56, 2000.0], ["TopMetal1", 1288.56, 2000.0], ["TopMetal1", 1388.56, 2000.0], ["TopMetal1", 1488.56, 2000.0], ["TopMetal1", 1588.56, 2000.0], ["TopMetal1", 1688.56, 2000.0], ["TopMetal1", 1788.56, 2000.0], ["TopMetal1", 1888.56, 2000.0], ["TopMetal1", 1988.56, 2000.0], ["TopMetal1", 2088.56, 2000.0], ["TopMetal1", 2188.56, 2000.0], ["TopMetal1", 2288.56, 2000.0], ["TopMetal1", 2388.56, 2000.0], ["TopMetal1", 2488.56, 2000.0], ["TopMetal1", 2588.56, 2000.0], ["TopMetal1", 2688.56, 2000.0], ["TopMetal1", 2788.56, 2000.0], ["TopMetal1", 2888.56, 2000.0], ["TopMetal1", 2988.56, 2000.0], ["TopMetal1", 3088.56, 2000.0], ["TopMetal1", 3188.56, 2000.0],
]
