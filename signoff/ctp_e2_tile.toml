include = "signoff/ctp_e2_tile.limits.toml"
design = "designs/ctp_e2_tile.json"

[files]
synth = "build/ctp_e2_tile/synth/ctp_e2_tile.v"
def = "build/ctp_e2_tile/final.def"
gds = "build/ctp_e2_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctp_e2_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctp_e2_tile_shift.sdc"]

# tile port budgets at 6.000 ns from the flat paths (specification, Release 3.0, Tile port budgets at 6.000 ns):
# configuration inputs and scan outputs here, the larger shares below
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.95]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "win_*"
modes = ["func"]
input_ns = [0.0, 3.65]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.15]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 4.15]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "rec_*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

# The flow platform's copy of this view gives max_capacitance in the wrong unit, so the kit's own views are named.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# sample SRAM of the top, simulated with the bench that tests the tile in place
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }


[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL declares the ports and ties scan_out low"

[[allow]]
what = "constant_output"
names = ["rec_data[63]"]
reason = "records leave the tile as type 0 or 1 only, so bit 63 of rec_data is always 0 (interface, Fit record and Read-back answer)"

[[allow]]
what = "unread_input"
names = ["win_data[12]", "win_data[13]", "win_data[14]", "win_data[15]", "win_data[28]", "win_data[29]", "win_data[30]", "win_data[31]", "win_data[44]", "win_data[45]", "win_data[46]", "win_data[47]", "win_data[60]", "win_data[61]", "win_data[62]", "win_data[63]"]
reason = "each window lane carries a 12-bit sample in its bits 11:0 and the engines ignore bits 15:12 (interface, Sample word and Tile ports)"
