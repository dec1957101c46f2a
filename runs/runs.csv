run,stage,source,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
first_synthesis,synthesis,synthesis,-0.257,,,,,24923.7,62918
placed_trial,detail placement,flow,0.0086,0.0,,,,27556.4,71319
first_full_pass,routed,sign-off,-0.0148,-0.0757,0.0036,,68,28958.1,85340
lane_clocks,routed,sign-off,0.0056,0.0,0.0042,,,,
second_full_pass,routed,sign-off,0.004337,0.0,0.006734,1748,0,29116.5,88705
clock_gates,routed,flow,0.00467,0.0,0.00661,2064,,28879.0,84813
fifo_bands,global route (stopped),flow,-0.176,-7.808,,,,,74156
scan_enable_root,routed,flow,0.00849,0.0,0.00934,,,28743.9,82527
m7_pitch,routed,flow,0.00582,0.0,0.00922,842,,28934.1,85840
leaf_span,routed,sign-off (slack and electrical only),0.005802,0.0,0.008313,,,29096.1,87468
receive_trees_e5,routed,flow,0.00612,0.0,0.00445,1087,,28864.4,82207
descriptor_row_f1,routed,flow,0.01057,0.0,0.00899,423,,28896.8,83187
hold_padding_f2,routed,flow,0.01029,0.0,0.00295,533,,28712.2,80111
closure_pass,routed,sign-off (whole run),0.010819,0.0,0.003883,372,0,28659.8,79224
ir_grid_pdn,routed,flow,-0.0052,,-0.0058,,,,
ir_grid_tx,routed,flow,0.01225,0.0,0.00316,,,,79687
release,routed,sign-off (whole run),0.011903,0.0,0.001688,615,0,28681.4,79691
baseline_1_0,routed,release layout (measurements only),0.011903,0.0,0.001688,615,0,28681.4,79691
