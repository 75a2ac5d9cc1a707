name,figure,value
iport,bench_cycles,19433
iport,bench_link_words_per_cycle,1
iport,bench_one_vc_link_words_per_cycle,1
iport,bench_one_vc_route_decisions_per_cycle,0.5
iport,bench_one_vc_xbar_words_per_cycle,1
iport,bench_route_decisions_per_cycle,0.557
iport,bench_skipped_route_decisions_per_cycle,0.5
iport,bench_xbar_words_per_cycle,1
iport,cell_area_um2,9285.27
iport,core_area_um2,20216.8
iport,die_area_um2,21498
iport,excepted_endpoints,13016
iport,exceptions,24
iport,hold_slack_ns,0.002721
iport,max_delays_ns,1.666
iport,period_ns,1.111
iport,power_mw,62.4106
iport,setup_slack_ns,0.048079
iport,synth_cells,49931
iport,timed_endpoints,60727
iport,wire_length_um,395210
