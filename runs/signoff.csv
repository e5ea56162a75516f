name,figure,value
grundy_xpic,bench_cycles_per_symbol,12
grundy_xpic,bench_latency_cycles,20
grundy_xpic,cell_area_um2,714126
grundy_xpic,core_area_um2,1.85692e+06
grundy_xpic,die_area_um2,1.9092e+06
grundy_xpic,excepted_endpoints,4404
grundy_xpic,exceptions,8
grundy_xpic,hold_slack_ns,0.058802
grundy_xpic,max_delays_ns,55.1428
grundy_xpic,period_ns,7.1428
grundy_xpic,power_mw,71.8971
grundy_xpic,setup_slack_ns,0.650952
grundy_xpic,synth_cells,40196
grundy_xpic,timed_endpoints,25348
grundy_xpic,wire_length_um,2.46566e+06
