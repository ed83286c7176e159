name,figure,value
nice,bench_idle_end_ns,352910
nice,bench_idle_start_ns,347910
nice,bench_load_end_ns,347690
nice,bench_load_start_ns,3500
nice,bench_rbg_cycles,2540
nice,cell_area_um2,8931.29
nice,core_area_um2,33265.7
nice,die_area_um2,37336.5
nice,excepted_endpoints,530
nice,exceptions,23
nice,hold_slack_ns,0.010547
nice,max_delays_ns,11
nice,period_ns,1
nice,power_mw,39.3489
nice,setup_slack_ns,0.010149
nice,synth_cells,58470
nice,timed_endpoints,32286
nice,wire_length_um,784991
