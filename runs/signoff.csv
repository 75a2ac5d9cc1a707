name,figure,value
iport,bench_burst_turn_decisions_per_cycle,0.5
iport,bench_cycles,19409
iport,bench_link_words_per_cycle,1
iport,bench_one_vc_link_words_per_cycle,1
iport,bench_one_vc_route_decisions_per_cycle,0.5
iport,bench_one_vc_xbar_words_per_cycle,1
iport,bench_route_decisions_per_cycle,0.534
iport,bench_skipped_route_decisions_per_cycle,0.5
iport,bench_xbar_words_per_cycle,1
iport,cell_area_um2,9353.22
iport,core_area_um2,20216.8
iport,die_area_um2,21498
iport,excepted_endpoints,13338
iport,exceptions,24
iport,hold_slack_ns,0.002564
iport,max_delays_ns,1.666
iport,period_ns,1.111
iport,power_mw,63.3305
iport,setup_slack_ns,0.050448
iport,synth_cells,51088
iport,timed_endpoints,61407
iport,wire_length_um,415058
iport_1000mhz,bench_burst_turn_decisions_per_cycle,0.5
iport_1000mhz,bench_cycles,20277
iport_1000mhz,bench_link_words_per_cycle,1
iport_1000mhz,bench_one_vc_link_words_per_cycle,1
iport_1000mhz,bench_one_vc_route_decisions_per_cycle,0.5
iport_1000mhz,bench_one_vc_xbar_words_per_cycle,1
iport_1000mhz,bench_route_decisions_per_cycle,0.5615
iport_1000mhz,bench_skipped_route_decisions_per_cycle,0.5
iport_1000mhz,bench_xbar_words_per_cycle,1
iport_1000mhz,cell_area_um2,9367.18
iport_1000mhz,core_area_um2,20216.8
iport_1000mhz,die_area_um2,21498
iport_1000mhz,excepted_endpoints,13340
iport_1000mhz,exceptions,24
iport_1000mhz,hold_slack_ns,0.002999
iport_1000mhz,max_delays_ns,1.5
iport_1000mhz,period_ns,1
iport_1000mhz,power_mw,68.6774
iport_1000mhz,setup_slack_ns,0.038325
iport_1000mhz,synth_cells,51906
iport_1000mhz,timed_endpoints,61408
iport_1000mhz,wire_length_um,420588
