source [file join [file dirname [info script]] platform.tcl]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set ::clock_tree_built 1
load_stage $results/7_cts.odb
check_endpoints

# GLOBAL ROUTE
# Signals stay on M2 to M7, with M1 only for pin access, since M8 and M9 carry
# the supply straps. A route that ends with overflow stops the stage.
# The router keeps a quarter of M2 and M3 in reserve for pin access, and a
# fifth of M4, which holds only the SRAM pins. M5 to M7 hold no pins, and
# the SRAMs block M1 to M4, so M6 is the only horizontal layer over the SRAM
# rows. With a quarter kept there, release 1.0 showed 442 of its 605
# overflow tracks on M6 at the SRAM pin edges, which the detailed router then
# routed with no fault. A tenth is kept on M5 to M7.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.10
global_route -congestion_iterations 100 -congestion_report_file $reports/8_congestion.rpt \
  -guide_file $results/8_route.guide

# REPAIR ON GLOBAL ROUTES
# Hold is repaired where it fails, without the repair's padding of endpoints
# that meet it narrowly (a margin just under 0, as in the tree stage).
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin -0.01
detailed_placement
check_placement -verbose -report_file_name $reports/8_placement_faults.rpt
global_route -end_incremental -congestion_report_file $reports/8_congestion_repair.rpt

estimate_parasitics -global_routing
write_layout_report $reports/8_global_route.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/8_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# CHECKS
global_connect
check_supply_pins
check_macros
check_endpoints

write_db $results/8_route.odb

# REPORT
# The router's patches are gone once parasitics are extracted, so the
# database is written first.
extract_layout $platform_dir/rcx_patterns.rules -for_timing
write_layout_report $reports/8_route.rpt
set report [open $reports/8_route.rpt a]
puts $report "router_violations $violations"
close $report
report_clock_latencies $reports/8_clock_latency.rpt
report_lanes $reports/8_lanes.rpt
puts "router violations: $violations"
