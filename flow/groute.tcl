# Global route, repair on routed parasitics and antenna repair
# The repair session reroutes incrementally and a second session routes the result
# afresh, because a second full global_route in one session leaves pins unrouted
# (EST-0026, see the run 10 record).

# Corners
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
    read_liberty -corner fast $lib
}
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
file mkdir $reports

set phase $::env(GROUTE_PHASE)
if {$phase eq "repair"} {
    read_db $level_dir/5_cts.odb
} else {
    read_db $level_dir/6_1_repair.odb
}
set ::clock_tree_built 1
set ::flow_mode_by_case 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Slew
# The kit allows 2.5 ns, and after the tree the worst paths lost about 2 ns in nets at
# 1.2 to 1.4 ns, so repair holds every net to 1 ns.
set_max_transition 1.0 [current_design]
source $::env(RC_TCL)
set_dont_use [get_lib_cells -quiet {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}]
set block [ord::get_db_block]

# Delay chains
# Setup repair in the repair session can leave chains of single-load buffers in series on
# a path, and the final session starts from its database. They are removed before the
# final session's fresh global route, which then draws their joined nets whole (an
# incremental route cannot join them, GRT-0703).
if {$phase eq "final"} {
    source flow/repair.tcl
    remove_delay_chains
}

set has_pads 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad]} {
        set has_pads 1
        break
    }
}

# Diodes at the input pins
# The partition's abstract carries no antenna area, so the top's wires into a pin are
# never counted against the gates behind it. Every input net gets a diode beside its pin,
# which protects those gates whatever the top routes there. The top's own pins are pad
# pins outside the core and get none.
if {$phase eq "repair"} {
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set core [$block getCoreArea]
    foreach bterm [$block getBTerms] {
        if {$has_pads} break
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        set box [$bterm getBBox]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$diode getWidth])}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$diode getHeight])}]
        set inst [odb::dbInst_create $block $diode pin_diode_[$bterm getName]]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect [$bterm getNet]
    }
    global_connect
    detailed_placement
}

# Layers and capacity
# Metal2 carries most pin access on this grid, so it keeps the largest reserve.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Full route
global_route -verbose -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $reports/6_groute_congestion_$phase.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded > $reports/6_groute_setup_before_$phase.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast -format full_clock_expanded > $reports/6_groute_hold_before_$phase.rpt
set setup_before [sta::worst_slack_scene [sta::find_scene slow] max]
set tns_before [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
set hold_before [sta::worst_slack_scene [sta::find_scene fast] min]

# Electrical repair
# The mode pins switch on the tester, so their case analysis is lifted while their nets
# are repaired, as at placement.
set mode_pins [get_ports {test_mode scan_en}]
unset_case_analysis $mode_pins
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
set_case_analysis 0 $mode_pins

# Reroute the moved nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/6_groute_congestion_drv_$phase.rpt

# Setup repair
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -max_passes $::env(GRT_SETUP_PASSES)

# Hold repair with the shift paths
estimate_parasitics -global_routing
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_passes 50

# Hold in test mode
# In shift and capture the clock muxes pass core_clk to the ADC and ring registers, so
# the paths between those trees, the synchronizer stages among them, are timed for hold
# only there. The SDC leaves the muxes to the case analysis in this flow, so a second
# round with test_mode high sees them.
set test_mode_port [get_ports test_mode]
set_case_analysis 1 $test_mode_port
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_passes 50
set_case_analysis 0 $test_mode_port
set_case_analysis 0 $scan_enable

# Reroute the moved nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/6_groute_congestion_timing_$phase.rpt

if {$phase eq "repair"} {
    estimate_parasitics -global_routing
    set fh [open $reports/6_groute_summary_repair.txt w]
    puts $fh [format "setup_wns_slow_before_repair_ns  %.3f" [expr {min(0.0, $setup_before) * 1e9}]]
    puts $fh [format "setup_tns_slow_before_repair_ns  %.3f" [expr {$tns_before * 1e9}]]
    puts $fh [format "hold_slack_fast_before_repair_ns  %.3f" [expr {$hold_before * 1e9}]]
    puts $fh [format "setup_slack_slow_ns  %.3f" [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]]
    puts $fh [format "hold_slack_fast_ns  %.3f" [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]
    close $fh
    write_db $level_dir/6_1_repair.odb
    exit
}

# Diodes at the hardened blocks (flow/block_diodes.tcl)
# They go in once the timing repairs of both sessions have settled the cells and nets.
# Their nets and the cells that legalization moves are routed again here, ahead of the
# antenna repair, which then judges every net with its diodes, and of detailed routing.
if {$has_pads} {
    global_route -start_incremental
    source flow/block_diodes.tcl
    add_block_diodes $block
    global_connect
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/6_groute_congestion_diodes.rpt
}

# Antennas
set antenna_before [check_antennas -report_file $reports/6_groute_antenna_before.rpt]
repair_antennas sg13g2_antennanp -iterations $::env(GRT_ANTENNA_ITERATIONS) -ratio_margin 10
check_placement -verbose
set antenna_after [check_antennas -report_file $reports/6_groute_antenna.rpt]
global_connect

estimate_parasitics -global_routing

# Macro clocks against their read registers
# Each DOUT bit goes straight into a register, so a macro clock that arrives after that
# register's clock takes the difference out of the macro path's setup margin. The lead
# is the register's clock arrival less the macro's, each the latest edge at the slow corner.
sta::worst_slack_cmd max
set lead_worst {}
set fh [open $reports/6_groute_macro_clock.rpt w]
puts $fh [format "%-40s %-4s %9s %9s %9s" macro port macro_ns register_ns lead_ns]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {A B} {
        set clock_pin [get_pins -quiet "[$inst getName]/${port}_CLK"]
        if {$clock_pin eq ""} continue
        set macro_path [sta::vertex_worst_arrival_path [lindex [$clock_pin vertices] 0] max]
        if {$macro_path eq "NULL"} continue
        set macro_arrival [$macro_path arrival]
        set register_arrival {}
        foreach iterm [$inst getITerms] {
            if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set load_clock [get_pins -quiet "[[$load getInst] getName]/CLK"]
                if {$load_clock eq ""} continue
                set path [sta::vertex_worst_arrival_path [lindex [$load_clock vertices] 0] max]
                if {$path eq "NULL"} continue
                set arrival [$path arrival]
                if {$register_arrival eq "" || $arrival < $register_arrival} {
                    set register_arrival $arrival
                }
            }
        }
        if {$register_arrival eq ""} continue
        set lead [expr {$register_arrival - $macro_arrival}]
        if {$lead_worst eq "" || $lead < $lead_worst} {
            set lead_worst $lead
        }
        puts $fh [format "%-40s %-4s %9.3f %9.3f %9.3f" [$inst getName] $port \
            [expr {$macro_arrival * 1e9}] [expr {$register_arrival * 1e9}] [expr {$lead * 1e9}]]
    }
}
close $fh

# Reports
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded > $reports/6_groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast -format full_clock_expanded > $reports/6_groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_groute_drv.rpt
report_clock_skew -setup -scenes slow > $reports/6_groute_skew.rpt
report_clock_skew -hold -scenes fast >> $reports/6_groute_skew.rpt
report_clock_latency -scenes slow > $reports/6_groute_latency.rpt
report_clock_latency -scenes fast >> $reports/6_groute_latency.rpt

set fh [open $reports/6_groute_summary.txt w]
puts $fh [format "setup_wns_slow_after_reroute_ns  %.3f" [expr {min(0.0, $setup_before) * 1e9}]]
puts $fh [format "setup_tns_slow_after_reroute_ns  %.3f" [expr {$tns_before * 1e9}]]
puts $fh [format "hold_slack_fast_after_reroute_ns  %.3f" [expr {$hold_before * 1e9}]]
puts $fh [format "setup_wns_slow_ns  %.3f" [expr {min(0.0, [sta::worst_slack_scene [sta::find_scene slow] max]) * 1e9}]]
puts $fh [format "setup_tns_slow_ns  %.3f" [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e9}]]
puts $fh [format "setup_slack_slow_ns  %.3f" [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]]
puts $fh [format "hold_slack_fast_ns  %.3f" [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]
puts $fh [format "hold_slack_slow_ns  %.3f" [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e9}]]
puts $fh "antenna_nets_before_repair  $antenna_before"
puts $fh "antenna_nets  $antenna_after"
if {$lead_worst ne ""} {
    puts $fh [format "macro_clock_lead_worst_ns  %.3f" [expr {$lead_worst * 1e9}]]
}
close $fh

write_guides $level_dir/6_groute.guide
write_db $level_dir/6_groute.odb
