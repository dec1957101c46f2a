source [file join [file dirname [info script]] platform.tcl]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corners
read_verilog $::env(NETLIST)
link_design lilac_frm
restrict_cells
read_checked_sdc $::env(SDC_FILE)
set_wire_parasitics
check_endpoints

set block [ord::get_db_block]

proc micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
  return [format %.3f [expr {round(double($value) / $step) * $step}]]
}

# OUTLINE
# The die is a 1.5:1 box with the northwest corner cut out for the link-layer
# block. Its size was fixed at RTL freeze, when cells and macros filled 52% of
# the L-shaped core, and it stays put while repairs move the cell area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set height 201.690
set aspect 1.5
set notch_width_share 0.40
set notch_height_share 0.45
set margin 1.08

set die_height [snap $height $row_height]
set die_width [snap [expr {$aspect * $die_height}] $site_width]
set notch_width [snap [expr {$notch_width_share * $die_width}] $site_width]
set notch_height [snap [expr {$notch_height_share * $die_height}] $row_height]
set notch_y [format %.3f [expr {$die_height - $notch_height}]]

set die_polygon [list 0 0 $die_width 0 $die_width $die_height \
                   $notch_width $die_height $notch_width $notch_y 0 $notch_y]
set core_polygon {}
foreach value [list $margin $margin \
                 [expr {$die_width - $margin}] $margin \
                 [expr {$die_width - $margin}] [expr {$die_height - $margin}] \
                 [expr {$notch_width + $margin}] [expr {$die_height - $margin}] \
                 [expr {$notch_width + $margin}] [expr {$notch_y - $margin}] \
                 $margin [expr {$notch_y - $margin}]] {
  lappend core_polygon [format %.3f $value]
}
initialize_floorplan -site $site -die_area $die_polygon -core_area $core_polygon
source $platform_dir/openRoad/make_tracks.tcl
set_layers

set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) \
                       - $notch_width * $notch_height}]
set start_utilization [expr {($cell_area + $macro_area) / $core_area}]

set core_left $margin
set core_right [expr {$die_width - $margin}]
set core_bottom $margin
set core_top [expr {$die_height - $margin}]
set arm_left [expr {$notch_width + $margin}]

# MACROS
# Macros are found by master and instance path. Each buffer is one row of
# four 64x256 macros, banks 0 to 3 from west to east.
set forward_path {forward}
set reverse_path {reverse}

proc find_macros {master path count} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp -- $path [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  if {[dict size $found] != $count} {
    error "floorplan: [dict size $found] instances of $master match '$path', $count expected"
  }
  set ordered {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend ordered [dict get $found $name]
  }
  return $ordered
}

set forward_banks [find_macros fakeram7_64x256 $forward_path 4]
set reverse_banks [find_macros fakeram7_64x256 $reverse_path 4]
set tables [find_macros fakeram7_256x32 {.} 4]
set forward_descriptor [find_macros fakeregfile_64x64 $forward_path 1]
set reverse_descriptor [find_macros fakeregfile_64x64 $reverse_path 1]

# Signal pins lie on the west edge on M4 tracks, 0.012 um above a multiple of
# 0.048 um from the macro origin. A flip in y moves them off track unless the
# origin moves with it, so y is snapped per orientation.
set m4_pitch 0.048

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [micron [$master getWidth]] [micron [$master getHeight]]]
}

proc place_on_track {inst x y orientation direction} {
  global m4_pitch
  lassign [macro_size $inst] width height
  set phase 0.0
  if {$orientation in {MX R180}} {
    set phase [expr {fmod(2 * 0.012 - $height, $m4_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $m4_pitch}]
    }
  }
  set steps [expr {($y - $phase) / $m4_pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
  set y [format %.3f [expr {$phase + $steps * $m4_pitch}]]
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] $y] \
    -orientation $orientation -exact
}

# A row is placed macro by macro. Each channel starts on the site grid, so
# that rounding never closes it. The backs of a facing pair (a gap of 0)
# abut exactly, because a sliver between them narrower than the metal
# spacing breaks the rules between their obstructions.
proc place_row {insts orientations gaps x y direction snap} {
  global site_width
  set first 1
  if {$direction eq "east"} {
    foreach inst $insts orientation $orientations gap $gaps {
      if {$first || $gap > 0} {
        set x [expr {ceil(($x + $gap) / $site_width - 1e-6) * $site_width}]
      }
      place_on_track $inst $x $y $orientation $snap
      set x [micron [[$inst getBBox] xMax]]
      set first 0
    }
  } else {
    foreach inst [lreverse $insts] orientation [lreverse $orientations] gap [lreverse $gaps] {
      lassign [macro_size $inst] width height
      if {$first || $gap > 0} {
        set x [expr {floor(($x - $gap - $width) / $site_width + 1e-6) * $site_width}]
      } else {
        set x [expr {$x - $width}]
      }
      place_on_track $inst $x $y $orientation $snap
      set first 0
    }
  }
}

set halo 2.16
set buffer_channel 10.0
set table_channel 8.0
set clock_gap 6.48
set transmit_strip 16.0

lassign [macro_size [lindex $forward_banks 0]] bank_width bank_height
lassign [macro_size $forward_descriptor] descriptor_width descriptor_height

# The pin table puts core_clk between the forward buffer row and the tables,
# and the rows are laid out around it.
set pin_rows {}
set table [open flow/pin_order.csv]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string match "port,*" $line]} {
    continue
  }
  lassign [split $line ,] port edge layer position
  lappend pin_rows [list $port $edge $layer $position]
  if {$port eq "core_clk"} {
    set clock_x [expr {$position * $die_width}]
  }
}
close $table

# Forward buffer along the south edge, two facing pairs, with the forward
# descriptor queue between them. Banks 0 and 2 and the queue are mirrored so
# that their pins face east, and the queue's pins have a channel of their own
# in front of bank 2's back. A queue on top of the pairs' junction reached
# 76 um up the lower band, and the wires that cross the band from the lanes
# to lookup and repack overflowed the 35 um left above it.
set descriptor_channel 4.8
set row_width [expr {4 * $bank_width + $descriptor_width + $descriptor_channel + 2 * $buffer_channel}]
set forward_right [expr {$clock_x - $clock_gap / 2}]
set forward_left [expr {$forward_right - $row_width}]
place_row [linsert $forward_banks 2 $forward_descriptor] {MY R0 MY MY R0} \
  [list 0 $buffer_channel 0 $descriptor_channel $buffer_channel] $forward_left $core_bottom east up

# ID tables east of the clock gap, two facing pairs.
set table_left [expr {$clock_x + $clock_gap / 2}]
place_row $tables {MY R0 MY R0} [list 0 $table_channel 0 $table_channel] \
  $table_left $core_bottom east up
set table_right [micron [[[lindex $tables 3] getBBox] xMax]]

# Reverse buffer along the north edge of the right arm, flush with the east
# edge, so that the transmit launch flops keep a strip along the notch.
place_row $reverse_banks {R180 MX R180 MX} [list $buffer_channel 0 $buffer_channel 0] \
  $core_right [expr {$core_top - $bank_height}] west down

# Reverse descriptor under the junction of the two pairs, pins west toward
# strip, repack and the transmit lanes.
set reverse_bottom [micron [[[lindex $reverse_banks 0] getBBox] yMin]]
set junction [micron [[[lindex $reverse_banks 1] getBBox] xMax]]
place_on_track $reverse_descriptor [expr {$junction - $descriptor_width / 2}] \
  [expr {$reverse_bottom - $descriptor_height}] MX down

if {$forward_left - $core_left < 20.0} {
  error "floorplan: [format %.1f [expr {$forward_left - $core_left}]] um west of the forward buffer, 20 needed"
}
if {$core_right - $table_right < 20.0} {
  error "floorplan: [format %.1f [expr {$core_right - $table_right}]] um east of the tables, 20 needed"
}
if {[micron [[[lindex $reverse_banks 0] getBBox] xMin]] - $arm_left < $transmit_strip} {
  error "floorplan: the reverse buffer leaves less than $transmit_strip um for the transmit lanes"
}
check_macros

# KEEP-OUTS
# Channels between facing macros carry only their pins' wiring, and get no
# rows. Their mouths stay free in global placement, so that the pins' wires
# can leave and the buffers that macro inputs need for hold find room later.
proc channel_blockages {left right bottom top mouth_bottom mouth_top} {
  create_blockage -region [list $left $bottom $right $top]
  create_blockage -region [list [expr {$left - 6.0}] $mouth_bottom [expr {$right + 6.0}] $mouth_top] -soft
}

foreach {west east} [list [lindex $forward_banks 0] [lindex $forward_banks 1] \
                       [lindex $forward_banks 2] [lindex $forward_banks 3] \
                       [lindex $tables 0] [lindex $tables 1] \
                       [lindex $tables 2] [lindex $tables 3]] {
  set left [micron [[$west getBBox] xMax]]
  set right [micron [[$east getBBox] xMin]]
  set bottom [micron [[$west getBBox] yMin]]
  set top [micron [[$west getBBox] yMax]]
  channel_blockages $left $right $bottom $top $top [expr {$top + 10.0}]
}
set left [micron [[$forward_descriptor getBBox] xMax]]
set right [micron [[[lindex $forward_banks 2] getBBox] xMin]]
set bottom [micron [[$forward_descriptor getBBox] yMin]]
set top [micron [[$forward_descriptor getBBox] yMax]]
channel_blockages $left $right $bottom $top $top [expr {$top + 10.0}]
foreach {west east} [list [lindex $reverse_banks 0] [lindex $reverse_banks 1] \
                       [lindex $reverse_banks 2] [lindex $reverse_banks 3]] {
  set left [micron [[$west getBBox] xMax]]
  set right [micron [[$east getBBox] xMin]]
  set bottom [micron [[$west getBBox] yMin]]
  set top [micron [[$west getBBox] yMax]]
  channel_blockages $left $right $bottom $top [expr {$bottom - 10.0}] $bottom
}

# TAPS
# Row pieces narrower than 14 um, in the channels and the clock gap, would
# hold cells too far from a tap, so they are dropped.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins

# PINS
# Each pin sits on a track of its layer, on the edge named in the pin table.
# Positions are shares of the edge from its west or south end.
set pin_length 0.5
set edges [dict create \
  south            [list 0.0 0.0 $die_width 0.0] \
  east             [list $die_width 0.0 $die_width $die_height] \
  notch_horizontal [list 0.0 $notch_y $notch_width $notch_y] \
  notch_vertical   [list $notch_width $notch_y $notch_width $die_height]]

proc track_near {layer value along} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$along eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index [expr {round(($value * $dbu - $origin) / $step)}]
  return [expr {double($origin + $index * $step) / $dbu}]
}

set taken [dict create]
foreach row $pin_rows {
  lassign $row port edge layer position
  lassign [dict get $edges $edge] x0 y0 x1 y1
  if {$y0 == $y1} {
    set x [track_near $layer [expr {$x0 + $position * ($x1 - $x0)}] x]
    set inward [expr {$edge eq "south" ? 1.0 : -1.0}]
    set y [expr {$y0 + $inward * $pin_length / 2}]
    set size [list 0.024 $pin_length]
    set key "$edge $x"
  } else {
    set y [track_near $layer [expr {$y0 + $position * ($y1 - $y0)}] y]
    set inward [expr {$edge eq "east" ? -1.0 : 1.0}]
    set x [expr {$x0 + $inward * $pin_length / 2}]
    set size [list $pin_length 0.024]
    set key "$edge $y"
  }
  if {[dict exists $taken $key]} {
    error "pins: $port and [dict get $taken $key] share a track on the $edge edge"
  }
  dict set taken $key $port
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
}

# A pin in front of a macro has no way in.
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set px [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
  set py [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach inst [macro_instances] {
    set mbox [$inst getBBox]
    set left [expr {[micron [$mbox xMin]] - $halo}]
    set right [expr {[micron [$mbox xMax]] + $halo}]
    set bottom [expr {[micron [$mbox yMin]] - $halo}]
    set top [expr {[micron [$mbox yMax]] + $halo}]
    if {$px >= $left && $px <= $right && $py >= $bottom && $py <= $top} {
      error "pins: [$bterm getName] lies in front of macro [$inst getName]"
    }
  }
}
if {[llength [$block getBTerms]] != [llength $pin_rows]} {
  error "pins: the pin table has [llength $pin_rows] rows for [llength [$block getBTerms]] ports"
}
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
    error "pins: [$bterm getName] is not placed"
  }
}

# NOTCH POCKETS
# The database keeps the die as a box with the notch obstructed on every
# layer, so each pin on a notch edge ends on that obstruction, and the
# router's checker marked a short and an end-of-line fault at every one of
# the 1,092 pins there. On each pin's layer the obstruction is drawn back
# from the pin's end by 0.1 um and from its sides by 72 nm. On a routed
# layout the checker still found an end-of-line fault at every pin
# with 48 nm at the end, and a spacing fault with 60 nm at the sides. Since
# the obstruction keeps more than 60 nm from any wire, no other net fits in
# a pocket.
set dbu [$block getDbUnitsPerMicron]
set depth [expr {round(0.1 * $dbu)}]
set side [expr {round(0.072 * $dbu)}]
set notch_left 0
set notch_right [expr {round($notch_width * $dbu)}]
set notch_bottom [expr {round($notch_y * $dbu)}]
set notch_top [expr {round($die_height * $dbu)}]
set pockets [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$box yMax] == $notch_bottom && [$box xMax] <= $notch_right} {
        dict lappend pockets [$layer getName] [list [expr {[$box xMin] - $side}] $notch_bottom \
          [expr {[$box xMax] + $side}] [expr {$notch_bottom + $depth}]]
      } elseif {[$box xMin] == $notch_right && [$box yMin] >= $notch_bottom} {
        dict lappend pockets [$layer getName] [list [expr {$notch_right - $depth}] [expr {[$box yMin] - $side}] \
          $notch_right [expr {[$box yMax] + $side}]]
      }
    }
  }
}

proc obstruct {layer x0 y0 x1 y1} {
  if {$x1 > $x0 && $y1 > $y0} {
    odb::dbObstruction_create [ord::get_db_block] $layer $x0 $y0 $x1 $y1
  }
}

set pocket_count 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {![dict exists $pockets [$layer getName]] || [$box xMin] != $notch_left || [$box yMin] != $notch_bottom
      || [$box xMax] != $notch_right || [$box yMax] != $notch_top} {
    continue
  }
  set layer_pockets [dict get $pockets [$layer getName]]
  odb::dbObstruction_destroy $obstruction
  obstruct $layer $notch_left [expr {$notch_bottom + $depth}] [expr {$notch_right - $depth}] $notch_top

  # Strip along the horizontal edge, cut at its pockets
  set start $notch_left
  foreach pocket [lsort -integer -index 0 $layer_pockets] {
    lassign $pocket px0 py0 px1 py1
    if {$py0 != $notch_bottom || $px1 == $notch_right} {
      continue
    }
    obstruct $layer $start $notch_bottom $px0 [expr {$notch_bottom + $depth}]
    obstruct $layer $px0 $py1 $px1 [expr {$notch_bottom + $depth}]
    set start $px1
    incr pocket_count
  }
  obstruct $layer $start $notch_bottom [expr {$notch_right - $depth}] [expr {$notch_bottom + $depth}]

  # Strip along the vertical edge, cut at its pockets
  set start $notch_bottom
  foreach pocket [lsort -integer -index 1 $layer_pockets] {
    lassign $pocket px0 py0 px1 py1
    if {$px1 != $notch_right || $py0 == $notch_bottom} {
      continue
    }
    obstruct $layer [expr {$notch_right - $depth}] $start $notch_right $py0
    obstruct $layer [expr {$notch_right - $depth}] $py0 $px0 $py1
    set start $py1
    incr pocket_count
  }
  obstruct $layer [expr {$notch_right - $depth}] $start $notch_right $notch_top
}
puts "notch pockets: $pocket_count"

# REPORT
set tech [[ord::get_db] getTech]
set report [open $reports/2_floorplan.rpt w]
puts $report "die_width_um [format %.3f $die_width]"
puts $report "die_height_um [format %.3f $die_height]"
puts $report "notch_width_um [format %.3f $notch_width]"
puts $report "notch_height_um [format %.3f $notch_height]"
puts $report "core_area_um2 [format %.1f $core_area]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "utilization [format %.4f $start_utilization]"
puts $report "core_polygon $core_polygon"
puts $report "halo_um $halo"
puts $report "routing_layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]-[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
foreach inst [macro_instances] {
  set box [$inst getBBox]
  puts $report "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]"
}
close $report

puts "die [format %.2f $die_width] x [format %.2f $die_height] um, notch [format %.2f $notch_width] x [format %.2f $notch_height] um"
puts "cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, utilization [format %.1f [expr {100 * $start_utilization}]]%"

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
