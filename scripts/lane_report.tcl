source [file join [file dirname [info script]] layout_timing.tcl]

set corner $::env(CORNERS)
set block [ord::get_db_block]

# TARGETS (ps)
set insertion_limit 150.0
set capture_skew_limit 25.0
set lead_least 0.0
set lead_most 40.0
set pin_skew_limit 60.0

# RECEIVE DATA
# Each receive lane's data is timed from a clock of its own with no external
# delay, so the arrival at a capture flop is the delay from the pin alone and
# is not mixed with paths that start inside the block.
foreach lane {rx_a rx_b} {
  create_clock -name ${lane}_pins -period $core_period
  set_input_delay -clock ${lane}_pins 0 [get_ports ${lane}_data*]
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

# Capture flops of a port are the flops whose D pin it reaches through
# combinational cells only, such as the gate that clears the valid bit.
proc capture_pins {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set nets [list $net]
  set found {}
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_flop $master]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found "[$inst getName]/D"
          }
          continue
        }
        if {[$master isBlock]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [lsort -unique $found]
}

# A port is tied off when its driver is a tie cell, perhaps behind buffers
# that the placer added.
proc tied_off {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc number {value} {
  return [string is double -strict $value]
}

# Early and late arrival of one clock edge at a pin, rise and fall together.
proc edge_window {pin clock edge} {
  set times [arrivals $pin]
  if {![dict exists $times [list $clock $edge]]} {
    return {}
  }
  set early {}
  set late {}
  lassign [dict get $times [list $clock $edge]] rise_early rise_late fall_early fall_late
  foreach value [list $rise_early $fall_early] {
    if {[number $value]} {
      lappend early $value
    }
  }
  foreach value [list $rise_late $fall_late] {
    if {[number $value]} {
      lappend late $value
    }
  }
  if {[llength $early] == 0 || [llength $late] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

proc clock_pin_of {flop} {
  return [get_pins $flop/CLK]
}

proc format_ps {value} {
  return [format %.1f $value]
}

set lines {}
set faults {}
proc fault {message} {
  global faults
  lappend faults $message
}

lappend lines "corner $corner"
lappend lines "layout $::env(DEF_FILE)"
lappend lines "parasitics $parasitics"
lappend lines ""

# RECEIVE LANES
lappend lines [format "%-5s %-8s %10s %10s %10s %10s %8s %8s" \
  lane corner insertion capture capture lead lead inputs]
lappend lines [format "%-5s %-8s %10s %10s %10s %10s %8s %8s" \
  "" "" "(all)" insertion skew least most read]
set details {}
foreach lane {rx_a rx_b} {

  # Every sink of the forwarded clock counts for insertion.
  set sink_late {}
  set untimed {}
  foreach pin [all_registers -clock $lane -clock_pins] {
    set window [edge_window $pin $lane ^]
    if {$window eq {}} {
      lappend untimed [get_full_name $pin]
      continue
    }
    lappend sink_late [lindex $window 1]
  }
  if {[llength $untimed] > 0} {
    fault "$lane: [llength $untimed] clock pins have no arrival, such as [lindex $untimed 0]"
  }

  set capture_late {}
  set leads {}
  set read 0
  set unread {}
  set untimed {}
  foreach port [lsort -dictionary [lmap port [get_ports ${lane}_data*] {get_full_name $port}]] {
    set pins [capture_pins $port]
    if {[llength $pins] == 0} {
      lappend unread $port
      continue
    }
    incr read
    foreach data_pin $pins {
      set flop [file dirname $data_pin]
      set clock [edge_window [clock_pin_of $flop] $lane ^]
      set data [edge_window [get_pins $data_pin] ${lane}_pins ^]
      if {$clock eq {} || $data eq {}} {
        lappend untimed "$port at $flop"
        continue
      }
      lassign $clock clock_early clock_late
      lassign $data data_early data_late
      lappend capture_late [list $clock_late $flop]

      # The data must reach the flop ahead of its clock edge, by at most the
      # allowed lead, on both the late and the early side.
      set least [expr {$clock_early - $data_late}]
      set most [expr {$clock_late - $data_early}]
      lappend leads [list $least $most $port $flop]
    }
  }

  if {[llength $untimed] > 0} {
    fault "$lane: [llength $untimed] data inputs are not timed to their capture flop, such as [lindex $untimed 0]"
  }
  if {[llength $sink_late] == 0 || [llength $leads] == 0} {
    fault "$lane: no capture flop or clock sink was timed"
    lappend lines [format "%-5s %-8s %10s" $lane $corner "not timed"]
    continue
  }

  set insertion [tcl::mathfunc::max {*}$sink_late]
  set capture_sorted [lsort -real -index 0 $capture_late]
  set capture_insertion [lindex $capture_sorted end 0]
  set capture_skew [expr {$capture_insertion - [lindex $capture_sorted 0 0]}]
  set least [tcl::mathfunc::min {*}[lmap entry $leads {lindex $entry 0}]]
  set most [tcl::mathfunc::max {*}[lmap entry $leads {lindex $entry 1}]]

  lappend lines [format "%-5s %-8s %10s %10s %10s %10s %10s %8d" \
    $lane $corner [format_ps $insertion] [format_ps $capture_insertion] \
    [format_ps $capture_skew] [format_ps $least] [format_ps $most] $read]

  if {$insertion >= $insertion_limit} {
    fault "$lane: insertion [format_ps $insertion] ps, under $insertion_limit wanted"
  }
  if {$capture_skew >= $capture_skew_limit} {
    fault "$lane: capture skew [format_ps $capture_skew] ps, under $capture_skew_limit wanted\
      ([lindex $capture_sorted 0 1] to [lindex $capture_sorted end 1])"
  }
  # The inputs furthest outside the window are listed first.
  set outside {}
  foreach entry $leads {
    lassign $entry entry_least entry_most port flop
    set excess [expr {max($lead_least - $entry_least, $entry_most - $lead_most)}]
    if {$excess > 0} {
      lappend outside [list $excess "  $lane $port lead [format_ps $entry_least] to [format_ps $entry_most] ps at $flop"]
    }
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $outside] 0 4] {
    lappend details [lindex $entry 1]
  }
  set outside [llength $outside]
  if {$outside > 0} {
    fault "$lane: $outside data inputs lead their clock by less than $lead_least or more than $lead_most ps"
  }
  if {[llength $unread] > 0} {
    lappend details "  $lane unread inputs: [join $unread { }]"
  }
}
lappend lines ""

# TRANSMIT LANES
# A pin's skew is the arrival of its data less that of the lane's forwarded
# edge at the clock pin. Pins tied to a constant never switch.
lappend lines [format "%-5s %-8s %10s %10s %8s %8s" lane corner "skew" "skew" pins tied]
lappend lines [format "%-5s %-8s %10s %10s %8s %8s" "" "" earliest latest timed ""]
foreach lane {tx_a tx_b} {
  set clock [edge_window [get_ports ${lane}_clk] $lane ^]
  if {$clock eq {}} {
    fault "$lane: the forwarded clock has no arrival at ${lane}_clk"
    lappend lines [format "%-5s %-8s %10s" $lane $corner "not timed"]
    continue
  }
  lassign $clock clock_early clock_late

  set skews {}
  set tied {}
  set untimed {}
  foreach port [lsort -dictionary [lmap port [get_ports ${lane}_data*] {get_full_name $port}]] {
    set data [edge_window [get_ports $port] core ^]
    if {$data eq {}} {
      if {[tied_off $port]} {
        lappend tied $port
      } else {
        lappend untimed $port
      }
      continue
    }
    lassign $data data_early data_late
    lappend skews [list [expr {$data_early - $clock_late}] [expr {$data_late - $clock_early}] $port]
  }
  if {[llength $untimed] > 0} {
    fault "$lane: [llength $untimed] data pins have no arrival from core, such as [lindex $untimed 0]"
  }
  if {[llength $skews] == 0} {
    fault "$lane: no data pin was timed"
    continue
  }

  set earliest [tcl::mathfunc::min {*}[lmap entry $skews {lindex $entry 0}]]
  set latest [tcl::mathfunc::max {*}[lmap entry $skews {lindex $entry 1}]]
  lappend lines [format "%-5s %-8s %10s %10s %8d %8d" \
    $lane $corner [format_ps $earliest] [format_ps $latest] [llength $skews] [llength $tied]]

  set outside {}
  foreach entry $skews {
    lassign $entry entry_early entry_late port
    set excess [expr {max(-$pin_skew_limit - $entry_early, $entry_late - $pin_skew_limit)}]
    if {$excess > 0} {
      lappend outside [list $excess "  $lane $port skew [format_ps $entry_early] to [format_ps $entry_late] ps"]
    }
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $outside] 0 4] {
    lappend details [lindex $entry 1]
  }
  set outside [llength $outside]
  if {$outside > 0} {
    fault "$lane: $outside data pins switch more than $pin_skew_limit ps from the forwarded edge"
  }
  lappend details "  $lane forwarded edge at the pin [format_ps $clock_early] to [format_ps $clock_late] ps"
  if {[llength $tied] > 0} {
    lappend details "  $lane tied pins: [join $tied { }]"
  }
}

# REPORT
lappend lines ""
if {[llength $details] > 0} {
  lappend lines "details:"
  lappend lines {*}$details
}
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
