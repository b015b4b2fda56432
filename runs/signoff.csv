name,figure,value
conv3d,bench_conv_cycles,49780
conv3d,bench_turnaround_cycles,2
conv3d,bench_workload_end_ns,181871
conv3d,bench_workload_start_ns,123325
conv3d,cell_area_um2,13723
conv3d,core_area_um2,82165.6
conv3d,die_area_um2,84711.8
conv3d,excepted_endpoints,620
conv3d,exceptions,14
conv3d,hold_slack_ns,0.012583
conv3d,max_delays_ns,12.176
conv3d,period_ns,1.176
conv3d,power_mw,79.8738
conv3d,setup_slack_ns,0.069464
conv3d,synth_cells,59299
conv3d,timed_endpoints,77930
conv3d,wire_length_um,641447
conv3d-eco,bench_conv_cycles,49780
conv3d-eco,bench_turnaround_cycles,2
conv3d-eco,bench_workload_end_ns,181871
conv3d-eco,bench_workload_start_ns,123325
conv3d-eco,cell_area_um2,13740.3
conv3d-eco,core_area_um2,82165.6
conv3d-eco,die_area_um2,84711.8
conv3d-eco,excepted_endpoints,628
conv3d-eco,exceptions,14
conv3d-eco,hold_slack_ns,0.012583
conv3d-eco,max_delays_ns,12.176
conv3d-eco,period_ns,1.176
conv3d-eco,power_mw,79.8691
conv3d-eco,setup_slack_ns,0.069464
conv3d-eco,synth_cells,59545
conv3d-eco,timed_endpoints,77962
conv3d-eco,wire_length_um,645558
conv3d_1g,bench_conv_cycles,49780
conv3d_1g,bench_turnaround_cycles,2
conv3d_1g,bench_workload_end_ns,173123
conv3d_1g,bench_workload_start_ns,123325
conv3d_1g,cell_area_um2,13843.3
conv3d_1g,core_area_um2,82165.6
conv3d_1g,die_area_um2,84711.8
conv3d_1g,excepted_endpoints,628
conv3d_1g,exceptions,14
conv3d_1g,hold_slack_ns,0.015248
conv3d_1g,max_delays_ns,11
conv3d_1g,period_ns,1
conv3d_1g,power_mw,92.9632
conv3d_1g,setup_slack_ns,0.021589
conv3d_1g,synth_cells,61068
conv3d_1g,timed_endpoints,77968
conv3d_1g,wire_length_um,641801
conv3d_compact,bench_conv_cycles,49780
conv3d_compact,bench_turnaround_cycles,2
conv3d_compact,bench_workload_end_ns,181871
conv3d_compact,bench_workload_start_ns,123325
conv3d_compact,cell_area_um2,14392.5
conv3d_compact,core_area_um2,61290.1
conv3d_compact,die_area_um2,63493.4
conv3d_compact,excepted_endpoints,628
conv3d_compact,exceptions,14
conv3d_compact,hold_slack_ns,0.014478
conv3d_compact,max_delays_ns,12.176
conv3d_compact,period_ns,1.176
conv3d_compact,power_mw,80.2207
conv3d_compact,setup_slack_ns,0.03386
conv3d_compact,synth_cells,59545
conv3d_compact,timed_endpoints,77962
conv3d_compact,wire_length_um,662010
