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

# The layout tool's own commands stand behind procedures in the file that
# PNR_COMMANDS names, so that these scripts keep to OpenROAD's commands.
# The project's checks, which run in OpenROAD itself, need none of them.
if {[info exists ::env(PNR_COMMANDS)]} {
  source $::env(PNR_COMMANDS)
}

# CORNERS
# Setup is judged at SS (0.63 V, 100 C) and hold at FF. TT serves only power,
# which the sign-off run works out itself, so it is loaded on request.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}

# The sequential cells come from copies that make writes with
# flow/mend_liberty.py, in which a clock gate with its enable tied high still
# passes the rising edge.
proc corner_libraries {corner} {
  global platform_dir macro_libs
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend libraries $::env(LIBERTY_DIR)/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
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
# its share of 28% of the cells. The HB delay cells are fractional drives,
# which the kit bars, but they are kept for hold repair alone: one of them
# stands for two or three buffers on the short paths into the SRAMs and from
# the crossbar inputs.
proc restrict_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_SL}
  set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
  unset_dont_use $delay_cells
  hold_only_cells $delay_cells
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
# Once the clocks are propagated the timer also lists input ports that drive
# nothing (the ignored address and sideband bits), which end no path either.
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
      if {$endpoint ni $clock_ports && ![unloaded_input $endpoint]} {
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

proc unloaded_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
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

# LANE REGISTERS
# Capture flops are the registers whose D pin an input port reaches through
# at most three gates, not counting buffers and delay cells. Launch flops are
# the registers behind an output port, through buffers and inverters.
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc capture_flops {port_prefix} {
  set flops [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match "${port_prefix}\\\[*" [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set pending [list [list [$bterm getNet] 0]]
    while {[llength $pending] > 0} {
      lassign [lindex $pending 0] net depth
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        if {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set flops [$inst getName] [list $inst [$bterm getName]]
          }
        } else {
          set next [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] ? $depth : $depth + 1}]
          if {$next > 3} {
            continue
          }
          foreach output [$inst getITerms] {
            if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend pending [list [$output getNet] $next]
            }
          }
        }
      }
    }
  }
  return [dict values $flops]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc launch_flops {lane} {
  set flops {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match "${lane}_data\\\[*" [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set inst [driver_inst [$bterm getNet]]
    while {$inst ne "" && ![is_register $inst]} {
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        set inst ""
        break
      }
      set inst [driver_inst [$input getNet]]
    }
    if {$inst ne ""} {
      lappend flops $inst
    }
  }
  return [lsort -unique $flops]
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

# REPORTS
# Figures for the run records: setup and hold per corner, cell counts and
# the SLVT share, and utilization over the L-shaped core as sign-off counts it.
proc corner_slacks {corner kind} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  return [list $worst $total $failing]
}

proc write_layout_report {path} {
  global corners
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set fixed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
      set fixed_area [expr {$fixed_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set die_area 0.0
  set points [die_points]
  foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $point x0 y0
    lassign $next x1 y1
    set die_area [expr {$die_area + (double($x0) * $y1 - double($x1) * $y0) / 2}]
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set notch_area [expr {double([$die dx]) * [$die dy] - abs($die_area)}]
  set core_area [expr {(double([$core dx]) * [$core dy] - $notch_area) / $dbu / $dbu}]

  set report [open $path w]
  puts $report "placed_cells $cells"
  puts $report "cell_area_um2 [format %.1f $cell_area]"
  puts $report "utilization_pct [format %.1f [expr {100 * ($cell_area + $fixed_area) / $core_area}]]"
  puts $report "slvt_pct [format %.2f [expr {100.0 * $slvt / $cells}]]"
  foreach corner $corners {
    foreach kind {max min} name {setup hold} {
      lassign [corner_slacks $corner $kind] worst total failing
      puts $report "${name}_worst_slack_ps.$corner [format %.2f $worst]"
      puts $report "${name}_tns_ps.$corner [format %.2f $total]"
      puts $report "${name}_failing_endpoints.$corner $failing"
    }
  }
  close $report
}

# Latency of the rising edge at register clock pins, late arrival without
# uncertainty, per clock and corner. Skew is the spread of these. SRAM clock
# pins are listed apart.
proc report_clock_latencies {path} {
  global corners macro_masters
  set report [open $path w]
  foreach corner $corners {
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
      set suffix ""
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
        set suffix "_macros"
      }
      tee -quiet -variable text [list report_arrival -scene $corner -digits 3 $pin]
      foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
          dict lappend arrivals $clock$suffix $late
        }
      }
    }
    dict for {clock values} $arrivals {
      set sorted [lsort -real $values]
      set low [lindex $sorted 0]
      set high [lindex $sorted end]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $report [format "%s %s pins %d latency_min %.1f latency_mean %.1f latency_max %.1f skew %.1f" \
                      $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
    }
  }
  close $report
}

# Receive lanes: capture clock insertion and skew, and the lead of each data
# input over its capture flop's clock (late arrivals, from the pin). Transmit
# lanes: when each data pin switches after its lane's forwarded clock at its
# pin (late arrivals), and the worst window slacks.
proc late_rise {pin corner} {
  tee -quiet -variable text [list report_arrival -scene $corner -digits 3 $pin]
  set latest ""
  foreach line [split $text "\n"] {
    if {[regexp {\) r [-0-9.]+:([-0-9.]+) f} $line -> late]} {
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
    }
  }
  return $latest
}

proc late_edge {pin corner} {
  tee -quiet -variable text [list report_arrival -scene $corner -digits 3 $pin]
  set latest ""
  foreach line [split $text "\n"] {
    foreach {-> value} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $line] {
      if {$latest eq "" || $value > $latest} {
        set latest $value
      }
    }
  }
  return $latest
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

proc report_lanes {path} {
  global corners
  set report [open $path w]
  foreach lane {rx_a rx_b} {
    set captured [capture_flops ${lane}_data]
    foreach corner $corners {
      set clocks {}
      set leads {}
      foreach entry $captured {
        lassign $entry inst port
        set name [$inst getName]
        set clock [late_rise [get_pins $name/CLK] $corner]
        set data [expr {[late_edge [get_pins $name/D] $corner] - [late_edge [get_ports $port] $corner]}]
        lappend clocks $clock
        lappend leads [expr {$clock - $data}]
      }
      lassign [spread $clocks] low high
      lassign [spread $leads] lead_low lead_high
      puts $report [format "%s %s capture_flops %d insertion_max %.1f capture_skew %.1f data_lead_min %.1f data_lead_max %.1f" \
                      $lane $corner [llength $captured] $high [expr {$high - $low}] $lead_low $lead_high]
    }
  }
  foreach lane {tx_a tx_b} {
    foreach corner $corners {
      set clock [late_rise [get_ports ${lane}_clk] $corner]
      set offsets {}
      foreach port [get_ports ${lane}_data*] {
        set data [late_edge $port $corner]
        if {$data ne ""} {
          lappend offsets [expr {$data - $clock}]
        }
      }
      lassign [spread $offsets] low high
      set slacks {}
      foreach kind {max min} {
        set worst ""
        foreach path [find_timing_paths -to [get_ports ${lane}_data*] -path_delay $kind -corner $corner] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        lappend slacks $worst
      }
      puts $report [format "%s %s pins %d offset_min %.1f offset_max %.1f pin_skew %.1f setup_slack %.1f hold_slack %.1f" \
                      $lane $corner [llength $offsets] $low $high [expr {$high - $low}] {*}$slacks]
    }
  }
  close $report
}

# RECEIVE LEADS
# The lead of a receive input over its capture flop's clock, counted as the
# lane report counts it: the least lead is the early clock less the late
# data, the most lead the late clock less the early data, over both data
# edges. The tree stage chooses each delay chain by it, and the ECO stage
# chooses again on the routed design's extraction. The delay cells are those
# whose rising and falling delays differ by 3 ps or less.
set delay_cells {}
foreach vt {SL L} {
  foreach master {BUFx2 HB1xp67 HB2xp67} {
    lappend delay_cells ${master}_ASAP7_75t_$vt
  }
}

# Early and late arrival at a pin, over the rising edge or both edges.
proc arrival_window {pin corner edges} {
  tee -quiet -variable text [list report_arrival -scene $corner -digits 3 $pin]
  set early {}
  set late {}
  foreach line [split $text "\n"] {
    if {[regexp {\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $line -> rise_early rise_late fall_early fall_late]} {
      set pairs [list $rise_early $rise_late]
      if {$edges eq "both"} {
        lappend pairs $fall_early $fall_late
      }
      foreach {value_early value_late} $pairs {
        if {[string is double -strict $value_early] && [string is double -strict $value_late]} {
          lappend early $value_early
          lappend late $value_late
        }
      }
    }
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# The lead window at each corner, as {least most} pairs. Where a gate joins
# the port's path to a register's (the valid bit's reset, for example), the
# arrival at D is read from the port's own paths.
proc port_path_window {port pin corner} {
  set arrivals {}
  foreach kind {min max} {
    set path [find_timing_paths -from [get_ports $port] -to $pin -path_delay $kind -corner $corner]
    lappend arrivals [get_property $path arrival]
  }
  return $arrivals
}

proc lead_windows {inst port} {
  global corners
  set name [$inst getName]
  set source [driver_inst [[$inst findITerm D] getNet]]
  set chained [expr {$source eq "" || [regexp {^(BUF|HB)} [[$source getMaster] getName]]}]
  set windows {}
  foreach corner $corners {
    lassign [arrival_window [get_pins $name/CLK] $corner rise] clock_early clock_late
    if {$chained} {
      lassign [arrival_window [get_pins $name/D] $corner both] data_early data_late
    } else {
      lassign [port_path_window $port [get_pins $name/D] $corner] data_early data_late
    }
    lassign [arrival_window [get_ports $port] $corner both] port_early port_late
    lappend windows [list [expr {$clock_early - ($data_late - $port_late)}] [expr {$clock_late - ($data_early - $port_early)}]]
  }
  return $windows
}

proc lead_margin {inst port} {
  global lead_least lead_most
  set margin ""
  foreach window [lead_windows $inst $port] {
    lassign $window least most
    set corner_margin [expr {min($least - $lead_least, $lead_most - $most)}]
    if {$margin eq "" || $corner_margin < $margin} {
      set margin $corner_margin
    }
  }
  return $margin
}

proc most_lead {inst port} {
  return [tcl::mathfunc::max {*}[lmap window [lead_windows $inst $port] {lindex $window 1}]]
}

proc best_delay {cell inst port} {
  global delay_cells
  set best ""
  foreach master $delay_cells {
    replace_cell $cell $master
    set margin [lead_margin $inst $port]
    if {$best eq "" || $margin > $best_margin} {
      set best $master
      set best_margin $margin
    }
  }
  replace_cell $cell $best
  return $best_margin
}
