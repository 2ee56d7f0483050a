name,figure,value
sea,bench_cycles_per_point,249
sea,cell_area_um2,449512
sea,core_area_um2,1.55735e+06
sea,die_area_um2,1.62872e+06
sea,excepted_endpoints,976
sea,exceptions,20
sea,hold_slack_ns,0.106114
sea,max_delays_ns,67.52
sea,period_ns,7.52
sea,power_mw,55.1192
sea,setup_slack_ns,0.392663
sea,synth_cells,22808
sea,timed_endpoints,15750
sea,wire_length_um,1.7523e+06
