name,figure,value
demod_slice,bench_subcarriers_per_us,501
demod_slice,cell_area_um2,15469.2
demod_slice,core_area_um2,47441
demod_slice,die_area_um2,50388.5
demod_slice,excepted_endpoints,332
demod_slice,exceptions,10
demod_slice,hold_slack_ns,0.007272
demod_slice,max_delays_ns,11
demod_slice,period_ns,1
demod_slice,power_mw,54.6563
demod_slice,setup_slack_ns,0.007906
demod_slice,synth_cells,88834
demod_slice,timed_endpoints,71824
demod_slice,wire_length_um,836197
