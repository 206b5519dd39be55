name,figure,value
biebrza_src,bench_instant_cycles,192
biebrza_src,cell_area_um2,1.12649e+06
biebrza_src,core_area_um2,7.01202e+06
biebrza_src,die_area_um2,7.15501e+06
biebrza_src,excepted_endpoints,11488
biebrza_src,exceptions,9
biebrza_src,hold_slack_ns,0.153132
biebrza_src,max_delays_ns,10
biebrza_src,period_ns,13.333
biebrza_src,power_mw,169.26
biebrza_src,setup_slack_ns,0.1057
biebrza_src,synth_cells,90956
biebrza_src,timed_endpoints,88672
biebrza_src,wire_length_um,5.43907e+06
