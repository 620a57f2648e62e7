name,figure,value
arx_chip,bench_bist_cycles,10836
arx_chip,bench_sweep_cycles,46365
arx_chip,bench_symbol_rate_ksps,62.5
arx_chip,cell_area_um2,1.25003e+06
arx_chip,core_area_um2,5.42182e+06
arx_chip,die_area_um2,9.32838e+06
arx_chip,excepted_endpoints,3224
arx_chip,exceptions,26
arx_chip,hold_slack_ns,0.063099
arx_chip,max_delays_ns,266.695
arx_chip,multicycles,11
arx_chip,period_ns,8.695
arx_chip,power_mw,102.938
arx_chip,setup_slack_ns,0.178715
arx_chip,synth_cells,53934
arx_chip,timed_endpoints,61184
arx_chip,wire_length_um,5.09557e+06
arx_xcorr,cell_area_um2,242749
arx_xcorr,core_area_um2,369833
arx_xcorr,die_area_um2,379689
arx_xcorr,excepted_endpoints,0
arx_xcorr,exceptions,2
arx_xcorr,hold_slack_ns,0.099208
arx_xcorr,period_ns,8.695
arx_xcorr,power_mw,19.7917
arx_xcorr,setup_slack_ns,0.207062
arx_xcorr,synth_cells,14933
arx_xcorr,timed_endpoints,7884
arx_xcorr,wire_length_um,711472
