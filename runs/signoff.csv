name,figure,value
iport,bench_cycles,19573
iport,bench_link_words_per_cycle,1
iport,bench_one_vc_link_words_per_cycle,1
iport,bench_one_vc_route_decisions_per_cycle,0.5
iport,bench_one_vc_xbar_words_per_cycle,1
iport,bench_route_decisions_per_cycle,0.551
iport,bench_xbar_words_per_cycle,1
iport,cell_area_um2,8519.59
iport,core_area_um2,20216.8
iport,die_area_um2,21498
iport,excepted_endpoints,12584
iport,exceptions,24
iport,hold_slack_ns,0.008531
iport,max_delays_ns,1.666
iport,period_ns,1.111
iport,power_mw,61.2482
iport,setup_slack_ns,0.067217
iport,synth_cells,46537
iport,timed_endpoints,55865
iport,wire_length_um,386887
