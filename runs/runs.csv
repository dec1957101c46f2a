run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
first_synthesis,synthesis,-0.257,,,,,24923.7,62918
placed_trial,detail placement,0.0086,0.0,,,,27556.4,71319
