# CLOCKS
set shift_period 10000

create_clock -name core -period $shift_period [get_ports core_clk]
create_clock -name rx_a -period $shift_period [get_ports rx_a_clk]
create_clock -name rx_b -period $shift_period [get_ports rx_b_clk]
create_clock -name mgmt -period $shift_period [get_ports mgmt_clk]

# Forwarded transmit clocks, core through each lane's clock gate
create_generated_clock -name tx_a -source [get_ports core_clk] -divide_by 1 [get_ports tx_a_clk]
create_generated_clock -name tx_b -source [get_ports core_clk] -divide_by 1 [get_ports tx_b_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: every chain shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset ports reach the registers around their synchronizers
set_case_analysis 1 [get_ports test_mode]

# ENVIRONMENT AND CROSSINGS
set crossing_bound $shift_period
source [file join [file dirname [info script]] lilac_frm_common.sdc]
source /opt/signoff/sdc.tcl

# RECEIVE LANES
set outside [at_mean_arrival rx_a]
set_input_delay {*}$outside -max 3000 [get_ports rx_a_data*]
set_input_delay {*}$outside -min 0 [get_ports rx_a_data*]
set outside [at_mean_arrival rx_b]
set_input_delay {*}$outside -max 3000 [get_ports rx_b_data*]
set_input_delay {*}$outside -min 0 [get_ports rx_b_data*]

# CORE PORTS
set outside [at_mean_arrival core]
set core_inputs [get_ports {xbo_credit xbo_ready xbi_valid xbi_data* xbi_side*}]
set core_outputs [get_ports {tx_a_data* tx_b_data* xbo_valid xbo_data* xbo_side* xbi_credit xbi_ready}]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# REGISTER PORT
set outside [at_mean_arrival mgmt]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$outside -max 3000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 3000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# SCAN PORTS
scan_port_delays 3000 3000
