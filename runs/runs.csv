run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
first_synthesis,synthesis,-0.257,,,,,24923.7,62918
placed_trial,detail placement,0.0086,0.0,,,,27556.4,71319
first_full_pass,routed,-0.0148,-0.0757,0.0036,,68,28958.1,85340
