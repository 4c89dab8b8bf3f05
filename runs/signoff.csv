name,figure,value
mrg,bench_lane_cycles_per_shape,23.89
mrg,bench_power_from_ns,3126.5
mrg,bench_power_to_ns,5642.4
mrg,cell_area_um2,22353.3
mrg,core_area_um2,53785.6
mrg,die_area_um2,54813.2
mrg,excepted_endpoints,1112
mrg,exceptions,9
mrg,hold_slack_ns,-0.029669
mrg,max_delays_ns,0.943
mrg,period_ns,0.943
mrg,power_mw,54.5126
mrg,setup_slack_ns,-0.050759
mrg,synth_cells,135779
mrg,timed_endpoints,136672
mrg,wire_length_um,1.11614e+06
