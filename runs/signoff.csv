name,figure,value
sea,bench_cycles_per_point,249
sea,cell_area_um2,461571
sea,core_area_um2,1.55159e+06
sea,die_area_um2,1.6274e+06
sea,excepted_endpoints,8164
sea,exceptions,19
sea,hold_slack_ns,0.076636
sea,max_delays_ns,67.52
sea,period_ns,7.52
sea,power_mw,54.7369
sea,setup_slack_ns,0.965834
sea,synth_cells,22782
sea,timed_endpoints,19488
sea,wire_length_um,1.82672e+06
sea_1_2,bench_cycles_per_point,249
sea_1_2,cell_area_um2,461563
sea_1_2,core_area_um2,1.55159e+06
sea_1_2,die_area_um2,1.6274e+06
sea_1_2,excepted_endpoints,8164
sea_1_2,exceptions,19
sea_1_2,hold_slack_ns,0.034711
sea_1_2,max_delays_ns,67.52
sea_1_2,period_ns,7.52
sea_1_2,power_mw,54.7385
sea_1_2,setup_slack_ns,0.800568
sea_1_2,synth_cells,22829
sea_1_2,timed_endpoints,19488
sea_1_2,wire_length_um,1.82973e+06
