name,figure,value
lilac_frm,bench_fwd_cycles_per_flit,4
lilac_frm,bench_fwd_cycles_per_flit_short_chunks,6
lilac_frm,bench_rev_cycles_per_flit,4
lilac_frm,bench_rx_latency_cycles,14.67
lilac_frm,cell_area_um2,14377.5
lilac_frm,core_area_um2,59928.4
lilac_frm,die_area_um2,61012.8
lilac_frm,excepted_endpoints,6602
lilac_frm,exceptions,20
lilac_frm,hold_slack_ns,0.005266
lilac_frm,max_delays_ns,10.8889
lilac_frm,multicycles,-1
lilac_frm,period_ns,0.8889
lilac_frm,power_mw,78.7133
lilac_frm,setup_slack_ns,0.01166
lilac_frm,synth_cells,66079
lilac_frm,timed_endpoints,96070
lilac_frm,wire_length_um,1.22474e+06
