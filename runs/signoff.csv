name,figure,value
mrg,bench_lane_cycles_per_shape,23.89
mrg,bench_power_from_ns,3126.5
mrg,bench_power_to_ns,5642.4
mrg,cell_area_um2,22559.4
mrg,core_area_um2,53785.6
mrg,die_area_um2,54813.2
mrg,excepted_endpoints,1096
mrg,exceptions,9
mrg,hold_slack_ns,-0.029602
mrg,max_delays_ns,0.943
mrg,period_ns,0.943
mrg,power_mw,55.1723
mrg,setup_slack_ns,-0.103319
mrg,synth_cells,137205
mrg,timed_endpoints,136687
mrg,wire_length_um,1.10099e+06
