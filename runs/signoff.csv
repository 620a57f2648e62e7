name,figure,value
arx_xcorr,cell_area_um2,242691
arx_xcorr,core_area_um2,369833
arx_xcorr,die_area_um2,379689
arx_xcorr,excepted_endpoints,0
arx_xcorr,exceptions,2
arx_xcorr,hold_slack_ns,0.098788
arx_xcorr,period_ns,8.695
arx_xcorr,power_mw,19.7905
arx_xcorr,setup_slack_ns,0.22745
arx_xcorr,synth_cells,14933
arx_xcorr,timed_endpoints,7884
arx_xcorr,wire_length_um,711342
