source [file join [file dirname [info script]] .. flow platform.tcl]

# LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corners
read_def $::env(DEF_FILE)

# CLOCKS
# Only arrival times are read here, so the clocks start at the ports with no
# latency or uncertainty, and there are no derates.
set core_period 888.9
create_clock -name core -period $core_period [get_ports core_clk]
create_clock -name rx_a -period $core_period [get_ports rx_a_clk]
create_clock -name rx_b -period $core_period [get_ports rx_b_clk]
create_clock -name mgmt -period 10000 [get_ports mgmt_clk]
create_generated_clock -name tx_a -source [get_ports core_clk] -divide_by 1 [get_ports tx_a_clk]
create_generated_clock -name tx_b -source [get_ports core_clk] -divide_by 1 [get_ports tx_b_clk]
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PARASITICS
# A routed layout must bring its extraction. Only a placed one is estimated.
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics "extracted ([file tail $::env(SPEF_FILE)])"
} else {
  set_wire_parasitics
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ARRIVALS
# Rise and fall arrivals at a pin, early and late, for each clock edge that
# launches a path to it: {clock edge} -> {rise_early rise_late fall_early fall_late}.
# A dash stands for a transition that never arrives.
proc arrivals {pin} {
  tee -quiet -variable text [list report_arrival -digits 3 $pin]
  set found [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      dict set found [list $clock $edge] [list $rise_early $rise_late $fall_early $fall_late]
    }
  }
  return $found
}
