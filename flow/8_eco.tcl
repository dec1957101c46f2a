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
# already 3.5 ps. Hold is kept clear instead by repairing against more hold
# uncertainty than the constraints' 8 ps, which are read again afterwards. A
# reserve of 3 ps left 1.7 ps at sign-off's fast corner in release 1.0, at a
# table SRAM input whose typical-only view sign-off reads 1.3 ps worse than
# this extraction, and one of 7 ps left 4.2 ps at a scan link into a gated
# register, whose gate this flow times with its mended view 2 ps faster
# than sign-off does (9.6 ps here). At 10 ps the repair met 1,421 endpoints
# with 2,329 buffers. A last route puts back the patches that extraction
# drops.
set hold_reserve 10.0
set_clock_uncertainty -hold [expr {8.0 + $hold_reserve}] [all_clocks]

# The port budgets count from the register nearest the clock's mean arrival
# over all corners here, and at each corner's own mean in sign-off, which
# read the scan and crossbar inputs 6 to 7 ps worse at the fast corner than
# this extraction did. The registers that those ports reach keep 6 ps more.
set port_reserve 6.0
set port_registers {}
foreach port [get_ports {scan_in* xbi_* xbo_credit xbo_ready reg_req reg_write reg_addr* reg_wdata*}] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    lappend port_registers [get_cells -of_objects $pin]
  }
}
set port_clock_pins [get_pins -of_objects [lsort -unique $port_registers] -filter "is_clock"]
set_clock_uncertainty -hold [expr {8.0 + $hold_reserve + $port_reserve}] $port_clock_pins
puts "registers behind a port reserve: [llength [lsort -unique $port_registers]]"
repair_on_extraction $platform_dir/rcx_patterns.rules -0.01 3
unset_clock_uncertainty -hold $port_clock_pins
read_checked_sdc $::env(SDC_FILE)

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

# SCAN ENABLE LEAVES
# The receive lane trees hang their gates' enable buffers on the scan enable
# leaf that held the entry gate, which can lie 100 um away by then. Sign-off
# read 323 ps of slew at SS (limit 320) at four such buffers of lane B, where
# this extraction read about 200. Every leaf buffer that drives one is taken
# to SLVT, whose cell has the same outline and pins, so no wire changes.
set swapped 0
foreach inst [$block getInsts] {
  if {![string match scan_en_buffer_0_* [$inst getName]]} {
    continue
  }
  set remote 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match rx_*_gate_enable_* [[$iterm getInst] getName]]} {
      set remote 1
    }
  }
  set master [[$inst getMaster] getName]
  if {$remote && [string match *_ASAP7_75t_R $master]} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster [string map {_ASAP7_75t_R _ASAP7_75t_SL} $master]]
    $inst setDoNotTouch 1
    incr swapped
  }
}
puts "scan enable leaves taken to SLVT: $swapped"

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
