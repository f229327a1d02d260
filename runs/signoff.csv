name,figure,value
vrs_slice-base,bench_hit_latency_cycles,14
vrs_slice-base,bench_lookups_per_kcycle,8000
vrs_slice-base,cell_area_um2,4464.41
vrs_slice-base,core_area_um2,10899.4
vrs_slice-base,die_area_um2,11367.5
vrs_slice-base,excepted_endpoints,0
vrs_slice-base,exceptions,2
vrs_slice-base,hold_slack_ns,0.002784
vrs_slice-base,period_ns,1.25
vrs_slice-base,power_mw,16.8924
vrs_slice-base,setup_slack_ns,0.024274
vrs_slice-base,synth_cells,29691
vrs_slice-base,timed_endpoints,19838
vrs_slice-base,wire_length_um,210455
vrs_slice-final,bench_hit_latency_cycles,14
vrs_slice-final,bench_lookups_per_kcycle,8000
vrs_slice-final,cell_area_um2,4633.49
vrs_slice-final,core_area_um2,10899.4
vrs_slice-final,die_area_um2,11367.5
vrs_slice-final,excepted_endpoints,0
vrs_slice-final,exceptions,2
vrs_slice-final,hold_slack_ns,0.001198
vrs_slice-final,period_ns,1.25
vrs_slice-final,power_mw,16.918
vrs_slice-final,setup_slack_ns,0.01132
vrs_slice-final,synth_cells,31559
vrs_slice-final,timed_endpoints,20482
vrs_slice-final,wire_length_um,248817
vrs_top-base,bench_hit_latency_cycles,14
vrs_top-base,bench_lookups_per_kcycle,8000
vrs_top-base,cell_area_um2,5153.45
vrs_top-base,core_area_um2,116760
vrs_top-base,die_area_um2,123023
vrs_top-base,excepted_endpoints,302
vrs_top-base,exceptions,16
vrs_top-base,hold_slack_ns,0.012886
vrs_top-base,max_delays_ns,1.25
vrs_top-base,period_ns,1.25
vrs_top-base,power_mw,143.833
vrs_top-base,setup_slack_ns,0.012303
vrs_top-base,synth_cells,18583
vrs_top-base,timed_endpoints,32714
vrs_top-base,wire_length_um,638604
vrs_top-final,bench_hit_latency_cycles,14
vrs_top-final,bench_lookups_per_kcycle,8000
vrs_top-final,cell_area_um2,5099.62
vrs_top-final,core_area_um2,116760
vrs_top-final,die_area_um2,123023
vrs_top-final,excepted_endpoints,302
vrs_top-final,exceptions,16
vrs_top-final,hold_slack_ns,0.006149
vrs_top-final,max_delays_ns,1.25
vrs_top-final,period_ns,1.25
vrs_top-final,power_mw,143.943
vrs_top-final,setup_slack_ns,0.015033
vrs_top-final,synth_cells,18489
vrs_top-final,timed_endpoints,32714
vrs_top-final,wire_length_um,645166
