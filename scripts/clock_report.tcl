source [file join [file dirname [info script]] layout_timing.tcl]

set corner $::env(CORNERS)

# TARGETS (ps)
set insertion_limit 350.0
set skew_limit 80.0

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
