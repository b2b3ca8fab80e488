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

# Feed points where the chip's TopMetal2 straps cross the top's TopMetal1 straps. TopMetal2 runs east to west at a
# pitch of 200 um for each net, VDD at y = 100 + 200k um and VSS 100 um above each VDD strap.
[power]
sources.VDD = [
  ["TopMetal1", 33.76, 100.0], ["TopMetal1", 133.76, 100.0], ["TopMetal1", 233.76, 100.0], ["TopMetal1", 333.76, 100.0], ["TopMetal1", 433.76, 100.0], ["TopMetal1", 533.76, 100.0], ["TopMetal1", 633.76, 100.0], ["TopMetal1", 733.76, 100.0], ["TopMetal1", 833.76, 100.0], ["TopMetal1", 933.76, 100.0], ["TopMetal1", 1033.76, 100.0], ["TopMetal1", 1133.76, 100.0], ["TopMetal1", 1233.76, 100.0], ["TopMetal1", 1333.76, 100.0], ["TopMetal1", 1433.76, 100.0], ["TopMetal1", 1533.76, 100.0], ["TopMetal1", 1633.76, 100.0], ["TopMetal1", 1733.76, 100.0], ["TopMetal1", 1833.76, 100.0], ["TopMetal1", 1933.76, 100.0], ["TopMetal1", 2033.76, 100.0], ["TopMetal1", 2133.76, 100.0], ["TopMetal1", 2233.76, 100.0], ["TopMetal1", 2333.76, 100.0], ["TopMetal1", 2433.76, 100.0], ["TopMetal1", 2533.76, 100.0], ["TopMetal1", 2633.76, 100.0], ["TopMetal1", 2733.76, 100.0], ["TopMetal1", 2833.76, 100.0], ["TopMetal1", 2933.76, 100.0], ["TopMetal1", 3033.76, 100.0], ["TopMetal1", 3133.76, 100.0], ["TopMetal1", 3233.76, 100.0],
  ["TopMetal1", 33.76, 300.0], ["TopMetal1", 133.76, 300.0], ["TopMetal1", 233.76, 300.0], ["TopMetal1", 333.76, 300.0], ["TopMetal1", 433.76, 300.0], ["TopMetal1", 533.76, 300.0], ["TopMetal1", 633.76, 300.0], ["TopMetal1", 733.76, 300.0], ["TopMetal1", 833.76, 300.0], ["TopMetal1", 933.76, 300.0], ["TopMetal1", 1033.76, 300.0], ["TopMetal1", 1133.76, 300.0], ["TopMetal1", 1233.76, 300.0], ["TopMetal1", 1333.76, 300.0], ["TopMetal1", 1433.76, 300.0], ["TopMetal1", 1533.76, 300.0], ["TopMetal1", 1633.76, 300.0], ["TopMetal1", 1733.76, 300.0], ["TopMetal1", 1833.76, 300.0], ["TopMetal1", 1933.76, 300.0], ["TopMetal1", 2033.76, 300.0], ["TopMetal1", 2133.76, 300.0], ["TopMetal1", 2233.76, 300.0], ["TopMetal1", 2333.76, 300.0], ["TopMetal1", 2433.76, 300.0], ["TopMetal1", 2533.76, 300.0], ["TopMetal1", 2633.76, 300.0], ["TopMetal1", 2733.76, 300.0], ["TopMetal1", 2833.76, 300.0], ["TopMetal1", 2933.76, 300.0], ["TopMetal1", 3033.76, 300.0], ["TopMetal1", 3133.76, 300.0], ["TopMetal1", 3233.76, 300.0],
  ["TopMetal1", 33.76, 500.0], ["TopMetal1", 133.76, 500.0], ["TopMetal1", 233.76, 500.0], ["TopMetal1", 333.76, 500.0], ["TopMetal1", 433.76, 500.0], ["TopMetal1", 533.76, 500.0], ["TopMetal1", 633.76, 500.0], ["TopMetal1", 733.76, 500.0], ["TopMetal1", 833.76, 500.0], ["TopMetal1", 933.76, 500.0], ["TopMetal1", 1033.76, 500.0], ["TopMetal1", 1133.76, 500.0], ["TopMetal1", 1233.76, 500.0], ["TopMetal1", 1333.76, 500.0], ["TopMetal1", 1433.76, 500.0], ["TopMetal1", 1533.76, 500.0], ["TopMetal1", 1633.76, 500.0], ["TopMetal1", 1733.76, 500.0], ["TopMetal1", 1833.76, 500.0], ["TopMetal1", 1933.76, 500.0], ["TopMetal1", 2033.76, 500.0], ["TopMetal1", 2133.76, 500.0], ["TopMetal1", 2233.76, 500.0], ["TopMetal1", 2333.76, 500.0], ["TopMetal1", 2433.76, 500.0], ["TopMetal1", 2533.76, 500.0], ["TopMetal1", 2633.76, 500.0], ["TopMetal1", 2733.76, 500.0], ["TopMetal1", 2833.76, 500.0], ["TopMetal1", 2933.76, 500.0], ["TopMetal1", 3033.76, 500.0], ["TopMetal1", 3133.76, 500.0], ["TopMetal1", 3233.76, 500.0],
  ["TopMetal1", 33.76, 700.0], ["TopMetal1", 133.76, 700.0], ["TopMetal1", 233.76, 700.0], ["TopMetal1", 333.76, 700.0], ["TopMetal1", 433.76, 700.0], ["TopMetal1", 533.76, 700.0], ["TopMetal1", 633.76, 700.0], ["TopMetal1", 733.76, 700.0], ["TopMetal1", 833.76, 700.0], ["TopMetal1", 933.76, 700.0], ["TopMetal1", 1033.76, 700.0], ["TopMetal1", 1133.76, 700.0], ["TopMetal1", 1233.76, 700.0], ["TopMetal1", 1333.76, 700.0], ["TopMetal1", 1433.76, 700.0], ["TopMetal1", 1533.76, 700.0], ["TopMetal1", 1633.76, 700.0], ["TopMetal1", 1733.76, 700.0], ["TopMetal1", 1833.76, 700.0], ["TopMetal1", 1933.76, 700.0], ["TopMetal1", 2033.76, 700.0], ["TopMetal1", 2133.76, 700.0], ["TopMetal1", 2233.76, 700.0], ["TopMetal1", 2333.76, 700.0], ["TopMetal1", 2433.76, 700.0], ["TopMetal1", 2533.76, 700.0], ["TopMetal1", 2633.76, 700.0], ["TopMetal1", 2733.76, 700.0], ["TopMetal1", 2833.76, 700.0], ["TopMetal1", 2933.76, 700.0], ["TopMetal1", 3033.76, 700.0], ["TopMetal1", 3133.76, 700.0], ["TopMetal1", 3233.76, 700.0],
  ["TopMetal1", 33.76, 900.0], ["TopMetal1", 133.76, 900.0], ["TopMetal1", 233.76, 900.0], ["TopMetal1", 333.76, 900.0], ["TopMetal1", 433.76, 900.0], ["TopMetal1", 533.76, 900.0], ["TopMetal1", 633.76, 900.0], ["TopMetal1", 733.76, 900.0], ["TopMetal1", 833.76, 900.0], ["TopMetal1", 933.76, 900.0], ["TopMetal1", 1033.76, 900.0], ["TopMetal1", 1133.76, 900.0], ["TopMetal1", 1233.76, 900.0], ["TopMetal1", 1333.76, 900.0], ["TopMetal1", 1433.76, 900.0], ["TopMetal1", 1533.76, 900.0], ["TopMetal1", 1633.76, 900.0], ["TopMetal1", 1733.76, 900.0], ["TopMetal1", 1833.76, 900.0], ["TopMetal1", 1933.76, 900.0], ["TopMetal1", 2033.76, 900.0], ["TopMetal1", 2133.76, 900.0], ["TopMetal1", 2233.76, 900.0], ["TopMetal1", 2333.76, 900.0], ["TopMetal1", 2433.76, 900.0], ["TopMetal1", 2533.76, 900.0], ["TopMetal1", 2633.76, 900.0], ["TopMetal1", 2733.76, 900.0], ["TopMetal1", 2833.76, 900.0], ["TopMetal1", 2933.76, 900.0], ["TopMetal1", 3033.76, 900.0], ["TopMetal1", 3133.76, 900.0], ["TopMetal1", 3233.76, 900.0],
  ["TopMetal1", 33.76, 1100.0], ["TopMetal1", 133.76, 1100.0], ["TopMetal1", 233.76, 1100.0], ["TopMetal1", 333.76, 1100.0], ["TopMetal1", 433.76, 1100.0], ["TopMetal1", 533.76, 1100.0], ["TopMetal1", 633.76, 1100.0], ["TopMetal1", 733.76, 1100.0], ["TopMetal1", 833.76, 1100.0], ["TopMetal1", 933.76, 1100.0], ["TopMetal1", 1033.76, 1100.0], ["TopMetal1", 1133.76, 1100.0], ["TopMetal1", 1233.76, 1100.0], ["TopMetal1", 1333.76, 1100.0], ["TopMetal1", 1433.76, 1100.0], ["TopMetal1", 1533.76, 1100.0], ["TopMetal1", 1633.76, 1100.0], ["TopMetal1", 1733.76, 1100.0], ["TopMetal1", 1833.76, 1100.0], ["TopMetal1", 1933.76, 1100.0], ["TopMetal1", 2033.76, 1100.0], ["TopMetal1", 2133.76, 1100.0], ["TopMetal1", 2233.76, 1100.0], ["TopMetal1", 2333.76, 1100.0], ["TopMetal1", 2433.76, 1100.0], ["TopMetal1", 2533.76, 1100.0], ["TopMetal1", 2633.76, 1100.0], ["TopMetal1", 2733.76, 1100.0], ["TopMetal1", 2833.76, 1100.0], ["TopMetal1", 2933.76, 1100.0], ["TopMetal1", 3033.76, 1100.0], ["TopMetal1", 3133.76, 1100.0], ["TopMetal1", 3233.76, 1100.0],
  ["TopMetal1", 33.76, 1300.0], ["TopMetal1", 133.76, 1300.0], ["TopMetal1", 233.76, 1300.0], ["TopMetal1", 333.76, 1300.0], ["TopMetal1", 433.76, 1300.0], ["TopMetal1", 533.76, 1300.0], ["TopMetal1", 633.76, 1300.0], ["TopMetal1", 733.76, 1300.0], ["TopMetal1", 833.76, 1300.0], ["TopMetal1", 933.76, 1300.0], ["TopMetal1", 1033.76, 1300.0], ["TopMetal1", 1133.76, 1300.0], ["TopMetal1", 1233.76, 1300.0], ["TopMetal1", 1333.76, 1300.0], ["TopMetal1", 1433.76, 1300.0], ["TopMetal1", 1533.76, 1300.0], ["TopMetal1", 1633.76, 1300.0], ["TopMetal1", 1733.76, 1300.0], ["TopMetal1", 1833.76, 1300.0], ["TopMetal1", 1933.76, 1300.0], ["TopMetal1", 2033.76, 1300.0], ["TopMetal1", 2133.76, 1300.0], ["TopMetal1", 2233.76, 1300.0], ["TopMetal1", 2333.76, 1300.0], ["TopMetal1", 2433.76, 1300.0], ["TopMetal1", 2533.76, 1300.0], ["TopMetal1", 2633.76, 1300.0], ["TopMetal1", 2733.76, 1300.0], ["TopMetal1", 2833.76, 1300.0], ["TopMetal1", 2933.76, 1300.0], ["TopMetal1", 3033.76, 1300.0], ["TopMetal1", 3133.76, 1300.0], ["TopMetal1", 3233.76, 1300.0],
  ["TopMetal1", 33.76, 1500.0], ["TopMetal1", 133.76, 1500.0], ["TopMetal1", 233.76, 1500.0], ["TopMetal1", 333.76, 1500.0], ["TopMetal1", 433.76, 1500.0], ["TopMetal1", 533.76, 1500.0], ["TopMetal1", 633.76, 1500.0], ["TopMetal1", 733.76, 1500.0], ["TopMetal1", 833.76, 1500.0], ["TopMetal1", 933.76, 1500.0], ["TopMetal1", 1033.76, 1500.0], ["TopMetal1", 1133.76, 1500.0], ["TopMetal1", 1233.76, 1500.0], ["TopMetal1", 1333.76, 1500.0], ["TopMetal1", 1433.76, 1500.0], ["TopMetal1", 1533.76, 1500.0], ["TopMetal1", 1633.76, 1500.0], ["TopMetal1", 1733.76, 1500.0], ["TopMetal1", 1833.76, 1500.0], ["TopMetal1", 1933.76, 1500.0], ["TopMetal1", 2033.76, 1500.0], ["TopMetal1", 2133.76, 1500.0], ["TopMetal1", 2233.76, 1500.0], ["TopMetal1", 2333.76, 1500.0], ["TopMetal1", 2433.76, 1500.0], ["TopMetal1", 2533.76, 1500.0], ["TopMetal1", 2633.76, 1500.0], ["TopMetal1", 2733.76, 1500.0], ["TopMetal1", 2833.76, 1500.0], ["TopMetal1", 2933.76, 1500.0], ["TopMetal1", 3033.76, 1500.0], ["TopMetal1", 3133.76, 1500.0], ["TopMetal1", 3233.76, 1500.0],
  ["TopMetal1", 33.76, 1700.0], ["TopMetal1", 133.76, 1700.0], ["TopMetal1", 233.76, 1700.0], ["TopMetal1", 333.76, 1700.0], ["TopMetal1", 433.76, 1700.0], ["TopMetal1", 533.76, 1700.0], ["TopMetal1", 633.76, 1700.0], ["TopMetal1", 733.76, 1700.0], ["TopMetal1", 833.76, 1700.0], ["TopMetal1", 933.76, 1700.0], ["TopMetal1", 1033.76, 1700.0], ["TopMetal1", 1133.76, 1700.0], ["TopMetal1", 1233.76, 1700.0], ["TopMetal1", 1333.76, 1700.0], ["TopMetal1", 1433.76, 1700.0], ["TopMetal1", 1533.76, 1700.0], ["TopMetal1", 1633.76, 1700.0], ["TopMetal1", 1733.76, 1700.0], ["TopMetal1", 1833.76, 1700.0], ["TopMetal1", 1933.76, 1700.0], ["TopMetal1", 2033.76, 1700.0], ["TopMetal1", 2133.76, 1700.0], ["TopMetal1", 2233.76, 1700.0], ["TopMetal1", 2333.76, 1700.0], ["TopMetal1", 2433.76, 1700.0], ["TopMetal1", 2533.76, 1700.0], ["TopMetal1", 2633.76, 1700.0], ["TopMetal1", 2733.76, 1700.0], ["TopMetal1", 2833.76, 1700.0], ["TopMetal1", 2933.76, 1700.0], ["TopMetal1", 3033.76, 1700.0], ["TopMetal1", 3133.76, 1700.0], ["TopMetal1", 3233.76, 1700.0],
  ["TopMetal1", 33.76, 1900.0], ["TopMetal1", 133.76, 1900.0], ["TopMetal1", 233.76, 1900.0], ["TopMetal1", 333.76, 1900.0], ["TopMetal1", 433.76, 1900.0], ["TopMetal1", 533.76, 1900.0], ["TopMetal1", 633.76, 1900.0], ["TopMetal1", 733.76, 1900.0], ["TopMetal1", 833.76, 1900.0], ["TopMetal1", 933.76, 1900.0], ["TopMetal1", 1033.76, 1900.0], ["TopMetal1", 1133.76, 1900.0], ["TopMetal1", 1233.76, 1900.0], ["TopMetal1", 1333.76, 1900.0], ["TopMetal1", 1433.76, 1900.0], ["TopMetal1", 1533.76, 1900.0], ["TopMetal1", 1633.76, 1900.0], ["TopMetal1", 1733.76, 1900.0], ["TopMetal1", 1833.76, 1900.0], ["TopMetal1", 1933.76, 1900.0], ["TopMetal1", 2033.76, 1900.0], ["TopMetal1", 2133.76, 1900.0], ["TopMetal1", 2233.76, 1900.0], ["TopMetal1", 2333.76, 1900.0], ["TopMetal1", 2433.76, 1900.0], ["TopMetal1", 2533.76, 1900.0], ["TopMetal1", 2633.76, 1900.0], ["TopMetal1", 2733.76, 1900.0], ["TopMetal1", 2833.76, 1900.0], ["TopMetal1", 2933.76, 1900.0], ["TopMetal1", 3033.76, 1900.0], ["TopMetal1", 3133.76, 1900.0], ["TopMetal1", 3233.76, 1900.0],
]
sources.VSS = [
  ["TopMetal1", 83.76, 200.0], ["TopMetal1", 183.76, 200.0], ["TopMetal1", 283.76, 200.0], ["TopMetal1", 383.76, 200.0], ["TopMetal1", 483.76, 200.0], ["TopMetal1", 583.76, 200.0], ["TopMetal1", 683.76, 200.0], ["TopMetal1", 783.76, 200.0], ["TopMetal1", 883.76, 200.0], ["TopMetal1", 983.76, 200.0], ["TopMetal1", 1083.76, 200.0], ["TopMetal1", 1183.76, 200.0], ["TopMetal1", 1283.76, 200.0], ["TopMetal1", 1383.76, 200.0], ["TopMetal1", 1483.76, 200.0], ["TopMetal1", 1583.76, 200.0], ["TopMetal1", 1683.76, 200.0], ["TopMetal1", 1783.76, 200.0], ["TopMetal1", 1883.76, 200.0], ["TopMetal1", 1983.76, 200.0], ["TopMetal1", 2083.76, 200.0], ["TopMetal1", 2183.76, 200.0], ["TopMetal1", 2283.76, 200.0], ["TopMetal1", 2383.76, 200.0], ["TopMetal1", 2483.76, 200.0], ["TopMetal1", 2583.76, 200.0], ["TopMetal1", 2683.76, 200.0], ["TopMetal1", 2783.76, 200.0], ["TopMetal1", 2883.76, 200.0], ["TopMetal1", 2983.76, 200.0], ["TopMetal1", 3083.76, 200.0], ["TopMetal1", 3183.76, 200.0],
  ["TopMetal1", 83.76, 400.0], ["TopMetal1", 183.76, 400.0], ["TopMetal1", 283.76, 400.0], ["TopMetal1", 383.76, 400.0], ["TopMetal1", 483.76, 400.0], ["TopMetal1", 583.76, 400.0], ["TopMetal1", 683.76, 400.0], ["TopMetal1", 783.76, 400.0], ["TopMetal1", 883.76, 400.0], ["TopMetal1", 983.76, 400.0], ["TopMetal1", 1083.76, 400.0], ["TopMetal1", 1183.76, 400.0], ["TopMetal1", 1283.76, 400.0], ["TopMetal1", 1383.76, 400.0], ["TopMetal1", 1483.76, 400.0], ["TopMetal1", 1583.76, 400.0], ["TopMetal1", 1683.76, 400.0], ["TopMetal1", 1783.76, 400.0], ["TopMetal1", 1883.76, 400.0], ["TopMetal1", 1983.76, 400.0], ["TopMetal1", 2083.76, 400.0], ["TopMetal1", 2183.76, 400.0], ["TopMetal1", 2283.76, 400.0], ["TopMetal1", 2383.76, 400.0], ["TopMetal1", 2483.76, 400.0], ["TopMetal1", 2583.76, 400.0], ["TopMetal1", 2683.76, 400.0], ["TopMetal1", 2783.76, 400.0], ["TopMetal1", 2883.76, 400.0], ["TopMetal1", 2983.76, 400.0], ["TopMetal1", 3083.76, 400.0], ["TopMetal1", 3183.76, 400.0],
  ["TopMetal1", 83.76, 600.0], ["TopMetal1", 183.76, 600.0], ["TopMetal1", 283.76, 600.0], ["TopMetal1", 383.76, 600.0], ["TopMetal1", 483.76, 600.0], ["TopMetal1", 583.76, 600.0], ["TopMetal1", 683.76, 600.0], ["TopMetal1", 783.76, 600.0], ["TopMetal1", 883.76, 600.0], ["TopMetal1", 983.76, 600.0], ["TopMetal1", 1083.76, 600.0], ["TopMetal1", 1183.76, 600.0], ["TopMetal1", 1283.76, 600.0], ["TopMetal1", 1383.76, 600.0], ["TopMetal1", 1483.76, 600.0], ["TopMetal1", 1583.76, 600.0], ["TopMetal1", 1683.76, 600.0], ["TopMetal1", 1783.76, 600.0], ["TopMetal1", 1883.76, 600.0], ["TopMetal1", 1983.76, 600.0], ["TopMetal1", 2083.76, 600.0], ["TopMetal1", 2183.76, 600.0], ["TopMetal1", 2283.76, 600.0], ["TopMetal1", 2383.76, 600.0], ["TopMetal1", 2483.76, 600.0], ["TopMetal1", 2583.76, 600.0], ["TopMetal1", 2683.76, 600.0], ["TopMetal1", 2783.76, 600.0], ["TopMetal1", 2883.76, 600.0], ["TopMetal1", 2983.76, 600.0], ["TopMetal1", 3083.76, 600.0], ["TopMetal1", 3183.76, 600.0],
  ["TopMetal1", 83.76, 800.0], ["TopMetal1", 183.76, 800.0], ["TopMetal1", 283.76, 800.0], ["TopMetal1", 383.76, 800.0], ["TopMetal1", 483.76, 800.0], ["TopMetal1", 583.76, 800.0], ["TopMetal1", 683.76, 800.0], ["TopMetal1", 783.76, 800.0], ["TopMetal1", 883.76, 800.0], ["TopMetal1", 983.76, 800.0], ["TopMetal1", 1083.76, 800.0], ["TopMetal1", 1183.76, 800.0], ["TopMetal1", 1283.76, 800.0], ["TopMetal1", 1383.76, 800.0], ["TopMetal1", 1483.76, 800.0], ["TopMetal1", 1583.76, 800.0], ["TopMetal1", 1683.76, 800.0], ["TopMetal1", 1783.76, 800.0], ["TopMetal1", 1883.76, 800.0], ["TopMetal1", 1983.76, 800.0], ["TopMetal1", 2083.76, 800.0], ["TopMetal1", 2183.76, 800.0], ["TopMetal1", 2283.76, 800.0], ["TopMetal1", 2383.76, 800.0], ["TopMetal1", 2483.76, 800.0], ["TopMetal1", 2583.76, 800.0], ["TopMetal1", 2683.76, 800.0], ["TopMetal1", 2783.76, 800.0], ["TopMetal1", 2883.76, 800.0], ["TopMetal1", 2983.76, 800.0], ["TopMetal1", 3083.76, 800.0], ["TopMetal1", 3183.76, 800.0],
  ["TopMetal1", 83.76, 1000.0], ["TopMetal1", 183.76, 1000.0], ["TopMetal1", 283.76, 1000.0], ["TopMetal1", 383.76, 1000.0], ["TopMetal1", 483.76, 1000.0], ["TopMetal1", 583.76, 1000.0], ["TopMetal1", 683.76, 1000.0], ["TopMetal1", 783.76, 1000.0], ["TopMetal1", 883.76, 1000.0], ["TopMetal1", 983.76, 1000.0], ["TopMetal1", 1083.76, 1000.0], ["TopMetal1", 1183.76, 1000.0], ["TopMetal1", 1283.76, 1000.0], ["TopMetal1", 1383.76, 1000.0], ["TopMetal1", 1483.76, 1000.0], ["TopMetal1", 1583.76, 1000.0], ["TopMetal1", 1683.76, 1000.0], ["TopMetal1", 1783.76, 1000.0], ["TopMetal1", 1883.76, 1000.0], ["TopMetal1", 1983.76, 1000.0], ["TopMetal1", 2083.76, 1000.0], ["TopMetal1", 2183.76, 1000.0], ["TopMetal1", 2283.76, 1000.0], ["TopMetal1", 2383.76, 1000.0], ["TopMetal1", 2483.76, 1000.0], ["TopMetal1", 2583.76, 1000.0], ["TopMetal1", 2683.76, 1000.0], ["TopMetal1", 2783.76, 1000.0], ["TopMetal1", 2883.76, 1000.0], ["TopMetal1", 2983.76, 1000.0], ["TopMetal1", 3083.76, 1000.0], ["TopMetal1", 3183.76, 1000.0],
  ["TopMetal1", 83.76, 1200.0], ["TopMetal1", 183.76, 1200.0], ["TopMetal1", 283.76, 1200.0], ["TopMetal1", 383.76, 1200.0], ["TopMetal1", 483.76, 1200.0], ["TopMetal1", 583.76, 1200.0], ["TopMetal1", 683.76, 1200.0], ["TopMetal1", 783.76, 1200.0], ["TopMetal1", 883.76, 1200.0], ["TopMetal1", 983.76, 1200.0], ["TopMetal1", 1083.76, 1200.0], ["TopMetal1", 1183.76, 1200.0], ["TopMetal1", 1283.76, 1200.0], ["TopMetal1", 1383.76, 1200.0], ["TopMetal1", 1483.76, 1200.0], ["TopMetal1", 1583.76, 1200.0], ["TopMetal1", 1683.76, 1200.0], ["TopMetal1", 1783.76, 1200.0], ["TopMetal1", 1883.76, 1200.0], ["TopMetal1", 1983.76, 1200.0], ["TopMetal1", 2083.76, 1200.0], ["TopMetal1", 2183.76, 1200.0], ["TopMetal1", 2283.76, 1200.0], ["TopMetal1", 2383.76, 1200.0], ["TopMetal1", 2483.76, 1200.0], ["TopMetal1", 2583.76, 1200.0], ["TopMetal1", 2683.76, 1200.0], ["TopMetal1", 2783.76, 1200.0], ["TopMetal1", 2883.76, 1200.0], ["TopMetal1", 2983.76, 1200.0], ["TopMetal1", 3083.76, 1200.0], ["TopMetal1", 3183.76, 1200.0],
  ["TopMetal1", 83.76, 1400.0], ["TopMetal1", 183.76, 1400.0], ["TopMetal1", 283.76, 1400.0], ["TopMetal1", 383.76, 1400.0], ["TopMetal1", 483.76, 1400.0], ["TopMetal1", 583.76, 1400.0], ["TopMetal1", 683.76, 1400.0], ["TopMetal1", 783.76, 1400.0], ["TopMetal1", 883.76, 1400.0], ["TopMetal1", 983.76, 1400.0], ["TopMetal1", 1083.76, 1400.0], ["TopMetal1", 1183.76, 1400.0], ["TopMetal1", 1283.76, 1400.0], ["TopMetal1", 1383.76, 1400.0], ["TopMetal1", 1483.76, 1400.0], ["TopMetal1", 1583.76, 1400.0], ["TopMetal1", 1683.76, 1400.0], ["TopMetal1", 1783.76, 1400.0], ["TopMetal1", 1883.76, 1400.0], ["TopMetal1", 1983.76, 1400.0], ["TopMetal1", 2083.76, 1400.0], ["TopMetal1", 2183.76, 1400.0], ["TopMetal1", 2283.76, 1400.0], ["TopMetal1", 2383.76, 1400.0], ["TopMetal1", 2483.76, 1400.0], ["TopMetal1", 2583.76, 1400.0], ["TopMetal1", 2683.76, 1400.0], ["TopMetal1", 2783.76, 1400.0], ["TopMetal1", 2883.76, 1400.0], ["TopMetal1", 2983.76, 1400.0], ["TopMetal1", 3083.76, 1400.0], ["TopMetal1", 3183.76, 1400.0],
  ["TopMetal1", 83.76, 1600.0], ["TopMetal1", 183.76, 1600.0], ["TopMetal1", 283.76, 1600.0], ["TopMetal1", 383.76, 1600.0], ["TopMetal1", 483.76, 1600.0], ["TopMetal1", 583.76, 1600.0], ["TopMetal1", 683.76, 1600.0], ["TopMetal1", 783.76, 1600.0], ["TopMetal1", 883.76, 1600.0], ["TopMetal1", 983.76, 1600.0], ["TopMetal1", 1083.76, 1600.0], ["TopMetal1", 1183.76, 1600.0], ["TopMetal1", 1283.76, 1600.0], ["TopMetal1", 1383.76, 1600.0], ["TopMetal1", 1483.76, 1600.0], ["TopMetal1", 1583.76, 1600.0], ["TopMetal1", 1683.76, 1600.0], ["TopMetal1", 1783.76, 1600.0], ["TopMetal1", 1883.76, 1600.0], ["TopMetal1", 1983.76, 1600.0], ["TopMetal1", 2083.76, 1600.0], ["TopMetal1", 2183.76, 1600.0], ["TopMetal1", 2283.76, 1600.0], ["TopMetal1", 2383.76, 1600.0], ["TopMetal1", 2483.76, 1600.0], ["TopMetal1", 2583.76, 1600.0], ["TopMetal1", 2683.76, 1600.0], ["TopMetal1", 2783.76, 1600.0], ["TopMetal1", 2883.76, 1600.0], ["TopMetal1", 2983.76, 1600.0], ["TopMetal1", 3083.76, 1600.0], ["TopMetal1", 3183.76, 1600.0],
  ["TopMetal1", 83.76, 1800.0], ["TopMetal1", 183.76, 1800.0], ["TopMetal1", 283.76, 1800.0], ["TopMetal1", 383.76, 1800.0], ["TopMetal1", 483.76, 1800.0], ["TopMetal1", 583.76, 1800.0], ["TopMetal1", 683.76, 1800.0], ["TopMetal1", 783.76, 1800.0], ["TopMetal1", 883.76, 1800.0], ["TopMetal1", 983.76, 1800.0], ["TopMetal1", 1083.76, 1800.0], ["TopMetal1", 1183.76, 1800.0], ["TopMetal1", 1283.76, 1800.0], ["TopMetal1", 1383.76, 1800.0], ["TopMetal1", 1483.76, 1800.0], ["TopMetal1", 1583.76, 1800.0], ["TopMetal1", 1683.76, 1800.0], ["TopMetal1", 1783.76, 1800.0], ["TopMetal1", 1883.76, 1800.0], ["TopMetal1", 1983.76, 1800.0], ["TopMetal1", 2083.76, 1800.0], ["TopMetal1", 2183.76, 1800.0], ["TopMetal1", 2283.76, 1800.0], ["TopMetal1", 2383.76, 1800.0], ["TopMetal1", 2483.76, 1800.0], ["TopMetal1", 2583.76, 1800.0], ["TopMetal1", 2683.76, 1800.0], ["TopMetal1", 2783.76, 1800.0], ["TopMetal1", 2883.76, 1800.0], ["TopMetal1", 2983.76, 1800.0], ["TopMetal1", 3083.76, 1800.0], ["TopMetal1", 3183.76, 1800.0],
  ["TopMetal1", 83.76, 2000.0], ["TopMetal1", 183.76, 2000.0], ["TopMetal1", 283.76, 2000.0], ["TopMetal1", 383.76, 2000.0], ["TopMetal1", 483.76, 2000.0], ["TopMetal1", 583.76, 2000.0], ["TopMetal1", 683.76, 2000.0], ["TopMetal1", 783.76, 2000.0], ["TopMetal1", 883.76, 2000.0], ["TopMetal1", 983.76, 2000.0], ["TopMetal1", 1083.76, 2000.0], ["TopMetal1", 1183.76, 2000.0], ["TopMetal1", 1283.76, 2000.0], ["TopMetal1", 1383.76, 2000.0], ["TopMetal1", 1483.76, 2000.0], ["TopMetal1", 1583.76, 2000.0], ["TopMetal1", 1683.76, 2000.0], ["TopMetal1", 1783.76, 2000.0], ["TopMetal1", 1883.76, 2000.0], ["TopMetal1", 1983.76, 2000.0], ["TopMetal1", 2083.76, 2000.0], ["TopMetal1", 2183.76, 2000.0], ["TopMetal1", 2283.76, 2000.0], ["TopMetal1", 2383.76, 2000.0], ["TopMetal1", 2483.76, 2000.0], ["TopMetal1", 2583.76, 2000.0], ["TopMetal1", 2683.76, 2000.0], ["TopMetal1", 2783.76, 2000.0], ["TopMetal1", 2883.76, 2000.0], ["TopMetal1", 2983.76, 2000.0], ["TopMetal1", 3083.76, 2000.0], ["TopMetal1", 3183.76, 2000.0],
]
