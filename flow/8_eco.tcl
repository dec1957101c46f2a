source [file join [file dirname [info script]] platform.tcl]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set ::clock_tree_built 1
load_stage $results/8_route.odb
check_endpoints

proc limit_violations {} {
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
  return [regexp -all -line {\(VIOLATED\)} $text]
}

proc record {report label} {
  global corners
  foreach corner $corners {
    foreach kind {max min} {
      lassign [corner_slacks $corner $kind] worst total failing
      puts $report [format "%s %s %s worst %.1f total %.1f failing %d" $label $corner $kind $worst $total $failing]
    }
  }
  puts $report "$label limit_violations [limit_violations]"
}

# BEFORE
# Sign-off's extraction reads hold at the fast corner a few picoseconds worse
# than the global routes did, so the routed design is mended on its own
# extraction.
set report [open $reports/8_eco.rpt w]
extract_layout $platform_dir/rcx_patterns.rules -for_timing
record $report before

# ECO
# Slew and capacitance first, then hold and setup with 3 ps of setup margin,
# each round routing again only the nets that it touched. A hold margin just
# under 0 keeps the repair from padding the endpoints that meet hold
# narrowly, which put 1,909 buffers into a layout whose worst hold slack was
# already 3.5 ps. Hold is kept 3 ps clear instead by repairing against 3 ps
# more hold uncertainty than the constraints' 8 ps, which are read again
# afterwards. A last route puts back the patches that extraction drops.
set hold_reserve 3.0
set_clock_uncertainty -hold [expr {8.0 + $hold_reserve}] [all_clocks]
repair_on_extraction $platform_dir/rcx_patterns.rules -0.01 3
read_checked_sdc $::env(SDC_FILE)
detailed_route -output_drc $reports/8_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# CHECKS
global_connect
check_supply_pins
check_macros
check_endpoints

write_db $results/8_eco.odb

# AFTER
extract_layout $platform_dir/rcx_patterns.rules -for_timing
record $report after
puts $report "router_violations $violations"
close $report
write_layout_report $reports/8_eco_layout.rpt
report_clock_latencies $reports/8_eco_clock_latency.rpt
report_lanes $reports/8_eco_lanes.rpt
puts "router violations: $violations"
