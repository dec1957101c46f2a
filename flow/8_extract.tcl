source [file join [file dirname [info script]] platform.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance, so they take the values of
# the kit's own parasitics script. V9 is not named there and joins only the
# supply straps. The script gives them in the units of the kit's Liberty.
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
source $platform_dir/setRC.tcl
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
  set resistance [[[ord::get_db_tech] findLayer $layer] getResistance]
  if {$resistance <= 0} {
    error "extract: cut layer $layer has no resistance"
  }
  puts "cut $layer resistance $resistance"
}

# EXTRACTION
define_process_corner -ext_model_index 0 kit
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
