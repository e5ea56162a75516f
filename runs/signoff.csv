name,figure,value
grundy_xpic,bench_cycles_per_symbol,12
grundy_xpic,bench_latency_cycles,20
grundy_xpic,cell_area_um2,728844
grundy_xpic,core_area_um2,1.94915e+06
grundy_xpic,die_area_um2,1.97637e+06
grundy_xpic,excepted_endpoints,5294
grundy_xpic,exceptions,8
grundy_xpic,hold_slack_ns,0.033854
grundy_xpic,max_delays_ns,55.1428
grundy_xpic,period_ns,7.1428
grundy_xpic,power_mw,71.5749
grundy_xpic,setup_slack_ns,0.488262
grundy_xpic,synth_cells,38103
grundy_xpic,timed_endpoints,28048
grundy_xpic,wire_length_um,2.93919e+06
