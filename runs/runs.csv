run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
place_first_rtl,6a0a754,place,0.058,0.000,-0.007,0.099,,17170,
place_flops_lvt,dd778b2,place,0.056,0.000,-0.008,0.100,,17156,14671
early_sdc,6a0a754,early,,,,,,,
place_flops_sized,1152200,place,0.078,0.000,-0.007,0.100,,17172,14949
