name,figure,value
sea,bench_cycles_per_point,249
sea,cell_area_um2,456773
sea,core_area_um2,1.55159e+06
sea,die_area_um2,1.6274e+06
sea,excepted_endpoints,4672
sea,exceptions,19
sea,hold_slack_ns,0.076956
sea,max_delays_ns,67.52
sea,period_ns,7.52
sea,power_mw,50.1038
sea,setup_slack_ns,1.0596
sea,synth_cells,21946
sea,timed_endpoints,19610
sea,wire_length_um,1.98076e+06
sea_150,bench_cycles_per_point,249
sea_150,cell_area_um2,456773
sea_150,core_area_um2,1.55159e+06
sea_150,die_area_um2,1.6274e+06
sea_150,energy_per_point_nj,93.0387
sea_150,excepted_endpoints,4672
sea_150,exceptions,19
sea_150,hold_slack_ns,0.076956
sea_150,max_delays_ns,66.667
sea_150,period_ns,6.667
sea_150,power_mw,56.0446
sea_150,setup_slack_ns,0.206604
sea_150,synth_cells,21946
sea_150,timed_endpoints,19610
sea_150,wire_length_um,1.98076e+06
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
sea_2_2,bench_cycles_per_point,249
sea_2_2,cell_area_um2,454021
sea_2_2,core_area_um2,1.55159e+06
sea_2_2,die_area_um2,1.6274e+06
sea_2_2,excepted_endpoints,4645
sea_2_2,exceptions,19
sea_2_2,hold_slack_ns,0.080856
sea_2_2,max_delays_ns,67.52
sea_2_2,period_ns,7.52
sea_2_2,power_mw,49.2354
sea_2_2,setup_slack_ns,1.49575
sea_2_2,synth_cells,22434
sea_2_2,timed_endpoints,19563
sea_2_2,wire_length_um,1.91693e+06
sea_2_2_150,bench_cycles_per_point,249
sea_2_2_150,cell_area_um2,454021
sea_2_2_150,core_area_um2,1.55159e+06
sea_2_2_150,die_area_um2,1.6274e+06
sea_2_2_150,energy_per_point_nj,91.4256
sea_2_2_150,excepted_endpoints,4645
sea_2_2_150,exceptions,19
sea_2_2_150,hold_slack_ns,0.080856
sea_2_2_150,max_delays_ns,66.667
sea_2_2_150,period_ns,6.667
sea_2_2_150,power_mw,55.0729
sea_2_2_150,setup_slack_ns,0.642749
sea_2_2_150,synth_cells,22434
sea_2_2_150,timed_endpoints,19563
sea_2_2_150,wire_length_um,1.91693e+06
sea_area,bench_cycles_per_point,249
sea_area,cell_area_um2,454974
sea_area,core_area_um2,1.24972e+06
sea_area,die_area_um2,1.28999e+06
sea_area,excepted_endpoints,4672
sea_area,exceptions,19
sea_area,hold_slack_ns,0.08102
sea_area,max_delays_ns,67.52
sea_area,period_ns,7.52
sea_area,power_mw,49.4074
sea_area,setup_slack_ns,1.2497
sea_area,synth_cells,21946
sea_area,timed_endpoints,19610
sea_area,wire_length_um,1.75238e+06
sea_area_150,bench_cycles_per_point,249
sea_area_150,cell_area_um2,454974
sea_area_150,core_area_um2,1.24972e+06
sea_area_150,die_area_um2,1.28999e+06
sea_area_150,energy_per_point_nj,91.7432
sea_area_150,excepted_endpoints,4672
sea_area_150,exceptions,19
sea_area_150,hold_slack_ns,0.08102
sea_area_150,max_delays_ns,66.667
sea_area_150,period_ns,6.667
sea_area_150,power_mw,55.2642
sea_area_150,setup_slack_ns,0.396703
sea_area_150,synth_cells,21946
sea_area_150,timed_endpoints,19610
sea_area_150,wire_length_um,1.75238e+06
sea_ns,bench_cycles_per_point,249
sea_ns,cell_area_um2,456358
sea_ns,core_area_um2,1.55637e+06
sea_ns,die_area_um2,1.6274e+06
sea_ns,excepted_endpoints,4669
sea_ns,exceptions,19
sea_ns,hold_slack_ns,0.063172
sea_ns,max_delays_ns,67.52
sea_ns,period_ns,7.52
sea_ns,power_mw,49.939
sea_ns,setup_slack_ns,1.25901
sea_ns,synth_cells,22066
sea_ns,timed_endpoints,19603
sea_ns,wire_length_um,1.89834e+06
sea_ns_150,bench_cycles_per_point,249
sea_ns_150,cell_area_um2,456358
sea_ns_150,core_area_um2,1.55637e+06
sea_ns_150,die_area_um2,1.6274e+06
sea_ns_150,energy_per_point_nj,92.7375
sea_ns_150,excepted_endpoints,4669
sea_ns_150,exceptions,19
sea_ns_150,hold_slack_ns,0.063172
sea_ns_150,max_delays_ns,66.667
sea_ns_150,period_ns,6.667
sea_ns_150,power_mw,55.8631
sea_ns_150,setup_slack_ns,0.406013
sea_ns_150,synth_cells,22066
sea_ns_150,timed_endpoints,19603
sea_ns_150,wire_length_um,1.89834e+06
