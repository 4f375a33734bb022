name,figure,value
biak_slu,bench_kib_cycles,16
biak_slu,bench_kib_cycles_long,16.05
biak_slu,bench_line_cycles_lat110,1
biak_slu,bench_line_cycles_lat122,1
biak_slu,bench_line_cycles_lat64,1
biak_slu,bench_line_cycles_nf3,1.476
biak_slu,bench_line_cycles_nf5,1.532
biak_slu,bench_line_cycles_nf6,1.397
biak_slu,bench_line_cycles_nf7,1.279
biak_slu,bench_slices,4
biak_slu,cell_area_um2,19495.3
biak_slu,core_area_um2,34581.4
biak_slu,die_area_um2,36251
biak_slu,excepted_endpoints,0
biak_slu,exceptions,3
biak_slu,hold_slack_ns,-0.005093
biak_slu,line_rate,64
biak_slu,period_ns,1.176
biak_slu,power_mw,148.904
biak_slu,setup_slack_ns,-0.010437
biak_slu,synth_cells,144879
biak_slu,timed_endpoints,62955
biak_slu,wire_length_um,1.19536e+06
biak_slu_eco,bench_kib_cycles,16
biak_slu_eco,bench_kib_cycles_long,16.05
biak_slu_eco,bench_line_cycles_nf3,1.476
biak_slu_eco,bench_line_cycles_nf5,1.532
biak_slu_eco,bench_line_cycles_nf6,1.397
biak_slu_eco,bench_line_cycles_nf7,1.279
biak_slu_eco,bench_slices,4
biak_slu_eco,cell_area_um2,19495.2
biak_slu_eco,core_area_um2,34581.4
biak_slu_eco,die_area_um2,36251
biak_slu_eco,excepted_endpoints,0
biak_slu_eco,exceptions,3
biak_slu_eco,hold_slack_ns,-0.005093
biak_slu_eco,line_rate,64
biak_slu_eco,period_ns,1.176
biak_slu_eco,power_mw,148.904
biak_slu_eco,setup_slack_ns,-0.01066
biak_slu_eco,synth_cells,145242
biak_slu_eco,timed_endpoints,62955
biak_slu_eco,wire_length_um,1.19536e+06
