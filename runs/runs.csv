run,level,revision,stage,wns_ps,tns_ps,hold_ps,placement_overflow,global_route_overflow,drc,area_um2,utilization_pct,record
slice_placement_base,vrs_slice,base,3_place,59.6,0,-14.3,0.099,not run,not routed,4153,44.7,slice_placement_base.rst
top_placement_base,vrs_top,base,3_place,36.4,0,-3.1,0.098,77,not routed,3872,24.8,top_placement_base.rst
slice_placement_base_2,vrs_slice,base,3_place,39.0,0,-13.7,0.099,not run,not routed,4167,45.0,slice_placement_base.rst
slice_route_base_1,vrs_slice,base,6_final sign-off run 1,-6.4,not recorded,8.2,not recorded,0,0,4699.8,50.7,slice_route_base.rst
slice_route_base_2,vrs_slice,base,6_final sign-off run 2 (ECO),3.3,0,-1.7,not recorded,0,0,4719.3,51.0,slice_route_base.rst
slice_route_base_3,vrs_slice,base,6_final sign-off runs 3 to 6 (ECO round 3),1.6,0,9.4,not recorded,0,0,4754.4,51.3,slice_route_base.rst
top_route_base_A,vrs_top,base,4_cts (stock tree),-558.7,not recorded,-134.1,not recorded,228,not routed,not recorded,not recorded,top_route_base.rst
top_route_base_D,vrs_top,base,5_1_grt stopped,-338.8,-370.4,15.0,not recorded,625 after 5 rounds,not routed,not recorded,not recorded,top_route_base.rst
top_route_base_E,vrs_top,base,6_final sign-off run 1,-29.0,-29.0,-69.3,not recorded,0,37742 V6.S.1-2-3,4727.5,18.3,top_route_base.rst
slice_scan_order_trial,vrs_slice,base,5_1_grt (detailed route stopped),14.8,0,15.0,not recorded,0,not routed,4539.3,49.0,slice_route_base.rst
top_route_base_F1,vrs_top,base,5_2_route killed (out of memory beside a slice trial),20.1,0,15.0,not recorded,0,not routed,not recorded,not recorded,top_route_base.rst
top_route_base_F,vrs_top,base,6_final sign-off run 2 (routed ECO),-34.3,-38.7,5.7,not recorded,0,0,4798.9,18.6,top_route_base.rst
top_route_base_G,vrs_top,base,6_final (ECO with wider margins; slack electrical clocks only),-18.1,-18.3,3.5,not recorded,0,not checked,not recorded,not recorded,top_route_base.rst
top_tree_trials_F,vrs_top,base,4_cts on run F's placement (tree variants),not recorded,not recorded,15.0,not recorded,not run,not routed,not recorded,not recorded,closure_base.rst
top_route_base_H_trial,vrs_top,base,4_cts with views of the slice's tree stage (stopped on RSZ-0060),not recorded,not recorded,not recorded,not recorded,not run,not routed,not recorded,not recorded,closure_base.rst
slice_route_base_7,vrs_slice,base,6_final sign-off run 8 (SIGNOFF PASS),24.3,0,2.8,not recorded,0,0,4464.4,48.2,closure_base.rst
top_route_base_H,vrs_top,base,6_final sign-off run 4,-114.6,-7179,-6.4,not recorded,0,0,5281.3,20.5,closure_base.rst
top_route_base_I_first,vrs_top,base,5_1_grt (detailed route stopped; placed again with the port registers held),-43.4,-1311.7,not recorded,not recorded,0,not routed,not recorded,not recorded,closure_base.rst
top_route_base_I,vrs_top,base,6_final sign-off run 6 (SIGNOFF PASS),12.3,0,12.9,not recorded,0,0,5153.4,20.0,closure_base.rst
slice_final_place,vrs_slice,final,3_place,31.3,0,not recorded,not recorded,not run,not routed,4387.6,47.4,final_slice.rst
slice_final_route,vrs_slice,final,5_2_route,-44.4,not recorded,3.2,not recorded,0,0,not recorded,not recorded,final_slice.rst
slice_final_signoff_1,vrs_slice,final,6_final sign-off run 1 (FAIL: ir 0.879%),5.2,0,0.4,not recorded,0,0,4639.3,not recorded,final_slice.rst
top_final_trial,vrs_top,final,5_1_grt (stopped; slice views to change),-42.4,-1060.7,not recorded,not recorded,0,not routed,not recorded,not recorded,final_top.rst
slice_final_band,vrs_slice,final,"6_final sign-off run 2 (FAIL: ir 0.873%, setup, hold, clock slew; band density taken out again)",-19.3,-502.1,-2.2,not recorded,0,0,4752.0,51.3,final_slice.rst
slice_final_band_registers,vrs_slice,final,5_2_route (registers out of the band),-9.5,not recorded,0.7,not recorded,0,0,not recorded,not recorded,final_slice.rst
slice_final_signoff_3,vrs_slice,final,6_final sign-off run 3 (FAIL: setup -10.3 ps; ir passes),-10.3,-169.2,1.2,not recorded,0,0,4633.5,50.0,final_slice.rst
slice_final_signoff_4,vrs_slice,final,6_final with threshold swaps; sign-off run 4 (SIGNOFF PASS),11.3,0,1.2,not recorded,0,0,4633.5,50.0,final_slice.rst
top_final_1,vrs_top,final,5_1_grt on the third final slice's views,-44.4,-874.8,not recorded,not recorded,0,not routed,not recorded,not recorded,final_top.rst
top_final_1_routed,vrs_top,final,"6_final; sign-off --only slack,frozen (FAIL: setup -11.9 ps)",-11.9,-137.1,1.7,not recorded,0,0,not recorded,not recorded,final_top.rst
top_final_1_vt,vrs_top,final,"6_final with threshold swaps; sign-off --only slack,frozen passes (no full run)",11.1,0,1.7,not recorded,0,0,not recorded,not recorded,final_top.rst
top_final_1_signoff_1,vrs_top,final,"6_final with threshold swaps; sign-off run 1 (FAIL: electrical, clock slew 324.0 ps at two near leaf buffers)",11.1,0,1.7,not recorded,0,0,not recorded,not recorded,final_top.rst
top_final_2,vrs_top,final,"6_final, ECO with a clock repeater; sign-off run 2 (FAIL: electrical 320.3 ps at two gate SE pins, routing 1 M3 spacing marker)",15.0,0,6.1,not recorded,0,1,5099.6,19.8,final_top.rst
top_final_3,vrs_top,final,"6_final with slew swaps in the finish; sign-off run 3 (SIGNOFF OPEN: routing 1 M3 spacing marker pending)",15.0,0,6.1,not recorded,0,1,5099.6,19.8,final_top.rst
top_final_4,vrs_top,final,"6_final with slice clock swaps and the supply via repair in the finish; sign-off run 4 (SIGNOFF PASS)",15.0,0,6.1,not recorded,0,0,5099.6,19.8,final_top.rst
top_final_5,vrs_top,final,"6_final of run 4 with the bench that places instance pairs one bit apart; sign-off run 5 (SIGNOFF PASS), final slice run 5 (SIGNOFF PASS)",15.0,0,6.1,not recorded,0,0,5099.6,19.8,final_top.rst
clean_run_slice_base,vrs_slice,base,"6_final of the clean-checkout make signoff of bfa7ca5 (release 1.0); sign-off SIGNOFF PASS",24.3,0,2.8,not recorded,0,0,4464.4,48.2,release.rst
clean_run_top_base,vrs_top,base,"6_final of the clean-checkout make signoff of bfa7ca5 (release 1.0); sign-off SIGNOFF PASS",12.3,0,12.9,not recorded,0,0,5153.4,20.0,release.rst
clean_run_slice_final,vrs_slice,final,"6_final of the clean-checkout make signoff of bfa7ca5 (release 1.0); sign-off SIGNOFF PASS",11.3,0,1.2,not recorded,0,0,4633.5,50.0,release.rst
clean_run_top_final,vrs_top,final,"6_final of the clean-checkout make signoff of bfa7ca5 (release 1.0); sign-off SIGNOFF PASS",15.0,0,6.1,not recorded,0,0,5099.6,19.8,release.rst
top_tree_release_rebuilt,vrs_top,base,"4_cts of commit 04d12ee rebuilt on this machine; 9,217 hold buffers as run I",27.1,0,8.8,not recorded,not run,not routed,5115.6,not recorded,top_hold_base.rst
top_tree_trial_C,vrs_top,base,"4_cts: trunk to the middle and H, shift margin 8 ps, slice balance in passes; 4,604 hold buffers",-3.5,not recorded,4.0,not recorded,not run,not routed,4770.9,not recorded,top_hold_base.rst
top_tree_trial_K,vrs_top,base,"4_cts: trial I with flow margin 10 ps; 3,930 hold buffers",-3.5,not recorded,4.0,not recorded,not run,not routed,4721.8,not recorded,top_hold_base.rst
top_tree_trial_L,vrs_top,base,"4_cts of commit 47e6412: gates beside the port on a branch of their own; 2,199 hold buffers",5.0,not recorded,7.7,not recorded,not run,not routed,4573.2,not recorded,top_hold_base.rst
top_route_trial_L,vrs_top,base,"5_2_route of trial L, extracted, before the ECO",-46.6,not recorded,-30.7,not recorded,not recorded,1,not recorded,not recorded,top_hold_base.rst
top_signoff_trial_L,vrs_top,base,"6_final of trial L (commit 47e6412 flow); sign-off SIGNOFF FAIL on port skew (83.6 ps at FF) and setup; 4,633 hold buffers",-35.6,-690.9,1.9,not recorded,not recorded,0,4764.3,not recorded,top_hold_base.rst
slice_rebuilt_mend,vrs_slice,base,"6_final rebuilt from an empty build folder on the flow of 7340714; sign-off SIGNOFF PASS, 29 checks, with the fabric reset bench cases",24.3,0,2.8,not recorded,0,0,4464.4,48.2,fabric_reset.rst
top_grt_mend,vrs_top,base,"5_1_grt of the fabric reset mend on the flow of 7340714 (release 1.0's); 8,842 hold buffers after the tree; flow's estimate",1.8,0,-24.8,not recorded,0,not routed,not recorded,not recorded,fabric_reset.rst
top_signoff_mend,vrs_top,base,"6_final of the fabric reset mend on the flow of 054ea54, ECO on the layers' full capacity; make signoff-top at 9230327: SIGNOFF FAIL on slack and slew (368.4 ps at two clock gate SE pins); flat hold +2.8 ps at FF",-12.8,-35.5,not recorded,not recorded,0,not recorded,5173.6,20.0,fabric_reset.rst
top_eco_far_loads,vrs_top,base,"5_route of the flow of 42acec8: routed ECO with 7 far-load repeaters and 820 hold buffers, 0 markers; ECO estimate setup +12.5 ps before repair; finish and sign-off not run",not recorded,not recorded,not recorded,not recorded,0,0,not recorded,not recorded,fabric_reset.rst
top_signoff_far_loads,vrs_top,base,"6_final of the flow of 42acec8 (far-load repeaters in the ECO, finish swaps); make signoff-top at c833e01: sign-off run 5 failed only the record (excepted endpoints 302 against 188), run 6 after --record: SIGNOFF PASS; flat timing, scan and level checks pass",5.8,0,6.4,not recorded,0,0,5178.7,20.1,fabric_reset.rst
slice_final_mend,vrs_slice,final,"6_final of the flow of 42acec8 on the RTL of the mend (slice RTL unchanged); make signoff-slice REV=final at c833e01: SIGNOFF PASS, 30 checks; scan shift passes",11.3,0,1.2,not recorded,0,0,4633.5,not recorded,fabric_reset.rst
top_final_grt_mend,vrs_top,final,"5_1_grt of the final top with the mend on the flow of c833e01; 8,150 hold buffers after the tree; flow's estimate",-23.8,-47.7,not recorded,not recorded,0,not routed,not recorded,not recorded,fabric_reset.rst
top_final_route_mend,vrs_top,final,"5_2_route of the final top with the mend on the flow of c833e01; 19 iterations, 1 h 42 min, peak 44.1 GB; ECO not run",not recorded,not recorded,not recorded,not recorded,0,0,not recorded,not recorded,fabric_reset.rst
top_final_eco_mend,vrs_top,final,"5_route of the final top with the mend (ECO on the flow of c833e01: 0 clock repeaters, 6 far-load repeaters, 955 hold buffers); 64 iterations, 1 h 54 min, peak 41.8 GB; 1 M3 spacing marker left for the finish; flow's estimate after repair",24.9,0,not recorded,not recorded,0,1,not recorded,not recorded,fabric_reset.rst
top_final_signoff_open,vrs_top,final,"6_final with the via moved by the repair of c833e01; first sign-off stopped after routing, lvs and parasitics failed on the open of net12171",not recorded,not recorded,not recorded,not recorded,0,1 open,not recorded,not recorded,fabric_reset.rst
top_final_signoff_mend,vrs_top,final,"6_final with the repair of 060abbf (riser joints kept); make signoff-top REV=final at 060abbf: SIGNOFF PASS, 31 checks; flat timing, scan and level checks pass",4.9,0,2.2,not recorded,0,0,5105.7,19.8,fabric_reset.rst
