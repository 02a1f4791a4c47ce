name,figure,value
mildura_ldec,cell_area_um2,8857.12
mildura_ldec,core_area_um2,26074.1
mildura_ldec,die_area_um2,27549.9
mildura_ldec,excepted_endpoints,1680
mildura_ldec,exceptions,28
mildura_ldec,hold_slack_ns,0.007406
mildura_ldec,max_delays_ns,0.943
mildura_ldec,period_ns,0.943
mildura_ldec,power_mw,67.7129
mildura_ldec,setup_slack_ns,0.030242
mildura_ldec,timed_endpoints,96868
mildura_ldec,wire_length_um,353660
