name,figure,value
huchen_channel,bench_cycles,61217
huchen_channel,bench_elements_per_cycle,4.475
huchen_channel,cell_area_um2,6777.27
huchen_channel,core_area_um2,13127.6
huchen_channel,die_area_um2,13574.6
huchen_channel,excepted_endpoints,1299
huchen_channel,exceptions,15
huchen_channel,hold_slack_ns,0.008147
huchen_channel,max_delays_ns,6
huchen_channel,period_ns,1.111
huchen_channel,power_mw,38.8956
huchen_channel,setup_slack_ns,0.000185
huchen_channel,synth_cells,43233
huchen_channel,timed_endpoints,35626
huchen_channel,wire_length_um,282722
huchen_ge,bench_cycles,3996
huchen_ge,bench_elements_per_cycle,4.669
huchen_ge,cell_area_um2,15423.5
huchen_ge,core_area_um2,212858
huchen_ge,die_area_um2,213791
huchen_ge,excepted_endpoints,1144
huchen_ge,exceptions,11
huchen_ge,hold_slack_ns,-0.002712
huchen_ge,max_delays_ns,8.222
huchen_ge,period_ns,1.111
huchen_ge,power_mw,394.425
huchen_ge,setup_slack_ns,-0.000947
huchen_ge,synth_cells,88161
huchen_ge,timed_endpoints,80583
huchen_ge,wire_length_um,1.36485e+06
