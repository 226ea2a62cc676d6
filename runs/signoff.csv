name,figure,value
rlu_slice,bench_hit_latency_cycles,5
rlu_slice,bench_level_turnaround_cycles,4
rlu_slice,bench_miss_keys_per_cycle,0.907
rlu_slice,bench_mixed_keys_per_cycle,1
rlu_slice,bench_virus_from_ns,1703.6
rlu_slice,bench_virus_to_ns,5506.7
rlu_slice,cell_area_um2,5807.88
rlu_slice,cells_power_mw,16.1679
rlu_slice,core_area_um2,24439.3
rlu_slice,die_area_um2,25848.1
rlu_slice,excepted_endpoints,452
rlu_slice,exceptions,23
rlu_slice,hold_slack_ns,0.010121
rlu_slice,max_delays_ns,0.943
rlu_slice,period_ns,0.943
rlu_slice,power_mw,96.7255
rlu_slice,setup_slack_ns,0.086419
rlu_slice,synth_cells,28054
rlu_slice,timed_endpoints,35426
rlu_slice,wire_length_um,498453
rlu_slice_1200,bench_hit_latency_cycles,5
rlu_slice_1200,bench_level_turnaround_cycles,4
rlu_slice_1200,bench_miss_keys_per_cycle,0.907
rlu_slice_1200,bench_mixed_keys_per_cycle,1
rlu_slice_1200,bench_virus_from_ns,1899.7
rlu_slice_1200,bench_virus_to_ns,5250.1
rlu_slice_1200,cell_area_um2,5807.88
rlu_slice_1200,cells_power_mw,18.2434
rlu_slice_1200,core_area_um2,24439.3
rlu_slice_1200,die_area_um2,25848.1
rlu_slice_1200,excepted_endpoints,452
rlu_slice_1200,exceptions,23
rlu_slice_1200,hold_slack_ns,0.010121
rlu_slice_1200,max_delays_ns,0.833
rlu_slice_1200,period_ns,0.833
rlu_slice_1200,power_mw,109.11
rlu_slice_1200,setup_slack_ns,0.025419
rlu_slice_1200,synth_cells,28054
rlu_slice_1200,timed_endpoints,35426
rlu_slice_1200,wire_length_um,498453
rlu_slice_eco1,bench_hit_latency_cycles,5
rlu_slice_eco1,bench_level_turnaround_cycles,4
rlu_slice_eco1,bench_miss_keys_per_cycle,0.907
rlu_slice_eco1,bench_mixed_keys_per_cycle,1
rlu_slice_eco1,bench_virus_from_ns,1475.4
rlu_slice_eco1,bench_virus_to_ns,5281.3
rlu_slice_eco1,cell_area_um2,6598.65
rlu_slice_eco1,core_area_um2,24439.3
rlu_slice_eco1,die_area_um2,25848.1
rlu_slice_eco1,excepted_endpoints,452
rlu_slice_eco1,exceptions,22
rlu_slice_eco1,hold_slack_ns,0.009972
rlu_slice_eco1,max_delays_ns,0.943
rlu_slice_eco1,period_ns,0.943
rlu_slice_eco1,power_mw,99.6402
rlu_slice_eco1,setup_slack_ns,0.051326
rlu_slice_eco1,synth_cells,37858
rlu_slice_eco1,timed_endpoints,35044
rlu_slice_eco1,wire_length_um,532709
rlu_slice_eco2,bench_hit_latency_cycles,5
rlu_slice_eco2,bench_level_turnaround_cycles,4
rlu_slice_eco2,bench_miss_keys_per_cycle,0.907
rlu_slice_eco2,bench_mixed_keys_per_cycle,1
rlu_slice_eco2,bench_virus_from_ns,1475.4
rlu_slice_eco2,bench_virus_to_ns,5281.3
rlu_slice_eco2,cell_area_um2,6608.41
rlu_slice_eco2,core_area_um2,24439.3
rlu_slice_eco2,die_area_um2,25848.1
rlu_slice_eco2,excepted_endpoints,452
rlu_slice_eco2,exceptions,22
rlu_slice_eco2,hold_slack_ns,0.008436
rlu_slice_eco2,max_delays_ns,0.943
rlu_slice_eco2,period_ns,0.943
rlu_slice_eco2,power_mw,99.291
rlu_slice_eco2,setup_slack_ns,0.054085
rlu_slice_eco2,synth_cells,38291
rlu_slice_eco2,timed_endpoints,35044
rlu_slice_eco2,wire_length_um,519847
