source [file join [file dirname [info script]] platform.tcl]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
load_stage $results/6_detail_place.odb
check_endpoints

set db [ord::get_db]
set block [ord::get_db_block]

# MACRO CLOCK PINS
# Each SRAM clock pin is driven by a clock gate of its own. The gates' clock
# pins are taken off the clock while the tree is built, and hung on the
# register tree once it stands, so that the SRAMs' arrival is set here and not
# by the tree builder's own balancing of macros.
set macro_clock_pins {}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set gate [driver_inst [$iterm getNet]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    lappend macro_clock_pins [list $inst [[$iterm getMTerm] getName] $gate_clock]
    $gate_clock disconnect

    # Global placement left some gates by their enable's driver, up to 130 um
    # from the SRAM, with the gated clock on a long signal wire, and the two
    # forward banks 50 ps early. Each gate is put at its SRAM's clock pin.
    lassign [$iterm getAvgXY] found pin_x pin_y
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
  }
}

# CLOCK GATES
# The RTL's gate wrapper instantiates the smallest gate, ICGx1 in RVT. In the
# first layouts a receive FIFO entry's gate took 54 ps at SS to drive the
# buffer behind it, a third of the lane's 150 ps insertion budget. Every gate
# but the transmit lanes', whose branches are balanced by hand below, is made
# an LVT ICGx4 before the trees are built.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && ![string match u_tx_lane_* [$inst getName]]} {
    replace_cell [get_cells [$inst getName]] ICGx4_ASAP7_75t_L
    incr gates
  }
}
puts "clock gates sized up: $gates"

# TREES
# A leaf cluster spans at most 25 um. Without a limit, one leaf in the
# forward buffer drove 33 flops over 143 um of routed wire (a 45 um span),
# and its clock slew came to 70.4 ps at TT against 60 (second full pass).
# BUFx4 is left out: one at the third level drove 25 fF in 73 ps (SS) and
# put the registers below it 50 ps after the core's mean arrival.
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_max_diameter 25 \
  -max_skew 50
report_cts -out_file $reports/7_cts_tree.rpt

# SRAM CLOCKS
# An SRAM clock pin loads 25 fF, so each SRAM gets a buffer of its own beside
# the pin, fed from the tree buffer whose arrival suits it best. Offsets are
# against the registers' mean latency at the slow corner. The table copies
# are clocked 50 ps late, because their address path from the buffer's empty
# bypass is the longest in the block and their read data has time to spare.
# The slower BUFx4 drives them. The flit buffers and descriptor queues have
# long address paths too and stay with the registers.
set macro_clocks {
  fakeram7_256x32   {50.0 BUFx4_ASAP7_75t_L}
  fakeram7_64x256   {0.0 BUFx12f_ASAP7_75t_L}
  fakeregfile_64x64 {0.0 BUFx12f_ASAP7_75t_L}
}

set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
estimate_parasitics -placement

proc pin_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# Buffers of the core tree above the clock gates, the latencies of the
# registers that they clock directly, and the leaf buffers that drive those
# registers. New branches are never fed from a leaf, whose registers would
# then be clocked late by the extra load.
proc core_tree {} {
  set block [ord::get_db_block]
  set buffers {}
  set leaves {}
  set latencies {}
  set pending [list [[$block findBTerm core_clk] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[is_register $inst]} {
        lappend latencies [pin_arrival $inst CLK]
        set driver [driver_inst $net]
        if {$driver ne "" && $driver ni $leaves} {
          lappend leaves $driver
        }
      }
    }
  }
  return [list $buffers $latencies $leaves]
}

lassign [core_tree] tree_buffers latencies tree_leaves
set register_latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

set dbu [$block getDbUnitsPerMicron]

# The buffer and its wire are first taken at 30 ps. A second pass chooses
# again with the delay that each buffer was then timed at.
proc tree_source {x y target {exclude {}}} {
  global tree_buffers tree_leaves dbu
  set best ""
  foreach buffer $tree_buffers {
    if {$buffer in $exclude || $buffer in $tree_leaves} {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr {double(abs($bx - $x) + abs($by - $y)) / $dbu}]
    set cost [expr {abs([pin_arrival $buffer Y] - $target) + 0.2 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $buffer
      set best_cost $cost
    }
  }
  return $best
}

set macro_buffers [dict create]
foreach inst [macro_instances] {
  set pins {}
  foreach entry $macro_clock_pins {
    lassign $entry macro pin_name gate_clock
    if {$macro eq $inst} {
      lappend pins $gate_clock
      set macro_pin $pin_name
    }
  }
  lassign [[lindex $pins 0] getAvgXY] found x y
  set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  lassign [dict get $macro_clocks [[$inst getMaster] getName]] offset master
  set buffer [odb::dbInst_create $block [$db findMaster $master] "${name}_clock_buffer"]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set macro_buffers $inst [list $buffer $macro_pin $x $y [expr {$register_latency + $offset}] 30.0]
}

foreach pass {1 2} {
  dict for {inst entry} $macro_buffers {
    lassign $entry buffer pin x y target delay
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [[[tree_source $x $y [expr {$target - $delay}]] findITerm Y] getNet]
  }
  estimate_parasitics -placement
  dict for {inst entry} $macro_buffers {
    lassign $entry buffer pin x y target delay
    set arrival [pin_arrival $inst $pin]
    set driver_arrival 0.0
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver_arrival [pin_arrival [$iterm getInst] Y]
      }
    }
    dict set macro_buffers $inst [list $buffer $pin $x $y $target [expr {$arrival - $driver_arrival}]]
  }
}
# The buffer's size then trims the arrival at the SRAM pin. The source alone
# left a forward bank 35 ps before the registers' mean (SS). Behind a clock
# gate the buffer drives only the gate's clock pin, so its size moves the
# arrival by a few picoseconds, and delay cells in its place reach about
# 40 ps further.
set macro_buffer_sizes {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L
  BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
dict for {inst entry} $macro_buffers {
  lassign $entry buffer pin x y target delay
  set best ""
  foreach master $macro_buffer_sizes {
    replace_cell [get_cells [$buffer getName]] $master
    set gap [expr {abs([pin_arrival $inst $pin] - $target)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $master
      set best_gap $gap
    }
  }
  replace_cell [get_cells [$buffer getName]] $best
  set_dont_touch [get_cells [$buffer getName]]
}
detailed_placement

# RECEIVE LANE TREES
# The tree builder gives each receive FIFO entry one clock gate, whose 266
# flops spread up to 160 um along the lane, and clocked the entries at 171 to
# 188 ps (slow corner) behind three buffer levels. The capture flops had a
# short branch of their own at 79 ps, so the lane's insertion broke 150 ps and
# the capture flops sat far from the lane's mean arrival. Each lane's tree is
# rebuilt here with one depth for every sink: the clock pin drives a root, the
# root about ten branches, each branch about four taps, and each tap about
# eight gate copies and leaf buffers. A gate copy clocks ten or fewer flops of
# one entry and takes the entry gate's own enable and test enable, so every
# FIFO entry is clocked at the depth of the capture flops.
proc place_cell {master name x y} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# A net never takes the name of an instance: a SPEF reader takes the net's
# nodes (name:index) for the instance's pins and drops their parasitics.
proc clock_net {name} {
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "cts: net $name would take the name of an instance"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Registers below a lane's clock pin, through the built buffers and one level
# of clock gates. Returns the gates with their registers, the ungated
# registers and the buffers.
proc lane_sinks {lane} {
  set gates [dict create]
  set plain {}
  set buffers {}
  set pending [list [list [[[ord::get_db_block] findBTerm ${lane}_clk] getNet] ""]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net gate
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend buffers $inst
        lappend pending [list [[$inst findITerm Y] getNet] $gate]
      } elseif {[string match ICG* $master] && $gate eq ""} {
        dict set gates $inst {}
        lappend pending [list [[$inst findITerm GCLK] getNet] $inst]
      } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        if {$gate eq ""} {
          lappend plain $inst
        } else {
          dict lappend gates $gate $inst
        }
      } else {
        error "cts: $lane clock reaches [$inst getName] ($master) at [[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $gates $plain $buffers]
}

# The scan-enable tree's nets are kept from repairs, and a gate copy joins
# its branch all the same.
proc join_net {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc leave_net {iterm} {
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}

# Groups of equal size, at most size cells each, cut across the longer side
# of their box in turn, so that each group stays compact.
proc even_groups {insts size} {
  set count [expr {([llength $insts] + $size - 1) / $size}]
  if {$count <= 1} {
    return [list $insts]
  }
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap pair [lsort -integer -index 0 [lmap inst $insts {list [lindex [$inst getLocation] $axis] $inst}]] {lindex $pair 1}]
  set first_count [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first_count / $count)}]
  return [concat [even_groups [lrange $sorted 0 [expr {$cut - 1}]] [expr {int(ceil(double($cut) / $first_count))}]] \
                 [even_groups [lrange $sorted $cut end] [expr {int(ceil(double([llength $sorted] - $cut) / ($count - $first_count)))}]]]
}

proc mean_arrival {insts pin} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [pin_arrival $inst $pin]}]
  }
  return [expr {$total / [llength $insts]}]
}

proc nearest_enable_leaf {x y} {
  set chosen ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match scan_en_buffer_0_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] leaf_x leaf_y
    set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$chosen eq "" || $gap < $best} {
      set chosen $inst
      set best $gap
    }
  }
  if {$chosen eq ""} {
    error "cts: no scan enable leaf"
  }
  return [[$chosen findITerm Y] getNet]
}

# The size whose mean arrival at the registers is nearest the target.
proc size_to_target {cell masters registers target} {
  set best ""
  foreach master $masters {
    replace_cell [get_cells [$cell getName]] $master
    set gap [expr {abs([mean_arrival $registers CLK] - $target)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $master
      set best_gap $gap
    }
  }
  replace_cell [get_cells [$cell getName]] $best
  return $best
}

# The lane trees are built from SLVT cells, about a fifth faster than LVT at
# the slow corner, and well inside the SLVT share. An ICGx4 took 73 ps to
# drive 32 flops (slow corner) and an ICGx5 about 40 ps to drive 16, so a
# gate copy drives at most 10. The DC gates load their clock with 5.9 fF
# against 2.2 fF for an ICGx5. Without the level of branches, a root that
# drove 13 taps of 24 loads each gave the same mean arrival and twice the
# spread.
set gate_leaf_size 10
set plain_leaf_size 16
set tap_loads 8
set branch_taps 4
set root_branches 5
set capture_lead 20.0
set lane_gate ICGx5_ASAP7_75t_SL
set branch_sizes {BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set tap_sizes {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set leaf_sizes {BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set capture_lanes {}
set lane_trees {}
foreach lane {rx_a rx_b} {
  set captured [capture_flops ${lane}_data]
  lassign [lane_sinks $lane] gates plain buffers
  set port_net [[$block findBTerm ${lane}_clk] getNet]

  # Take the built tree down to the registers and gates.
  set old_nets {}
  foreach inst $plain {
    [$inst findITerm CLK] disconnect
  }
  dict for {gate registers} $gates {
    foreach inst $registers {
      [$inst findITerm CLK] disconnect
    }
    [$gate findITerm CLK] disconnect
    lappend old_nets [[$gate findITerm GCLK] getNet]
    [$gate findITerm GCLK] disconnect
  }
  foreach buffer $buffers {
    lappend old_nets [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
  }
  foreach net [lsort -unique $old_nets] {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  # The event counters sit by their synchronizers in core, up to 150 um from
  # the lane, where their clock would need a branch of its own. Every ungated
  # register is brought inside the box of the lane's FIFO entries and capture
  # flops.
  set lane_registers [concat {*}[dict values $gates] [lmap entry $captured {lindex $entry 0}]]
  set box_left [tcl::mathfunc::min {*}[lmap inst $lane_registers {lindex [$inst getLocation] 0}]]
  set box_right [tcl::mathfunc::max {*}[lmap inst $lane_registers {lindex [$inst getLocation] 0}]]
  set box_bottom [tcl::mathfunc::min {*}[lmap inst $lane_registers {lindex [$inst getLocation] 1}]]
  set box_top [tcl::mathfunc::max {*}[lmap inst $lane_registers {lindex [$inst getLocation] 1}]]
  set moved 0
  foreach inst $plain {
    lassign [$inst getLocation] x y
    set inside_x [expr {min(max($x, $box_left), $box_right)}]
    set inside_y [expr {min(max($y, $box_bottom), $box_top)}]
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation $inside_x $inside_y
      incr moved
    }
  }

  # Leaves: gate copies over each entry's flops, and buffers over the ungated
  # registers. Each entry gate stays in use for its first group.
  set leaves {}
  set lane_gates {}
  set copy_number 0
  set leaf_number 0
  dict for {gate registers} $gates {
    set first 1
    foreach group [even_groups $registers $gate_leaf_size] {
      lassign [centroid $group] x y
      if {$first} {
        set copy $gate
        replace_cell [get_cells [$copy getName]] $lane_gate
        $copy setLocation [expr {round($x)}] [expr {round($y)}]
        set first 0
      } else {
        set copy [place_cell $lane_gate ${lane}_entry_gate_$copy_number $x $y]
        foreach pin {ENA SE} {
          join_net [$copy findITerm $pin] [[$gate findITerm $pin] getNet]
        }
        incr copy_number
      }
      lappend lane_gates $copy
      set net [clock_net ${lane}_leaf_clock_$leaf_number]
      [$copy findITerm GCLK] connect $net
      foreach inst $group {
        [$inst findITerm CLK] connect $net
      }
      lappend leaves [list $copy CLK $group]
      incr leaf_number
    }
  }
  # The gates' test enable comes from the scan-enable tree, whose nets are
  # kept from repairs. Some 26 gate copies on one of its nets broke the 320 ps
  # slew limit at SS, so the gates of each tree net take the enable through
  # buffers of their own, one for about 16 gates. Each buffer hangs on the
  # enable leaf nearest to it: on the leaf of the entry gate, up to 100 um
  # away, four of them saw 323 ps of slew at SS in sign-off.
  set enable_nets [dict create]
  foreach gate $lane_gates {
    dict lappend enable_nets [[$gate findITerm SE] getNet] $gate
  }
  set enable_number 0
  dict for {net gates_on_net} $enable_nets {
    foreach gate $gates_on_net {
      leave_net [$gate findITerm SE]
    }
    foreach group [even_groups $gates_on_net 16] {
      lassign [centroid $group] x y
      set buffer [place_cell BUFx4_ASAP7_75t_L ${lane}_gate_enable_$enable_number $x $y]
      set enable_net [odb::dbNet_create $block ${lane}_gate_enable_net_$enable_number]
      join_net [$buffer findITerm A] [nearest_enable_leaf $x $y]
      [$buffer findITerm Y] connect $enable_net
      foreach gate $group {
        [$gate findITerm SE] connect $enable_net
      }
      incr enable_number
    }
  }

  set capture_insts [lmap entry $captured {lindex $entry 0}]
  set other [lmap inst $plain {expr {$inst in $capture_insts ? [continue] : $inst}}]
  set capture_leaves {}
  foreach registers [list $other $capture_insts] kind {other capture} {
    foreach group [even_groups $registers $plain_leaf_size] {
      lassign [centroid $group] x y
      set leaf [place_cell BUFx8_ASAP7_75t_SL ${lane}_clock_leaf_$leaf_number $x $y]
      set net [clock_net ${lane}_leaf_clock_$leaf_number]
      [$leaf findITerm Y] connect $net
      foreach inst $group {
        [$inst findITerm CLK] connect $net
      }
      if {$kind eq "other"} {
        lappend leaves [list $leaf A $group]
      } else {
        lappend capture_leaves [list $leaf $group]
      }
      incr leaf_number
    }
  }

  # Taps over the leaves, branches over the taps, and roots beside the clock
  # pin, each for about five branches. One root for lane B's ten branches
  # reached its far branch 15 ps late, and a root at the centre of the
  # branches hung 20 um of wire on the pin's driver, which cost 10 ps.
  set taps {}
  set tap_number 0
  foreach group [even_groups [lmap entry $leaves {lindex $entry 0}] $tap_loads] {
    lassign [centroid $group] x y
    set tap [place_cell BUFx12f_ASAP7_75t_SL ${lane}_clock_tap_$tap_number $x $y]
    set net [clock_net ${lane}_tap_clock_$tap_number]
    [$tap findITerm Y] connect $net
    set registers {}
    foreach cell $group {
      foreach entry $leaves {
        if {[lindex $entry 0] eq $cell} {
          [$cell findITerm [lindex $entry 1]] connect $net
          set registers [concat $registers [lindex $entry 2]]
        }
      }
    }
    lappend taps [list $tap $registers]
    incr tap_number
  }
  set branches {}
  set branch_number 0
  foreach group [even_groups [lmap entry $taps {lindex $entry 0}] $branch_taps] {
    lassign [centroid $group] x y
    set branch [place_cell BUFx16f_ASAP7_75t_SL ${lane}_clock_branch_$branch_number $x $y]
    set net [clock_net ${lane}_branch_clock_$branch_number]
    [$branch findITerm Y] connect $net
    set registers {}
    foreach tap $group {
      [$tap findITerm A] connect $net
      foreach entry $taps {
        if {[lindex $entry 0] eq $tap} {
          set registers [concat $registers [lindex $entry 1]]
        }
      }
    }
    lappend branches [list $branch $registers]
    incr branch_number
  }
  # The capture flops' leaves hang on the nearest branch, a tap's delay ahead
  # of the rest of the lane. The derated lead window grows by a tenth of the
  # clock and data delays, and at 135 ps of insertion it was 57 ps wide at SS
  # against the 40 ps allowed. The capture flops stay within the port skew
  # limit of the lane's mean arrival.
  foreach entry $capture_leaves {
    lassign [[lindex $entry 0] getLocation] x y
    set nearest ""
    foreach branch [lmap item $branches {lindex $item 0}] {
      lassign [$branch getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $branch
        set nearest_distance $distance
      }
    }
    [[lindex $entry 0] findITerm A] connect [[$nearest findITerm Y] getNet]
  }

  set pin_box [[$block findBTerm ${lane}_clk] getBBox]
  set root_number 0
  foreach group [even_groups [lmap entry $branches {lindex $entry 0}] $root_branches] {
    set root [place_cell BUFx24_ASAP7_75t_SL ${lane}_clock_root_$root_number [$pin_box xMin] [expr {[$pin_box yMin] - 4 * $dbu}]]
    set net [clock_net ${lane}_root_clock_$root_number]
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $net
    foreach branch $group {
      [$branch findITerm A] connect $net
    }
    set_dont_touch [get_cells [$root getName]]
    incr root_number
  }
  dict set capture_lanes $lane $captured
  dict set lane_trees $lane [list $branches $taps $leaves $capture_leaves]
  puts "$lane tree: $branch_number branches, [llength $taps] taps, [llength $leaves] leaves, $copy_number gate copies, [llength $plain] ungated registers ($moved moved)"
}
detailed_placement
estimate_parasitics -placement

# Branches, taps and leaf buffers are sized in turn, each so that the
# registers below it meet the lane's mean arrival.
dict for {lane tree} $lane_trees {
  lassign $tree branches taps leaves capture_leaves
  set registers [concat {*}[lmap entry $branches {lindex $entry 1}]]
  foreach level [list $branches $taps] sizes [list $branch_sizes $tap_sizes] {
    set target [mean_arrival $registers CLK]
    foreach entry $level {
      size_to_target [lindex $entry 0] $sizes [lindex $entry 1] $target
    }
  }
  set target [mean_arrival $registers CLK]
  foreach entry $leaves {
    lassign $entry cell pin group
    if {$pin eq "A"} {
      size_to_target $cell $leaf_sizes $group $target
    }
  }
  foreach entry $capture_leaves {
    size_to_target [lindex $entry 0] $leaf_sizes [lindex $entry 1] [expr {$target - $capture_lead}]
  }
  set captured_registers [concat {*}[lmap entry $capture_leaves {lindex $entry 1}]]
  lassign [spread [lmap inst $captured_registers {pin_arrival $inst CLK}]] low high
  puts [format "%s capture flops: %d, arrival %.1f to %.1f ps" $lane [llength $captured_registers] $low $high]
  set registers [concat $registers $captured_registers]
  set arrivals [lmap inst $registers {pin_arrival $inst CLK}]
  lassign [spread $arrivals] low high
  puts [format "%s tree: registers %d, arrival %.1f to %.1f ps, mean %.1f ps" $lane [llength $arrivals] $low $high [mean_arrival $registers CLK]]
  foreach level [list $branches $taps $leaves $capture_leaves] {
    foreach entry $level {
      set_dont_touch [get_cells [[lindex $entry 0] getName]]
    }
  }
}
detailed_placement

# RECEIVE DATA DELAYS
# Each receive input is delayed so that it reaches its capture flop between 0
# and 40 ps ahead of that flop's clock, counted as the lane report counts it:
# the least lead is the early clock less the late data, the most lead the
# late clock less the early data, over both data edges. The lane trees are
# SLVT, so SLVT delay cells scale with them from SS to FF, and the LVT ones
# add finer steps. An HB4xp67 falls 18 ps slower than it rises at SS, and
# one in a chain left the window 51 ps wide, so only the cells whose edges
# differ by 3 ps or less are used: BUFx2, HB1xp67 and HB2xp67. The HB cells
# are fractional drives, which repairs may not use, and are named here on
# purpose. Each chain sits at its pin, where it also serves as the port's
# buffer. Cells are added while the most lead at either corner stays over
# 36 ps, each of the size that leaves the widest margin to the window at both
# corners. The sizes are chosen again once the cells are legalized, since a
# chain can move 10 um from its pin.
# The window aimed at is 0 to 36 ps: on the routed layout the lane report
# read the most lead 2 to 4 ps above these estimates, and the least lead
# 5 ps or more above 0.
set lead_least 0.0
set lead_most 36.0
estimate_parasitics -placement

set delay_count 0
set delay_chains {}
dict for {lane captured} $capture_lanes {
  foreach entry $captured {
    lassign $entry inst port
    set chain {}
    for {set step 0} {$step < 6 && [most_lead $inst $port] > $lead_most} {incr step} {
      set name "[string map {[ _ ] {}} $port]_delay_$step"
      set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -net [get_nets -of_objects [get_ports $port]] \
                  -buffer_name $name -net_name $name]
      best_delay $cell $inst $port
      lappend chain $cell
      incr delay_count
    }
    lappend delay_chains [list $inst $port $chain]
  }
}
detailed_placement
estimate_parasitics -placement
set margins {}
foreach entry $delay_chains {
  lassign $entry inst port chain
  set margin [lead_margin $inst $port]
  foreach cell $chain {
    set margin [best_delay $cell $inst $port]
  }
  foreach cell $chain {
    set_dont_touch $cell
  }
  lappend margins [list $margin $port [llength $chain]]
}
set margins [lsort -real -index 0 $margins]
puts [format "receive delay cells: %d, least margin to the lead window: %.1f ps" $delay_count [lindex $margins 0 0]]
foreach entry [lrange $margins 0 9] {
  puts [format "  %s: margin %.1f ps with %d delay cells" [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]]
}
detailed_placement

# PORT BUFFERS
# Every input that switches meets a buffer before any gate. Registers take
# their port directly at a data pin, and the clock pins have their own trees.
# The buffers are kept from later repairs, which would take them out again.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set gates 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set data_pin [expr {[is_register $inst] && [[$iterm getMTerm] getName] in {D SI}}]
    if {!$data_pin && ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      incr gates
    }
  }
  if {$gates > 0} {
    set name "[string map {[ _ ] {}} [$bterm getName]]_port"
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets -of_objects [get_ports [$bterm getName]]] \
                  -buffer_name $name -net_name $name]
    set_dont_touch $buffer
    incr port_buffers
  }
}
puts "port buffers: $port_buffers"
detailed_placement

# TRANSMIT BRANCHES
# Each lane's launch flops and its forwarded clock hang on one branch buffer
# beside the lane, so that the timer's derates act only below it. The window
# at the pins is 85 ps wide before uncertainty and derates, so the branch is
# kept short: the data gate is upsized to drive the leaves of its 256 flops
# itself, the sideband flops get a delay cell in place of a gate, and the
# forwarded clock runs from its gate through a chain of delay cells, chosen
# by timing both corners, to a buffer that drives the clock pin.
# The gate or port at the top of a string of buffers above a clock pin.
proc clock_source {iterm} {
  set inst [driver_inst [$iterm getNet]]
  while {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]} {
    set inst [driver_inst [[$inst findITerm A] getNet]]
  }
  return $inst
}

proc leaf_groups {insts size} {
  set by_y {}
  foreach inst $insts {
    lappend by_y [list [lindex [$inst getLocation] 1] $inst]
  }
  set by_y [lsort -integer -index 0 $by_y]
  set count [expr {([llength $by_y] + $size - 1) / $size}]
  set groups {}
  for {set group 0} {$group < $count} {incr group} {
    set members {}
    foreach pair [lrange $by_y [expr {$group * [llength $by_y] / $count}] \
                    [expr {($group + 1) * [llength $by_y] / $count - 1}]] {
      lappend members [lindex $pair 1]
    }
    lappend groups $members
  }
  return $groups
}

proc move_clock_pins {insts net} {
  set old {}
  foreach inst $insts {
    set pin [$inst findITerm CLK]
    if {[$pin getNet] ne "NULL"} {
      lappend old [$pin getNet]
      $pin disconnect
    }
    $pin connect $net
  }
  foreach previous [lsort -unique $old] {
    remove_unloaded $previous
  }
}

proc transmit_slacks {lane} {
  global corners
  set slacks {}
  foreach corner $corners {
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
  }
  return $slacks
}

proc average_clock_arrival {insts} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [pin_arrival $inst CLK]}]
  }
  return [expr {$total / [llength $insts]}]
}

# Delay chains for the forwarded clock, shortest first (about 15 to 56 ps
# a cell at the slow corner).
set forward_chains {
  {BUFx2 BUFx2} {BUFx2 HB1xp67} {HB1xp67 HB1xp67} {HB1xp67 HB2xp67} {HB2xp67 HB2xp67}
  {HB2xp67 HB3xp67} {HB3xp67 HB3xp67} {HB3xp67 HB4xp67} {HB4xp67 HB4xp67}
  {HB4xp67 HB4xp67 HB1xp67} {HB4xp67 HB4xp67 HB2xp67} {HB4xp67 HB4xp67 HB3xp67}
  {HB4xp67 HB4xp67 HB4xp67}
}
set side_delays {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}

foreach lane {tx_a tx_b} {
  set port_net [[$block findBTerm ${lane}_clk] getNet]
  set forward_gate [driver_inst $port_net]
  if {$forward_gate eq "" || ![string match ICG* [[$forward_gate getMaster] getName]]} {
    error "cts: $lane clock pin is not driven by a clock gate"
  }
  set data_flops {}
  set side_flops {}
  set data_gate ""
  foreach inst [launch_flops $lane] {
    set source [clock_source [$inst findITerm CLK]]
    if {$source ne "" && [string match ICG* [[$source getMaster] getName]]} {
      set data_gate $source
      lappend data_flops $inst
    } else {
      lappend side_flops $inst
    }
  }
  if {$data_gate eq "" || [llength $side_flops] == 0} {
    error "cts: $lane has [llength $data_flops] gated and [llength $side_flops] plain launch flops"
  }

  # Every data pin is driven by a launch flop and an inverter of fixed sizes,
  # so that the spread at the pins comes from the wires alone. Left to the
  # repairs, the inverters came out INVx1 in one layout and INVx3 in another,
  # a few pins got a buffer behind the inverter, and the sizing before
  # detailed routing took flops down to SDFHx1 (80 ps from clock to QN at SS,
  # against 62). The lane's window at SS then shrank from 20 ps to 2.
  set pin_drivers 0
  set pin_flops {}
  foreach bterm [$block getBTerms] {
    if {![string match "${lane}_data\\\[*" [$bterm getName]]} {
      continue
    }
    set pin_net [$bterm getNet]
    set pin_driver [driver_inst $pin_net]
    while {$pin_driver ne "" && [string match BUF* [[$pin_driver getMaster] getName]]} {
      set pin_inner [[$pin_driver findITerm A] getNet]
      set pin_source [driver_inst $pin_inner]
      if {$pin_source eq "" || [llength [$pin_inner getITerms]] != 2 || [llength [$pin_inner getBTerms]] != 0
          || [string match TIE* [[$pin_source getMaster] getName]]} {
        break
      }
      set pin_output [$pin_source findITerm Y]
      $pin_output disconnect
      [$pin_driver findITerm A] disconnect
      [$pin_driver findITerm Y] disconnect
      odb::dbInst_destroy $pin_driver
      odb::dbNet_destroy $pin_inner
      $pin_output connect $pin_net
      set pin_driver $pin_source
    }
    if {$pin_driver eq "" || ![string match INVx* [[$pin_driver getMaster] getName]]} {
      set pin_origin $pin_driver
      while {$pin_origin ne "" && [string match BUF* [[$pin_origin getMaster] getName]]} {
        set pin_origin [driver_inst [[$pin_origin findITerm A] getNet]]
      }
      if {$pin_origin ne "" && [string match TIE* [[$pin_origin getMaster] getName]]} {
        continue
      }
      error "cts: [$bterm getName] is not driven by an inverter"
    }
    replace_cell [get_cells [$pin_driver getName]] INVx3_ASAP7_75t_L
    set_dont_touch [get_cells [$pin_driver getName]]
    set_dont_touch [get_nets [$pin_net getName]]
    set pin_flop [driver_inst [[$pin_driver findITerm A] getNet]]
    if {$pin_flop eq "" || ![string match SDFH* [[$pin_flop getMaster] getName]]} {
      error "cts: [$bterm getName] has no scan flop behind its inverter"
    }
    replace_cell [get_cells [$pin_flop getName]] SDFHx4_ASAP7_75t_L
    lappend pin_flops $pin_flop
    incr pin_drivers
  }
  puts "$lane data pins: $pin_drivers driven by an SDFHx4 and an INVx3 of their own"
  lassign [core_tree] tree_buffers latencies tree_leaves

  # Branch buffer, fed from the tree so that the launch flops keep the
  # registers' mean latency. The branch, gate and leaf are first taken at
  # 90 ps, and the source is chosen again once they are timed.
  lassign [centroid [concat $data_flops $side_flops]] x y
  set branch [place_cell BUFx16f_ASAP7_75t_L ${lane}_branch $x $y]
  set branch_net [clock_net ${lane}_branch_clock]
  [$branch findITerm Y] connect $branch_net
  [$branch findITerm A] connect [[[tree_source $x $y [expr {$register_latency - 90.0}]] findITerm Y] getNet]
  set cells [list $branch $forward_gate $data_gate]

  # Data gate and its leaves.
  foreach gate [list $data_gate $forward_gate] {
    set pin [$gate findITerm CLK]
    set old [$pin getNet]
    $pin disconnect
    remove_unloaded $old
    $pin connect $branch_net
  }
  replace_cell [get_cells [$data_gate getName]] ICGx8DC_ASAP7_75t_R
  set gated_net [[$data_gate findITerm GCLK] getNet]
  set number 0
  foreach group [leaf_groups $data_flops 32] {
    lassign [centroid $group] gx gy
    set leaf [place_cell BUFx12f_ASAP7_75t_L ${lane}_data_leaf_$number $gx $gy]
    set net [clock_net ${lane}_data_clock_$number]
    [$leaf findITerm A] connect $gated_net
    [$leaf findITerm Y] connect $net
    move_clock_pins $group $net
    lappend cells $leaf
    incr number
  }

  # Sideband flops behind a delay cell and a leaf.
  lassign [centroid $side_flops] sx sy
  set side_delay [place_cell BUFx2_ASAP7_75t_L ${lane}_side_delay $sx $sy]
  set side_leaf [place_cell BUFx8_ASAP7_75t_L ${lane}_side_leaf $sx $sy]
  set side_delay_net [clock_net ${lane}_side_delayed]
  set side_net [clock_net ${lane}_side_clock]
  [$side_delay findITerm A] connect $branch_net
  [$side_delay findITerm Y] connect $side_delay_net
  [$side_leaf findITerm A] connect $side_delay_net
  [$side_leaf findITerm Y] connect $side_net
  move_clock_pins $side_flops $side_net
  lappend cells $side_delay $side_leaf

  # Forwarded clock chain and pin driver.
  [$forward_gate findITerm GCLK] disconnect
  lassign [$forward_gate getLocation] fx fy
  set driver [place_cell BUFx6f_ASAP7_75t_L ${lane}_clock_driver $fx $fy]
  [$driver findITerm Y] connect $port_net
  set chain_cells {}
  set previous [clock_net ${lane}_clock_gated]
  [$forward_gate findITerm GCLK] connect $previous
  for {set stage 0} {$stage < 3} {incr stage} {
    set cell [place_cell BUFx2_ASAP7_75t_L ${lane}_clock_delay_$stage $fx $fy]
    set next [clock_net ${lane}_clock_delayed_$stage]
    [$cell findITerm A] connect $previous
    [$cell findITerm Y] connect $next
    lappend chain_cells $cell
    set previous $next
  }
  [$driver findITerm A] connect $previous
  lappend cells $driver
  detailed_placement
  estimate_parasitics -placement

  set below [expr {[average_clock_arrival $data_flops] - [pin_arrival $branch A]}]
  set input [$branch findITerm A]
  $input disconnect
  lassign [core_tree] tree_buffers latencies tree_leaves
  set source [tree_source $x $y [expr {$register_latency - $below}] [concat $cells $chain_cells $side_delay $side_leaf]]
  $input connect [[$source findITerm Y] getNet]
  estimate_parasitics -placement

  # The sideband delay is matched to the data gate first, then the chain is
  # chosen by the worst of setup and hold at both corners. A chain of two
  # bypasses its third cell.
  set best ""
  foreach master $side_delays {
    replace_cell [get_cells [$side_delay getName]] ${master}_ASAP7_75t_L
    estimate_parasitics -placement
    set gap [expr {abs([average_clock_arrival $side_flops] - [average_clock_arrival $data_flops])}]
    if {$best eq "" || $gap < $best_gap} {
      set best $master
      set best_gap $gap
    }
  }
  replace_cell [get_cells [$side_delay getName]] ${best}_ASAP7_75t_L
  puts "$lane sideband delay $best, [format %.1f $best_gap] ps from the data flops"

  set last [lindex $chain_cells 2]
  set best ""
  foreach chain $forward_chains {
    foreach cell $chain_cells master [lrange [concat $chain BUFx2] 0 2] {
      replace_cell [get_cells [$cell getName]] ${master}_ASAP7_75t_L
    }
    set input [$driver findITerm A]
    $input disconnect
    if {[llength $chain] == 2} {
      $input connect [[[lindex $chain_cells 1] findITerm Y] getNet]
    } else {
      $input connect [[$last findITerm Y] getNet]
    }
    estimate_parasitics -placement
    set slacks [transmit_slacks $lane]
    set worst [tcl::mathfunc::min {*}$slacks]
    puts "$lane forwarded clock through $chain: setup and hold slack $slacks"
    if {$best eq "" || $worst > $best_worst} {
      set best $chain
      set best_worst $worst
    }
  }
  foreach cell $chain_cells master [lrange [concat $best BUFx2] 0 2] {
    replace_cell [get_cells [$cell getName]] ${master}_ASAP7_75t_L
  }
  set input [$driver findITerm A]
  $input disconnect
  if {[llength $best] == 2} {
    $input connect [[[lindex $chain_cells 1] findITerm Y] getNet]
    set unused [[$last findITerm Y] getNet]
    odb::dbInst_destroy $last
    odb::dbNet_destroy $unused
    set chain_cells [lrange $chain_cells 0 1]
  } else {
    $input connect [[$last findITerm Y] getNet]
  }

  # The pin driver's size then trims the chain by a few picoseconds.
  set best_driver [[$driver getMaster] getName]
  foreach master {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
    replace_cell [get_cells [$driver getName]] $master
    set worst [tcl::mathfunc::min {*}[transmit_slacks $lane]]
    if {$worst > $best_worst} {
      set best_driver $master
      set best_worst $worst
    }
  }
  replace_cell [get_cells [$driver getName]] $best_driver

  # The sideband flops launch the last pins of the window, so their delay
  # cell and leaf are then chosen again by the same worst slack, now that
  # the forwarded clock is set.
  set best_side [list [[$side_delay getMaster] getName] [[$side_leaf getMaster] getName]]
  foreach master $side_delays {
    foreach leaf_master {BUFx6f BUFx8 BUFx10 BUFx12f} {
      replace_cell [get_cells [$side_delay getName]] ${master}_ASAP7_75t_L
      replace_cell [get_cells [$side_leaf getName]] ${leaf_master}_ASAP7_75t_L
      set worst [tcl::mathfunc::min {*}[transmit_slacks $lane]]
      if {$worst > $best_worst} {
        set best_side [list ${master}_ASAP7_75t_L ${leaf_master}_ASAP7_75t_L]
        set best_worst $worst
      }
    }
  }
  replace_cell [get_cells [$side_delay getName]] [lindex $best_side 0]
  replace_cell [get_cells [$side_leaf getName]] [lindex $best_side 1]
  puts "$lane sideband delay and leaf: $best_side"

  foreach cell [concat $cells $chain_cells $pin_flops] {
    set_dont_touch [get_cells [$cell getName]]
  }
  puts "$lane forwarded clock chain: $best and $best_driver, worst window slack [format %.1f $best_worst] ps"
}
detailed_placement

# TIMING REPAIR
# Port budgets count from the mean arrival of the tree, so the constraints
# are read again now that the tree is complete.
read_checked_sdc $::env(SDC_FILE)
restrict_cells
set_wire_parasitics
estimate_parasitics -placement

# CROSSBAR PORT REGISTER LEAVES
# The crossbar budgets count from the port registers' own mean clock
# arrival, and the clock report wants each of them within 30 ps of it. The
# tree builder can leave a port register alone in a leaf cluster and then
# balance that leaf with two more buffers: an output register of the side
# bus sat 34.2 ps after the others' mean at SS on a routed trial, the only
# one beyond 9.2. A port register more than 12 ps from the mean moves to the
# nearest ungated core leaf whose registers lie within 6 ps of it, and the
# branch that is left without a load goes.
set port_leaf_spread 12.0
set port_leaf_window 6.0

# The registers that take an xbi_ or xbo_ input, or launch such an output,
# directly or through buffers, inverters and delay cells, as the clock
# report finds them.
proc crossbar_port_registers {} {
  set registers [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^xb[io]_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list [$bterm getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          dict set registers $inst 1
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach other [$inst getITerms] {
            if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend pending [$other getNet]
            }
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

set port_registers [crossbar_port_registers]
if {[llength $port_registers] == 0} {
  error "cts: no crossbar port register found"
}
set port_arrivals [dict create]
foreach inst $port_registers {
  dict set port_arrivals $inst [pin_arrival $inst CLK]
}
set port_mean [expr {[tcl::mathop::+ {*}[dict values $port_arrivals]] / [dict size $port_arrivals]}]

lassign [core_tree] - - ungated_leaves
set near_leaves {}
foreach leaf $ungated_leaves {
  set sinks {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {[is_register [$iterm getInst]]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] > 1 && abs([mean_arrival $sinks CLK] - $port_mean) <= $port_leaf_window} {
    lappend near_leaves $leaf
  }
}

set leaf_report [open $reports/7_port_leaves.rpt w]
puts $leaf_report [format "crossbar port registers %d, mean arrival %.1f ps, leaves within %.1f ps: %d" \
  [llength $port_registers] $port_mean $port_leaf_window [llength $near_leaves]]
set moved_port_registers 0
dict for {inst arrival} $port_arrivals {
  if {abs($arrival - $port_mean) <= $port_leaf_spread} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set old [$clock_pin getNet]
  if {[driver_inst $old] ni $ungated_leaves} {
    puts $leaf_report [format "kept %s at %.1f ps: its leaf is behind a gate" [$inst getName] $arrival]
    continue
  }
  set chosen ""
  foreach leaf $near_leaves {
    lassign [$inst getLocation] x y
    lassign [$leaf getLocation] leaf_x leaf_y
    set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$chosen eq "" || $gap < $best} {
      set chosen $leaf
      set best $gap
    }
  }
  if {$chosen eq ""} {
    error "cts: no core leaf within $port_leaf_window ps of the crossbar port registers' mean"
  }
  set new [[$chosen findITerm Y] getNet]
  set others 0
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr others
    }
  }
  set kept [list [$inst isDoNotTouch] [$old isDoNotTouch] [$new isDoNotTouch]]
  foreach object [list $inst $old $new] {
    $object setDoNotTouch 0
  }
  $clock_pin disconnect
  $clock_pin connect $new
  $inst setDoNotTouch [lindex $kept 0]
  $new setDoNotTouch [lindex $kept 2]
  if {$others > 1} {
    $old setDoNotTouch [lindex $kept 1]
  } else {
    remove_unloaded $old
  }
  incr moved_port_registers
  puts $leaf_report [format "moved %s from %.1f ps to leaf %s, %.1f um away, now %.1f ps" [$inst getName] $arrival \
    [$chosen getName] [expr {double($best) / $dbu}] [pin_arrival $inst CLK]]
}
close $leaf_report
puts "crossbar port registers moved to another leaf: $moved_port_registers"
estimate_parasitics -placement

# SCAN CHAIN ORDER
# The chains were stitched by place before the trees, so a shift link could
# run from a flop clocked early to one clocked later. A link from a flop to
# the next scan input keeps only 2 to 4 ps of hold at the fast corner before
# skew, and such links took 3,606 hold buffers in release 1.1. Each chain
# keeps its flops and its two ends, and its middle is walked again by clock
# leaf: leaves from the latest arrival to the earliest, the next leaf being
# the nearest one whose mean arrival is within the tolerance of the latest
# left, and within a leaf from flop to nearest flop.
set order_tolerance 1.5

proc scan_successor {net} {
  set front [list $net]
  for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[regexp {^(BUF|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return ""
}

proc flop_output_net {inst} {
  set block [ord::get_db_block]
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc chain_middle_order {middle start tolerance} {
  set leaves [dict create]
  foreach inst $middle {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set arrivals [dict create]
  dict for {leaf insts} $leaves {
    set total 0.0
    foreach inst $insts {
      set total [expr {$total + [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]}]
    }
    dict set arrivals $leaf [expr {$total / [llength $insts]}]
  }

  set order {}
  set here $start
  while {[dict size $leaves] > 0} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set chosen ""
    dict for {leaf insts} $leaves {
      if {[dict get $arrivals $leaf] < $latest - $tolerance} {
        continue
      }
      foreach inst $insts {
        set gap [distance $here $inst]
        if {$chosen eq "" || $gap < $best} {
          set chosen $leaf
          set best $gap
        }
      }
    }
    set left [dict get $leaves $chosen]
    dict unset leaves $chosen
    dict unset arrivals $chosen
    while {[llength $left] > 0} {
      set nearest 0
      set best [distance $here [lindex $left 0]]
      for {set position 1} {$position < [llength $left]} {incr position} {
        set gap [distance $here [lindex $left $position]]
        if {$gap < $best} {
          set nearest $position
          set best $gap
        }
      }
      set here [lindex $left $nearest]
      lappend order $here
      set left [lreplace $left $nearest $nearest]
    }
  }
  return $order
}

set reordered_links 0
set chain_report [open $reports/7_scan_order.rpt w]
for {set index 0} {$index < 32} {incr index} {
  set members {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {[set inst [scan_successor $net]] ne ""} {
    lappend members $inst
    set net [flop_output_net $inst]
  }
  if {[llength $members] < 3} {
    error "cts: scan chain $index has [llength $members] flops"
  }
  set head [lindex $members 0]
  set tail [lindex $members end]
  set order [concat [list $head] [chain_middle_order [lrange $members 1 end-1] $head $order_tolerance] [list $tail]]

  set wire_before 0
  set wire_after 0
  for {set position 1} {$position < [llength $order]} {incr position} {
    incr wire_before [distance [lindex $members [expr {$position - 1}]] [lindex $members $position]]
    incr wire_after [distance [lindex $order [expr {$position - 1}]] [lindex $order $position]]
  }
  for {set position 1} {$position < [llength $order]} {incr position} {
    set scan_input [[lindex $order $position] findITerm SI]
    set old [$scan_input getNet]
    set new [flop_output_net [lindex $order [expr {$position - 1}]]]
    if {$old eq $new} {
      continue
    }
    set inst [$scan_input getInst]
    set kept [list [$inst isDoNotTouch] [$old isDoNotTouch] [$new isDoNotTouch]]
    foreach object [list $inst $old $new] {
      $object setDoNotTouch 0
    }
    $scan_input disconnect
    $scan_input connect $new
    $inst setDoNotTouch [lindex $kept 0]
    $new setDoNotTouch [lindex $kept 2]
    if {[lindex $kept 1]} {
      $old setDoNotTouch 1
    } else {
      remove_unloaded $old
    }
    incr reordered_links
  }
  puts $chain_report [format "chain %d flops %d wire_before %.0f wire_after %.0f" $index [llength $order] \
    [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}]]
}
close $chain_report
puts "scan links reordered: $reordered_links"

# CROSSBAR INPUT DELAYS
# The crossbar inputs' hold budget starts at the mean clock arrival, and the
# input registers take their ports directly, so each missed hold at the fast
# corner by about 35 ps. Hold repair mended that with two or three buffers a
# pin (1,378 on the 512 data pins in release 1.1). An input that misses now
# gets one delay cell, the smallest whose delay at the fast corner (about 13,
# 20, 28 and 36 ps) covers the miss and the ECO's hold reserve.
set delay_cells {13.0 HB1xp67_ASAP7_75t_R 20.0 HB2xp67_ASAP7_75t_R 28.0 HB3xp67_ASAP7_75t_R 36.0 HB4xp67_ASAP7_75t_R}
set delay_target 3.0
set delayed_inputs 0
foreach port [get_ports {xbi_valid xbi_data* xbi_side* xbo_credit xbo_ready}] {
  set slack ""
  foreach path [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 1] {
    set slack [get_property $path slack]
  }
  if {$slack eq "" || $slack >= $delay_target} {
    continue
  }
  set need [expr {$delay_target - $slack}]
  foreach {delay cell} $delay_cells {
    if {$delay >= $need} {
      break
    }
  }
  set name "[string map {[ _ ] {}} [get_full_name $port]]_delay"
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects $port] -buffer_name $name -net_name $name
  incr delayed_inputs
}
puts "crossbar inputs delayed: $delayed_inputs"
estimate_parasitics -placement

# Hold is repaired here only where it fails on estimated wires. With a margin
# of 0 or more, the repair also pads every endpoint that meets hold narrowly,
# and a margin of 5 ps put 9,500 buffers on scan shift paths whose flop drives
# the next scan input directly, most of which kept 5 ps or more once routed
# (second full pass). A margin just under 0 leaves the padding out.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin -0.01
detailed_placement
check_placement -verbose -report_file_name $reports/7_placement_faults.rpt

# CHECKS
global_connect
check_supply_pins
check_macros
check_endpoints

# REPORT
estimate_parasitics -placement
write_layout_report $reports/7_cts.rpt
report_clock_latencies $reports/7_clock_latency.rpt
report_lanes $reports/7_lanes.rpt

write_db $results/7_cts.odb
