name,figure,value
carrier_equalizer,bench_latency_cycles,9
carrier_equalizer,bench_symbol_cycles,8
carrier_equalizer,cell_area_um2,345794
carrier_equalizer,core_area_um2,805768
carrier_equalizer,die_area_um2,852604
carrier_equalizer,excepted_endpoints,0
carrier_equalizer,exceptions,4
carrier_equalizer,hold_slack_ns,0.05092
carrier_equalizer,period_ns,7.273
carrier_equalizer,power_mw,24.413
carrier_equalizer,setup_slack_ns,0.294443
carrier_equalizer,synth_cells,16824
carrier_equalizer,timed_endpoints,12324
carrier_equalizer,wire_length_um,877593
equalizer,bench_latency_cycles,9
equalizer,bench_symbol_cycles,8
equalizer,cell_area_um2,182414
equalizer,core_area_um2,4.46011e+06
equalizer,die_area_um2,4.55504e+06
equalizer,excepted_endpoints,1554
equalizer,exceptions,12
equalizer,hold_slack_ns,0.077429
equalizer,max_delays_ns,27
equalizer,period_ns,7.273
equalizer,power_mw,107.054
equalizer,setup_slack_ns,0.130305
equalizer,synth_cells,7863
equalizer,timed_endpoints,6856
equalizer,wire_length_um,1.06172e+06
