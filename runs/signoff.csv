name,figure,value
grundy_xpic,bench_cycles_per_symbol,12
grundy_xpic,bench_latency_cycles,20
grundy_xpic,cell_area_um2,782843
grundy_xpic,core_area_um2,2.00324e+06
grundy_xpic,die_area_um2,2.03084e+06
grundy_xpic,excepted_endpoints,5596
grundy_xpic,exceptions,8
grundy_xpic,hold_slack_ns,0.069358
grundy_xpic,max_delays_ns,54.25
grundy_xpic,period_ns,6.25
grundy_xpic,power_mw,80.2816
grundy_xpic,setup_slack_ns,0.190474
grundy_xpic,synth_cells,40690
grundy_xpic,timed_endpoints,29148
grundy_xpic,wire_length_um,3.0573e+06
grundy_xpic_140,bench_cycles_per_symbol,12
grundy_xpic_140,bench_latency_cycles,20
grundy_xpic_140,cell_area_um2,782843
grundy_xpic_140,core_area_um2,2.00324e+06
grundy_xpic_140,die_area_um2,2.03084e+06
grundy_xpic_140,excepted_endpoints,5596
grundy_xpic_140,exceptions,8
grundy_xpic_140,hold_slack_ns,0.069358
grundy_xpic_140,max_delays_ns,55.1428
grundy_xpic_140,period_ns,7.1428
grundy_xpic_140,power_mw,70.7884
grundy_xpic_140,setup_slack_ns,1.08327
grundy_xpic_140,synth_cells,40690
grundy_xpic_140,timed_endpoints,29148
grundy_xpic_140,wire_length_um,3.0573e+06
grundy_xpic_5lane,bench_cycles_per_symbol,12
grundy_xpic_5lane,bench_dd_entry_symbols,13056
grundy_xpic_5lane,bench_latency_cycles,20
grundy_xpic_5lane,cell_area_um2,1.01422e+06
grundy_xpic_5lane,core_area_um2,2.43459e+06
grundy_xpic_5lane,die_area_um2,2.465e+06
grundy_xpic_5lane,excepted_endpoints,5920
grundy_xpic_5lane,exceptions,8
grundy_xpic_5lane,hold_slack_ns,0.079924
grundy_xpic_5lane,max_delays_ns,54.25
grundy_xpic_5lane,period_ns,6.25
grundy_xpic_5lane,power_mw,107.075
grundy_xpic_5lane,setup_slack_ns,0.153528
grundy_xpic_5lane,synth_cells,54846
grundy_xpic_5lane,timed_endpoints,32130
grundy_xpic_5lane,wire_length_um,4.16751e+06
grundy_xpic_5lane_140,bench_cycles_per_symbol,12
grundy_xpic_5lane_140,bench_dd_entry_symbols,13056
grundy_xpic_5lane_140,bench_latency_cycles,20
grundy_xpic_5lane_140,cell_area_um2,1.01422e+06
grundy_xpic_5lane_140,core_area_um2,2.43459e+06
grundy_xpic_5lane_140,die_area_um2,2.465e+06
grundy_xpic_5lane_140,excepted_endpoints,5920
grundy_xpic_5lane_140,exceptions,8
grundy_xpic_5lane_140,hold_slack_ns,0.079924
grundy_xpic_5lane_140,max_delays_ns,55.1428
grundy_xpic_5lane_140,period_ns,7.1428
grundy_xpic_5lane_140,power_mw,94.2673
grundy_xpic_5lane_140,setup_slack_ns,1.04633
grundy_xpic_5lane_140,synth_cells,54846
grundy_xpic_5lane_140,timed_endpoints,32130
grundy_xpic_5lane_140,wire_length_um,4.16751e+06
grundy_xpic_5lane_eco1,bench_cycles_per_symbol,12
grundy_xpic_5lane_eco1,bench_dd_entry_symbols,13056
grundy_xpic_5lane_eco1,bench_latency_cycles,20
grundy_xpic_5lane_eco1,cell_area_um2,940169
grundy_xpic_5lane_eco1,core_area_um2,2.43459e+06
grundy_xpic_5lane_eco1,die_area_um2,2.465e+06
grundy_xpic_5lane_eco1,excepted_endpoints,5740
grundy_xpic_5lane_eco1,exceptions,8
grundy_xpic_5lane_eco1,hold_slack_ns,0.082825
grundy_xpic_5lane_eco1,max_delays_ns,55.1428
grundy_xpic_5lane_eco1,period_ns,7.1428
grundy_xpic_5lane_eco1,power_mw,89.0232
grundy_xpic_5lane_eco1,setup_slack_ns,0.105004
grundy_xpic_5lane_eco1,synth_cells,52002
grundy_xpic_5lane_eco1,timed_endpoints,31560
grundy_xpic_5lane_eco1,wire_length_um,3.83278e+06
grundy_xpic_eco1,bench_cycles_per_symbol,12
grundy_xpic_eco1,bench_latency_cycles,20
grundy_xpic_eco1,cell_area_um2,738836
grundy_xpic_eco1,core_area_um2,1.94915e+06
grundy_xpic_eco1,die_area_um2,1.97637e+06
grundy_xpic_eco1,excepted_endpoints,5410
grundy_xpic_eco1,exceptions,8
grundy_xpic_eco1,hold_slack_ns,0.040659
grundy_xpic_eco1,max_delays_ns,55.1428
grundy_xpic_eco1,period_ns,7.1428
grundy_xpic_eco1,power_mw,72.3656
grundy_xpic_eco1,setup_slack_ns,0.120276
grundy_xpic_eco1,synth_cells,38709
grundy_xpic_eco1,timed_endpoints,28396
grundy_xpic_eco1,wire_length_um,3.06797e+06
grundy_xpic_eco2,bench_cycles_per_symbol,12
grundy_xpic_eco2,bench_latency_cycles,20
grundy_xpic_eco2,cell_area_um2,756438
grundy_xpic_eco2,core_area_um2,2.00324e+06
grundy_xpic_eco2,die_area_um2,2.03084e+06
grundy_xpic_eco2,excepted_endpoints,5410
grundy_xpic_eco2,exceptions,8
grundy_xpic_eco2,hold_slack_ns,0.065714
grundy_xpic_eco2,max_delays_ns,55.1428
grundy_xpic_eco2,period_ns,7.1428
grundy_xpic_eco2,power_mw,72.4029
grundy_xpic_eco2,setup_slack_ns,0.388608
grundy_xpic_eco2,synth_cells,38724
grundy_xpic_eco2,timed_endpoints,28510
grundy_xpic_eco2,wire_length_um,2.94482e+06
