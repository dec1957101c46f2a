source [file join [file dirname [info script]] platform.tcl]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
load_stage $results/3_pdn.odb
check_endpoints

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Every plain flop becomes its scan twin of the same edge, drive and Vt.
# ASAP7 scan flops have QN only, like the flops that synthesis may use, so the
# chains invert from flop to flop. The flop keeps its name and nets, and SE
# goes to scan_en. Until the chains are stitched by location, SI takes the
# flop's own QN, so that no endpoint is left open.
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  return ""
}

set swapped [dict create]
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master]} {
    continue
  }
  set twin [scan_twin $master]
  if {$twin eq ""} {
    lappend plain [list [$inst getName] $master]
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan"]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  dict incr swapped "$master $twin"
}

# Flops that keep an asynchronous reset (the reset synchronizers) have no scan
# twin and stay out of the chains. Any other plain flop breaks full scan.
set unscanned 0
foreach entry $plain {
  lassign $entry name master
  if {![string match DFFASRHQN* $master]} {
    puts "no scan twin: $name ($master)"
    incr unscanned
  }
}
if {$unscanned > 0} {
  error "scan: $unscanned registers have no scan twin"
}

# CLOCK GATES
# Gates that synthesis inferred come with SE tied low. Every gate must open
# in shift, so SE goes to scan_en.
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set old [$enable getNet]
  if {$old eq $scan_enable} {
    continue
  }
  if {$old ne "NULL"} {
    $enable disconnect
    remove_unloaded $old
  }
  $enable connect $scan_enable
  incr rewired
}

global_connect
check_supply_pins
check_macros
check_endpoints

# REPORT
set report [open $reports/4_scan.rpt w]
dict for {pair count} $swapped {
  puts $report "swapped $pair $count"
}
foreach entry $plain {
  puts $report "unscanned [lindex $entry 0] [lindex $entry 1]"
}
puts $report "clock_gates_rewired $rewired"
close $report
puts "scan flops [tcl::mathop::+ 0 {*}[dict values $swapped]], unscanned [llength $plain], clock gates rewired $rewired"

write_db $results/4_scan.odb
