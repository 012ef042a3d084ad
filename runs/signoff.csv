name,figure,value
bude_wcl,bench_cycles_per_wave,2
bude_wcl,bench_return_latency_cycles,4
bude_wcl,cell_area_um2,7690.41
bude_wcl,core_area_um2,22748.4
bude_wcl,die_area_um2,23444.2
bude_wcl,excepted_endpoints,4
bude_wcl,exceptions,6
bude_wcl,hold_slack_ns,0.005475
bude_wcl,max_delays_ns,1.889
bude_wcl,period_ns,0.889
bude_wcl,power_mw,95.998
bude_wcl,setup_slack_ns,0.007053
bude_wcl,synth_cells,46553
bude_wcl,timed_endpoints,42500
bude_wcl,wire_length_um,540117
