# Promontory-ARX top level
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set test_mode [expr {$mode in {shift capture}}]
set scan_en [expr {$mode eq "shift"}]

# core_clk
# In shift and capture the scan clock comes in on the same pad at 25 MHz.
if {$test_mode} {
    set core_period 40.0
} else {
    set core_period 8.695
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# host_clk
# The divider register in u_host forwards core_clk / 8 to the pad, so the host port is
# timed against the clock as it leaves the chip.
create_generated_clock -name host_clk -source [get_ports core_clk] -divide_by 8 [get_ports host_clk]

# Before the clock tree the forwarded clock is ideal and misses the delay of its own
# output pad, which the data to the host does see. Until the tree is built we stand in
# the pad's Liberty delay into the 10 pF board load at the slow corner (4.0 ns at a
# sharp input edge); propagated clocks count the real figure afterwards.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -source 4.0 [get_clocks host_clk]
}

# adc_clk, ring_clk, tck
# In test mode the clock muxes pass core_clk, and adc_clk and ring_clk then reach no
# register.
create_clock -name adc_clk -period 40.0 [get_ports adc_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
create_clock -name tck -period 100.0 [get_ports tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Modes
# Shift holds test_mode and scan_en high, capture only test_mode, and the functional
# mode holds both low.
set_case_analysis $test_mode [get_ports test_mode]
set_case_analysis $scan_en [get_ports scan_en]

# The clock muxes' idle input is also cut by its arc, because check_setup counts clocks
# past a mux without regard to the case analysis on its select.
# The flow leaves the arcs to the case analysis alone, because it flips test_mode in one
# session to repair hold in both modes.
set clock_muxes [get_cells {u_adc_clk_mux.u_mux u_ring_clk_mux.u_mux}]
if {![info exists ::flow_mode_by_case]} {
    if {$test_mode} {
        set_disable_timing -from A0 -to X $clock_muxes
    } else {
        set_disable_timing -from A1 -to X $clock_muxes
    }
}

# The tester holds rst_n released while it shifts, since the reset synchronizers pass
# the pad straight through in test mode and a pulse would clear the chains.
if {$scan_en} {
    set_case_analysis 1 [get_ports rst_n]
}

# Scan data
# Outside shift, scan_en holds every scan flop on its functional input, so nothing is
# read through SCD. The chains still join the ADC, ring and core trees, and the scan
# inputs on the ADC data pads reach the chain heads, so those links are bounded like
# crossings. A scan input's bound is the 40 ns shift period it is read at.
if {!$scan_en} {
    set scan_inputs [get_ports {adc_data[0] adc_data[1] adc_data[2] adc_data[3]}]
    set_max_delay 40.0 -ignore_clock_latency -from $scan_inputs -to [get_pins */SCD]
}
if {!$test_mode} {
    set_max_delay 8.695 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks ring_clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# The 10 pF board load is beyond the output pads' own capacitance limit of about 2.1 pF,
# though within their delay tables. The outside pins (u_pad_host_clk/pad and the other
# twelve output pads' pad pins) are held to the tables' range instead.
set_load 10.0 [all_outputs]

# Port delays
# Every pin is a pad, so the board's budgets count from the clock's edge at its own pad,
# not from the registers' clock arrival inside.

# ADC interface
set adc_inputs [get_ports {adc_valid adc_tag[*] adc_data[*]}]
if {$test_mode} {
    # Scan data enters on adc_data[3:0] and the capture flops run on core_clk.
    set outside [list -clock core_clk]
} else {
    set outside [list -clock adc_clk]
}
set_input_delay {*}$outside -max 18.0 $adc_inputs
set_input_delay {*}$outside -min 4.0 $adc_inputs

# Host interface
set host_outputs [get_ports {host_valid host_sync host_data[*]}]
set scan_outputs [get_ports {host_data[0] host_data[1] host_data[2] host_data[3]}]
if {$test_mode} {
    set host_outputs [get_ports {host_valid host_sync host_data[4] host_data[5] host_data[6] host_data[7]}]
    set outside [list -clock core_clk]
    set_output_delay {*}$outside -max 30.0 $scan_outputs
    set_output_delay {*}$outside -min 0.0 $scan_outputs
}
set outside [list -clock host_clk]
set_output_delay {*}$outside -max 30.0 $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# Host data changes only on the core edge on which host_clk falls, half a host period
# before the board samples on the rising edge. Move the launch back by the four core
# cycles of that half period. For hold the same change comes four core cycles after the
# previous rising edge, so that launch edge is taken for the hold check. The top-level
# testbench holds the RTL to this in every run: its host timing check fails any change
# of host_valid, host_sync or host_data off a host_clk fall.
set_multicycle_path -setup 4 -start -from [get_clocks core_clk] -to $host_outputs
set_multicycle_path -hold 7 -start -from [get_clocks core_clk] -to $host_outputs

# Register ring
# In test mode the ring flops run on core_clk, so the ring pins are held to the scan
# pins' budgets against it.
set ring_inputs [get_ports {ring_en ring_din}]
set ring_outputs [get_ports ring_dout]
if {$test_mode} {
    set outside [list -clock core_clk]
    set_input_delay {*}$outside -max 18.0 $ring_inputs
    set_input_delay {*}$outside -min 4.0 $ring_inputs
    set_output_delay {*}$outside -max 30.0 $ring_outputs
    set_output_delay {*}$outside -min 0.0 $ring_outputs
} else {
    # ring_dout changes no earlier than 2 ns after ring_clk at the pad, while ring_din and
    # ring_en are held with no hold time at the pad, so two chips on the ring have 2 ns
    # for the skew of ring_clk between them. The specification's ring budget leaves the
    # inputs' minimum at 0.
    set outside [list -clock ring_clk]
    set_input_delay {*}$outside -max 50.0 $ring_inputs
    set_input_delay {*}$outside -min 0.0 $ring_inputs
    set_output_delay {*}$outside -max 40.0 $ring_outputs
    set_output_delay {*}$outside -min -2.0 $ring_outputs
}

# Test access port
set outside [list -clock tck]
set_input_delay {*}$outside -max 50.0 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0.0 [get_ports {tms tdi}]

# tdo is launched on the falling edge of tck and the board samples it on the next falling
# edge, because no falling-edge launch could meet 50 ns before a rising-edge sample at 10 MHz.
set_output_delay {*}$outside -clock_fall -max 50.0 [get_ports tdo]
set_output_delay {*}$outside -clock_fall -min 0.0 [get_ports tdo]

# Resets
# rst_n and trst_n have no clock on the board. Their release is bounded to one core
# period so that the synchronizers see it in time, and hold has no meaning for them. In
# test mode the synchronizers pass rst_n straight through, and the tester drives it like
# a scan input.
if {$test_mode} {
    set outside [list -clock core_clk]
    set_input_delay {*}$outside -max 18.0 [get_ports rst_n]
    set_input_delay {*}$outside -min 4.0 [get_ports rst_n]
    set async_resets [get_ports trst_n]
} else {
    set async_resets [get_ports {rst_n trst_n}]
}
set_max_delay 8.695 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# Clock-domain crossings
# Each crossing goes through a two-flop synchronizer or a Gray-coded pointer, so only the
# skew between its bits matters. Bound them to one core period and drop the hold check.
if {!$test_mode} {
    foreach other {adc_clk ring_clk} {
        set_max_delay 8.695 -ignore_clock_latency -from [get_clocks $other] -to [get_clocks core_clk]
        set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $other]
        set_false_path -hold -from [get_clocks $other] -to [get_clocks core_clk]
        set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $other]
    }
}

# The TAP stays on tck in every mode, and its MBIST start and status cross to core_clk.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# Boundary scan
# The boundary cells sample every pad but the TAP's and test_mode on tck, and drive the
# output pads from tck under EXTEST. The board holds those pins for a whole tck period
# then, so each such path is bounded to half of it. A bound from an input pin counts
# from the board's launch, so it adds that pin's own input delay.
set observed_clocks [get_ports {core_clk adc_clk ring_clk rst_n scan_en}]
set observed_adc [get_ports {adc_valid adc_tag[*] adc_data[*]}]
set observed_ring [get_ports {ring_en ring_din}]
set driven [get_ports {host_clk host_valid host_sync host_data[*] ring_dout}]
set_max_delay 50.0 -ignore_clock_latency -from $observed_clocks -to [get_clocks tck]
set_max_delay 68.0 -ignore_clock_latency -from $observed_adc -to [get_clocks tck]
set_max_delay [expr {$test_mode ? 68.0 : 100.0}] -ignore_clock_latency -from $observed_ring -to [get_clocks tck]
set_false_path -hold -from [concat $observed_clocks $observed_adc $observed_ring] -to [get_clocks tck]
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks tck] -to $driven
set_false_path -hold -from [get_clocks tck] -to $driven
