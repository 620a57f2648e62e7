# Correlator partition arx_xcorr
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Clock
if {$mode in {shift capture}} {
    create_clock -name clk -period 40.0 [get_ports clk]
} else {
    create_clock -name clk -period 8.695 [get_ports clk]
}
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Modes
# Shift holds test_mode and scan_en high, capture only test_mode, and the functional
# mode holds both low.
set_case_analysis [expr {$mode in {shift capture}}] [get_ports test_mode]
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Electrical
set_max_fanout 8 [current_design]
set data_inputs [get_ports {rst_n scan_in* xc_valid xc_first xc_last xc_ref* xc_test* xc_lag_base* xc_channel*}]
set data_outputs [all_outputs]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs

# The timing views for the top are written without the clock's driving cell, because
# write_timing_model would count it into every arc.
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_load 0.01 $data_outputs

# Port delays
# Both sides of every port are registered, so a crossing is one register-to-register
# period. The top gets 5 ns of it for its clock-to-output and the wire up to the pins.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5.0 [get_ports {scan_in* xc_valid xc_first xc_last xc_ref* xc_test* xc_lag_base* xc_channel*}]
set_input_delay {*}$outside -min 0.1 [get_ports {scan_in* xc_valid xc_first xc_last xc_ref* xc_test* xc_lag_base* xc_channel*}]
set_output_delay {*}$outside -max 5.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# Reset
# rst_n comes from the top's synchronizer at the mean arrival of clk, like the data.
set_input_delay {*}$outside -max 5.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.1 [get_ports rst_n]
