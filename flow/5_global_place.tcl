source [file join [file dirname [info script]] platform.tcl]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
load_stage $results/4_scan.odb
check_endpoints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
# The scan enable keeps all its loads until its own tree is built by location
# below, so the placer's repair must not buffer it first.
set scan_enable_net [[[$block findBTerm scan_en] getNet] getName]
set_dont_touch [get_nets $scan_enable_net]

# The placer's timing repair weights the nets but is not kept. Kept, it left
# 8,057 buffers in release 1.0, most on single bits of the 512-bit buses,
# and the repairs after the clock tree put back fewer than that.
set density 0.60
global_placement -timing_driven -density $density -keep_resize_below_overflow 0

# CLOCK DOMAINS
# A flop's domain is the clock of the port that its clock pin traces back to,
# through clock gates, buffers and inverters.
set port_clock [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[$block findBTerm $name] ne "NULL"} {
      dict set port_clock $name [get_name $clock]
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set net_domain [dict create]
proc clock_domain {net} {
  global net_domain port_clock
  set start $net
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[dict exists $net_domain $net]} {
      set domain [dict get $net_domain $net]
      dict set net_domain $start $domain
      return $domain
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [dict exists $port_clock [$bterm getName]]} {
        set domain [dict get $port_clock [$bterm getName]]
        dict set net_domain $start $domain
        return $domain
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set next "NULL"
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

set flops [dict create]
set unclocked 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    puts "no clock domain: [$inst getName]"
    incr unclocked
    continue
  }
  dict lappend flops $domain $inst
}
if {$unclocked > 0} {
  error "scan: $unclocked scan flops reach no clock port"
}

# SYNCHRONIZER FIRST STAGES
# A flop whose data comes straight from a flop of another domain, or from a
# reset port, is the first stage of a synchronizer. A chain must never end
# there, because its scan output would then carry a crossing.
proc data_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[string match "*_rst_n" [$bterm getName]]} {
          return "reset_port"
        }
      }
      return ""
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set flop_domain [dict create]
dict for {domain members} $flops {
  foreach inst $members {
    dict set flop_domain $inst $domain
  }
}
set first_stage [dict create]
dict for {inst domain} $flop_domain {
  set source [data_source [[$inst findITerm D] getNet]]
  if {$source eq "reset_port"} {
    dict set first_stage $inst 1
  } elseif {$source ne "" && [dict exists $flop_domain $source] && [dict get $flop_domain $source] ne $domain} {
    dict set first_stage $inst 1
  }
}

# CHAIN COUNT PER DOMAIN
# Each domain gets one chain, and the rest go one at a time to the domain
# whose chains are longest, so that lengths stay even.
set chain_total 32
set chains_of [dict create]
dict for {domain members} $flops {
  dict set chains_of $domain 1
}
if {[dict size $chains_of] > $chain_total} {
  error "scan: [dict size $chains_of] domains for $chain_total chains"
}
for {set given [dict size $chains_of]} {$given < $chain_total} {incr given} {
  set longest ""
  dict for {domain count} $chains_of {
    set length [expr {double([llength [dict get $flops $domain]]) / $count}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# CHAIN ORDER
# The scan ports keep the functional port budgets, so both ends of every chain
# are flops next to the scan pins in the southwest. Between its ends a chain
# runs through a vertical stripe of its domain with an equal share of the
# flops, up the west half and down the east half in short rows.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc serpentine {insts upward} {
  global dbu
  set band [expr {round(2.16 * $dbu)}]
  set rows [dict create]
  foreach inst $insts {
    lassign [location $inst] x y
    dict lappend rows [expr {$y / $band}] [list $x $inst]
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach pair $row {
      lappend order [lindex $pair 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

set pin_x 0
set pin_y 0
for {set index 0} {$index < $chain_total} {incr index} {
  foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set pin_x [expr {$pin_x / (2 * $chain_total)}]
set pin_y [expr {$pin_y / (2 * $chain_total)}]

set chains {}
dict for {domain members} $flops {
  set count [dict get $chains_of $domain]
  if {[llength $members] < 3 * $count} {
    error "scan: $domain has [llength $members] flops for $count chains"
  }

  # Ends, nearest to the pins first. A chain never ends on a synchronizer's
  # first stage.
  set by_distance {}
  foreach inst $members {
    lassign [location $inst] x y
    lappend by_distance [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst]
  }
  set heads {}
  set tails {}
  set middle {}
  foreach pair [lsort -integer -index 0 $by_distance] {
    set inst [lindex $pair 1]
    if {[llength $tails] < $count && ![dict exists $first_stage $inst]} {
      lappend tails $inst
    } elseif {[llength $heads] < $count} {
      lappend heads $inst
    } else {
      lappend middle $inst
    }
  }

  set by_x {}
  foreach inst $middle {
    lappend by_x [list [lindex [location $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $total / $count}]
    set last [expr {($stripe + 1) * $total / $count - 1}]
    set members_here {}
    foreach pair [lrange $by_x $first $last] {
      lappend members_here [lindex $pair 1]
    }
    set half [expr {[llength $members_here] / 2}]
    set order [concat [list [lindex $heads $stripe]] \
                      [serpentine [lrange $members_here 0 [expr {$half - 1}]] 1] \
                      [serpentine [lrange $members_here $half end] 0] \
                      [list [lindex $tails $stripe]]]
    lappend chains [list [lindex [location [lindex $members_here 0]] 0] $domain $order]
  }
}

# STITCHING
# Chains are numbered by the x of their stripes.
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

proc connect_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set scan_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set chains [lsort -integer -index 0 $chains]
set report [open $reports/5_scan_chains.rpt w]
puts $report "first_stages [dict size $first_stage]"
set index 0
foreach chain $chains {
  lassign $chain x domain order
  connect_input [[lindex $order 0] findITerm SI] [port_net "scan_in\[$index\]"]
  for {set position 1} {$position < [llength $order]} {incr position} {
    set previous [lindex $order [expr {$position - 1}]]
    connect_input [[lindex $order $position] findITerm SI] [output_net $previous]
  }

  # The scan output is tied low until now. A buffer keeps the port's wire
  # off the last flop's functional net.
  set last [lindex $order end]
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_unloaded $old
  }
  set port_side [odb::dbNet_create $block "scan_out_$index"]
  $bterm connect $port_side
  set buffer [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$index"]
  [$buffer findITerm A] connect [output_net $last]
  [$buffer findITerm Y] connect $port_side
  $buffer setLocation {*}[location $last]
  $buffer setPlacementStatus PLACED

  puts $report "chain $index $domain [llength $order] [[lindex $order 0] getName] [$last getName]"
  incr index
}
close $report

# SCAN ENABLE TREE
# The enable reaches every scan flop and clock gate. Loads are split by
# location into even groups of at most 24, each driven by a buffer at its
# centre, and the buffers are grouped again until the port drives a single
# root buffer. A port that drives a whole group itself spans the die with its
# wire, and its slew then breaks the limit at the buffers.
# Above the leaves the wires are long, so those buffers are stronger. Groups
# of 64 on a BUFx8 saved 690 buffers, but sign-off read 325 ps of slew (limit
# 320) at the receive gates' enable buffers, which the lane trees hang on
# these leaves far from their centre, where the flow's extraction read 197.
set leaf_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set trunk_buffer [$db findMaster BUFx12f_ASAP7_75t_R]
set group_size 24

# A trunk buffer drives at most six others, since those lie far apart. With
# 24 of them over half the die, their inputs saw edges of 440 ps.
set trunk_group_size 6

proc split_group {points groups} {
  if {$groups == 1} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set west_groups [expr {$groups / 2}]
  set cut [expr {[llength $sorted] * $west_groups / $groups}]
  return [concat [split_group [lrange $sorted 0 [expr {$cut - 1}]] $west_groups] \
                 [split_group [lrange $sorted $cut end] [expr {$groups - $west_groups}]]]
}

unset_dont_touch [get_nets $scan_enable_net]
set scan_enable [port_net scan_en]
set loads {}
foreach iterm [$scan_enable getITerms] {
  lassign [location [$iterm getInst]] x y
  lappend loads [list $x $y $iterm]
}
set level 0
set buffers 0
while {[llength $loads] > 1} {
  set drivers {}
  set number 0
  set size [expr {$level == 0 ? $group_size : $trunk_group_size}]
  set groups [expr {([llength $loads] + $size - 1) / $size}]
  foreach group [split_group $loads $groups] {
    set net [odb::dbNet_create $block "scan_en_tree_${level}_$number"]
    set master [expr {$level == 0 ? $leaf_buffer : $trunk_buffer}]
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$number"]
    set x 0
    set y 0
    foreach load $group {
      lassign $load load_x load_y iterm
      connect_input $iterm $net
      incr x $load_x
      incr y $load_y
    }
    [$buffer findITerm Y] connect $net
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr number
    incr buffers
  }
  set loads $drivers
  incr level
}
foreach load $loads {
  connect_input [lindex $load 2] $scan_enable
}
puts "scan_en tree: $buffers buffers in $level levels"

# Later repairs keep the tree as built. It only has to settle within a shift
# cycle, and the placer's repair would otherwise restring it for function
# timing, where scan_en is held low.
set_dont_touch [get_cells scan_en_buffer_*]
set_dont_touch [get_nets [list $scan_enable_net scan_en_tree_*]]

# PLACEMENT REFRESH
# The constraints time each scan port against the clock of the chain that it
# reaches, so they are read again now that the chains exist.
global_connect
read_checked_sdc $::env(SDC_FILE)
global_placement -incremental -timing_driven -density $density -keep_resize_below_overflow 0

# The refresh pulls the enable's root buffer to the port, since the port's
# own net has a single load. Its net to the trunk then crossed the die
# (310 um of wire) and broke the slew limit at the trunk's inputs once
# routed. Each buffer of the tree is put back at the centre of its loads,
# from the leaves up, and the detailed placement legalizes them.
for {set tree_level 0} {$tree_level < $level} {incr tree_level} {
  foreach inst [$block getInsts] {
    if {![string match "scan_en_buffer_${tree_level}_*" [$inst getName]]} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [location [$iterm getInst]] load_x load_y
        incr x $load_x
        incr y $load_y
        incr count
      }
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
}

# CHECKS
check_supply_pins
check_macros
check_endpoints

write_db $results/5_global_place.odb
