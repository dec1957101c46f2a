source [file join [file dirname [info script]] platform.tcl]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set ::clock_tree_built 1
load_stage $results/8_route.odb
check_endpoints
set block [ord::get_db_block]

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
# already 3.5 ps. Hold is taken only to the constraints' 8 ps of uncertainty
# here, because this extraction reads it up to 6.6 ps better than sign-off.
# The hold stage after this one mends the rest on the kit's extraction. A
# last route puts back the patches that extraction drops.
repair_on_extraction $platform_dir/rcx_patterns.rules -0.01 3

# RECEIVE LEADS
# The tree stage chose each receive delay chain on estimated wires, and the
# routed lane B read its most lead up to 3 ps over 40 at SS. Every chain whose
# window comes within 3 ps of either edge on this extraction is chosen again
# for the widest margin, and the nets of the cells that change are routed
# anew.
set lead_least 0.0
set lead_most 40.0
set lead_guard 3.0
extract_layout $platform_dir/rcx_patterns.rules -for_timing -exact
set before_margins {}
set after_margins {}
global_route -start_incremental
set changed {}
set rechosen 0
foreach lane {rx_a rx_b} {
  foreach entry [capture_flops ${lane}_data] {
    lassign $entry inst port
    set margin [lead_margin $inst $port]
    lappend before_margins $margin
    if {$margin >= $lead_guard} {
      lappend after_margins $margin
      continue
    }
    set chain {}
    set net [[$block findBTerm $port] getNet]
    while {$net ne "NULL"} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isInputSignal] && [string match *_delay_* [$cell getName]]} {
          lappend chain $cell
          set next [[$cell findITerm Y] getNet]
        }
      }
      set net $next
    }
    foreach cell $chain {
      set before [[$cell getMaster] getName]
      unset_dont_touch [get_cells [$cell getName]]
      set margin [best_delay [get_cells [$cell getName]] $inst $port]
      set_dont_touch [get_cells [$cell getName]]
      if {[[$cell getMaster] getName] ne $before} {
        lappend changed $cell
      }
    }
    lappend after_margins $margin
    incr rechosen
  }
}
# Only the cells that changed size may move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach cell $changed {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
puts "receive chains chosen again: $rechosen, cells changed: [llength $changed]"
puts $report "lead_chains_rechosen $rechosen"
puts $report "lead_cells_changed [llength $changed]"
puts $report [format "lead_margin_least before %.1f after %.1f" [lindex [spread $before_margins] 0] [lindex [spread $after_margins] 0]]

detailed_route -output_drc $reports/8_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# CHECKS
global_connect
check_supply_pins
check_macros
check_endpoints

write_db $results/8_eco.odb
write_def $results/8_eco.def

# AFTER
extract_layout $platform_dir/rcx_patterns.rules -for_timing
record $report after
puts $report "router_violations $violations"
close $report
write_layout_report $reports/8_eco_layout.rpt
report_clock_latencies $reports/8_eco_clock_latency.rpt
report_lanes $reports/8_eco_lanes.rpt
puts "router violations: $violations"
