source [file join [file dirname [info script]] .. flow platform.tcl]

# DATABASE
set ::clock_tree_built 1
load_stage $::env(DATABASE)
set block [ord::get_db_block]

# PARASITICS
# The ECO stage repairs on this extraction and then reads the constraints
# again, so the port budgets are set here on the same extraction.
extract_layout $platform_dir/rcx_patterns.rules -for_timing

# Given sign-off's own parasitics of a corner, the flow times that corner on
# them instead, which leaves the extraction out of the comparison.
# With SPEF_ALL_CORNERS=1 every corner reads it, as the hold stage reads the
# kit's extraction, so that the port budgets' reference is chosen as there.
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  if {[info exists ::env(SPEF_ALL_CORNERS)] && $::env(SPEF_ALL_CORNERS) eq "1"} {
    foreach spef_corner $corners {
      read_spef -corner $spef_corner $::env(SPEF_FILE)
    }
  } else {
    read_spef -corner $::env(HOLD_CORNER) $::env(SPEF_FILE)
  }
}
read_checked_sdc $::env(SDC_FILE)
set corner $::env(HOLD_CORNER)
set out [open $::env(OUT_FILE) w]

# PORT REFERENCES
set reference_pins {}
foreach clock {core rx_a rx_b mgmt} {
  set words [at_mean_arrival $clock]
  set reference -
  set at [lsearch $words -reference_pin]
  if {$at >= 0} {
    set reference [get_full_name [lindex $words $at+1]]
  }
  set means {}
  foreach loaded $corners {
    lappend means $loaded [format %.3f [mean_clock_arrival $clock $loaded]]
  }
  puts $out [join [list reference $clock $reference {*}$means] \t]
  if {$reference ne "-"} {
    lappend reference_pins $reference
  }
}

# ENDPOINT SLACKS
set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 10000000 -endpoint_path_count 1]
set ranked {}
foreach path $paths {
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts $out [join [list slack $end $start [format %.3f $slack]] \t]
  lappend ranked [list $slack $end]
}
puts "endpoints: [llength $paths]"

# CLOCK PINS
# Arrival at a register's clock pin, midway between early and late, as
# sign-off lists its clock sinks.
proc clock_pin {cell} {
  set pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $pins] != 1} {
    return ""
  }
  return $pins
}

proc midway_arrival {pin corner} {
  tee -quiet -variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [format %.3f [expr {($early + $late) / 2.0}]]
  }
  return -
}

# A register is gated when its clock net leads back to a clock gate through
# buffers and inverters only.
proc gated {cell} {
  global block
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL"} {
    return 0
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set driver [driver_inst [$iterm getNet]]
  while {$driver ne "" && [regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set driver [driver_inst [$input getNet]]
  }
  return [expr {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]}]
}

# A port named in the focus list comes back as a port, not a pin.
proc pin_side {pin corner} {
  if {[catch {$pin is_top_level_port} top_level] || $top_level} {
    return [list port - 0]
  }
  set cell [$pin instance]
  set clock [clock_pin $cell]
  set arrival [expr {$clock eq "" ? "-" : [midway_arrival $clock $corner]}]
  return [list [get_property $cell ref_name] $arrival [gated $cell]]
}

# FOCUS ENDPOINTS
# The worst endpoints here and those named in FOCUS_FILE, with both clock
# arrivals and the path's own arrival and required times.
set focus [dict create]
foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(FOCUS_COUNT) - 1}]] {
  dict set focus [lindex $entry 1] 1
}
if {[info exists ::env(FOCUS_FILE)] && [file readable $::env(FOCUS_FILE)]} {
  set file [open $::env(FOCUS_FILE)]
  foreach line [split [read $file] "\n"] {
    if {$line ne ""} {
      dict set focus $line 1
    }
  }
  close $file
}
# Names hold brackets, which the object search would read as patterns.
proc find_pin {name} {
  set escaped [string map [list \[ \\\[ \] \\\]] $name]
  set pin [get_pins -quiet $escaped]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $escaped]
  }
  return $pin
}

foreach end [dict keys $focus] {
  set pin [find_pin $end]
  if {[llength $pin] == 0} {
    puts $out [join [list missing $end] \t]
    continue
  }
  set path [find_timing_paths -to $pin -path_delay min -corner $corner]
  if {[llength $path] == 0} {
    puts $out [join [list unpathed $end] \t]
    continue
  }
  set start [get_property $path startpoint]
  lassign [pin_side $start $corner] start_master start_clock start_gated
  lassign [pin_side $pin $corner] end_master end_clock end_gated
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  puts $out [join [list focus $end [get_full_name $start] \
    [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
    $start_master $start_clock $start_gated $end_master $end_clock $end_gated \
    [format %.3f [get_property $path arrival]] [format %.3f [get_property $path required]] \
    [format %.3f [get_property $path slack]]] \t]
}

# REFERENCE PINS
# Arrival at the register clock pins that either side takes as a port
# budget's reference.
if {[info exists ::env(REFERENCE_PINS)]} {
  lappend reference_pins {*}$::env(REFERENCE_PINS)
}
foreach name [lsort -unique $reference_pins] {
  set pin [find_pin $name]
  if {[llength $pin] == 1} {
    foreach loaded $corners {
      puts $out [join [list arrival $name $loaded [midway_arrival $pin $loaded]] \t]
    }
  }
}

# EXAMPLE PATHS
if {[info exists ::env(EXAMPLE_FILE)] && [file readable $::env(EXAMPLE_FILE)]} {
  set file [open $::env(EXAMPLE_FILE)]
  set examples [split [string trim [read $file]] "\n"]
  close $file
  set report [open $::env(PATHS_FILE) w]
  foreach end $examples {
    tee -quiet -variable text [list report_checks -path_delay min -corner $corner -to [find_pin $end] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 2]
    puts $report $text
  }
  close $report
}
close $out
