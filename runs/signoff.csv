name,figure,value
mildura_ldec,bench_latency_max_cycles,78
mildura_ldec,bench_throughput_mbps,3181.34
mildura_ldec,cell_area_um2,9325.21
mildura_ldec,core_area_um2,26074.1
mildura_ldec,die_area_um2,27549.9
mildura_ldec,excepted_endpoints,1676
mildura_ldec,exceptions,28
mildura_ldec,hold_slack_ns,0.013359
mildura_ldec,max_delays_ns,0.943
mildura_ldec,period_ns,0.943
mildura_ldec,power_mw,67.9447
mildura_ldec,setup_slack_ns,0.030775
mildura_ldec,synth_cells,49182
mildura_ldec,timed_endpoints,96836
mildura_ldec,wire_length_um,359424
mildura_ldec_eco,bench_latency_max_cycles,78
mildura_ldec_eco,bench_throughput_mbps,3181.34
mildura_ldec_eco,cell_area_um2,9326.05
mildura_ldec_eco,core_area_um2,26074.1
mildura_ldec_eco,die_area_um2,27549.9
mildura_ldec_eco,excepted_endpoints,1676
mildura_ldec_eco,exceptions,28
mildura_ldec_eco,hold_slack_ns,0.013359
mildura_ldec_eco,max_delays_ns,0.943
mildura_ldec_eco,period_ns,0.943
mildura_ldec_eco,power_mw,67.9448
mildura_ldec_eco,setup_slack_ns,0.030775
mildura_ldec_eco,synth_cells,49891
mildura_ldec_eco,timed_endpoints,96836
mildura_ldec_eco,wire_length_um,359480
mildura_ldec_vt,bench_latency_max_cycles,78
mildura_ldec_vt,bench_throughput_mbps,3181.34
mildura_ldec_vt,cell_area_um2,9326.05
mildura_ldec_vt,core_area_um2,26074.1
mildura_ldec_vt,die_area_um2,27549.9
mildura_ldec_vt,excepted_endpoints,1676
mildura_ldec_vt,exceptions,28
mildura_ldec_vt,hold_slack_ns,0.016513
mildura_ldec_vt,max_delays_ns,0.943
mildura_ldec_vt,period_ns,0.943
mildura_ldec_vt,power_mw,67.705
mildura_ldec_vt,setup_slack_ns,0.036344
mildura_ldec_vt,std_cell_leakage_mw,0.020096
mildura_ldec_vt,synth_cells,49891
mildura_ldec_vt,timed_endpoints,96836
mildura_ldec_vt,wire_length_um,359480
