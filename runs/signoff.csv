name,figure,value
biebrza_src,bench_instant_cycles,192
biebrza_src,cell_area_um2,1.13431e+06
biebrza_src,core_area_um2,7.01868e+06
biebrza_src,die_area_um2,7.16178e+06
biebrza_src,excepted_endpoints,55182
biebrza_src,exceptions,10
biebrza_src,hold_slack_ns,0.132528
biebrza_src,max_delays_ns,60
biebrza_src,period_ns,13.333
biebrza_src,power_mw,172.2
biebrza_src,setup_slack_ns,0.223981
biebrza_src,synth_cells,90849
biebrza_src,timed_endpoints,111246
biebrza_src,wire_length_um,5.48243e+06
