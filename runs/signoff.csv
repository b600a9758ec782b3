name,figure,value
carrier_equalizer,bench_latency_cycles,9
carrier_equalizer,bench_symbol_cycles,8
carrier_equalizer,cell_area_um2,333960
carrier_equalizer,core_area_um2,805768
carrier_equalizer,die_area_um2,852604
carrier_equalizer,excepted_endpoints,0
carrier_equalizer,exceptions,4
carrier_equalizer,hold_slack_ns,0.043089
carrier_equalizer,period_ns,7.273
carrier_equalizer,power_mw,24.2972
carrier_equalizer,setup_slack_ns,0.039549
carrier_equalizer,synth_cells,16943
carrier_equalizer,timed_endpoints,12318
carrier_equalizer,wire_length_um,867143
equalizer,bench_latency_cycles,9
equalizer,bench_symbol_cycles,8
equalizer,cell_area_um2,158020
equalizer,core_area_um2,4.46011e+06
equalizer,die_area_um2,4.55504e+06
equalizer,excepted_endpoints,1722
equalizer,exceptions,12
equalizer,hold_slack_ns,0.054639
equalizer,max_delays_ns,27
equalizer,period_ns,7.273
equalizer,power_mw,106.924
equalizer,setup_slack_ns,0.167266
equalizer,synth_cells,7960
equalizer,timed_endpoints,6906
equalizer,wire_length_um,1.05738e+06
equalizer_eco1,bench_latency_cycles,9
equalizer_eco1,bench_symbol_cycles,8
equalizer_eco1,cell_area_um2,158611
equalizer_eco1,core_area_um2,4.46011e+06
equalizer_eco1,die_area_um2,4.55504e+06
equalizer_eco1,excepted_endpoints,1730
equalizer_eco1,exceptions,12
equalizer_eco1,hold_slack_ns,0.054639
equalizer_eco1,max_delays_ns,27
equalizer_eco1,period_ns,7.273
equalizer_eco1,power_mw,106.954
equalizer_eco1,setup_slack_ns,0.164973
equalizer_eco1,synth_cells,7978
equalizer_eco1,timed_endpoints,6954
equalizer_eco1,wire_length_um,1.06463e+06
