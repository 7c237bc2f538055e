name,figure,value
cpr_tile,bench_cycles,1554
cpr_tile,bench_latency_cycles,20
cpr_tile,bench_steady_end_ns,1457.61
cpr_tile,bench_steady_start_ns,47.05
cpr_tile,bench_symbols_per_cycle,16
cpr_tile,cell_area_um2,3492.89
cpr_tile,core_area_um2,6661.78
cpr_tile,die_area_um2,6816.79
cpr_tile,excepted_endpoints,0
cpr_tile,exceptions,2
cpr_tile,hold_slack_ns,0.012343
cpr_tile,period_ns,0.941
cpr_tile,power_mw,17.9226
cpr_tile,setup_slack_ns,0.020865
cpr_tile,synth_cells,24457
cpr_tile,timed_endpoints,9274
cpr_tile,wire_length_um,112756
