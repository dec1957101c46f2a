source [file join [file dirname [info script]] .. flow platform.tcl]

set faults {}

# DATABASE
set database $::env(DATABASE)
if {![file readable $database]} {
  error "cell kinds: no database at $database"
}
set ::clock_tree_built 1
load_stage $database
set block [ord::get_db_block]

# A routed database is timed on its own extraction, a placed one on
# estimated wires.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_layout $platform_dir/rcx_patterns.rules -for_timing
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CLOCK NETWORK
# Buffers, inverters and delay cells reached from a clock input through
# such cells and clock gates. This takes in the tree builder's buffers and
# the hand-built SRAM, capture and transmit branches alike.
proc passes_signal {master} {
  regexp {^(BUF|INV|CKINV|HB)} $master
}

set clock_cells [dict create]
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
}
if {[llength $pending] == 0} {
  error "cell kinds: no clock input port was found"
}
set visited [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[passes_signal $master]} {
      dict set clock_cells $inst 1
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
}

# CELL KINDS
# Cells are told apart by master and by the names that the flow and the
# repairs give them. The timing repair names its hold buffers hold<n>, its
# setup and design buffers rebuffer<n>, load_slew<n> and wire<n>, and the
# logic that it rebuilds remap<n>. A cell that fits no rule stops the check,
# so a new kind of cell in the flow is seen here.
set placed_kinds {
  logic registers {clock gates} {clock tree cells} {hold buffers} {other repair buffers}
  {port buffers} {receive delay cells} {crossbar delay cells} {scan buffers} {tie cells}
}
set other_kinds {{tap and end cells} {fill and decap} {SRAM macros}}

proc cell_kind {inst} {
  global clock_cells
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set type [$master getType]
  if {[$master isBlock]} {
    return "SRAM macros"
  }
  if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $master_name]} {
    return "fill and decap"
  }
  if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* $master_name]} {
    return "tap and end cells"
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name]} {
    return ""
  }
  if {[string match ICG* $master_name]} {
    return "clock gates"
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master_name]} {
    return registers
  }
  if {[dict exists $clock_cells $inst]} {
    return "clock tree cells"
  }
  if {[string match TIE* $master_name]} {
    return "tie cells"
  }
  set buffer [passes_signal $master_name]
  if {[regexp {^hold[0-9]+$} $name]} {
    return [expr {$buffer ? "hold buffers" : ""}]
  }
  if {[regexp {^(rebuffer|load_slew|wire)[0-9]+$} $name]} {
    return [expr {$buffer ? "other repair buffers" : ""}]
  }
  if {[regexp {_port[0-9]*$} $name]} {
    return [expr {[string match BUF* $master_name] ? "port buffers" : ""}]
  }
  if {[regexp {^rx_[ab]_data_[0-9]+_delay_[0-9]+$} $name]} {
    return [expr {[regexp {^(HB|BUF)} $master_name] ? "receive delay cells" : ""}]
  }
  if {[regexp {^xb[io]_[a-z]+(_[0-9]+)?_delay[0-9]+$} $name]} {
    return [expr {[string match HB* $master_name] ? "crossbar delay cells" : ""}]
  }
  if {[regexp {^scan_(en|out)_buffer_} $name] || [regexp {^rx_[ab]_gate_enable_[0-9]+$} $name]} {
    return [expr {[string match BUF* $master_name] ? "scan buffers" : ""}]
  }
  if {[regexp {^_[0-9]+_$} $name] || [regexp {^remap[0-9]+$} $name] || [string first . $name] >= 0} {
    return logic
  }
  return ""
}

set kind_count [dict create]
foreach kind [concat $placed_kinds $other_kinds] {
  dict set kind_count $kind 0
}
set unknown {}
set hold_buffers {}
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  if {$kind eq ""} {
    lappend unknown "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  dict incr kind_count $kind
  if {$kind eq "hold buffers"} {
    lappend hold_buffers $inst
  }
}
if {[llength $unknown] > 0} {
  lappend faults "[llength $unknown] cells of no known kind, such as [join [lrange $unknown 0 4] {, }]"
}
foreach kind {registers {clock tree cells} {hold buffers}} {
  if {[dict get $kind_count $kind] == 0} {
    lappend faults "no $kind in the database"
  }
}

# HOLD CHAINS
# A chain is a hold buffer whose input no hold buffer drives, with every
# hold buffer that it feeds.
proc is_hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set chains {}
foreach inst $hold_buffers {
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    lappend faults "hold buffer [$inst getName] has no input net"
    continue
  }
  set driver [net_driver [$input getNet]]
  if {$driver ne "" && [is_hold_buffer $driver]} {
    continue
  }
  set members {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set member [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend members $member
    set output [$member findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_hold_buffer [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      }
    }
  }
  lappend chains $members
}
set chained 0
foreach members $chains {
  incr chained [llength $members]
}
if {$chained != [llength $hold_buffers]} {
  lappend faults "[expr {[llength $hold_buffers] - $chained}] hold buffers lie in no chain from a driver"
}

# PATH CLASSES
# Each chain is classed by the worst hold path through its first buffer over
# the corners loaded, as the repair saw them. Skew is the capture clock pin's
# arrival less the launch clock pin's at that path's corner, each midway
# between early and late. Delay is that of the hold buffer cells on the path.
set capture_lane [dict create]
foreach lane {rx_a rx_b} {
  foreach entry [capture_flops ${lane}_data] {
    dict set capture_lane [string map {\\ {}} [[lindex $entry 0] getName]] $lane
  }
}
if {[dict size $capture_lane] == 0} {
  lappend faults "no receive capture flop was found"
}

proc clock_arrival {cell corner} {
  set pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $pin] != 1} {
    return ""
  }
  tee -quiet -variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc pin_kind {pin} {
  global macro_masters
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [get_property [$pin instance] ref_name]
  if {$master in $macro_masters} {
    return macro
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    return register
  }
  return other
}

proc bus_name {name} {
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

# The hold margin of the repairs at the tree and route stages.
set repair_margin 5.0

# Receive capture to FIFO paths start at a lane's capture flop and end at a
# register on that lane's clock.
set classes {{scan shift} {receive capture to FIFO} {register to register} {SRAM pins} ports other {no hold path}}
set records {}
foreach members $chains {
  set head [lindex $members 0]
  set head_name [$head getName]
  set buffers [llength $members]
  set head_pin [get_pins -quiet $head_name/A]
  if {[llength $head_pin] != 1} {
    lappend faults "the timer does not know $head_name/A"
    continue
  }
  set path ""
  foreach corner $corners {
    set paths {}
    catch {
      set paths [find_timing_paths -path_delay min -corner $corner -through $head_pin -group_path_count 1]
    }
    if {[llength $paths] > 0 && ($path eq "" || [get_property [lindex $paths 0] slack] < [get_property $path slack])} {
      set path [lindex $paths 0]
      set path_corner $corner
    }
  }
  if {$path eq ""} {
    lappend records [dict create class "no hold path" group - buffers $buffers head $head_name]
    continue
  }

  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_kind [pin_kind $start]
  set end_kind [pin_kind $end]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]

  if {$end_kind eq "register" && [get_property $end lib_pin_name] eq "SI"} {
    set class "scan shift"
  } elseif {$start_kind eq "macro" || $end_kind eq "macro"} {
    set class "SRAM pins"
  } elseif {$start_kind eq "port" || $end_kind eq "port"} {
    set class ports
  } elseif {$start_kind eq "register" && $end_kind eq "register"} {
    set start_cell [get_full_name [$start instance]]
    if {[dict exists $capture_lane $start_cell] && $end_clock eq [dict get $capture_lane $start_cell]} {
      set class "receive capture to FIFO"
    } else {
      set class "register to register"
    }
  } else {
    set class other
  }

  if {$end_kind eq "macro"} {
    set group "into [get_property [$end instance] ref_name] [bus_name [get_property $end lib_pin_name]]"
  } elseif {$start_kind eq "macro"} {
    set group "from [get_property [$start instance] ref_name] [bus_name [get_property $start lib_pin_name]]"
  } elseif {$start_kind eq "port"} {
    set group "from [bus_name [get_full_name $start]]"
  } elseif {$end_kind eq "port"} {
    set group "to [bus_name [get_full_name $end]]"
  } elseif {$start_kind eq "register" && $end_kind eq "register"} {
    set group "$start_clock to $end_clock"
  } else {
    set group "$start_kind to $end_kind"
  }

  set delay 0.0
  set input ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp {^hold[0-9]+/A$} $name]} {
      set input [get_property $point arrival]
    } elseif {[regexp {^hold[0-9]+/Y$} $name] && $input ne ""} {
      set delay [expr {$delay + [get_property $point arrival] - $input}]
    }
  }
  set slack [get_property $path slack]

  set skew ""
  if {$start_kind in {register macro} && $end_kind in {register macro}} {
    set launch [clock_arrival [$start instance] $path_corner]
    set capture [clock_arrival [$end instance] $path_corner]
    if {$launch ne "" && $capture ne ""} {
      set skew [expr {$capture - $launch}]
    }
  }
  lappend records [dict create class $class group $group buffers $buffers head $head_name \
    start [get_full_name $start] end [get_full_name $end] corner $path_corner \
    skew $skew delay $delay slack $slack bare [expr {$slack - $delay}]]
}

# Scan flops whose scan input is fed through a hold chain.
set scan_inputs 0
set buffered_scan_inputs 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set input [$inst findITerm SI]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  incr scan_inputs
  set driver [net_driver [$input getNet]]
  if {$driver ne "" && [is_hold_buffer $driver]} {
    incr buffered_scan_inputs
  }
}

# SUMMARY
proc median {values} {
  if {[llength $values] == 0} {
    return "-"
  }
  set sorted [lsort -real $values]
  return [format %.1f [lindex $sorted [expr {[llength $sorted] / 2}]]]
}

proc ps {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

# Chains, buffers, medians and counts of a set of records.
proc summary {records} {
  global corners repair_margin
  set buffers 0
  set short 0
  set under 0
  set values [dict create skew {} delay {} slack {} bare {}]
  set by_corner [dict create]
  foreach record $records {
    incr buffers [dict get $record buffers]
    if {![dict exists $record bare]} {
      continue
    }
    foreach field {skew delay slack bare} {
      if {[dict get $record $field] ne ""} {
        dict lappend values $field [dict get $record $field]
      }
    }
    set bare [dict get $record bare]
    if {$bare < 0.0} {
      incr short
    }
    if {$bare < $repair_margin} {
      incr under
    }
    dict incr by_corner [dict get $record corner]
  }
  set corner_counts {}
  foreach corner $corners {
    if {[dict exists $by_corner $corner]} {
      lappend corner_counts "$corner [dict get $by_corner $corner]"
    }
  }
  return [list [llength $records] $buffers [median [dict get $values skew]] [median [dict get $values delay]] \
            [median [dict get $values slack]] [median [dict get $values bare]] $short $under [join $corner_counts {, }]]
}

set by_class [dict create]
set by_group [dict create]
foreach record $records {
  dict lappend by_class [dict get $record class] $record
  dict lappend by_group [list [dict get $record class] [dict get $record group]] $record
}

# REPORT
set placed 0
foreach kind $placed_kinds {
  incr placed [dict get $kind_count $kind]
}
set hold_total [dict get $kind_count "hold buffers"]

set lines {}
lappend lines "database $database"
lappend lines "parasitics $parasitics, hold paths at the worst of the corners $corners"
lappend lines ""
lappend lines [format "%-24s %8s %8s" kind cells share]
foreach kind $placed_kinds {
  set count [dict get $kind_count $kind]
  lappend lines [format "%-24s %8d %7.1f%%" $kind $count [expr {$placed ? 100.0 * $count / $placed : 0.0}]]
}
lappend lines [format "%-24s %8d" "placed cells" $placed]
foreach kind $other_kinds {
  lappend lines [format "%-24s %8d" $kind [dict get $kind_count $kind]]
}

lappend lines ""
lappend lines "hold buffers by path class"
lappend lines "(medians in ps of the clock skew, the hold buffers' delay on the path, the slack, and the"
lappend lines " slack less that delay (bare); short and under count the chains whose bare slack is below 0"
lappend lines " and below the repair margin of [format %.0f $repair_margin] ps)"
set heading [format "%-24s %7s %8s %7s %7s %7s %7s %7s %7s %7s %s" \
  class chains buffers share skew delay slack bare short under corners]
lappend lines $heading
foreach class $classes {
  set records_of [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : {}}]
  lassign [summary $records_of] chain_count buffers skew delay slack bare short under by_corner
  lappend lines [format "%-24s %7d %8d %6.1f%% %7s %7s %7s %7s %7d %7d %s" $class $chain_count $buffers \
    [expr {$hold_total ? 100.0 * $buffers / $hold_total : 0.0}] $skew $delay $slack $bare $short $under $by_corner]
}
lappend lines [format "%-24s %7d %8d" all [llength $chains] $chained]
lappend lines "scan inputs fed through hold buffers: $buffered_scan_inputs of $scan_inputs"

lappend lines ""
lappend lines "hold buffers by class and clock pair, port or SRAM pin"
lappend lines [format "%-24s %-28s %7s %8s %7s %7s %7s %7s" class group chains buffers skew bare short under]
foreach class $classes {
  foreach key [lsort [dict keys $by_group]] {
    if {[lindex $key 0] ne $class} {
      continue
    }
    lassign [summary [dict get $by_group $key]] chain_count buffers skew delay slack bare short under
    lappend lines [format "%-24s %-28s %7d %8d %7s %7s %7d %7d" $class [lindex $key 1] $chain_count $buffers \
      $skew $bare $short $under]
  }
}

# The typical chain of a group is the one at its median bare slack.
set examples {}
lappend lines ""
lappend lines "typical and longest chain of each group"
foreach class $classes {
  foreach key [lsort [dict keys $by_group]] {
    if {[lindex $key 0] ne $class || $class eq "no hold path"} {
      continue
    }
    set group_records [dict get $by_group $key]
    set sorted [lsort -real -command {apply {{a b} {expr {[dict get $a bare] < [dict get $b bare] ? -1 : 1}}}} $group_records]
    set typical [lindex $sorted [expr {[llength $sorted] / 2}]]
    set longest $typical
    foreach record $group_records {
      if {[dict get $record buffers] > [dict get $longest buffers]
          || ([dict get $record buffers] == [dict get $longest buffers] && [dict get $record delay] > [dict get $longest delay])} {
        set longest $record
      }
    }
    foreach label {typical longest} record [list $typical $longest] {
      set title "[join $key {, }], $label"
      lappend lines "$title: [dict get $record head], [dict get $record buffers] buffers,\
[dict get $record start] to [dict get $record end] at [dict get $record corner],\
skew [ps [dict get $record skew]], delay [ps [dict get $record delay]], slack [ps [dict get $record slack]]"
      lappend examples [list $title $record]
    }
  }
}

# Full reports of the example paths, for the run records.
if {[info exists ::env(PATHS_FILE)] && $::env(PATHS_FILE) ne ""} {
  set paths_file [open $::env(PATHS_FILE) w]
  foreach example $examples {
    lassign $example title record
    tee -quiet -variable text [list report_checks -path_delay min -corner [dict get $record corner] \
      -through [get_pins [dict get $record head]/A] -format full_clock_expanded -digits 1]
    puts $paths_file "$title\n$text\n"
  }
  close $paths_file
}

lappend lines ""
foreach message $faults {
  lappend lines "miss: $message"
}
lappend lines "cell kinds: [expr {[llength $faults] ? "MISS" : "pass"}]"

set report [open $::env(REPORT_FILE) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {[llength $faults] > 0} {
  exit 1
}
