source [file join [file dirname [info script]] .. flow platform.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design lilac_frm

set block [ord::get_db_block]
set chain_count 32

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc port_index {net prefix} {
  foreach bterm [$net getBTerms] {
    if {[regexp "^${prefix}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
      return $index
    }
  }
  return ""
}

# WALK
# From one net, the scan inputs and scan output ports that it reaches through
# buffers and inverters, each with the number of inverters on the way.
proc scan_loads {start} {
  set flops {}
  set outputs {}
  set front [list [list $start 0]]
  for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach entry $front {
      lassign $entry net inversions
      set index [port_index $net scan_out]
      if {$index ne ""} {
        lappend outputs [list $index $inversions]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[is_scan_flop $inst]} {
          if {$pin eq "SI"} {
            lappend flops [list $inst $inversions]
          }
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output [expr {$inversions + [string match *INV* $master]}]]
          }
        }
      }
    }
    set front $next
  }
  return [list $flops $outputs]
}

# CHAINS
# Every scan flop has QN only, so each stage inverts, and an inverter on the
# way adds one more.
set faults {}
set chains {}
set seen [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "chain $index: scan_in\[$index\] is not connected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set first ""
  set last ""
  set ended 0
  while {!$ended} {
    lassign [scan_loads $net] flops outputs
    if {[llength $flops] == 1 && [llength $outputs] == 0} {
      lassign [lindex $flops 0] inst extra
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        lappend faults "chain $index: $name is reached again"
        break
      }
      dict set seen $name $index
      if {$first eq ""} {
        set first $name
      }
      set last $name
      incr length
      set inversions [expr {$inversions + $extra + 1}]
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend faults "chain $index: $name has no scan output net"
        break
      }
    } elseif {[llength $flops] == 0 && [llength $outputs] == 1} {
      lassign [lindex $outputs 0] out_index extra
      if {$out_index != $index} {
        lappend faults "chain $index: ends on scan_out\[$out_index\]"
        break
      }
      set inversions [expr {$inversions + $extra}]
      set ended 1
    } else {
      lappend faults "chain $index: after $length flops the chain reaches\
        [llength $flops] scan inputs and [llength $outputs] scan outputs"
      break
    }
  }
  if {$ended} {
    lappend chains [list $index $length [expr {$inversions % 2}] $first $last]
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
if {[dict size $seen] != $scan_flops} {
  lappend faults "[expr {$scan_flops - [dict size $seen]}] of $scan_flops scan flops are in no chain"
}

# OUTPUT
set table [open $::env(CHAIN_TABLE) w]
puts $table "netlist $::env(NETLIST)"
puts $table "scan_flops $scan_flops"
foreach chain $chains {
  lassign $chain index length inverts first last
  puts $table "chain $index length $length inverts $inverts first $first last $last"
}
foreach message $faults {
  puts $table "fault $message"
}
close $table

if {[llength $faults] > 0 || [llength $chains] != $chain_count} {
  puts [join $faults "\n"]
  exit 1
}

set include [open $::env(CHAIN_INCLUDE) w]
puts $include "localparam int CHAIN_COUNT = $chain_count;"
puts $include "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join [lmap chain $chains {lindex $chain 1}] {, }]};"
puts $include "localparam bit CHAIN_INVERTS \[CHAIN_COUNT\] = '{[join [lmap chain $chains {lindex $chain 2}] {, }]};"
close $include
puts "[llength $chains] chains, $scan_flops scan flops"
