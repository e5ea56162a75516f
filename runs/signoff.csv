name,figure,value
grundy_xpic,bench_cycles_per_symbol,12
grundy_xpic,bench_latency_cycles,20
grundy_xpic,cell_area_um2,842266
grundy_xpic,core_area_um2,2.16884e+06
grundy_xpic,die_area_um2,2.19755e+06
grundy_xpic,excepted_endpoints,5464
grundy_xpic,exceptions,8
grundy_xpic,hold_slack_ns,0.059325
grundy_xpic,max_delays_ns,55.1428
grundy_xpic,period_ns,7.1428
grundy_xpic,power_mw,82.2803
grundy_xpic,setup_slack_ns,0.483978
grundy_xpic,synth_cells,44723
grundy_xpic,timed_endpoints,31366
grundy_xpic,wire_length_um,3.12804e+06
