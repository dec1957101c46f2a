# ENVIRONMENT
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they carry twice the derate of the cells.
set macro_cells [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# CROSSINGS
# Receive lanes into core: Gray write pointers, Gray event counts and lane A's levels pass
# two-flop synchronizers, and a FIFO word is read only after its pointer has crossed.
set_max_delay -ignore_clock_latency -from [get_clocks rx_a] -to [get_clocks core] $crossing_bound
set_false_path -hold -from [get_clocks rx_a] -to [get_clocks core]
set_max_delay -ignore_clock_latency -from [get_clocks rx_b] -to [get_clocks core] $crossing_bound
set_false_path -hold -from [get_clocks rx_b] -to [get_clocks core]

# Core into the receive lanes: the Gray read pointer passes a two-flop synchronizer for the
# write side's full test.
set_max_delay -ignore_clock_latency -from [get_clocks core] -to [get_clocks rx_a] $crossing_bound
set_false_path -hold -from [get_clocks core] -to [get_clocks rx_a]
set_max_delay -ignore_clock_latency -from [get_clocks core] -to [get_clocks rx_b] $crossing_bound
set_false_path -hold -from [get_clocks core] -to [get_clocks rx_b]

# Register bridge: the request and answer levels pass synchronizers, and the address, write
# data and read data are held stable while they cross.
set_max_delay -ignore_clock_latency -from [get_clocks mgmt] -to [get_clocks core] $crossing_bound
set_false_path -hold -from [get_clocks mgmt] -to [get_clocks core]
set_max_delay -ignore_clock_latency -from [get_clocks core] -to [get_clocks mgmt] $crossing_bound
set_false_path -hold -from [get_clocks core] -to [get_clocks mgmt]

# RESETS
# The core and register port resets are asserted asynchronously and released through a reset
# synchronizer, and the lane resets pass two-flop synchronizers, so none has a clock of its own,
# only a bound.
set resets [get_ports {core_rst_n rx_a_rst_n rx_b_rst_n mgmt_rst_n}]
set_max_delay -ignore_clock_latency -from $resets $crossing_bound
set_false_path -hold -from $resets

# A lane reset reaches the data pin of each synchronizer's first stage, where no clocked path
# ends. The input delay on the lane's own clock gives those paths a start, and the bound above
# still sets their limit, since the link layer may change the reset at any time.
set_input_delay 0 -clock rx_a [get_ports rx_a_rst_n]
set_input_delay 0 -clock rx_b [get_ports rx_b_rst_n]

# SCAN PORTS
# Every chain stays inside one clock domain, so each scan port is timed against the clock of
# the registers that it reaches. Before stitching a port reaches none and has no delay.
proc scan_port_delays {input_delay output_delay} {
    set groups [dict create]
    foreach port [get_ports {scan_in[*] scan_out[*]}] {
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        set clock ""
        foreach pin $pins {
            set cell [get_cells -of_objects $pin]
            foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
                foreach found [get_property $clock_pin clocks] {
                    set clock [get_property $found name]
                }
            }
            if {$clock ne ""} {
                break
            }
        }
        if {$clock ne ""} {
            dict lappend groups $clock $port
        }
    }
    dict for {clock ports} $groups {
        set outside [at_mean_arrival $clock]
        foreach port $ports {
            if {[get_property $port direction] eq "input"} {
                set_input_delay {*}$outside -max $input_delay $port
                set_input_delay {*}$outside -min 0 $port
            } else {
                set_output_delay {*}$outside -max $output_delay $port
                set_output_delay {*}$outside -min 0 $port
            }
        }
    }
}
