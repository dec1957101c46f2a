source [file join [file dirname [info script]] platform.tcl]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set ::clock_tree_built 1
load_stage $results/8_hold2.odb

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_supply_pins
check_placement -verbose -report_file_name $reports/9_placement_faults.rpt

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_layout $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
