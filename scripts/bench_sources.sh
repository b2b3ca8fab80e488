# Testbench sources and tool settings for the RTL runs

# Set sources to the RTL in compile order, the kit's SRAM and cell models, the model and the testbench
bench_sources() {
  local root=$1
  local sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  local cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  local file
  sources=("$root/rtl/ctp_pkg.sv")
  for file in "$root"/rtl/*.sv; do
    [[ $file == */ctp_pkg.sv ]] || sources+=("$file")
  done
  sources+=(
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$cells/sg13g2_udp.v"
    "$cells/sg13g2_stdcell.v"
    "$root/model/ctp_model_pkg.sv"
    "$root/tb/ctp_tb.sv"
  )
}

# Print a variable of the make include named by tools_mk
tool_variable() {
  make -s -f "$tools_mk" --eval "print-variable: ; @echo \$($1)" print-variable
}

# Set top and defines to the top level's name and the RTL defines of a product (full or e2),
# as the make include of the products gives them
product_settings() {
  local product_mk=$1
  local product=$2
  top=$(make -s -f "$product_mk" PRODUCT="$product" --eval 'print-top: ; @echo $(TOP_NAME)' print-top)
  read -r -a defines <<< "$(make -s -f "$product_mk" PRODUCT="$product" \
    --eval 'print-defines: ; @echo $(RTL_DEFINES)' print-defines)"
}
