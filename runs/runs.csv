run,level,revision,stage,wns_ps,tns_ps,hold_ps,placement_overflow,global_route_overflow,drc,area_um2,utilization_pct,record
slice_placement_base,vrs_slice,base,3_place,59.6,0,-14.3,0.099,not run,not routed,4153,44.7,slice_placement_base.rst
top_placement_base,vrs_top,base,3_place,36.4,0,-3.1,0.098,77,not routed,3872,24.8,top_placement_base.rst
slice_placement_base_2,vrs_slice,base,3_place,39.0,0,-13.7,0.099,not run,not routed,4167,45.0,slice_placement_base.rst
