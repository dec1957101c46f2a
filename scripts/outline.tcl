source [file join [file dirname [info script]] .. flow platform.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TARGETS
set aspect 1.5
set notch_width_share 0.40
set notch_height_share 0.45
set shape_tolerance 0.005
set floorplan_utilization 0.52
set utilization_tolerance 0.01

set faults {}
set lines {}
lappend lines "layout $::env(DEF_FILE)"

# OUTLINE
# The die must be an L: a box with its northwest corner cut out.
# The polygon may come back closed, with its first corner repeated.
set points [die_points]
if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
set xs [lsort -unique -real [lmap point $points {lindex $point 0}]]
set ys [lsort -unique -real [lmap point $points {lindex $point 1}]]
set shape_ok [expr {[llength $points] == 6 && [llength $xs] == 3 && [llength $ys] == 3}]
if {$shape_ok} {
  lassign $xs west notch_x east
  lassign $ys south notch_y north
  set corner_cut 1
  foreach point $points {
    if {[lindex $point 0] == $west && [lindex $point 1] == $north} {
      set corner_cut 0
    }
  }
  if {!$corner_cut} {
    lappend faults "the cut-out corner is not the northwest one"
  }
  set width [expr {double($east - $west) / $dbu}]
  set height [expr {double($north - $south) / $dbu}]
  set notch_width [expr {double($notch_x - $west) / $dbu}]
  set notch_height [expr {double($north - $notch_y) / $dbu}]
  set box_area [expr {$width * $height}]
  set notch_area [expr {$notch_width * $notch_height}]

  lappend lines [format "die box         %.3f x %.3f um, %.1f um2" $width $height $box_area]
  lappend lines [format "notch           %.3f x %.3f um, %.1f um2" $notch_width $notch_height $notch_area]
  lappend lines [format "die (L)         %.1f um2" [expr {$box_area - $notch_area}]]
  lappend lines [format "aspect          %.4f (%.2f wanted)" [expr {$width / $height}] $aspect]
  lappend lines [format "notch width     %.4f of the die (%.2f wanted)" [expr {$notch_width / $width}] $notch_width_share]
  lappend lines [format "notch height    %.4f of the die (%.2f wanted)" [expr {$notch_height / $height}] $notch_height_share]

  if {abs($width / $height - $aspect) > $shape_tolerance * $aspect} {
    lappend faults [format "aspect %.4f, %.2f wanted" [expr {$width / $height}] $aspect]
  }
  if {abs($notch_width / $width - $notch_width_share) > $shape_tolerance} {
    lappend faults [format "notch width %.4f of the die, %.2f wanted" [expr {$notch_width / $width}] $notch_width_share]
  }
  if {abs($notch_height / $height - $notch_height_share) > $shape_tolerance} {
    lappend faults [format "notch height %.4f of the die, %.2f wanted" [expr {$notch_height / $height}] $notch_height_share]
  }
} else {
  lappend faults "the die has [llength $points] corners and is no L"
}

# UTILIZATION
# Cells and macros over the L-shaped core, taps and fill left out. The
# database keeps the core as a box, so the die's notch is taken off it. The
# floorplan's figure comes from the components of its own DEF.
proc master_area {name} {
  global dbu
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "outline: no master $name in the LEFs"
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return 0.0
  }
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

if {$shape_ok} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $notch_area}]
  lappend lines [format "core (L)        %.1f um2" $core_area]

  set used 0.0
  foreach inst [$block getInsts] {
    set used [expr {$used + [master_area [[$inst getMaster] getName]]}]
  }
  lappend lines [format "utilization     %.2f%% (this layout)" [expr {100 * $used / $core_area}]]

  set floorplan_used 0.0
  set components 0
  set in_components 0
  set file [open $::env(FLOORPLAN_DEF)]
  while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      set in_components 0
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      set floorplan_used [expr {$floorplan_used + [master_area $master]}]
      incr components
    }
  }
  close $file
  if {$components == 0} {
    lappend faults "no components read from $::env(FLOORPLAN_DEF)"
  } else {
    set utilization [expr {$floorplan_used / $core_area}]
    lappend lines [format "utilization     %.2f%% (floorplan, %d components, %.0f%% wanted)" \
      [expr {100 * $utilization}] $components [expr {100 * $floorplan_utilization}]]
    if {abs($utilization - $floorplan_utilization) > $utilization_tolerance} {
      lappend faults [format "utilization %.2f%% at the floorplan, %.0f%% wanted" \
        [expr {100 * $utilization}] [expr {100 * $floorplan_utilization}]]
    }
  }
}

# REPORT
foreach message $faults {
  lappend lines "miss: $message"
}
lappend lines "outline: [expr {[llength $faults] ? "MISS" : "pass"}]"

set report [open $::env(REPORT_FILE) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {[llength $faults] > 0} {
  exit 1
}
