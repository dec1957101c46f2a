# CLOCKS
set core_period 888.9

create_clock -name core -period $core_period [get_ports core_clk]
create_clock -name rx_a -period $core_period [get_ports rx_a_clk]
create_clock -name rx_b -period $core_period [get_ports rx_b_clk]
create_clock -name mgmt -period 10000 [get_ports mgmt_clk]

# Forwarded transmit clocks, core through each lane's clock gate
create_generated_clock -name tx_a -source [get_ports core_clk] -divide_by 1 [get_ports tx_a_clk]
create_generated_clock -name tx_b -source [get_ports core_clk] -divide_by 1 [get_ports tx_b_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    # Ideal clocks leave out the clock gate and port buffer that only the forwarded clock
    # passes, so before the tree they stand in as latency (SS estimate).
    set_clock_latency 60 [get_clocks {tx_a tx_b}]
}

# MODE
# A layout run may set test_pins_free, so that shift paths get hold repair in the same run.
if {![info exists ::test_pins_free] || !$::test_pins_free} {
    # Functional mode: scan shift is off and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: resets pass through their synchronizers, not around them
    set_case_analysis 0 [get_ports test_mode]
}

# ENVIRONMENT AND CROSSINGS
set crossing_bound $core_period
source [file join [file dirname [info script]] lilac_frm_common.sdc]
source /opt/signoff/sdc.tcl

# RECEIVE LANES
# Data is valid from 130 ps before to 130 ps after the forwarded edge that captures it, so the
# delays count from the previous edge at the clock pin.
set_input_delay -clock rx_a -max [expr {$core_period - 130}] [get_ports rx_a_data*]
set_input_delay -clock rx_a -min 130 [get_ports rx_a_data*]
set_input_delay -clock rx_b -max [expr {$core_period - 130}] [get_ports rx_b_data*]
set_input_delay -clock rx_b -min 130 [get_ports rx_b_data*]

# TRANSMIT LANES
# Every pin must switch within 60 ps of its lane's forwarded rising edge at the pin. Both checks
# are moved onto that same edge, so setup bounds the late side and hold the early side.
set_output_delay -clock tx_a -max -60 [get_ports tx_a_data*]
set_output_delay -clock tx_a -min 60 [get_ports tx_a_data*]
set_output_delay -clock tx_b -max -60 [get_ports tx_b_data*]
set_output_delay -clock tx_b -min 60 [get_ports tx_b_data*]
# Transmit window: setup is checked on the launching edge itself, not one cycle later
set_multicycle_path -setup 0 -to [get_ports {tx_a_data* tx_b_data*}]
# Transmit window: hold follows setup onto the launching edge
set_multicycle_path -hold -1 -to [get_ports {tx_a_data* tx_b_data*}]

# CROSSBAR
set outside [at_mean_arrival core]
set xbar_inputs [get_ports {xbo_credit xbo_ready xbi_valid xbi_data* xbi_side*}]
set xbar_outputs [get_ports {xbo_valid xbo_data* xbo_side* xbi_credit xbi_ready}]
set_input_delay {*}$outside -max 400 $xbar_inputs
set_input_delay {*}$outside -min 0 $xbar_inputs
set_output_delay {*}$outside -max 445 $xbar_outputs
set_output_delay {*}$outside -min 0 $xbar_outputs

# REGISTER PORT
set outside [at_mean_arrival mgmt]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$outside -max 4000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 4000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# SCAN PORTS
scan_port_delays 400 445
