name,figure,value
basalt_rx,bench_cancel_cycles,8580
basalt_rx,bench_pass_cycles,135184
basalt_rx,bench_step_cycles,1.55498e+06
basalt_rx,cell_area_um2,1.51146e+06
basalt_rx,core_area_um2,8.18583e+06
basalt_rx,die_area_um2,8.38735e+06
basalt_rx,excepted_endpoints,4128
basalt_rx,exceptions,20
basalt_rx,hold_slack_ns,0.078074
basalt_rx,max_delays_ns,80
basalt_rx,period_ns,10
basalt_rx,power_mw,50.194
basalt_rx,setup_slack_ns,0.279067
basalt_rx,step_work_cycles,952576
basalt_rx,synth_cells,68874
basalt_rx,timed_endpoints,41604
basalt_rx,wire_length_um,7.57449e+06
basalt_rx-b,bench_cancel_cycles,8580
basalt_rx-b,bench_pass_cycles,135184
basalt_rx-b,bench_step_cycles,1.55498e+06
basalt_rx-b,cell_area_um2,1.51146e+06
basalt_rx-b,core_area_um2,8.18583e+06
basalt_rx-b,die_area_um2,8.38735e+06
basalt_rx-b,excepted_endpoints,4138
basalt_rx-b,exceptions,20
basalt_rx-b,hold_slack_ns,0.078082
basalt_rx-b,max_delays_ns,80
basalt_rx-b,period_ns,10
basalt_rx-b,power_mw,50.2033
basalt_rx-b,setup_slack_ns,0.19689
basalt_rx-b,step_work_cycles,952576
basalt_rx-b,synth_cells,68748
basalt_rx-b,timed_endpoints,41624
basalt_rx-b,wire_length_um,7.5945e+06
