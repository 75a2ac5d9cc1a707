name,figure,value
iport,bench_cycles,19501
iport,bench_link_words_per_cycle,1
iport,bench_one_vc_link_words_per_cycle,1
iport,bench_one_vc_route_decisions_per_cycle,0.5
iport,bench_one_vc_xbar_words_per_cycle,1
iport,bench_route_decisions_per_cycle,0.5605
iport,bench_skipped_route_decisions_per_cycle,0.5
iport,bench_xbar_words_per_cycle,1
iport,cell_area_um2,9324.1
iport,core_area_um2,20216.8
iport,die_area_um2,21498
iport,excepted_endpoints,13208
iport,exceptions,24
iport,hold_slack_ns,0.00384
iport,max_delays_ns,1.666
iport,period_ns,1.111
iport,power_mw,62.9423
iport,setup_slack_ns,0.034976
iport,synth_cells,50990
iport,timed_endpoints,61147
iport,wire_length_um,395026
iport_1000mhz,bench_cycles,20269
iport_1000mhz,bench_link_words_per_cycle,1
iport_1000mhz,bench_one_vc_link_words_per_cycle,1
iport_1000mhz,bench_one_vc_route_decisions_per_cycle,0.5
iport_1000mhz,bench_one_vc_xbar_words_per_cycle,1
iport_1000mhz,bench_route_decisions_per_cycle,0.5695
iport_1000mhz,bench_skipped_route_decisions_per_cycle,0.5
iport_1000mhz,bench_xbar_words_per_cycle,1
iport_1000mhz,cell_area_um2,9392.98
iport_1000mhz,core_area_um2,20216.8
iport_1000mhz,die_area_um2,21498
iport_1000mhz,excepted_endpoints,13212
iport_1000mhz,exceptions,24
iport_1000mhz,hold_slack_ns,0.00185
iport_1000mhz,max_delays_ns,1.5
iport_1000mhz,period_ns,1
iport_1000mhz,power_mw,67.6425
iport_1000mhz,setup_slack_ns,0.029541
iport_1000mhz,synth_cells,52023
iport_1000mhz,timed_endpoints,61148
iport_1000mhz,wire_length_um,398121
