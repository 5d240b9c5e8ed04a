name,figure,value
bp_tile,bench_cycles,10462
bp_tile,bench_drain_cycles,512
bp_tile,bench_idle_end_ns,110812
bp_tile,bench_idle_start_ns,80812.5
bp_tile,bench_load_end_ns,79068.8
bp_tile,bench_load_start_ns,611.2
bp_tile,bench_update_rate,3.132
bp_tile,cell_area_um2,607133
bp_tile,core_area_um2,1.02141e+06
bp_tile,die_area_um2,1.0335e+06
bp_tile,excepted_endpoints,0
bp_tile,exceptions,6
bp_tile,hold_slack_ns,0.031335
bp_tile,period_ns,7.5
bp_tile,power_mw,25.0551
bp_tile,setup_slack_ns,0.268871
bp_tile,synth_cells,26543
bp_tile,timed_endpoints,32221
bp_tile,wire_length_um,1.42404e+06
hesdin_bp,bench_cycles,10462
hesdin_bp,bench_drain_cycles,512
hesdin_bp,bench_idle_end_ns,110812
hesdin_bp,bench_idle_start_ns,80812.5
hesdin_bp,bench_load_end_ns,79068.8
hesdin_bp,bench_load_start_ns,611.2
hesdin_bp,bench_update_rate,3.132
hesdin_bp,cell_area_um2,518331
hesdin_bp,core_area_um2,8.10111e+06
hesdin_bp,die_area_um2,8.10216e+06
hesdin_bp,excepted_endpoints,2532
hesdin_bp,exceptions,9
hesdin_bp,hold_slack_ns,0.009144
hesdin_bp,max_delays_ns,62.5
hesdin_bp,period_ns,7.5
hesdin_bp,power_mw,147.29
hesdin_bp,setup_slack_ns,0.05731
hesdin_bp,synth_cells,15080
hesdin_bp,timed_endpoints,33189
hesdin_bp,wire_length_um,4.22893e+06
