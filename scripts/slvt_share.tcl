source [file join [file dirname [info script]] .. flow platform.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set limit_pct 28.0

# COUNT
# Taps, end caps, fillers, decaps and macros are no cells here, so that fill
# added late does not thin out the share.
set cells 0
set area 0.0
set count [dict create R 0 L 0 SL 0]
set flavour_area [dict create R 0.0 L 0.0 SL 0.0]
set unknown {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  dict incr count $flavour
  dict set flavour_area $flavour [expr {[dict get $flavour_area $flavour] + $cell_area}]
}

# REPORT
set lines {}
lappend lines "layout $::env(DEF_FILE)"
lappend lines [format "%-8s %8s %8s %12s %8s" flavour cells share "area (um2)" share]
foreach flavour {R L SL} name {RVT LVT SLVT} {
  set share [expr {$cells ? 100.0 * [dict get $count $flavour] / $cells : 0.0}]
  set area_share [expr {$area > 0 ? 100.0 * [dict get $flavour_area $flavour] / $area : 0.0}]
  lappend lines [format "%-8s %8d %7.2f%% %12.1f %7.2f%%" \
    $name [dict get $count $flavour] $share [dict get $flavour_area $flavour] $area_share]
}
lappend lines [format "%-8s %8d %8s %12.1f" all $cells "" $area]

set faults {}
if {[llength $unknown] > 0} {
  lappend faults "[llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
}
if {$cells == 0} {
  lappend faults "no cells in the layout"
} else {
  set slvt_pct [expr {100.0 * [dict get $count SL] / $cells}]
  if {$slvt_pct > $limit_pct} {
    lappend faults "SLVT is [format %.2f $slvt_pct]% of the cells, at most $limit_pct% allowed"
  }
}
foreach message $faults {
  lappend lines "miss: $message"
}
lappend lines "slvt share: [expr {[llength $faults] ? "MISS" : "pass"}]"

set report [open $::env(REPORT_FILE) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {[llength $faults] > 0} {
  exit 1
}
