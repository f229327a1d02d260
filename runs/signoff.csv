name,figure,value
vrs_slice-base,bench_hit_latency_cycles,14
vrs_slice-base,bench_lookups_per_kcycle,8000
vrs_slice-base,cell_area_um2,4754.39
vrs_slice-base,core_area_um2,10899.4
vrs_slice-base,die_area_um2,11367.5
vrs_slice-base,excepted_endpoints,0
vrs_slice-base,exceptions,2
vrs_slice-base,hold_slack_ns,0.009441
vrs_slice-base,period_ns,1.25
vrs_slice-base,power_mw,16.9582
vrs_slice-base,setup_slack_ns,0.001569
vrs_slice-base,synth_cells,29691
vrs_slice-base,timed_endpoints,19838
vrs_slice-base,wire_length_um,207728
