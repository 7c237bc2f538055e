name,figure,value
cpr_tile,cell_area_um2,3502.55
cpr_tile,core_area_um2,6275.35
cpr_tile,die_area_um2,6426.05
cpr_tile,excepted_endpoints,0
cpr_tile,exceptions,2
cpr_tile,hold_slack_ns,0.010151
cpr_tile,period_ns,0.941
cpr_tile,power_mw,17.9861
cpr_tile,setup_slack_ns,0.026308
cpr_tile,synth_cells,24457
cpr_tile,timed_endpoints,9274
cpr_tile,wire_length_um,115942
cpr_tile_fast,cell_area_um2,3649.88
cpr_tile_fast,core_area_um2,6275.35
cpr_tile_fast,die_area_um2,6426.05
cpr_tile_fast,excepted_endpoints,0
cpr_tile_fast,exceptions,2
cpr_tile_fast,hold_slack_ns,0.010949
cpr_tile_fast,period_ns,0.888
cpr_tile_fast,power_mw,19.8592
cpr_tile_fast,setup_slack_ns,0.059139
cpr_tile_fast,synth_cells,24513
cpr_tile_fast,timed_endpoints,9274
cpr_tile_fast,wire_length_um,116640
cpr_tile_narrow,cell_area_um2,3587.57
cpr_tile_narrow,core_area_um2,6275.35
cpr_tile_narrow,die_area_um2,6426.05
cpr_tile_narrow,excepted_endpoints,0
cpr_tile_narrow,exceptions,2
cpr_tile_narrow,hold_slack_ns,0.011348
cpr_tile_narrow,period_ns,0.941
cpr_tile_narrow,power_mw,18.5002
cpr_tile_narrow,setup_slack_ns,0.05314
cpr_tile_narrow,synth_cells,24457
cpr_tile_narrow,timed_endpoints,9274
cpr_tile_narrow,wire_length_um,117333
cpr_top,bench_cycles,1554
cpr_top,bench_latency_cycles,20
cpr_top,bench_steady_end_ns,1457.61
cpr_top,bench_steady_start_ns,47.05
cpr_top,bench_symbols_per_cycle,16
cpr_top,cell_area_um2,4582
cpr_top,core_area_um2,71668.7
cpr_top,die_area_um2,72288.8
cpr_top,excepted_endpoints,0
cpr_top,exceptions,2
cpr_top,hold_slack_ns,0.008929
cpr_top,period_ns,0.941
cpr_top,power_mw,216.831
cpr_top,setup_slack_ns,0.026903
cpr_top,synth_cells,21619
cpr_top,timed_endpoints,23062
cpr_top,wire_length_um,387071
cpr_top_fast,bench_cycles,1554
cpr_top_fast,bench_latency_cycles,20
cpr_top_fast,bench_steady_end_ns,1375.51
cpr_top_fast,bench_steady_start_ns,44.4
cpr_top_fast,bench_symbols_per_cycle,16
cpr_top_fast,cell_area_um2,4080.13
cpr_top_fast,core_area_um2,70214.8
cpr_top_fast,die_area_um2,70826.4
cpr_top_fast,excepted_endpoints,0
cpr_top_fast,exceptions,2
cpr_top_fast,hold_slack_ns,0.006149
cpr_top_fast,period_ns,0.888
cpr_top_fast,power_mw,232.328
cpr_top_fast,setup_slack_ns,0.057185
cpr_top_fast,synth_cells,21644
cpr_top_fast,timed_endpoints,23078
cpr_top_fast,wire_length_um,390563
cpr_top_narrow,bench_cycles,1554
cpr_top_narrow,bench_latency_cycles,20
cpr_top_narrow,bench_steady_end_ns,1457.61
cpr_top_narrow,bench_steady_start_ns,47.05
cpr_top_narrow,bench_symbols_per_cycle,16
cpr_top_narrow,cell_area_um2,3985.56
cpr_top_narrow,core_area_um2,70214.8
cpr_top_narrow,die_area_um2,70826.4
cpr_top_narrow,excepted_endpoints,0
cpr_top_narrow,exceptions,2
cpr_top_narrow,hold_slack_ns,0.008331
cpr_top_narrow,period_ns,0.941
cpr_top_narrow,power_mw,217.838
cpr_top_narrow,setup_slack_ns,0.076137
cpr_top_narrow,synth_cells,21879
cpr_top_narrow,timed_endpoints,23078
cpr_top_narrow,wire_length_um,388829
cpr_top_slip,bench_cycles,1554
cpr_top_slip,bench_latency_cycles,20
cpr_top_slip,bench_steady_end_ns,1457.61
cpr_top_slip,bench_steady_start_ns,47.05
cpr_top_slip,bench_symbols_per_cycle,16
cpr_top_slip,cell_area_um2,4582
cpr_top_slip,core_area_um2,71668.7
cpr_top_slip,die_area_um2,72288.8
cpr_top_slip,excepted_endpoints,0
cpr_top_slip,exceptions,2
cpr_top_slip,hold_slack_ns,0.008929
cpr_top_slip,period_ns,0.941
cpr_top_slip,power_mw,216.845
cpr_top_slip,setup_slack_ns,0.027435
cpr_top_slip,synth_cells,21879
cpr_top_slip,timed_endpoints,23078
cpr_top_slip,wire_length_um,387554
cpr_top_sp,bench_cycles,1554
cpr_top_sp,bench_latency_cycles,20
cpr_top_sp,bench_steady_end_ns,1457.61
cpr_top_sp,bench_steady_start_ns,47.05
cpr_top_sp,bench_symbols_per_cycle,16
cpr_top_sp,cell_area_um2,4127.82
cpr_top_sp,core_area_um2,73142.5
cpr_top_sp,die_area_um2,73771.2
cpr_top_sp,excepted_endpoints,0
cpr_top_sp,exceptions,2
cpr_top_sp,hold_slack_ns,0.006921
cpr_top_sp,period_ns,0.941
cpr_top_sp,power_mw,232.428
cpr_top_sp,setup_slack_ns,0.047047
cpr_top_sp,synth_cells,22524
cpr_top_sp,timed_endpoints,24616
cpr_top_sp,wire_length_um,427368
