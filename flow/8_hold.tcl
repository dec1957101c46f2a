source [file join [file dirname [info script]] platform.tcl]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set ::clock_tree_built 1
# The first round reads the ECO stage's layout, the second the first
# round's (8_hold2.tcl sets these two names).
if {![info exists hold_input]} {
  set hold_input 8_eco
  set hold_output 8_hold
}
load_stage $results/$hold_input.odb
check_endpoints
set block [ord::get_db_block]

# PARASITICS
# This tool's own extraction reads about 11% more wire capacitance than the
# kit's extractor, and on release 1.1 it read hold at the fast corner up to
# 6.6 ps better than sign-off did, most at SRAM data pins and at scan links
# behind gated clock branches. The kit's extractor reads the routed layout
# here, which put the same endpoints within 0.3 ps of sign-off.
foreach corner $corners {
  read_spef -corner $corner $results/$hold_input.spef
}
# The port budgets count from the register nearest the mean clock arrival,
# chosen when the constraints are read, so they are read again on these
# parasitics. Chosen on the database's own wires, the budget of scan_in[2]
# read 1.4 ps better at the fast corner than sign-off did.
read_checked_sdc $::env(SDC_FILE)
set report [open $reports/$hold_output.rpt w]
foreach corner $corners {
  foreach kind {max min} {
    lassign [corner_slacks $corner $kind] worst total failing
    puts $report [format "before %s %s worst %.1f total %.1f failing %d" $corner $kind $worst $total $failing]
  }
}

# HOLD
# Each endpoint under the hold target at the fast corner gets one delay cell
# in front of its pin, the smallest whose delay there (about 13, 20, 28 and
# 36 ps) covers the miss, so long as its delay at the slow corner, about
# three times as much, leaves the endpoint's setup slack positive. A second
# round takes what the first did not cover.
set hold_target 5.5
set delay_cells {13.0 HB1xp67_ASAP7_75t_R 20.0 HB2xp67_ASAP7_75t_R 28.0 HB3xp67_ASAP7_75t_R 36.0 HB4xp67_ASAP7_75t_R}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}
global_route -start_incremental
set inserted {}
set passed_over {}
for {set round 1} {$round <= 2} {incr round} {
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $hold_target] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[get_cells -quiet -of_objects $pin] eq ""} {
      lappend passed_over "$name (port)"
      continue
    }
    set need [expr {$hold_target - [get_property $path slack]}]
    foreach {delay cell} $delay_cells {
      if {$delay >= $need} {
        break
      }
    }
    set setup [get_property $pin slack_max]
    if {$setup < 3.0 * $delay} {
      lappend passed_over [format "%s (setup %.1f ps)" $name $setup]
      continue
    }
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold -net_name hold
    lappend inserted $name
  }
}
puts "hold cells on the kit's extraction: [llength $inserted], passed over [llength $passed_over]"
foreach entry [lsort -unique $passed_over] {
  puts $report "passed_over $entry"
}

# Only the new cells may move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[dict exists $masters $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/${hold_output}_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# CHECKS
global_connect
check_supply_pins
check_macros
check_endpoints

write_db $results/$hold_output.odb
write_def $results/$hold_output.def

# AFTER
# New and rerouted nets are timed on this tool's extraction, the rest on the
# kit's.
puts $report "hold_cells [llength $inserted]"
puts $report "passed_over [llength [lsort -unique $passed_over]]"
puts $report "router_violations $violations"
close $report
write_layout_report $reports/${hold_output}_layout.rpt
puts "router violations: $violations"
