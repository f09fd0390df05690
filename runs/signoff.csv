name,figure,value
demod_slice,bench_subcarriers_per_us,501
demod_slice,cell_area_um2,16551.3
demod_slice,core_area_um2,49401.7
demod_slice,die_area_um2,52082.1
demod_slice,excepted_endpoints,638
demod_slice,exceptions,10
demod_slice,hold_slack_ns,0.009292
demod_slice,max_delays_ns,19
demod_slice,period_ns,1
demod_slice,power_mw,55.5512
demod_slice,setup_slack_ns,0.005597
demod_slice,synth_cells,92260
demod_slice,timed_endpoints,102999
demod_slice,wire_length_um,863614
