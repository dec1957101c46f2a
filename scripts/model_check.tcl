source [file join [file dirname [info script]] .. flow platform.tcl]

set side $::env(SIDE)
set mode $::env(MODE)
set corner $::env(CORNERS)
read_lef $tech_lef
read_corners

# DESIGN
# The flat side is the routed netlist with its extraction. The model side is
# the timing model alone, under a top that passes every port straight through.
if {$side eq "flat"} {
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST_FILE)
  link_design lilac_frm
  read_spef $::env(SPEF_FILE)
} else {
  read_lef $::env(ABSTRACT_FILE)
  read_liberty -corner $corner $::env(MODEL_FILE)
  set source [open $::env(MODEL_FILE)]
  set library ""
  regexp -line {^library \((\S+)\)} [read $source 1000] -> library
  close $source
  set buses [dict create]
  foreach pin [get_lib_pins */lilac_frm/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      set width [expr {$bit + 1}]
      if {[dict exists $buses $bus]} {
        set width [expr {max($width, [lindex [dict get $buses $bus] 1])}]
      }
      dict set buses $bus [list $direction $width]
    } elseif {![dict exists $buses $name]} {
      dict set buses $name [list $direction 0]
    }
  }
  set ports [lsort [dict keys $buses]]
  set wrapper [file join $::env(WORK_DIR) model_top_${mode}_$corner.v]
  set text [open $wrapper w]
  puts $text "module model_top ([join $ports {, }]);"
  foreach port $ports {
    lassign [dict get $buses $port] direction width
    set keyword [expr {$direction eq "output" ? "output" : "input"}]
    if {$width > 0} {
      puts $text "  $keyword \[[expr {$width - 1}]:0\] $port;"
    } else {
      puts $text "  $keyword $port;"
    }
  }
  puts $text "  lilac_frm u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
  puts $text "endmodule"
  close $text
  read_verilog $wrapper
  link_design model_top
}

# CONSTRAINTS
# Both sides get the same plain constraints: every port at zero delay against
# its interface clock, no driving cell and no uncertainty, so a slack at a
# port is the block's own arc. Both also take the derates of the constraints
# that the model was written from, as a top applies them to every cell. Shift
# runs every clock at 10 ns and times the transmit pins against core, as the
# shift constraints do.
if {$mode eq "func"} {
  set period 888.9
  set test_value 0
} else {
  set period 10000
  set test_value 1
}
create_clock -name core -period $period [get_ports core_clk]
create_clock -name rx_a -period $period [get_ports rx_a_clk]
create_clock -name rx_b -period $period [get_ports rx_b_clk]
create_clock -name mgmt -period 10000 [get_ports mgmt_clk]
create_generated_clock -name tx_a -source [get_ports core_clk] -divide_by 1 [get_ports tx_a_clk]
create_generated_clock -name tx_b -source [get_ports core_clk] -divide_by 1 [get_ports tx_b_clk]
set_propagated_clock [all_clocks]

set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]
set_load 5 [all_outputs]

set source [open $::env(MODEL_SDC)]
while {[gets $source line] >= 0} {
  if {[string match "set_timing_derate*" $line]} {
    eval $line
  }
}
close $source

# Resets have no hold check, as in the block's own constraints.
set_false_path -hold -from [get_ports {core_rst_n rx_a_rst_n rx_b_rst_n mgmt_rst_n}]

set groups {
  rx_a {rx_a_data* rx_a_rst_n}
  rx_b {rx_b_data* rx_b_rst_n}
  core {xbo_credit xbo_ready xbi_valid xbi_data* xbi_side* xbo_valid xbo_data* xbo_side*
        xbi_credit xbi_ready core_rst_n scan_in* scan_out*}
  mgmt {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* mgmt_rst_n}
}
if {$mode eq "func"} {
  lappend groups tx_a tx_a_data* tx_b tx_b_data*
} else {
  dict lappend groups core tx_a_data* tx_b_data*
}
foreach {clock patterns} $groups {
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set_input_delay -clock $clock 0 $port
    } else {
      set_output_delay -clock $clock 0 $port
    }
  }
}

# SLACKS
# Worst setup and hold slack through each data port, and the arrival of the
# forwarded transmit clocks at their output pins.
proc value {number} {
  if {$number eq "" || ![string is double -strict $number] || abs($number) > 1e20} {
    return "-"
  }
  return [format %.2f $number]
}

proc clock_arrival {port edge side} {
  tee -quiet -variable text [list report_arrival -digits 3 [get_ports $port]]
  foreach line [split $text "\n"] {
    if {[regexp {\) r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
      set early [expr {$edge eq "rise" ? $rise_early : $fall_early}]
      set late [expr {$edge eq "rise" ? $rise_late : $fall_late}]
      return [expr {$side eq "early" ? $early : $late}]
    }
  }
  return ""
}

set output [open $::env(OUTPUT_FILE) w]
puts $output "# side $side mode $mode corner $corner"
if {$side eq "model"} {
  puts $output "# library $library"
}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in {core_clk rx_a_clk rx_b_clk mgmt_clk tx_a_clk tx_b_clk}} {
    continue
  }

  # A port that reaches no register reads as zero slack, not as untimed.
  set object [get_ports $port]
  set setup [value [get_property $object slack_max]]
  set hold [value [get_property $object slack_min]]
  if {$setup in {- 0.00} && [llength [find_timing_paths -from $object]] == 0
      && [llength [find_timing_paths -to $object]] == 0} {
    set setup -
    set hold -
  }
  puts $output "$port $setup $hold"
}
foreach port {tx_a_clk tx_b_clk} {
  puts $output "$port:clock [value [clock_arrival $port rise late]] [value [clock_arrival $port rise early]]"
}
close $output
