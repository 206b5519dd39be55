name,figure,value
biebrza_src,bench_instant_cycles,192
biebrza_src,cell_area_um2,991089
biebrza_src,core_area_um2,7.01598e+06
biebrza_src,die_area_um2,7.16376e+06
biebrza_src,excepted_endpoints,11490
biebrza_src,exceptions,9
biebrza_src,hold_slack_ns,0.066641
biebrza_src,max_delays_ns,10
biebrza_src,period_ns,13.333
biebrza_src,power_mw,141.605
biebrza_src,setup_slack_ns,-0.67854
biebrza_src,synth_cells,91557
biebrza_src,timed_endpoints,79398
biebrza_src,wire_length_um,4.67597e+06
