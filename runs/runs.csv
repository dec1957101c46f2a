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
trial_a_sram_gates,routed,flow,0.0076,0.0,0.0042,627,2184,28781.7,80961
trial_b_placer_repair_off,routed,flow,0.0108,0.0,0.0042,1003,2184,28749.0,79424
trial_c_region_reserve,routed,flow,0.0104,0.0,0.0056,1355,2184,28780.2,81145
trial_d_region_reserve_placer_off,routed,flow,0.0115,0.0,0.0069,3516,2184,28702.0,78694
trial_e_notch_pockets,routed,flow,0.0119,0.0,0.007,775,0,28672.7,78256
trial_f_notch_pockets_placer_kept,routed,flow,0.0102,0.0,0.0066,491,0,28781.0,81297
trial_g_upper_layer_reserve,routed,flow,0.0119,0.0,0.0047,43,0,28670.0,78182
trial_g_signoff,routed,sign-off (size placement routing power slack electrical),0.012025,,0.002259,43,1,28670.0,78182
trial_k_port_reserve,routed,flow,0.0108,0.0,0.0081,27,0,28776.7,80035
trial_k_signoff,routed,sign-off (size placement routing power slack electrical),0.010585,,0.0042,27,0,28776.7,80035
trial_k3_hold_reserve_10,routed,flow,0.0108,0.0,0.0108,27,0,28879.6,81797
synthesis_area_goal,synthesis,synthesis,,,,,,25163.2,65439
trial_m_sram_trim_delay_cells,routed,flow,0.0115,0.0,0.0109,51,0,28900.7,81990
trial_n_sram_gate_at_pin,routed,flow,0.011,0.0,0.011,23,0,28897.6,81833
release_1_1_first,routed,sign-off (whole run with the release bars; failed electrical and record),0.0109,,0.0085,23,0,28897.6,81833
release_1_1_eco_electrical,routed,sign-off (electrical) on the release layout with the ECO change,,,,23,,,81833
record_exceptions,routed,sign-off (exceptions with --record) on the layout of 2527064,,,,23,,,81833
release_1_1,routed,sign-off (whole run with the release bars; SIGNOFF PASS),0.0109,,0.0085,23,0,28897.6,81833
trial_1_2_a_scan_order,routed,sign-off (slack) on trial A of the Release 1.2 recovery,0.0103,,0.0041,38,,,76755
trial_1_2_b_hold_stage,routed,sign-off (slack) on trial B of the Release 1.2 recovery,0.0098,,0.0051,58,,,77279
trial_1_2_c_descriptor_blockages,routed,flow (trial C of the Release 1.2 recovery),0.0072,,,29,,,
trial_1_2_d_reverse_blockage,routed,flow (trial D of the Release 1.2 recovery; own clock report missed),0.0126,0.0,0.0056,31,0,14325.4,77236
trial_1_2_d2_port_leaves,routed,sign-off (slack; electrical; power) on trial D2 of the Release 1.2 recovery,0.012459,,0.002497,38,0,14318.2,77223
trial_1_2_e_floorplan_1_1,routed,flow (trial E of the Release 1.2 recovery),0.01003,0.0,0.00553,37,0,14301.3,77244
trial_1_2_e2_sideband_trim,routed,sign-off (slack; electrical) on trial E2 of the Release 1.2 recovery,0.011511,,0.004146,15,0,14301.1,77230
trial_1_2_f_hold_rounds,routed,sign-off (slack; electrical) and make record on trial F of the Release 1.2 recovery,0.011511,,0.0056,15,0,14301.1,77229
release_1_2,routed,sign-off (whole run with the release bars; SIGNOFF PASS),0.011511,,0.0056,15,0,14301.1,77229
repairs_1_3_first_layout,routed,sign-off (make record of size; placement; routing; exceptions; constrained; slack; power) on the first layout of the repaired RTL,0.01166,,0.005266,16,0,14377.5,78397
release_1_3,routed,sign-off (whole run with the release bars; SIGNOFF PASS),0.01166,,0.005266,16,0,14377.5,78397
