name,figure,value
iport,bench_cycles,16527
iport,bench_link_words_per_cycle,1
iport,bench_route_decisions_per_cycle,0.5535
iport,bench_xbar_words_per_cycle,1
iport,cell_area_um2,7388.97
iport,core_area_um2,20216.8
iport,die_area_um2,21498
iport,excepted_endpoints,10168
iport,exceptions,24
iport,hold_slack_ns,0.004274
iport,max_delays_ns,1.666
iport,period_ns,1.111
iport,power_mw,59.848
iport,setup_slack_ns,0.059683
iport,synth_cells,38479
iport,timed_endpoints,44838
iport,wire_length_um,302525
