source [file join [file dirname [info script]] platform.tcl]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
load_stage $results/6_detail_place.odb
check_endpoints

set db [ord::get_db]
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The SRAM clock pins are taken off the clock while the tree is built, and
# hung on the register tree once it stands, so that their arrival is set
# here and not by the tree builder's own balancing of macros.
set macro_clock_pins {}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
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
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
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
  foreach iterm $macro_clock_pins {
    if {[$iterm getInst] eq $inst} {
      lappend pins $iterm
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
  dict set macro_buffers $inst [list $buffer [lindex $pins 0] $x $y [expr {$register_latency + $offset}] 30.0]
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
    set arrival [pin_arrival $inst [[$pin getMTerm] getName]]
    set driver_arrival 0.0
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver_arrival [pin_arrival [$iterm getInst] Y]
      }
    }
    dict set macro_buffers $inst [list $buffer $pin $x $y $target [expr {$arrival - $driver_arrival}]]
  }
}
dict for {inst entry} $macro_buffers {
  set_dont_touch [get_cells [[lindex $entry 0] getName]]
}
detailed_placement

# RECEIVE CAPTURE TREES
# The tree builder balances the capture flops against the FIFO entries behind
# their clock gates, which puts them near 190 ps (slow corner). Each lane's
# capture flops get a tree of their own instead: one root beside the flops,
# fed straight from the clock pin, and leaves of at most 24 flops along the
# rows. The FIFO entries stay on the built tree and are clocked later, which
# only adds setup time on the capture to FIFO paths.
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

set capture_leaf_size 24
set capture_lanes {}
foreach lane {rx_a rx_b} {
  set captured [capture_flops ${lane}_data]
  set flops {}
  set old_nets {}
  foreach entry $captured {
    set inst [lindex $entry 0]
    set clock_pin [$inst findITerm CLK]
    lappend old_nets [$clock_pin getNet]
    $clock_pin disconnect
    lappend flops $inst
  }
  foreach net [lsort -unique $old_nets] {
    remove_unloaded $net
  }

  lassign [centroid $flops] x y
  set root [place_cell BUFx16f_ASAP7_75t_L ${lane}_capture_root $x $y]
  set root_net [odb::dbNet_create $block ${lane}_capture_clock]
  $root_net setSigType CLOCK
  [$root findITerm A] connect [[$block findBTerm ${lane}_clk] getNet]
  [$root findITerm Y] connect $root_net
  set tree_cells [list $root]

  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set leaves [expr {([llength $by_x] + $capture_leaf_size - 1) / $capture_leaf_size}]
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set members {}
    foreach pair [lrange $by_x [expr {$leaf * [llength $by_x] / $leaves}] \
                    [expr {($leaf + 1) * [llength $by_x] / $leaves - 1}]] {
      lappend members [lindex $pair 1]
    }
    lassign [centroid $members] x y
    set buffer [place_cell BUFx8_ASAP7_75t_L ${lane}_capture_leaf_$leaf $x $y]
    set net [odb::dbNet_create $block ${lane}_capture_clock_$leaf]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    foreach inst $members {
      [$inst findITerm CLK] connect $net
    }
    lappend tree_cells $buffer
  }
  foreach inst $tree_cells {
    set_dont_touch [get_cells [$inst getName]]
  }
  dict set capture_lanes $lane $captured
  puts "$lane capture tree: [llength $flops] flops, $leaves leaves"
}
detailed_placement

# RECEIVE DATA DELAYS
# Each receive input is delayed so that it reaches its capture flop 20 ps
# ahead of that flop's clock. The delay cells scale with the clock buffers
# across corners (about 0.55 from SS to FF), so one choice serves both. They
# are fractional drives, which repairs may not use, and are named here on
# purpose. Each sits at its pin, where it also serves as the port's buffer,
# and gets the size whose timed lead is nearest 20 ps at both corners. A
# second cell follows only if the largest leaves the lead over 35 ps.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set data_lead 20.0
estimate_parasitics -placement

proc data_lead {inst port corner} {
  set clock [late_rise [get_pins "[$inst getName]/CLK"] $corner]
  set data [expr {[late_edge [get_pins "[$inst getName]/D"] $corner] - [late_edge [get_ports $port] $corner]}]
  return [expr {$clock - $data}]
}

proc lead_miss {inst port} {
  global corners data_lead
  set miss 0.0
  foreach corner $corners {
    set miss [expr {max($miss, abs([data_lead $inst $port $corner] - $data_lead))}]
  }
  return $miss
}

set delay_count 0
dict for {lane captured} $capture_lanes {
  foreach entry $captured {
    lassign $entry inst port
    for {set step 0} {$step < 3 && [data_lead $inst $port slow] > $data_lead + 15.0} {incr step} {
      set name "[string map {[ _ ] {}} $port]_delay_$step"
      set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -net [get_nets -of_objects [get_ports $port]] \
                  -buffer_name $name -net_name $name]
      set best ""
      foreach master $delay_cells {
        replace_cell $cell $master
        set miss [lead_miss $inst $port]
        if {$best eq "" || $miss < $best_miss} {
          set best $master
          set best_miss $miss
        }
      }
      replace_cell $cell $best
      set_dont_touch $cell
      incr delay_count
    }
  }
}
puts "receive delay cells: $delay_count"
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

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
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

  foreach cell [concat $cells $chain_cells] {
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

repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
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
