source [file join [file dirname [info script]] platform.tcl]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
load_stage $results/5_global_place.odb
check_endpoints

# RESIZE
# The scan enable's trunk crosses the die on long wires, which break the
# slew limit unless buffered. Its nets and buffers are released to the
# electrical repair here, while the leaf groups stay as stitched.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^scan_en_buffer_[1-9]} [$inst getName]]} {
    unset_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[regexp {^scan_en_tree_[1-9]} [$net getName]]} {
    unset_dont_touch [get_nets [$net getName]]
  }
}
estimate_parasitics -placement
repair_design

# The whole enable tree, with the buffers that the repair has just added, is
# then held as it stands. Left free, the repairs after the clock tree moved
# the trunk's loads together and sized its buffers down to BUFx2, which broke
# the slew limit again at 16 pins.
set pending [list [get_nets -of_objects [get_ports scan_en]]]
set held 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set_dont_touch $net
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      set_dont_touch $cell
      incr held
      lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
}
puts "scan enable buffers held: $held"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/6_placement_faults.rpt

# CHECKS
global_connect
check_supply_pins
check_macros
check_endpoints

# REPORT
# Setup is reported at the slow corner, where the constraints' uncertainty
# and derates apply. Hold waits for the clock tree. Utilization counts cells,
# taps and macros over the L-shaped core, as sign-off does.
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set physical 0
set macros 0
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
    incr physical
    set physical_area [expr {$physical_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
# The database keeps the core as a box, so the notch is taken off it.
set die_area 0.0
set points [die_points]
foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $point x0 y0
  lassign $next x1 y1
  set die_area [expr {$die_area + (double($x0) * $y1 - double($x1) * $y0) / 2}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_area [expr {double([$die dx]) * [$die dy] - abs($die_area)}]
set core_area [expr {(double([$core dx]) * [$core dy] - $notch_area) / $dbu / $dbu}]
set utilization [expr {100 * ($cell_area + $physical_area + $macro_area) / $core_area}]

tee -quiet -variable worst {report_worst_slack -max}
tee -quiet -variable total {report_tns -max}
tee -quiet -variable paths {report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded}
set group_slack [dict create]
foreach line [split $paths "\n"] {
  if {[regexp {^Path Group: (\S+)} $line -> group]} {
    continue
  }
  if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
    if {![dict exists $group_slack $group] || $slack < [dict get $group_slack $group]} {
      dict set group_slack $group $slack
    }
  }
}

set report [open $reports/6_detail_place.rpt w]
puts $report "core_area_um2 [format %.1f $core_area]"
puts $report "utilization_pct [format %.1f $utilization]"
puts $report "placed_cells $cells"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "tap_and_endcap_cells $physical"
puts $report "macros $macros"
puts $report "setup_worst_slack_ps [lindex $worst end]"
puts $report "setup_tns_ps [lindex $total end]"
dict for {group slack} $group_slack {
  puts $report "setup_worst_slack_ps.$group $slack"
}
close $report
set paths_file [open $reports/6_setup_paths.rpt w]
puts $paths_file $paths
close $paths_file
puts "utilization [format %.1f $utilization]%, $cells cells\n$worst$total"

write_db $results/6_detail_place.odb
write_def $results/6_detail_place.def
write_verilog $results/6_detail_place.v
