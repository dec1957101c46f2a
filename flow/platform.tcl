# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set macro_masters {fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R

set_thread_count $::env(THREADS)

# CORNERS
# Setup is judged at SS (0.63 V, 100 C) and hold at FF. TT serves only power,
# which the sign-off run works out itself, so it is loaded on request.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}

proc corner_libraries {corner} {
  global platform_dir macro_libs
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # The macros have a typical view only. The constraints derate it.
  return [concat $libraries $macro_libs]
}

proc read_corners {} {
  global corners
  suppress_message STA 1212
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [corner_libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
}

# CELL CHOICE
# Repairs add RVT and LVT cells only. SLVT is for synthesis to spend, within
# its share of 28% of the cells.
proc restrict_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_SL}
}

# WIRES
# Clock wires are estimated on M5, where the tree is routed. The kit's clock
# value of 51 ohm/um is near M2's and makes insertion look far longer.
proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# ROUTING LAYERS
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# STAGE CHECKS
# Each stage stops with an error on any of these, so make fails at the stage
# that broke the design rather than at sign-off.
proc read_checked_sdc {path} {
  if {[catch {tee -quiet -variable sdc_log [list read_sdc $path]} message]} {
    error "constraints: $message"
  }
  puts $sdc_log
  set misses [regexp -all -line -- {not found|does nothing|no valid objects|matches nothing} $sdc_log]
  if {$misses > 0} {
    error "constraints: $misses commands in $path match nothing"
  }
}

# A forwarded clock leaves on an output port that is the source of its own
# generated clock. That port carries a clock, not data, so it is no endpoint.
proc check_endpoints {} {
  tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set open {}
  set listing 0
  foreach line [split $setup_log "\n"] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)} $line -> endpoint]} {
      if {$endpoint ni $clock_ports} {
        lappend open $endpoint
      }
    } else {
      set listing 0
    }
  }
  if {[llength $open] > 0} {
    puts "unconstrained endpoints:\n  [join $open "\n  "]"
    error "constraints: [llength $open] unconstrained endpoints"
  }
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc check_macros {} {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set faults 0
  set macros [macro_instances]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
  }

  # The database keeps the core as a box, and the notch lies inside it. So
  # every corner of a macro must lie both in the core box and in the L-shaped
  # die.
  set core [[ord::get_db_block] getCoreArea]
  foreach inst $macros {
    set box [$inst getBBox]
    foreach corner [list [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMin]] \
                         [list [$box xMin] [$box yMax]] [list [$box xMax] [$box yMax]]] {
      lassign $corner x y
      if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]
          || ![point_in_die $x $y]} {
        puts "macro [$inst getName] leaves the core at $corner"
        incr faults
        break
      }
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "macros: $faults faults"
  }
}

# Some builds of the database return a polygon's points as a vector object,
# others as a list of x y pairs.
proc die_points {} {
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  if {[llength [lindex $points 0]] == 2} {
    return $points
  }
  set pairs {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend pairs [list [$point x] [$point y]]
  }
  return $pairs
}

proc point_in_die {x y} {
  set inside 0
  set points [die_points]
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] px py
    lassign [lindex $points [expr {($i + 1) % $count}]] qx qy
    if {$px == $qx && $x == $px && $y >= min($py, $qy) && $y <= max($py, $qy)} {
      return 1
    }
    if {$py == $qy && $y == $py && $x >= min($px, $qx) && $x <= max($px, $qx)} {
      return 1
    }
    if {($py > $y) != ($qy > $y)} {
      set cross [expr {$px + double($y - $py) * ($qx - $px) / ($qy - $py)}]
      if {$x < $cross} {
        set inside [expr {!$inside}]
      }
    }
  }
  return $inside
}

proc check_supply_pins {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$faults < 20} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "supply: $faults unconnected supply pins"
  }
}

# NETLIST EDITS
# A tie cell or buffer that a rewiring leaves without loads is removed, and so
# is the string of such cells behind it.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] > 1} {
      return
    }
    set next "NULL"
    if {[llength $drivers] == 1} {
      set inst [lindex $drivers 0]
      set master [[$inst getMaster] getName]
      if {![regexp {^(TIE|BUF)} $master]} {
        return
      }
      if {[string match BUF* $master]} {
        set next [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# STAGE LOAD
proc load_stage {database} {
  read_db $database
  read_corners
  restrict_cells
  read_checked_sdc $::env(SDC_FILE)
  set_wire_parasitics
  set_layers
}
