name,figure,value
seeder,bench_load_cycles,1024
seeder,bench_slice_cycles,5118
seeder,cell_area_um2,1.00645e+06
seeder,core_area_um2,2.65701e+06
seeder,die_area_um2,2.7378e+06
seeder,excepted_endpoints,500
seeder,exceptions,16
seeder,hold_slack_ns,0.039823
seeder,max_delays_ns,63.537
seeder,period_ns,7.3
seeder,power_mw,48.6173
seeder,setup_slack_ns,0.108254
seeder,synth_cells,55320
seeder,timed_endpoints,37236
seeder,wire_length_um,4.05223e+06
seeder-eco1,bench_load_cycles,1024
seeder-eco1,bench_slice_cycles,5118
seeder-eco1,cell_area_um2,1.00772e+06
seeder-eco1,core_area_um2,2.65701e+06
seeder-eco1,die_area_um2,2.7378e+06
seeder-eco1,excepted_endpoints,500
seeder-eco1,exceptions,16
seeder-eco1,hold_slack_ns,0.039938
seeder-eco1,max_delays_ns,63.537
seeder-eco1,period_ns,7.3
seeder-eco1,power_mw,48.7697
seeder-eco1,setup_slack_ns,0.107534
seeder-eco1,synth_cells,55577
seeder-eco1,timed_endpoints,37254
seeder-eco1,wire_length_um,4.06263e+06
seeder-eco2,bench_load_cycles,1024
seeder-eco2,bench_slice_cycles,5118
seeder-eco2,cell_area_um2,934207
seeder-eco2,core_area_um2,2.65701e+06
seeder-eco2,die_area_um2,2.7378e+06
seeder-eco2,excepted_endpoints,500
seeder-eco2,exceptions,16
seeder-eco2,hold_slack_ns,0.043765
seeder-eco2,max_delays_ns,63.537
seeder-eco2,period_ns,7.3
seeder-eco2,power_mw,46.9911
seeder-eco2,setup_slack_ns,0.122803
seeder-eco2,synth_cells,55577
seeder-eco2,timed_endpoints,37254
seeder-eco2,wire_length_um,3.95622e+06
