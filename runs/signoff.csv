name,figure,value
iport,bench_cycles,16663
iport,bench_link_words_per_cycle,1
iport,bench_route_decisions_per_cycle,0.552
iport,bench_xbar_words_per_cycle,1
iport,cell_area_um2,7754.69
iport,core_area_um2,20216.8
iport,die_area_um2,21498
iport,excepted_endpoints,10592
iport,exceptions,24
iport,hold_slack_ns,0.004412
iport,max_delays_ns,1.666
iport,period_ns,1.111
iport,power_mw,59.9862
iport,setup_slack_ns,0.092924
iport,synth_cells,40921
iport,timed_endpoints,47477
iport,wire_length_um,315975
