name,figure,value
arx_chip,bench_bist_cycles,10836
arx_chip,bench_sweep_cycles,46366
arx_chip,bench_symbol_rate_ksps,62.5
arx_chip,cell_area_um2,1.25162e+06
arx_chip,core_area_um2,5.42182e+06
arx_chip,die_area_um2,9.32838e+06
arx_chip,excepted_endpoints,3174
arx_chip,exceptions,26
arx_chip,hold_slack_ns,0.033805
arx_chip,max_delays_ns,266.695
arx_chip,multicycles,11
arx_chip,period_ns,8.695
arx_chip,power_mw,66.3463
arx_chip,setup_slack_ns,0.040456
arx_chip,synth_cells,53657
arx_chip,timed_endpoints,61135
arx_chip,wire_length_um,5.06205e+06
arx_xcorr,cell_area_um2,242752
arx_xcorr,core_area_um2,369833
arx_xcorr,die_area_um2,379689
arx_xcorr,excepted_endpoints,0
arx_xcorr,exceptions,2
arx_xcorr,hold_slack_ns,0.095011
arx_xcorr,period_ns,8.695
arx_xcorr,power_mw,19.5655
arx_xcorr,setup_slack_ns,0.816278
arx_xcorr,synth_cells,14912
arx_xcorr,timed_endpoints,7869
arx_xcorr,wire_length_um,701644
