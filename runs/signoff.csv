name,figure,value
pcr_chip,bench_bist_cycles,10251
pcr_chip,bench_event_rate_mevents_s,100
pcr_chip,cell_area_um2,1961.37
pcr_chip,core_area_um2,2.23135e+06
pcr_chip,die_area_um2,5.19749e+06
pcr_chip,excepted_endpoints,98
pcr_chip,exceptions,39
pcr_chip,hold_slack_ns,0.129291
pcr_chip,max_delays_ns,30
pcr_chip,multicycles,3
pcr_chip,period_ns,10
pcr_chip,power_mw,38.4304
pcr_chip,setup_slack_ns,0.087946
pcr_chip,synth_cells,44
pcr_chip,timed_endpoints,110
pcr_chip,wire_length_um,2887.78
pcr_core,bench_bist_cycles,10251
pcr_core,bench_event_rate_mevents_s,100
pcr_core,cell_area_um2,984544
pcr_core,core_area_um2,2.1486e+06
pcr_core,die_area_um2,2.14885e+06
pcr_core,excepted_endpoints,2296
pcr_core,exceptions,32
pcr_core,hold_slack_ns,0.054198
pcr_core,max_delays_ns,30
pcr_core,multicycles,3
pcr_core,period_ns,10
pcr_core,power_mw,31.6437
pcr_core,setup_slack_ns,0
pcr_core,synth_cells,40100
pcr_core,timed_endpoints,81313
pcr_core,wire_length_um,3.08883e+06
