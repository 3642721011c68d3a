run,level,stage,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2,note
avu_place_1,avu,3_place,-139.7,-3.2,,,,,counters at the channel cross; scan and reset-release exceptions; joined scan chains; through-bus repeaters
avu_place_2,avu,3_place,57.9,0.0,-5.8,,,113107,guides dropped before repair; counter and result guides; through-bus drivers fixed
