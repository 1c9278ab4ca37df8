name,figure,value
dsk_part,bench_monitor_slices,38
dsk_part,bench_read_latency_cycles,5
dsk_part,bench_sweep_cycles,16384
dsk_part,bench_traffic_end_ns,19613
dsk_part,bench_traffic_start_ns,7685
dsk_part,cell_area_um2,8000.86
dsk_part,core_area_um2,12940
dsk_part,die_area_um2,13446.3
dsk_part,excepted_endpoints,536
dsk_part,exceptions,29
dsk_part,hold_slack_ns,0.000531
dsk_part,max_delays_ns,2.4
dsk_part,period_ns,0.714
dsk_part,power_mw,27.1195
dsk_part,setup_slack_ns,0.020836
dsk_part,synth_cells,43778
dsk_part,timed_endpoints,47073
dsk_part,wire_length_um,348874
dsk_part-5600,bench_monitor_slices,38
dsk_part-5600,bench_read_latency_cycles,5
dsk_part-5600,bench_sweep_cycles,16384
dsk_part-5600,bench_traffic_end_ns,19613
dsk_part-5600,bench_traffic_start_ns,7685
dsk_part-5600,cell_area_um2,7982.91
dsk_part-5600,core_area_um2,12940
dsk_part-5600,die_area_um2,13446.3
dsk_part-5600,excepted_endpoints,536
dsk_part-5600,exceptions,29
dsk_part-5600,hold_slack_ns,0.007353
dsk_part-5600,max_delays_ns,2.4
dsk_part-5600,period_ns,0.714
dsk_part-5600,power_mw,26.4711
dsk_part-5600,setup_slack_ns,0.013545
dsk_part-5600,synth_cells,42928
dsk_part-5600,timed_endpoints,47129
dsk_part-5600,wire_length_um,381164
dsk_part-6400,bench_monitor_slices,38
dsk_part-6400,bench_read_latency_cycles,5
dsk_part-6400,bench_sweep_cycles,16384
dsk_part-6400,bench_traffic_end_ns,18161
dsk_part-6400,bench_traffic_start_ns,7705
dsk_part-6400,cell_area_um2,7982.91
dsk_part-6400,core_area_um2,12940
dsk_part-6400,die_area_um2,13446.3
dsk_part-6400,excepted_endpoints,536
dsk_part-6400,exceptions,29
dsk_part-6400,hold_slack_ns,0.007353
dsk_part-6400,max_delays_ns,3.013
dsk_part-6400,period_ns,0.625
dsk_part-6400,power_mw,30.1567
dsk_part-6400,setup_slack_ns,0.005808
dsk_part-6400,synth_cells,42928
dsk_part-6400,timed_endpoints,47129
dsk_part-6400,wire_length_um,381164
dsk_top,bench_monitor_slices,38
dsk_top,bench_read_latency_cycles,5
dsk_top,bench_sweep_cycles,16384
dsk_top,bench_traffic_end_ns,19613
dsk_top,bench_traffic_start_ns,7685
dsk_top,cell_area_um2,4538.42
dsk_top,core_area_um2,165540
dsk_top,die_area_um2,172468
dsk_top,excepted_endpoints,71712
dsk_top,exceptions,26
dsk_top,hold_slack_ns,0.008022
dsk_top,max_delays_ns,3.92
dsk_top,period_ns,0.714
dsk_top,power_mw,455.839
dsk_top,setup_slack_ns,0.022324
dsk_top,sweep_slice_cycles,622592
dsk_top,synth_cells,11530
dsk_top,timed_endpoints,77616
dsk_top,wire_length_um,430285
dsk_top-5600,bench_monitor_slices,38
dsk_top-5600,bench_read_latency_cycles,5
dsk_top-5600,bench_sweep_cycles,16384
dsk_top-5600,bench_traffic_end_ns,19613
dsk_top-5600,bench_traffic_start_ns,7685
dsk_top-5600,cell_area_um2,5173.9
dsk_top-5600,core_area_um2,165540
dsk_top-5600,die_area_um2,172468
dsk_top-5600,excepted_endpoints,71776
dsk_top-5600,exceptions,27
dsk_top-5600,hold_slack_ns,0.015698
dsk_top-5600,max_delays_ns,3.92
dsk_top-5600,period_ns,0.714
dsk_top-5600,power_mw,458.444
dsk_top-5600,setup_slack_ns,0.009786
dsk_top-5600,sweep_slice_cycles,622592
dsk_top-5600,synth_cells,11709
dsk_top-5600,timed_endpoints,77616
dsk_top-5600,wire_length_um,431677
dsk_top-6400,bench_monitor_slices,38
dsk_top-6400,bench_read_latency_cycles,5
dsk_top-6400,bench_sweep_cycles,16384
dsk_top-6400,bench_traffic_end_ns,18161
dsk_top-6400,bench_traffic_start_ns,7705
dsk_top-6400,cell_area_um2,5173.9
dsk_top-6400,core_area_um2,165540
dsk_top-6400,die_area_um2,172468
dsk_top-6400,excepted_endpoints,71776
dsk_top-6400,exceptions,27
dsk_top-6400,hold_slack_ns,0.015698
dsk_top-6400,max_delays_ns,4.533
dsk_top-6400,period_ns,0.625
dsk_top-6400,power_mw,491.551
dsk_top-6400,setup_slack_ns,0.009786
dsk_top-6400,sweep_slice_cycles,622592
dsk_top-6400,synth_cells,11709
dsk_top-6400,timed_endpoints,77616
dsk_top-6400,wire_length_um,431677
