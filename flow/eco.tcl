# Timing ECO on the routed database
# The setup and hold misses left after routing are repaired on the extracted wiring.
# Only new and resized cells move. The nets whose pins changed or moved lose their
# wires and the router fills them in again. A database that meets both margins passes
# through unchanged.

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

read_db $level_dir/7_route.odb
set ::clock_tree_built 1
set ::flow_mode_by_case 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
source flow/repair.tcl
source flow/guide_check.tcl
set_thread_count $::env(NUM_THREADS)
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}
set_dont_use [get_lib_cells -quiet $dont_use_cells]
set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Extracted wiring
# The one extraction is read at each corner with sign-off's capacitance scale (the
# SPEF's C_UNIT, flow/corner_rc.tcl), so that the ECO's slacks match sign-off's.
source flow/corner_rc.tcl
proc extract_wiring {name} {
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
    set spef $::env(LEVEL_DIR)/$name.spef
    write_spef $spef
    foreach corner {slow fast} {
        set scaled $::env(LEVEL_DIR)/${name}_$corner.spef
        scale_spef_cap $spef $scaled [corner_cap_scale $corner]
        read_spef -corner $corner $scaled
        file delete $scaled
    }
    file delete $spef
}

proc slack_figures {} {
    return [list [sta::worst_slack_scene [sta::find_scene slow] max] \
        [sta::worst_slack_scene [sta::find_scene fast] min] \
        [sta::worst_slack_scene [sta::find_scene slow] min]]
}

# Test-mode outputs
# One round holds test_mode high and times host_data[3:0] and ring_dout alone against
# their 10 ns test budget at the core period, because the functional constraints never
# time the chain ends and the ring's boundary cell to these pads.
set test_outputs [get_ports -quiet {host_data[0] host_data[1] host_data[2] host_data[3] ring_dout}]
set test_cut {}
if {[llength $test_outputs] == 5} {
    set test_cut [list [all_registers -data_pins]]
    set test_names {}
    foreach port $test_outputs {
        lappend test_names [get_full_name $port]
    }
    set other_outputs {}
    foreach port [all_outputs] {
        if {[lsearch -exact $test_names [get_full_name $port]] < 0} {
            lappend other_outputs $port
        }
    }
    lappend test_cut $other_outputs
    set block_inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend block_inputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    lappend test_cut $block_inputs
}

# Register reset pins and unclocked macro pins in these lists are no endpoints, and each
# would be warned about in every round.
suppress_message STA 1551

proc test_output_budgets {on} {
    global test_outputs test_cut
    set period [get_property [get_clocks core_clk] period]
    set host [get_ports {host_data[0] host_data[1] host_data[2] host_data[3]}]
    set ring [get_ports ring_dout]
    # OpenSTA reads the calling line back as a list for its warnings, which a braced
    # argument before a bracket breaks.
    set other_clocks [get_clocks {ring_clk host_clk}]
    if {$on} {
        set_case_analysis 1 [get_ports test_mode]
        unset_case_analysis [get_ports scan_en]
        set_output_delay -clock core_clk -max -add_delay [expr {4 * $period - 10.0}] $host
        set_output_delay -clock core_clk -max -add_delay [expr {$period - 10.0}] $ring
        foreach pins $test_cut {
            set_false_path -setup -to $pins
        }
        set_false_path -setup -to $other_clocks
    } else {
        unset_path_exceptions -setup -to $other_clocks
        foreach pins $test_cut {
            unset_path_exceptions -setup -to $pins
        }
        unset_output_delay -clock core_clk -max $host
        unset_output_delay -clock core_clk -max $ring
        # unset_path_exceptions also drops the constraints' own exceptions on these pins,
        # so the constraints are read again, with the mode held by case analysis.
        read_sdc $::env(SDC_FILE)
        set_propagated_clock [all_clocks]
    }
}

proc test_output_slack {} {
    global test_outputs
    if {[llength $test_outputs] != 5} {
        return 1.0
    }
    test_output_budgets 1
    set slack [sta::worst_slack_scene [sta::find_scene slow] max]
    report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded \
        >> $::reports/7_eco_test_outputs.rpt
    test_output_budgets 0
    return $slack
}

# Paths cleared of side loads
# Loads off a failing test-output or macro path move behind a buf_2 beside the driver,
# because repair_timing cannot rebuffer these routed nets (see the run 12 record). A load
# with 1 ns of slack or less stays, since such a driver often feeds several macros' pins.
set test_buffers {}
proc path_drivers {path_ends limit work_name seen_name} {
    upvar $work_name work
    upvar $seen_name seen
    foreach path_end $path_ends {
        if {[$path_end slack] >= $limit} continue
        # The path's pins run from the endpoint back to the clock source. Its data
        # part starts after the launching register's clock pin.
        set pins [lreverse [[$path_end path] pins]]
        set first 0
        for {set index 0} {$index < [llength $pins]} {incr index} {
            set pin [lindex $pins $index]
            if {![$pin is_top_level_port] && [get_property $pin lib_pin_name] eq "CLK"} {
                set first [expr {$index + 1}]
            }
        }
        for {set index $first} {$index + 1 < [llength $pins]} {incr index} {
            set pin [lindex $pins $index]
            set next [lindex $pins [expr {$index + 1}]]
            if {[$pin is_top_level_port] || [$next is_top_level_port] || ![$pin is_driver]} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set next_inst [sta::sta_to_db_inst [get_cells -of_objects $next]]
            if {[[$inst getMaster] isBlock] || [string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
            if {[string match sg13g2_IOPad* [[$next_inst getMaster] getName]]} continue
            if {[dict exists $seen [get_full_name $pin]]} continue
            dict set seen [get_full_name $pin] 1
            lappend work [list [get_full_name $pin] [get_full_name $next] $inst $next_inst]
        }
    }
}

proc isolate_drivers {work prefix drive} {
    global test_buffers
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    # Slack of each side load before any buffer goes in
    set side [dict create]
    foreach item $work {
        lassign $item driver_name next_name inst next_inst
        set off {}
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $driver_name]] -filter "direction == input"] {
            if {[get_full_name $load] eq $next_name} continue
            set slack [get_property $load slack_max]
            if {$slack eq "INF" || $slack > 1.0} {
                lappend off [get_full_name $load]
            }
        }
        dict set side $driver_name $off
    }
    set inserted 0
    foreach item $work {
        lassign $item driver_name next_name inst next_inst
        set location [$inst getLocation]
        set x [expr {double([lindex $location 0]) / $dbu}]
        set y [expr {double([lindex $location 1]) / $dbu}]
        set off [dict get $side $driver_name]
        if {[llength $off] > 0} {
            set name ${prefix}_split_$inserted
            set pins {}
            foreach load $off {
                lappend pins [get_pins $load]
            }
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location [list $x $y] \
                -buffer_name $name -net_name ${name}_net
            lappend test_buffers $name
            puts "eco: [llength $off] loads off the path moved behind $name at $driver_name"
            incr inserted
        }
        set there [$next_inst getLocation]
        set distance [expr {double(abs([lindex $location 0] - [lindex $there 0]) + abs([lindex $location 1] - [lindex $there 1])) / $dbu}]
        if {$drive && $distance > 200.0 && [[$inst getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16}} {
            set name ${prefix}_drive_$inserted
            insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $next_name] -location [list $x $y] \
                -buffer_name $name -net_name ${name}_net
            lappend test_buffers $name
            puts "eco: [format %.0f $distance] um from $driver_name to $next_name driven by $name"
            incr inserted
        }
    }
    return $inserted
}

proc isolate_test_paths {} {
    global test_outputs setup_margin
    test_output_budgets 1
    set work {}
    set seen [dict create]
    foreach port $test_outputs {
        path_drivers [find_timing_paths -to $port -path_delay max -scenes slow -group_path_count 1] \
            [expr {$setup_margin * 1e-9}] work seen
    }
    test_output_budgets 0
    return [isolate_drivers $work eco_test 1]
}

# Functional paths into SRAM inputs under the macro margin, in func mode at the slow corner
set macro_margin $::env(ECO_MACRO_MARGIN)
proc macro_input_paths {} {
    global macro_margin
    set work {}
    set seen [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || [get_property $pin is_clock]} continue
            set slack [get_property $pin slack_max]
            if {$slack eq "INF" || $slack >= $macro_margin} continue
            path_drivers [find_timing_paths -to $pin -path_delay max -scenes slow -group_path_count 1] \
                [expr {$macro_margin * 1e-9}] work seen
        }
    }
    return $work
}

proc hold_test_buffers {on} {
    global test_buffers
    foreach name $test_buffers {
        set cell [get_cells -quiet $name]
        if {$cell eq ""} continue
        if {$on} {
            set_dont_touch $cell
        } else {
            unset_dont_touch $cell
        }
    }
}

# Delay chains
# The chains of single-load buffers that earlier setup repair left are removed, and the
# design is routed again without them, because the incremental global router cannot
# join the two nets of a removed buffer (GRT-0703).
set chains_removed 0
set guide_file $level_dir/6_groute.guide
set changed_nets 0
set drc_report ""
proc set_routing_rules {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Wires that a buffer removal joined
# A net that keeps its wire when a buffer between it and another net goes away gets a
# diagonal step where the two wires meet, and the detailed router stops on it (DRT-1010).
# Such wires are found by decoding and destroyed, so that the router draws those nets again.
proc destroy_diagonal_wires {} {
    set decoder [odb::dbWireDecoder]
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        $decoder begin [$net getWire]
        set last ""
        set diagonal 0
        while {!$diagonal} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} break
            if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint] 0 1]
                if {$last ne "" && [lindex $point 0] != [lindex $last 0] && [lindex $point 1] != [lindex $last 1]} {
                    set diagonal 1
                }
                set last $point
            } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set last ""
            }
        }
        if {$diagonal} {
            lappend names [$net getName]
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [llength $names] nets with diagonal wires destroyed: [lrange $names 0 19]"
    return [llength $names]
}

# Detailed route, keeping every wire that is left
# The router can stop on a kept net whose pin it finds no access point for (DRT-1231) or
# on a diagonal wire (DRT-1010). The nets that its messages name lose their wires and the
# route starts again, at most three times.
proc route_kept_wires {name} {
    global reports
    set block [ord::get_db_block]
    set destroyed 0
    for {set attempt 0} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $reports/$name.rpt -droute_end_iter 64 -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return $destroyed
        }
        set nets [dict create]
        foreach {line pin} [regexp -all -inline -line {No access point for (\S+?)\.?(?: \(.*)?$} $text] {
            if {[string match PIN/* $pin]} {
                set term [$block findBTerm [string range $pin 4 end]]
                set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
            } else {
                set split [string last / $pin]
                set inst_name [string range $pin 0 [expr {$split - 1}]]
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL"} {
                    set inst [$block findInst [string map {\\ ""} $inst_name]]
                }
                set net NULL
                if {$inst ne "NULL"} {
                    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
                    if {$iterm ne "NULL"} {
                        set net [$iterm getNet]
                    }
                }
            }
            if {$net ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
        foreach {line net_name} [regexp -all -inline -line {non-orthogonal wire .* on net (\S+)$} $text] {
            set net [$block findNet $net_name]
            if {$net ne "NULL"} {
                dict set nets $net_name $net
            }
        }
        set wired [dict filter $nets script {net_name net} {expr {[$net getWire] ne "NULL"}}]
        if {[dict size $wired] == 0 || $attempt >= 3} {
            error "eco: detailed route $name stopped ($message) with no wire left to destroy"
        }
        puts "eco: detailed route $name stopped ($message), wires of [dict keys $wired] destroyed"
        dict for {net_name net} $wired {
            odb::dbWire_destroy [$net getWire]
        }
        incr destroyed [dict size $wired]
    }
}

proc route_in_detail {name} {
    set destroyed [destroy_diagonal_wires]
    incr destroyed [route_kept_wires $name]
    set rounds 0
    while {[check_antennas] > 0 && $rounds < 3} {
        repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10
        incr destroyed [route_kept_wires $name]
        incr rounds
    }
    return $destroyed
}
if {[llength [delay_chain_buffers]] > 0} {
    remove_fillers
    set_routing_rules
    set chains_removed [remove_delay_chains]
    global_route -allow_congestion -congestion_report_file $reports/7_eco_chains_congestion.rpt
    set guide_file $level_dir/7_eco_chains.guide
    write_guides $guide_file
    # The new global route gives every net new guides, so every signal wire goes.
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    route_in_detail 7_eco_chains_drc
    set drc_report $reports/7_eco_chains_drc.rpt
    filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    set changed_nets [llength [[ord::get_db_block] getNets]]
}

extract_wiring 7_eco_before
lassign [slack_figures] setup_before hold_before hold_slow_before
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded > $reports/7_eco_setup_before.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast -format full_clock_expanded > $reports/7_eco_hold_before.rpt
file delete -force $reports/7_eco_test_outputs.rpt
set test_before [test_output_slack]
puts [format "eco: setup %.3f ns, hold %.3f ns fast, %.3f ns slow, test outputs %.3f ns before" \
    [expr {$setup_before * 1e9}] [expr {$hold_before * 1e9}] [expr {$hold_slow_before * 1e9}] \
    [expr {$test_before * 1e9}]]

# Clock pins over the slew target
# A register clock pin over 0.17 ns at the slow corner gets a buffer of its own beside
# it. Slow-corner slew is about 1.33 times the typical, so this holds the 150 ps target.
set slow_clock_pins {}
foreach pin [get_pins -quiet */CLK] {
    if {[get_property $pin slew_max] > 0.17} {
        lappend slow_clock_pins [list $pin]
    }
}

# Macro clock pins over 0.5 ns get a buffer beside the macro, one per net, to stay
# inside the macro's own limit of 0.595 ns at the slow corner.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set groups [dict create]
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match *CLK $name] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet "[$inst getName]/$name"]
        if {$pin eq "" || [get_property $pin slew_max] <= 0.5} continue
        dict lappend groups [[$iterm getNet] getName] $pin
    }
    dict for {net pins} $groups {
        lappend slow_clock_pins $pins
    }
}

# Early port registers
# A core_clk port register more than ECO_EARLY_PORT_NS ahead of the mean latency gets one
# buf_4 (about 0.1 ns) on its clock pin per 0.1 ns beyond 0.25 ns, because sign-off holds
# it within 0.5 ns.
set port_clock_pins [dict create]
foreach port [all_outputs] {
    foreach path [find_timing_paths -to $port -path_delay max -scenes slow -group_path_count 100 \
        -endpoint_path_count 100 -unique_paths_to_endpoint] {
        set start [get_property $path startpoint]
        set clock [get_property $path startpoint_clock]
        if {$clock eq "" || [get_property $start is_port]} continue
        if {[get_full_name $clock] ne "core_clk"} continue
        set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $start]]/CLK"]
        if {$clock_pin eq ""} continue
        dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
    }
}
source /opt/signoff/sdc.tcl
lassign [::clock_arrival::measure core_clk] clock_name clock_latencies clock_means
if {![dict exists $clock_means slow]} {
    error "eco: no mean core_clk latency at the slow corner"
}
set mean [dict get $clock_means slow]
set early_clock_pins {}
puts [format "eco: core_clk: %d registers, mean latency %.3f ns; %d port registers" \
    [dict size $clock_latencies] [expr {$mean * 1e9}] [dict size $port_clock_pins]]
dict for {name pin} $port_clock_pins {
    set latency ""
    dict for {clock_pin corners} $clock_latencies {
        if {[get_full_name $clock_pin] eq $name && [dict exists $corners slow]} {
            set latency [dict get $corners slow]
        }
    }
    if {$latency eq ""} {
        error "eco: no core_clk latency at port register $name"
    }
    set early [expr {$mean - $latency}]
    puts [format "eco: port register %s at %.3f ns, %.3f ns ahead" $name [expr {$latency * 1e9}] [expr {$early * 1e9}]]
    if {$early > $::env(ECO_EARLY_PORT_NS) * 1e-9} {
        set count [expr {int(ceil(($early - 0.25e-9) / 0.1e-9))}]
        lappend early_clock_pins [list $pin $count]
    }
}
set early_pins [llength $early_clock_pins]
puts "eco: $early_pins port registers more than $::env(ECO_EARLY_PORT_NS) ns ahead of the mean"
puts "eco: [llength $slow_clock_pins] clock pin groups over their slew thresholds at the slow corner"

# Cells as routed
# Taken before the macro input registers change, so that a resized register is
# legalized and its nets are drawn again like any other changed cell.
set before [dict create]
set before_nets [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict lappend before_nets [$inst getName] [$net getName]
        }
    }
}

# Macro input registers
# The registers that launch the worst path into an SRAM input under ECO_SKEW_TARGET, at
# the slow corner, each once. Such a register sits by the logic of its input, up to some
# hundred um from its macro, and launches on the falling edge into the macro's half cycle.
set skew_target $::env(ECO_SKEW_TARGET)
set skew_reserve $::env(ECO_SKEW_RESERVE)
set skew_reach $::env(ECO_SKEW_REACH_UM)
proc macro_input_registers {} {
    global skew_target block
    set registers {}
    set seen [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || [get_property $pin is_clock]} continue
            set slack [get_property $pin slack_max]
            if {$slack eq "INF" || $slack >= $skew_target} continue
            foreach path_end [find_timing_paths -to $pin -path_delay max -scenes slow -group_path_count 1] {
                set start [get_property $path_end startpoint]
                if {[get_property $start is_port]} continue
                set register [get_cells -of_objects $start]
                set name [get_full_name $register]
                if {[dict exists $seen $name] || [get_pins -quiet $name/CLK] eq ""} continue
                dict set seen $name 1
                lappend registers $name
            }
        }
    }
    return $registers
}

# A macro input register at drive 1 takes drive 2 in its place, since its output drives
# the wire to the macro (see the run 22 record).
proc upsize_macro_input_registers {} {
    global dont_use_cells
    set resized 0
    foreach name [macro_input_registers] {
        set register [get_cells $name]
        set master [get_property $register ref_name]
        if {![regexp {^(sg13g2_[a-z0-9]+)_1$} $master -> kind]} continue
        set barred 0
        foreach pattern $dont_use_cells {
            if {[string match $pattern ${kind}_2]} {
                set barred 1
            }
        }
        if {$barred} continue
        set stronger [get_lib_cells -quiet */${kind}_2]
        if {$stronger eq ""} continue
        puts "eco: macro input register $name $master to ${kind}_2"
        replace_cell $register [lindex $stronger 0]
        incr resized
    }
    return $resized
}
set macro_registers_upsized [upsize_macro_input_registers]
puts "eco: $macro_registers_upsized macro input registers upsized"

# Early macro input registers
# A macro input register that is still under ECO_SKEW_TARGET takes its clock from a tree
# buffer further up its branch, keeping ECO_SKEW_RESERVE on its other inputs. Its half
# cycle from the falling edge is lost between the register and macro trees (see the
# run 18 record).
proc pin_arrival {pin} {
    # Both transitions, in ns, at the slow corner; the tree's buffers keep the polarity, and the
    # gain taken is the smaller of the two.
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    return [list $rise $fall]
}
proc early_register_moves {} {
    global skew_target skew_reserve skew_reach block
    set dbu [$block getDbUnitsPerMicron]
    set moves {}
    foreach name [macro_input_registers] {
        set register [get_cells $name]
        set clock_pin [get_pins $name/CLK]
        # Slack on the register's output and on its other inputs
        set out_slack 1e9
        set in_slack 1e9
        foreach register_pin [get_pins -of_objects $register] {
            if {[get_full_name $register_pin] eq [get_full_name $clock_pin]} continue
            set value [get_property $register_pin slack_max]
            if {$value eq "INF"} continue
            if {[get_property $register_pin direction] eq "output"} {
                set out_slack [expr {min($out_slack, $value)}]
            } else {
                set in_slack [expr {min($in_slack, $value)}]
            }
        }
        set need [expr {$skew_target - $out_slack}]
        set allow [expr {$in_slack - $skew_reserve}]
        if {$need <= 0 || $allow <= 0.05} {
            puts [format "eco: early register %s left: output %.3f ns, inputs %.3f ns" $name $out_slack $in_slack]
            continue
        }
        # The pin to move: the clock pin, or the input of a cell that clocks this
        # register alone
        set hook $clock_pin
        set hook_net [get_nets -of_objects $hook]
        set driver [get_pins -of_objects $hook_net -filter "direction == output"]
        if {[llength $driver] == 1 && ![get_property $driver is_port]
            && [llength [get_pins -of_objects $hook_net -filter "direction == input"]] == 1} {
            set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
            if {[llength $inputs] == 1} {
                set hook $inputs
                set hook_net [get_nets -of_objects $hook]
            }
        }
        set hook_inst [sta::sta_to_db_inst [get_cells -of_objects $hook]]
        set hook_location [$hook_inst getLocation]
        lassign [pin_arrival $hook] hook_rise hook_fall
        # Tree buffers up the branch, from the leaf's input net
        set leaf [get_pins -of_objects $hook_net -filter "direction == output"]
        if {[llength $leaf] != 1 || [get_property $leaf is_port]} continue
        set choice ""
        set pin_now [get_pins -of_objects [get_cells -of_objects $leaf] -filter "direction == input"]
        while {[llength $pin_now] == 1} {
            set net [get_nets -of_objects $pin_now]
            set up [get_pins -of_objects $net -filter "direction == output"]
            if {[llength $up] != 1 || [get_property $up is_port]} break
            set up_cell [get_cells -of_objects $up]
            if {![string match sg13g2_buf_* [get_property $up_cell ref_name]]} break
            set up_inst [sta::sta_to_db_inst $up_cell]
            set up_location [$up_inst getLocation]
            set distance [expr {(abs([lindex $up_location 0] - [lindex $hook_location 0]) \
                + abs([lindex $up_location 1] - [lindex $hook_location 1])) / double($dbu)}]
            lassign [pin_arrival $up] up_rise up_fall
            set gain [expr {min($hook_rise - $up_rise, $hook_fall - $up_fall)}]
            if {$gain > $allow} break
            if {$distance <= $skew_reach} {
                set choice [list $net $gain $distance [get_full_name $up_cell]]
                if {$gain >= $need} break
            }
            set pin_now [get_pins -of_objects $up_cell -filter "direction == input"]
        }
        if {$choice eq ""} {
            puts [format "eco: early register %s left: no tree buffer within reach" $name]
            continue
        }
        lassign $choice net gain distance up_name
        puts [format "eco: early register %s: output %.3f ns, inputs %.3f ns; %s to the net of %s, %.0f um away, %.3f ns earlier" \
            $name $out_slack $in_slack [get_full_name $hook] $up_name $distance $gain]
        lappend moves [list [get_full_name $hook] [get_full_name $net]]
    }
    return $moves
}
set skew_moves [early_register_moves]
set early_registers [llength $skew_moves]
puts "eco: $early_registers macro input registers clocked earlier"

set needs_setup [expr {$setup_before < $setup_margin * 1e-9}]
set needs_test [expr {$test_before < $setup_margin * 1e-9}]
set needs_hold [expr {min($hold_before, $hold_slow_before) < $hold_margin * 1e-9}]
set macro_work [macro_input_paths]
puts "eco: [llength $macro_work] drivers on paths into SRAM inputs under the $macro_margin ns macro margin"
set needs_macro [expr {[llength $macro_work] > 0}]
set test_inserted 0
set macro_inserted 0
set slew_splits 0
if {$needs_setup || $needs_test || $needs_hold || $needs_macro || $early_pins > 0 || $early_registers > 0
    || $macro_registers_upsized > 0 || [llength $slow_clock_pins] > 0} {
    remove_fillers
    set_routing_rules
    # The global routes of the stage before stand in for the wiring while repair
    # rebuilds a net, since it takes a buffered net's tree from them.
    read_guides $guide_file
    global_route -start_incremental -congestion_report_file $reports/7_eco_incremental_congestion.rpt

    set dbu [$block getDbUnitsPerMicron]
    set index 0
    foreach pins $slow_clock_pins {
        set pin [lindex $pins 0]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        puts "eco: buffer for [get_full_name $pin] at [format %.3f [get_property $pin slew_max]] ns"
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        if {[[$inst getMaster] isBlock]} {
            # Beside the pin, outside the macro on the pin's edge
            set pin_box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
            set x [$pin_box xMin]
            if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
                set y [expr {[$box yMin] - 5 * $dbu}]
            } else {
                set y [expr {[$box yMax] + 2 * $dbu}]
            }
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_clock_buffer_$index -net_name eco_clock_net_$index
        incr index
    }
    foreach item $early_clock_pins {
        lassign $item pin count
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set location [$inst getLocation]
        for {set stage 0} {$stage < $count} {incr stage} {
            # Each buffer goes between the pin and the one before it.
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] \
                -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
                -buffer_name eco_clock_buffer_$index -net_name eco_clock_net_$index
            incr index
        }
        puts "eco: $count buffers on the clock of port register [get_full_name $pin]"
    }

    set skew_nets {}
    foreach move $skew_moves {
        lassign $move hook_name net_name
        set pin [get_pins $hook_name]
        set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set iterm [$db_inst findITerm [get_property $pin lib_pin_name]]
        set old_net [$iterm getNet]
        set new_net [$block findNet $net_name]
        if {$old_net eq "NULL" || $new_net eq "NULL"} {
            error "eco: no net to move $hook_name from or to"
        }
        lappend skew_nets $old_net $new_net
        $iterm disconnect
        $iterm connect $new_net
    }

    # Test-mode output paths first, so that repair in each mode sees their buffers
    set test_inserted 0
    if {$needs_test} {
        set test_inserted [isolate_test_paths]
    }
    set macro_inserted 0
    if {$needs_macro} {
        # The paths are found again on the timing with the clock buffers in.
        set macro_inserted [isolate_drivers [macro_input_paths] eco_macro 0]
    }
    hold_test_buffers 1

    # Setup
    # repair_design is left out, because its wire buffers on new nets are sized without
    # parasitics (EST-0027). host_clk is cut from the setup round, because with both
    # corners in one session it takes the fast corner's latency at the slow one too.
    if {$needs_setup} {
        set host_clock [get_clocks host_clk]
        set_false_path -setup -to $host_clock
        repair_timing -setup -setup_margin $setup_margin -max_passes 50
        unset_path_exceptions -setup -to $host_clock
        read_sdc $::env(SDC_FILE)
        set_propagated_clock [all_clocks]
    }
    if {$needs_test} {
        test_output_budgets 1
        repair_timing -setup -setup_margin $setup_margin -max_passes 50
        test_output_budgets 0
    }

    # Slew and capacitance
    # A cell over its slew or capacitance limit gets the next drive strength in place,
    # counting drive N as over once its load passes ECO_CAP_FRACTION of N times 300 fF.
    # The fraction leaves room for the route of the new and moved cells' nets. A driver
    # with no stronger cell to take is listed with the pins over their slew limit.
    set cap_fraction $::env(ECO_CAP_FRACTION)
    set_max_capacitance [expr {$cap_fraction * 0.3}] [current_design]
    set upsized 0
    set strongest [dict create]
    for {set round 0} {$round < 3} {incr round} {
        set report_file $reports/7_eco_limits_$round.rpt
        report_check_types -max_slew -max_capacitance -violators > $report_file
        set fh [open $report_file]
        set drivers [dict create]
        set over_pins [dict create]
        set section ""
        foreach line [split [read $fh] "\n"] {
            if {[regexp {^max (slew|capacitance)} $line -> section]} continue
            if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin_name value]} continue
            if {$section eq ""} {
                error "eco: violator line before any section in $report_file: $line"
            }
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} continue
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                set master [get_property $cell ref_name]
                if {$section eq "capacitance" && [regexp {_([0-9]+)$} $master -> strength]
                    && $value <= $cap_fraction * 0.3 * $strength} continue
                dict set drivers [get_full_name $cell] $master
                if {$section eq "slew"} {
                    dict lappend over_pins [get_full_name $cell] [get_full_name $pin]
                }
            }
        }
        close $fh
        set resized 0
        dict for {name master} $drivers {
            if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> kind strength]} continue
            if {[string match sg13g2_IOPad* $master]} continue
            if {[string match clkbuf_* $name] || [string match clkload* $name] || [string match eco_clock_buffer_* $name]} continue
            if {[dict exists $over_pins $name]} {
                dict set strongest $name [lsort -unique [dict get $over_pins $name]]
            }
            foreach stronger {2 4 8 16} {
                if {$stronger <= $strength} continue
                set cell [get_lib_cells -quiet */${kind}_$stronger]
                if {$cell eq ""} continue
                set barred 0
                foreach pattern $dont_use_cells {
                    if {[string match $pattern ${kind}_$stronger]} {
                        set barred 1
                    }
                }
                if {$barred} continue
                puts "eco: $name $master to ${kind}_$stronger"
                replace_cell [get_cells $name] [lindex $cell 0]
                dict unset strongest $name
                incr resized
                break
            }
        }
        incr upsized $resized
        if {$resized == 0} break
    }
    puts "eco: $upsized drivers upsized for slew and capacitance"

    # A driver at its strongest drive keeps the pins over their slew limit and the
    # antenna diodes, and its other loads move behind a buf_4 beside it: a scan flop
    # that drives an SRAM's BIST pin can also drive a long scan path to a far register.
    set dbu [$block getDbUnitsPerMicron]
    dict for {name pins} $strongest {
        set driver_pins [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
        if {[llength $driver_pins] != 1} {
            puts "eco: slew at $name left: [llength $driver_pins] outputs"
            continue
        }
        set driver_pin [lindex $driver_pins 0]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver_pin] -filter "direction == input"]
        set moved {}
        foreach load $loads {
            set load_name [get_full_name $load]
            if {$load_name in $pins} continue
            if {[get_property [get_cells -of_objects $load] ref_name] eq "sg13g2_antennanp"} continue
            lappend moved $load
        }
        if {[get_full_name $driver_pin] in $pins || [llength $moved] == 0} {
            puts "eco: slew at $name left: no load off the pins over the limit"
            continue
        }
        set location [[sta::sta_to_db_inst [get_cells $name]] getLocation]
        set buffer_name eco_slew_split_$slew_splits
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $moved \
            -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
            -buffer_name $buffer_name -net_name ${buffer_name}_net
        puts "eco: [llength $moved] loads of $name moved behind $buffer_name for [join $pins {, }]"
        incr slew_splits
    }
    hold_test_buffers 0

    # Hold with the shift paths, then in test mode as at global route
    set scan_enable [get_ports scan_en]
    set test_mode_port [get_ports test_mode]
    unset_case_analysis $scan_enable
    repair_timing -hold -hold_margin $hold_margin -max_passes 50
    set_case_analysis 1 $test_mode_port
    repair_timing -hold -hold_margin $hold_margin -max_passes 50
    set_case_analysis 0 $test_mode_port
    set_case_analysis 0 $scan_enable

    # Only new and resized cells are legalized.
    set fixed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    lassign [slack_figures] setup_repaired hold_repaired hold_slow_repaired
    puts [format "eco: setup %.3f ns, hold %.3f ns fast, %.3f ns slow at the end of repair" \
        [expr {$setup_repaired * 1e9}] [expr {$hold_repaired * 1e9}] [expr {$hold_slow_repaired * 1e9}]]

    # Nets of every cell that is new, resized, moved or removed
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net_names} $before_nets {
        if {[$block findInst $name] ne "NULL"} continue
        foreach net_name $net_names {
            set net [$block findNet $net_name]
            if {$net ne "NULL"} {
                dict set touched $net_name $net
            }
        }
    }
    foreach net $skew_nets {
        dict set touched [$net getName] $net
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_eco_congestion.rpt

    # Only the touched nets are drawn again, and every other wire stays as routed.
    set destroyed [route_in_detail 7_eco_drc]
    set drc_report $reports/7_eco_drc.rpt
    set changed_nets [expr {$changed_nets + [dict size $touched] + $destroyed}]
    puts "eco: $changed_nets nets rerouted, [dict size $touched] touched by repair and $destroyed more"

    filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
}

# A repaired database is written ahead of its second extraction, because extraction
# drops the router's patches. The global routes go with it, those of the nets that
# this stage made included, since a later stage that read older guides would have none
# for them (see flow/guide_check.tcl).
if {$changed_nets > 0} {
    write_guides $level_dir/7_eco.guide
    require_guides $block $level_dir/7_eco.guide eco
    write_db $level_dir/7_eco.odb
    extract_wiring 7_eco_after
} else {
    file copy -force $guide_file $level_dir/7_eco.guide
    require_guides $block $level_dir/7_eco.guide eco
    file copy -force $level_dir/7_route.odb $level_dir/7_eco.odb
}

lassign [slack_figures] setup_after hold_after hold_slow_after
set test_after [test_output_slack]
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded > $reports/7_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast -format full_clock_expanded > $reports/7_eco_hold.rpt
set antenna_nets [check_antennas -report_file $reports/7_eco_antenna.rpt]
set drc_count 0
if {$drc_report ne "" && [file exists $drc_report]} {
    set fh [open $drc_report]
    foreach line [split [read $fh] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr drc_count
        }
    }
    close $fh
}

set fh [open $reports/7_eco_summary.txt w]
puts $fh [format "setup_slack_slow_before_ns  %.3f" [expr {$setup_before * 1e9}]]
puts $fh [format "hold_slack_fast_before_ns  %.3f" [expr {$hold_before * 1e9}]]
puts $fh [format "hold_slack_slow_before_ns  %.3f" [expr {$hold_slow_before * 1e9}]]
if {[info exists setup_repaired]} {
    puts $fh [format "setup_slack_slow_repaired_ns  %.3f" [expr {$setup_repaired * 1e9}]]
    puts $fh [format "hold_slack_fast_repaired_ns  %.3f" [expr {$hold_repaired * 1e9}]]
    puts $fh [format "hold_slack_slow_repaired_ns  %.3f" [expr {$hold_slow_repaired * 1e9}]]
}
puts $fh [format "setup_slack_slow_ns  %.3f" [expr {$setup_after * 1e9}]]
puts $fh [format "hold_slack_fast_ns  %.3f" [expr {$hold_after * 1e9}]]
puts $fh [format "hold_slack_slow_ns  %.3f" [expr {$hold_slow_after * 1e9}]]
puts $fh [format "test_output_slack_slow_before_ns  %.3f" [expr {$test_before * 1e9}]]
puts $fh [format "test_output_slack_slow_ns  %.3f" [expr {$test_after * 1e9}]]
puts $fh "clock_pins_buffered  [llength $slow_clock_pins]"
puts $fh "delay_chain_buffers_removed  $chains_removed"
puts $fh "test_path_buffers  $test_inserted"
puts $fh "macro_path_buffers  $macro_inserted"
puts $fh "early_port_registers_buffered  $early_pins"
puts $fh "macro_input_registers_upsized  $macro_registers_upsized"
puts $fh "slew_drivers_split  $slew_splits"
puts $fh "early_macro_input_registers  $early_registers"
puts $fh "nets_rerouted  $changed_nets"
puts $fh "router_markers  $drc_count"
puts $fh "antenna_nets  $antenna_nets"
close $fh
