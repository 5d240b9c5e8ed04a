name,figure,value
bp_tile,bench_cycles,10462
bp_tile,bench_drain_cycles,512
bp_tile,bench_idle_end_ns,110812
bp_tile,bench_idle_start_ns,80812.5
bp_tile,bench_load_end_ns,79068.8
bp_tile,bench_load_start_ns,611.2
bp_tile,bench_update_rate,3.132
bp_tile,cell_area_um2,607260
bp_tile,core_area_um2,1.02141e+06
bp_tile,die_area_um2,1.0335e+06
bp_tile,excepted_endpoints,0
bp_tile,exceptions,6
bp_tile,hold_slack_ns,0.029842
bp_tile,period_ns,7.5
bp_tile,power_mw,25.1825
bp_tile,setup_slack_ns,0.124061
bp_tile,synth_cells,26543
bp_tile,timed_endpoints,32221
bp_tile,wire_length_um,1.38652e+06
