include = "signoff/ctp_e2_top.limits.toml"
design = "designs/ctp_e2_top.json"

# The top reads the four routed tiles flat, so its tools get three times the usual time
patience = 3

# The veto run, beside the twelve runs that the design's bench list can hold
[[extra_bench]]
top = "ctp_tb"
files = ["model/ctp_model_pkg.sv", "tb/ctp_tb.sv"]
plusargs = ["+test=veto"]

[files]
synth = "build/ctp_e2_top/synth.v"
def = "build/ctp_e2_top/final.def"
gds = "build/ctp_e2_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctp_e2_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctp_e2_top_shift.sdc"]

# The flow platform's copies of the SRAM views give max_capacitance in the wrong unit, so the kit's own views are named.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# hardened tile, views written from its routed layout
[[macro]]
name = "ctp_e2_tile"
lef = "build/ctp_e2_tile/views/ctp_e2_tile.lef"
gds = "build/ctp_e2_tile/final.gds"
lib = { slow = "build/ctp_e2_tile/views/ctp_e2_tile_slow.lib", typical = "build/ctp_e2_tile/views/ctp_e2_tile_typ.lib", fast = "build/ctp_e2_tile/views/ctp_e2_tile_fast.lib" }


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
  ["TopMetal1", 58.08, 100.0], ["TopMetal1", 158.08, 100.0], ["TopMetal1", 258.08, 100.0], ["TopMetal1", 358.08, 100.0], ["TopMetal1", 458.08, 100.0], ["TopMetal1", 558.08, 100.0], ["TopMetal1", 658.08, 100.0], ["TopMetal1", 758.08, 100.0], ["TopMetal1", 858.08, 100.0], ["TopMetal1", 958.08, 100.0], ["TopMetal1", 1058.08, 100.0], ["TopMetal1", 1158.08, 100.0], ["TopMetal1", 1258.08, 100.0], ["TopMetal1", 1358.08, 100.0], ["TopMetal1", 1458.08, 100.0], ["TopMetal1", 1558.08, 100.0], ["TopMetal1", 1658.08, 100.0], ["TopMetal1", 1758.08, 100.0], ["TopMetal1", 1858.08, 100.0], ["TopMetal1", 1958.08, 100.0], ["TopMetal1", 2058.08, 100.0], ["TopMetal1", 2158.08, 100.0], ["TopMetal1", 2258.08, 100.0], ["TopMetal1", 2358.08, 100.0], ["TopMetal1", 2458.08, 100.0], ["TopMetal1", 2558.08, 100.0], ["TopMetal1", 2658.08, 100.0],
  ["TopMetal1", 58.08, 300.0], ["TopMetal1", 158.08, 300.0], ["TopMetal1", 258.08, 300.0], ["TopMetal1", 358.08, 300.0], ["TopMetal1", 458.08, 300.0], ["TopMetal1", 558.08, 300.0], ["TopMetal1", 658.08, 300.0], ["TopMetal1", 758.08, 300.0], ["TopMetal1", 858.08, 300.0], ["TopMetal1", 958.08, 300.0], ["TopMetal1", 1058.08, 300.0], ["TopMetal1", 1158.08, 300.0], ["TopMetal1", 1258.08, 300.0], ["TopMetal1", 1358.08, 300.0], ["TopMetal1", 1458.08, 300.0], ["TopMetal1", 1558.08, 300.0], ["TopMetal1", 1658.08, 300.0], ["TopMetal1", 1758.08, 300.0], ["TopMetal1", 1858.08, 300.0], ["TopMetal1", 1958.08, 300.0], ["TopMetal1", 2058.08, 300.0], ["TopMetal1", 2158.08, 300.0], ["TopMetal1", 2258.08, 300.0], ["TopMetal1", 2358.08, 300.0], ["TopMetal1", 2458.08, 300.0], ["TopMetal1", 2558.08, 300.0], ["TopMetal1", 2658.08, 300.0],
  ["TopMetal1", 58.08, 500.0], ["TopMetal1", 158.08, 500.0], ["TopMetal1", 258.08, 500.0], ["TopMetal1", 358.08, 500.0], ["TopMetal1", 458.08, 500.0], ["TopMetal1", 558.08, 500.0], ["TopMetal1", 658.08, 500.0], ["TopMetal1", 758.08, 500.0], ["TopMetal1", 858.08, 500.0], ["TopMetal1", 958.08, 500.0], ["TopMetal1", 1058.08, 500.0], ["TopMetal1", 1158.08, 500.0], ["TopMetal1", 1258.08, 500.0], ["TopMetal1", 1358.08, 500.0], ["TopMetal1", 1458.08, 500.0], ["TopMetal1", 1558.08, 500.0], ["TopMetal1", 1658.08, 500.0], ["TopMetal1", 1758.08, 500.0], ["TopMetal1", 1858.08, 500.0], ["TopMetal1", 1958.08, 500.0], ["TopMetal1", 2058.08, 500.0], ["TopMetal1", 2158.08, 500.0], ["TopMetal1", 2258.08, 500.0], ["TopMetal1", 2358.08, 500.0], ["TopMetal1", 2458.08, 500.0], ["TopMetal1", 2558.08, 500.0], ["TopMetal1", 2658.08, 500.0],
  ["TopMetal1", 58.08, 700.0], ["TopMetal1", 158.08, 700.0], ["TopMetal1", 258.08, 700.0], ["TopMetal1", 358.08, 700.0], ["TopMetal1", 458.08, 700.0], ["TopMetal1", 558.08, 700.0], ["TopMetal1", 658.08, 700.0], ["TopMetal1", 758.08, 700.0], ["TopMetal1", 858.08, 700.0], ["TopMetal1", 958.08, 700.0], ["TopMetal1", 1058.08, 700.0], ["TopMetal1", 1158.08, 700.0], ["TopMetal1", 1258.08, 700.0], ["TopMetal1", 1358.08, 700.0], ["TopMetal1", 1458.08, 700.0], ["TopMetal1", 1558.08, 700.0], ["TopMetal1", 1658.08, 700.0], ["TopMetal1", 1758.08, 700.0], ["TopMetal1", 1858.08, 700.0], ["TopMetal1", 1958.08, 700.0], ["TopMetal1", 2058.08, 700.0], ["TopMetal1", 2158.08, 700.0], ["TopMetal1", 2258.08, 700.0], ["TopMetal1", 2358.08, 700.0], ["TopMetal1", 2458.08, 700.0], ["TopMetal1", 2558.08, 700.0], ["TopMetal1", 2658.08, 700.0],
  ["TopMetal1", 58.08, 900.0], ["TopMetal1", 158.08, 900.0], ["TopMetal1", 258.08, 900.0], ["TopMetal1", 358.08, 900.0], ["TopMetal1", 458.08, 900.0], ["TopMetal1", 558.08, 900.0], ["TopMetal1", 658.08, 900.0], ["TopMetal1", 758.08, 900.0], ["TopMetal1", 858.08, 900.0], ["TopMetal1", 958.08, 900.0], ["TopMetal1", 1058.08, 900.0], ["TopMetal1", 1158.08, 900.0], ["TopMetal1", 1258.08, 900.0], ["TopMetal1", 1358.08, 900.0], ["TopMetal1", 1458.08, 900.0], ["TopMetal1", 1558.08, 900.0], ["TopMetal1", 1658.08, 900.0], ["TopMetal1", 1758.08, 900.0], ["TopMetal1", 1858.08, 900.0], ["TopMetal1", 1958.08, 900.0], ["TopMetal1", 2058.08, 900.0], ["TopMetal1", 2158.08, 900.0], ["TopMetal1", 2258.08, 900.0], ["TopMetal1", 2358.08, 900.0], ["TopMetal1", 2458.08, 900.0], ["TopMetal1", 2558.08, 900.0], ["TopMetal1", 2658.08, 900.0],
  ["TopMetal1", 58.08, 1100.0], ["TopMetal1", 158.08, 1100.0], ["TopMetal1", 258.08, 1100.0], ["TopMetal1", 358.08, 1100.0], ["TopMetal1", 458.08, 1100.0], ["TopMetal1", 558.08, 1100.0], ["TopMetal1", 658.08, 1100.0], ["TopMetal1", 758.08, 1100.0], ["TopMetal1", 858.08, 1100.0], ["TopMetal1", 958.08, 1100.0], ["TopMetal1", 1058.08, 1100.0], ["TopMetal1", 1158.08, 1100.0], ["TopMetal1", 1258.08, 1100.0], ["TopMetal1", 1358.08, 1100.0], ["TopMetal1", 1458.08, 1100.0], ["TopMetal1", 1558.08, 1100.0], ["TopMetal1", 1658.08, 1100.0], ["TopMetal1", 1758.08, 1100.0], ["TopMetal1", 1858.08, 1100.0], ["TopMetal1", 1958.08, 1100.0], ["TopMetal1", 2058.08, 1100.0], ["TopMetal1", 2158.08, 1100.0], ["TopMetal1", 2258.08, 1100.0], ["TopMetal1", 2358.08, 1100.0], ["TopMetal1", 2458.08, 1100.0], ["TopMetal1", 2558.08, 1100.0], ["TopMetal1", 2658.08, 1100.0],
  ["TopMetal1", 58.08, 1300.0], ["TopMetal1", 158.08, 1300.0], ["TopMetal1", 258.08, 1300.0], ["TopMetal1", 358.08, 1300.0], ["TopMetal1", 458.08, 1300.0], ["TopMetal1", 558.08, 1300.0], ["TopMetal1", 658.08, 1300.0], ["TopMetal1", 758.08, 1300.0], ["TopMetal1", 858.08, 1300.0], ["TopMetal1", 958.08, 1300.0], ["TopMetal1", 1058.08, 1300.0], ["TopMetal1", 1158.08, 1300.0], ["TopMetal1", 1258.08, 1300.0], ["TopMetal1", 1358.08, 1300.0], ["TopMetal1", 1458.08, 1300.0], ["TopMetal1", 1558.08, 1300.0], ["TopMetal1", 1658.08, 1300.0], ["TopMetal1", 1758.08, 1300.0], ["TopMetal1", 1858.08, 1300.0], ["TopMetal1", 1958.08, 1300.0], ["TopMetal1", 2058.08, 1300.0], ["TopMetal1", 2158.08, 1300.0], ["TopMetal1", 2258.08, 1300.0], ["TopMetal1", 2358.08, 1300.0], ["TopMetal1", 2458.08, 1300.0], ["TopMetal1", 2558.08, 1300.0], ["TopMetal1", 2658.08, 1300.0],
  ["TopMetal1", 58.08, 1500.0], ["TopMetal1", 158.08, 1500.0], ["TopMetal1", 258.08, 1500.0], ["TopMetal1", 358.08, 1500.0], ["TopMetal1", 458.08, 1500.0], ["TopMetal1", 558.08, 1500.0], ["TopMetal1", 658.08, 1500.0], ["TopMetal1", 758.08, 1500.0], ["TopMetal1", 858.08, 1500.0], ["TopMetal1", 958.08, 1500.0], ["TopMetal1", 1058.08, 1500.0], ["TopMetal1", 1158.08, 1500.0], ["TopMetal1", 1258.08, 1500.0], ["TopMetal1", 1358.08, 1500.0], ["TopMetal1", 1458.08, 1500.0], ["TopMetal1", 1558.08, 1500.0], ["TopMetal1", 1658.08, 1500.0], ["TopMetal1", 1758.08, 1500.0], ["TopMetal1", 1858.08, 1500.0], ["TopMetal1", 1958.08, 1500.0], ["TopMetal1", 2058.08, 1500.0], ["TopMetal1", 2158.08, 1500.0], ["TopMetal1", 2258.08, 1500.0], ["TopMetal1", 2358.08, 1500.0], ["TopMetal1", 2458.08, 1500.0], ["TopMetal1", 2558.08, 1500.0], ["TopMetal1", 2658.08, 1500.0],
]
sources.VSS = [
  ["TopMetal1", 8.08, 200.0], ["TopMetal1", 108.08, 200.0], ["TopMetal1", 208.08, 200.0], ["TopMetal1", 308.08, 200.0], ["TopMetal1", 408.08, 200.0], ["TopMetal1", 508.08, 200.0], ["TopMetal1", 608.08, 200.0], ["TopMetal1", 708.08, 200.0], ["TopMetal1", 808.08, 200.0], ["TopMetal1", 908.08, 200.0], ["TopMetal1", 1008.08, 200.0], ["TopMetal1", 1108.08, 200.0], ["TopMetal1", 1208.08, 200.0], ["TopMetal1", 1308.08, 200.0], ["TopMetal1", 1408.08, 200.0], ["TopMetal1", 1508.08, 200.0], ["TopMetal1", 1608.08, 200.0], ["TopMetal1", 1708.08, 200.0], ["TopMetal1", 1808.08, 200.0], ["TopMetal1", 1908.08, 200.0], ["TopMetal1", 2008.08, 200.0], ["TopMetal1", 2108.08, 200.0], ["TopMetal1", 2208.08, 200.0], ["TopMetal1", 2308.08, 200.0], ["TopMetal1", 2408.08, 200.0], ["TopMetal1", 2508.08, 200.0], ["TopMetal1", 2608.08, 200.0], ["TopMetal1", 2708.08, 200.0],
  ["TopMetal1", 8.08, 400.0], ["TopMetal1", 108.08, 400.0], ["TopMetal1", 208.08, 400.0], ["TopMetal1", 308.08, 400.0], ["TopMetal1", 408.08, 400.0], ["TopMetal1", 508.08, 400.0], ["TopMetal1", 608.08, 400.0], ["TopMetal1", 708.08, 400.0], ["TopMetal1", 808.08, 400.0], ["TopMetal1", 908.08, 400.0], ["TopMetal1", 1008.08, 400.0], ["TopMetal1", 1108.08, 400.0], ["TopMetal1", 1208.08, 400.0], ["TopMetal1", 1308.08, 400.0], ["TopMetal1", 1408.08, 400.0], ["TopMetal1", 1508.08, 400.0], ["TopMetal1", 1608.08, 400.0], ["TopMetal1", 1708.08, 400.0], ["TopMetal1", 1808.08, 400.0], ["TopMetal1", 1908.08, 400.0], ["TopMetal1", 2008.08, 400.0], ["TopMetal1", 2108.08, 400.0], ["TopMetal1", 2208.08, 400.0], ["TopMetal1", 2308.08, 400.0], ["TopMetal1", 2408.08, 400.0], ["TopMetal1", 2508.08, 400.0], ["TopMetal1", 2608.08, 400.0], ["TopMetal1", 2708.08, 400.0],
  ["TopMetal1", 8.08, 600.0], ["TopMetal1", 108.08, 600.0], ["TopMetal1", 208.08, 600.0], ["TopMetal1", 308.08, 600.0], ["TopMetal1", 408.08, 600.0], ["TopMetal1", 508.08, 600.0], ["TopMetal1", 608.08, 600.0], ["TopMetal1", 708.08, 600.0], ["TopMetal1", 808.08, 600.0], ["TopMetal1", 908.08, 600.0], ["TopMetal1", 1008.08, 600.0], ["TopMetal1", 1108.08, 600.0], ["TopMetal1", 1208.08, 600.0], ["TopMetal1", 1308.08, 600.0], ["TopMetal1", 1408.08, 600.0], ["TopMetal1", 1508.08, 600.0], ["TopMetal1", 1608.08, 600.0], ["TopMetal1", 1708.08, 600.0], ["TopMetal1", 1808.08, 600.0], ["TopMetal1", 1908.08, 600.0], ["TopMetal1", 2008.08, 600.0], ["TopMetal1", 2108.08, 600.0], ["TopMetal1", 2208.08, 600.0], ["TopMetal1", 2308.08, 600.0], ["TopMetal1", 2408.08, 600.0], ["TopMetal1", 2508.08, 600.0], ["TopMetal1", 2608.08, 600.0], ["TopMetal1", 2708.08, 600.0],
  ["TopMetal1", 8.08, 800.0], ["TopMetal1", 108.08, 800.0], ["TopMetal1", 208.08, 800.0], ["TopMetal1", 308.08, 800.0], ["TopMetal1", 408.08, 800.0], ["TopMetal1", 508.08, 800.0], ["TopMetal1", 608.08, 800.0], ["TopMetal1", 708.08, 800.0], ["TopMetal1", 808.08, 800.0], ["TopMetal1", 908.08, 800.0], ["TopMetal1", 1008.08, 800.0], ["TopMetal1", 1108.08, 800.0], ["TopMetal1", 1208.08, 800.0], ["TopMetal1", 1308.08, 800.0], ["TopMetal1", 1408.08, 800.0], ["TopMetal1", 1508.08, 800.0], ["TopMetal1", 1608.08, 800.0], ["TopMetal1", 1708.08, 800.0], ["TopMetal1", 1808.08, 800.0], ["TopMetal1", 1908.08, 800.0], ["TopMetal1", 2008.08, 800.0], ["TopMetal1", 2108.08, 800.0], ["TopMetal1", 2208.08, 800.0], ["TopMetal1", 2308.08, 800.0], ["TopMetal1", 2408.08, 800.0], ["TopMetal1", 2508.08, 800.0], ["TopMetal1", 2608.08, 800.0], ["TopMetal1", 2708.08, 800.0],
  ["TopMetal1", 8.08, 1000.0], ["TopMetal1", 108.08, 1000.0], ["TopMetal1", 208.08, 1000.0], ["TopMetal1", 308.08, 1000.0], ["TopMetal1", 408.08, 1000.0], ["TopMetal1", 508.08, 1000.0], ["TopMetal1", 608.08, 1000.0], ["TopMetal1", 708.08, 1000.0], ["TopMetal1", 808.08, 1000.0], ["TopMetal1", 908.08, 1000.0], ["TopMetal1", 1008.08, 1000.0], ["TopMetal1", 1108.08, 1000.0], ["TopMetal1", 1208.08, 1000.0], ["TopMetal1", 1308.08, 1000.0], ["TopMetal1", 1408.08, 1000.0], ["TopMetal1", 1508.08, 1000.0], ["TopMetal1", 1608.08, 1000.0], ["TopMetal1", 1708.08, 1000.0], ["TopMetal1", 1808.08, 1000.0], ["TopMetal1", 1908.08, 1000.0], ["TopMetal1", 2008.08, 1000.0], ["TopMetal1", 2108.08, 1000.0], ["TopMetal1", 2208.08, 1000.0], ["TopMetal1", 2308.08, 1000.0], ["TopMetal1", 2408.08, 1000.0], ["TopMetal1", 2508.08, 1000.0], ["TopMetal1", 2608.08, 1000.0], ["TopMetal1", 2708.08, 1000.0],
  ["TopMetal1", 8.08, 1200.0], ["TopMetal1", 108.08, 1200.0], ["TopMetal1", 208.08, 1200.0], ["TopMetal1", 308.08, 1200.0], ["TopMetal1", 408.08, 1200.0], ["TopMetal1", 508.08, 1200.0], ["TopMetal1", 608.08, 1200.0], ["TopMetal1", 708.08, 1200.0], ["TopMetal1", 808.08, 1200.0], ["TopMetal1", 908.08, 1200.0], ["TopMetal1", 1008.08, 1200.0], ["TopMetal1", 1108.08, 1200.0], ["TopMetal1", 1208.08, 1200.0], ["TopMetal1", 1308.08, 1200.0], ["TopMetal1", 1408.08, 1200.0], ["TopMetal1", 1508.08, 1200.0], ["TopMetal1", 1608.08, 1200.0], ["TopMetal1", 1708.08, 1200.0], ["TopMetal1", 1808.08, 1200.0], ["TopMetal1", 1908.08, 1200.0], ["TopMetal1", 2008.08, 1200.0], ["TopMetal1", 2108.08, 1200.0], ["TopMetal1", 2208.08, 1200.0], ["TopMetal1", 2308.08, 1200.0], ["TopMetal1", 2408.08, 1200.0], ["TopMetal1", 2508.08, 1200.0], ["TopMetal1", 2608.08, 1200.0], ["TopMetal1", 2708.08, 1200.0],
  ["TopMetal1", 8.08, 1400.0], ["TopMetal1", 108.08, 1400.0], ["TopMetal1", 208.08, 1400.0], ["TopMetal1", 308.08, 1400.0], ["TopMetal1", 408.08, 1400.0], ["TopMetal1", 508.08, 1400.0], ["TopMetal1", 608.08, 1400.0], ["TopMetal1", 708.08, 1400.0], ["TopMetal1", 808.08, 1400.0], ["TopMetal1", 908.08, 1400.0], ["TopMetal1", 1008.08, 1400.0], ["TopMetal1", 1108.08, 1400.0], ["TopMetal1", 1208.08, 1400.0], ["TopMetal1", 1308.08, 1400.0], ["TopMetal1", 1408.08, 1400.0], ["TopMetal1", 1508.08, 1400.0], ["TopMetal1", 1608.08, 1400.0], ["TopMetal1", 1708.08, 1400.0], ["TopMetal1", 1808.08, 1400.0], ["TopMetal1", 1908.08, 1400.0], ["TopMetal1", 2008.08, 1400.0], ["TopMetal1", 2108.08, 1400.0], ["TopMetal1", 2208.08, 1400.0], ["TopMetal1", 2308.08, 1400.0], ["TopMetal1", 2408.08, 1400.0], ["TopMetal1", 2508.08, 1400.0], ["TopMetal1", 2608.08, 1400.0], ["TopMetal1", 2708.08, 1400.0],
  ["TopMetal1", 8.08, 1600.0], ["TopMetal1", 108.08, 1600.0], ["TopMetal1", 208.08, 1600.0], ["TopMetal1", 308.08, 1600.0], ["TopMetal1", 408.08, 1600.0], ["TopMetal1", 508.08, 1600.0], ["TopMetal1", 608.08, 1600.0], ["TopMetal1", 708.08, 1600.0], ["TopMetal1", 808.08, 1600.0], ["TopMetal1", 908.08, 1600.0], ["TopMetal1", 1008.08, 1600.0], ["TopMetal1", 1108.08, 1600.0], ["TopMetal1", 1208.08, 1600.0], ["TopMetal1", 1308.08, 1600.0], ["TopMetal1", 1408.08, 1600.0], ["TopMetal1", 1508.08, 1600.0], ["TopMetal1", 1608.08, 1600.0], ["TopMetal1", 1708.08, 1600.0], ["TopMetal1", 1808.08, 1600.0], ["TopMetal1", 1908.08, 1600.0], ["TopMetal1", 2008.08, 1600.0], ["TopMetal1", 2108.08, 1600.0], ["TopMetal1", 2208.08, 1600.0], ["TopMetal1", 2308.08, 1600.0], ["TopMetal1", 2408.08, 1600.0], ["TopMetal1", 2508.08, 1600.0], ["TopMetal1", 2608.08, 1600.0], ["TopMetal1", 2708.08, 1600.0],
]
