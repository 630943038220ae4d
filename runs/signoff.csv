name,figure,value
huchen_channel,bench_cycles,4004
huchen_channel,bench_elements_per_cycle,4.496
huchen_channel,cell_area_um2,6948.83
huchen_channel,core_area_um2,13087
huchen_channel,die_area_um2,13545.2
huchen_channel,excepted_endpoints,938
huchen_channel,exceptions,12
huchen_channel,hold_slack_ns,-0.047372
huchen_channel,max_delays_ns,6
huchen_channel,period_ns,1.111
huchen_channel,power_mw,36.8735
huchen_channel,setup_slack_ns,-0.00943
huchen_channel,synth_cells,42577
huchen_channel,timed_endpoints,34404
huchen_channel,wire_length_um,271306
