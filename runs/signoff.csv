name,figure,value
pcr_core,bench_bist_cycles,10251
pcr_core,bench_event_rate_mevents_s,100
pcr_core,cell_area_um2,957502
pcr_core,core_area_um2,2.15888e+06
pcr_core,die_area_um2,2.15914e+06
pcr_core,excepted_endpoints,2256
pcr_core,exceptions,27
pcr_core,hold_slack_ns,-0.677759
pcr_core,max_delays_ns,30
pcr_core,multicycles,3
pcr_core,period_ns,10
pcr_core,power_mw,31.5124
pcr_core,setup_slack_ns,-1.38473
pcr_core,synth_cells,39539
pcr_core,timed_endpoints,80455
pcr_core,wire_length_um,3.01987e+06
