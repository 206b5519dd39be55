name,figure,value
biebrza_src,bench_instant_cycles,192
biebrza_src,cell_area_um2,993842
biebrza_src,core_area_um2,7.01598e+06
biebrza_src,die_area_um2,7.16376e+06
biebrza_src,excepted_endpoints,11492
biebrza_src,exceptions,9
biebrza_src,hold_slack_ns,0.066873
biebrza_src,max_delays_ns,10
biebrza_src,period_ns,13.333
biebrza_src,setup_slack_ns,-0.346603
biebrza_src,synth_cells,91557
biebrza_src,timed_endpoints,79431
biebrza_src,wire_length_um,4.67057e+06
