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

