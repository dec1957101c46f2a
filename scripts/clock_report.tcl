source [file join [file dirname [info script]] layout_timing.tcl]

set corner $::env(CORNERS)

# TARGETS (ps)
set insertion_limit 350.0
set skew_limit 80.0
# Crossbar port registers lie within this of their own mean arrival, from
# which the crossbar budgets count. PORT_SPREAD_LIMIT overrides it, only to
# see the check fail.
set port_spread_limit 30.0
if {[info exists ::env(PORT_SPREAD_LIMIT)]} {
  set port_spread_limit $::env(PORT_SPREAD_LIMIT)
}

# CORE SINKS
# Flops and macros are the sinks of the core tree. Clock gates pass the clock
# on and are left out.
set flops {}
set macros {}
set untimed {}
foreach pin [all_registers -clock core -clock_pins] {
  set name [get_full_name $pin]
  set times [arrivals $pin]
  if {![dict exists $times {core ^}]} {
    lappend untimed $name
    continue
  }
  lassign [dict get $times {core ^}] rise_early rise_late
  if {![string is double -strict $rise_late]} {
    lappend untimed $name
    continue
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
    lappend macros [list $rise_late $name]
  } else {
    lappend flops [list $rise_late $name]
  }
}

set faults {}
if {[llength $untimed] > 0} {
  lappend faults "[llength $untimed] core clock pins have no arrival, such as [lindex $untimed 0]"
}

proc spread {sinks} {
  set sorted [lsort -real -index 0 $sinks]
  set total 0.0
  foreach sink $sorted {
    set total [expr {$total + [lindex $sink 0]}]
  }
  return [list [lindex $sorted 0 0] [expr {$total / [llength $sorted]}] [lindex $sorted end 0]]
}

# REPORT
set lines {}
lappend lines "corner $corner"
lappend lines "layout $::env(DEF_FILE)"
lappend lines "parasitics $parasitics"
lappend lines ""
lappend lines [format "%-8s %-8s %8s %10s %10s %10s %10s" clock group sinks earliest mean latest skew]
set all [concat $flops $macros]
if {[llength $all] == 0} {
  lappend faults "no core sink was timed"
} else {
  foreach {group sinks} [list flops $flops macros $macros all $all] {
    if {[llength $sinks] == 0} {
      continue
    }
    lassign [spread $sinks] earliest mean latest
    lappend lines [format "%-8s %-8s %8d %10.1f %10.1f %10.1f %10.1f" \
      core $group [llength $sinks] $earliest $mean $latest [expr {$latest - $earliest}]]
  }

  lassign [spread $all] earliest mean latest
  set skew [expr {$latest - $earliest}]
  if {$latest >= $insertion_limit} {
    lappend faults "core insertion [format %.1f $latest] ps, under $insertion_limit wanted"
  }
  if {$skew > $skew_limit} {
    lappend faults "core skew [format %.1f $skew] ps, at most $skew_limit wanted"
  }

  set sorted [lsort -real -index 0 $all]
  lappend lines ""
  lappend lines "earliest sinks:"
  foreach sink [lrange $sorted 0 4] {
    lappend lines [format "  %10.1f %s" {*}$sink]
  }
  lappend lines "latest sinks:"
  foreach sink [lreverse [lrange $sorted end-4 end]] {
    lappend lines [format "  %10.1f %s" {*}$sink]
  }
}

# CROSSBAR PORT REGISTERS
# The registers that take an xbi_ or xbo_ input, or launch such an output,
# directly or through buffers and inverters only.
set arrival_of {}
foreach sink [concat $flops $macros] {
  dict set arrival_of [lindex $sink 1] [lindex $sink 0]
}
proc passes_through {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
set block [ord::get_db_block]
set port_clock_pins {}
set ports 0
foreach bterm [$block getBTerms] {
  if {![regexp {^xb[io]_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  incr ports
  set pending [list [$bterm getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # The database escapes the brackets of bus names, the timer does not.
      set clock_pin "[string map {\\ {}} [$inst getName]]/CLK"
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        if {[dict exists $arrival_of $clock_pin]} {
          dict set port_clock_pins $clock_pin 1
        } elseif {[passes_through $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {[dict exists $arrival_of $clock_pin]} {
          dict set port_clock_pins $clock_pin 1
        } elseif {[passes_through $inst]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend pending [$input getNet]
            }
          }
        }
      }
    }
  }
}
if {$ports == 0} {
  lappend faults "the crossbar ports were not found"
}
set port_sinks {}
foreach name [dict keys $port_clock_pins] {
  lappend port_sinks [list [dict get $arrival_of $name] $name]
}
lappend lines ""
if {[llength $port_sinks] == 0} {
  lappend faults "no crossbar port register was found"
} else {
  lassign [spread $port_sinks] earliest mean latest
  set below [expr {$mean - $earliest}]
  set above [expr {$latest - $mean}]
  lappend lines [format "crossbar port registers %d: mean %.1f ps, earliest %.1f (-%.1f), latest %.1f (+%.1f), limit %.1f" \
    [llength $port_sinks] $mean $earliest $below $latest $above $port_spread_limit]
  set sorted [lsort -real -index 0 $port_sinks]
  lappend lines "latest crossbar port registers:"
  foreach sink [lreverse [lrange $sorted end-4 end]] {
    lappend lines [format "  %10.1f %s" {*}$sink]
  }
  if {$below > $port_spread_limit || $above > $port_spread_limit} {
    lappend faults [format "crossbar port registers spread -%.1f / +%.1f ps about their mean, within %.1f wanted" \
      $below $above $port_spread_limit]
  }
}

lappend lines ""
foreach message $faults {
  lappend lines "miss: $message"
}
lappend lines "corner $corner: [expr {[llength $faults] ? "MISS" : "pass"}]"

set report [open $::env(REPORT_FILE) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {[llength $faults] > 0} {
  exit 1
}
