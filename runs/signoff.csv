name,figure,value
fre_tile,bench_elements_per_kcycle,32000
fre_tile,bench_latency_cycles,16
fre_tile,cell_area_um2,4693.1
fre_tile,core_area_um2,7361.27
fre_tile,die_area_um2,7763.21
fre_tile,excepted_endpoints,0
fre_tile,exceptions,1
fre_tile,hold_slack_ns,0.011248
fre_tile,period_ns,1.176
fre_tile,power_mw,5.91563
fre_tile,setup_slack_ns,0.012545
fre_tile,synth_cells,29508
fre_tile,timed_endpoints,15028
fre_tile,wire_length_um,145110
fre_top,bench_elements_per_kcycle,32000
fre_top,bench_latency_cycles,16
fre_top,cell_area_um2,3314.54
fre_top,core_area_um2,108365
fre_top,die_area_um2,109929
fre_top,excepted_endpoints,612
fre_top,exceptions,10
fre_top,hold_slack_ns,0.009373
fre_top,max_delays_ns,1.176
fre_top,period_ns,1.176
fre_top,power_mw,177.344
fre_top,setup_slack_ns,0.089258
fre_top,synth_cells,16335
fre_top,timed_endpoints,20348
fre_top,wire_length_um,399353
