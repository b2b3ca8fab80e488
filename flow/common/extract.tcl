# Parasitics of a routed level, extracted as the sign-off extracts them
#
# One extraction with the kit's rules at their first process model, the cut resistances of the technology LEF,
# then one SPEF per corner: capacitance 12% over the extracted value at slow (max RC), 12% under it at fast
# (min RC), as extracted at typ.
#   EXTRACT_DEF   routed layout
#   EXTRACT_LEFS  LEF files, technology first
#   EXTRACT_OUT   SPEF prefix; writes PREFIX_slow.spef, PREFIX_typ.spef and PREFIX_fast.spef

set rc_corners {slow 1.12 typ 1 fast 0.88}

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set out $::env(EXTRACT_OUT)
file mkdir [file dirname $out]
write_spef ${out}_extracted.spef

# Scale each corner through the SPEF's capacitance unit, which the timer multiplies into every value
set source [open ${out}_extracted.spef]
set text [read $source]
close $source
dict for {corner scale} $rc_corners {
  set unit [expr {$scale == 1 ? "1" : $scale}]
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $unit PF" scaled]} {
    error "extract: no capacitance unit of 1 PF in ${out}_extracted.spef"
  }
  set target [open ${out}_$corner.spef w]
  puts -nonewline $target $scaled
  close $target
  puts "extract: ${out}_$corner.spef, capacitance x $unit"
}
file delete ${out}_extracted.spef
puts "extract: done"
