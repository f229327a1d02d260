run,level,revision,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,record
slice_placement_base,vrs_slice,base,3_place,59.6,0,-14.3,0.099,not routed,4153,44.7,slice_placement_base.rst
