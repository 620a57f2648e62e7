name,figure,value
arx_xcorr,bench_sweep_cycles,46365
arx_xcorr,bench_symbol_rate_ksps,62.5
arx_xcorr,cell_area_um2,242827
arx_xcorr,core_area_um2,369833
arx_xcorr,die_area_um2,379689
arx_xcorr,excepted_endpoints,0
arx_xcorr,exceptions,2
arx_xcorr,hold_slack_ns,0.108956
arx_xcorr,period_ns,8.695
arx_xcorr,power_mw,8.0057
arx_xcorr,setup_slack_ns,0.051051
arx_xcorr,synth_cells,14959
arx_xcorr,timed_endpoints,7884
arx_xcorr,wire_length_um,709249
