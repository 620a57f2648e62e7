# Test-mode clock of the ring domain, an ECO on the routed top
# In shift and capture the ring clock mux passes core_clk to the ring and boundary
# registers. The tree builder hung the mux's test input on a leaf of the core tree
# (run 21: clknet_leaf_2_clk, whose buffer stood 1.1 mm from the mux), so the ring tree
# began at the core tree's full insertion delay and ring_dout's boundary register
# launched 5.4 ns after core_clk at its pad, against the 10 ns that the test budget
# leaves (-1.245 ns in shift at the slow corner). The mux's test input moves to the net
# of the core tree's first buffer, the top of the tree, and the two nets are routed
# again. The functional clock (ring_clk) is not touched.
#
# The ring registers then clock about 1.5 ns earlier in test mode than before, and the
# paths from the ring's shadow registers into the core's config registers missed hold
# in shift and capture (run 21: -0.451 ns at the slow corner, 165 endpoints). Hold is
# therefore repaired in test mode on the extracted wiring at both corners, only the new
# cells are legalized, and only the nets they touch are routed again.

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

read_db $level_dir/7_eco.odb
set ::clock_tree_built 1
set ::flow_mode_by_case 1
# The constraints of capture mode: test_mode high and the 40 ns scan clock period, so
# that hold repair in test mode is not held back by the functional period's setup.
set ::env(SIGNOFF_MODE) capture
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
source flow/corner_rc.tcl
set_thread_count $::env(NUM_THREADS)
set_dont_use [get_lib_cells -quiet {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}]
suppress_message STA 1551
set block [ord::get_db_block]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The ECO's guides stand in for the wiring of the untouched nets. They must cover every
# signal net of its database (flow/guide_check.tcl).
source flow/guide_check.tcl
set guide_file $level_dir/7_eco.guide
require_guides $block $guide_file "test clock"

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc set_routing_rules {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# The one extraction is read at each corner with sign-off's capacitance scale.
proc extract_both_corners {name} {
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

# Worst hold slack in test mode at the slow and the fast corner, shift paths included
proc test_hold_slacks {} {
    unset_case_analysis [get_ports scan_en]
    set slacks [list [sta::worst_slack_scene [sta::find_scene slow] min] \
        [sta::worst_slack_scene [sta::find_scene fast] min]]
    set_case_analysis 0 [get_ports scan_en]
    return $slacks
}

proc route_markers {report} {
    set count 0
    set fh [open $report]
    foreach line [split [read $fh] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $fh
    return $count
}

# The mux and its test input
set mux [$block findInst u_ring_clk_mux.u_mux]
if {$mux eq "NULL"} {
    error "test clock: no ring clock mux"
}
set test_pin [$mux findITerm A1]
set old_net [$test_pin getNet]
if {$old_net eq "NULL"} {
    error "test clock: the mux's test input has no net"
}

# Up the core tree: from the net at the test input through the tree builder's buffers
# to the net that its first buffer drives
set top_net $old_net
set levels 0
while 1 {
    set driver [net_driver $top_net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]]} break
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set above [$input getNet]
    set above_driver [net_driver $above]
    if {$above_driver eq "NULL" || ![string match clkbuf_* [[$above_driver getInst] getName]]} break
    set top_net $above
    incr levels
}
if {$top_net eq $old_net} {
    error "test clock: the test input already sits on [$old_net getName], the top of its tree"
}
puts "test clock: mux test input from [$old_net getName] to [$top_net getName], $levels buffers up"

# Move and route the two nets
set_routing_rules
read_guides $guide_file
global_route -start_incremental
$test_pin disconnect
$test_pin connect $top_net
foreach net [list $old_net $top_net] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_test_congestion.rpt
detailed_route -output_drc $reports/7_test_move_drc.rpt -droute_end_iter 64 -verbose 1
set move_markers [route_markers $reports/7_test_move_drc.rpt]

# Hold in test mode
# A database written before extraction keeps the router's patches.
write_db $level_dir/7_test_move.odb
extract_both_corners 7_test_before
lassign [test_hold_slacks] hold_slow_before hold_fast_before
puts [format "test clock: test-mode hold %.3f ns slow, %.3f ns fast before repair" \
    [expr {$hold_slow_before * 1e9}] [expr {$hold_fast_before * 1e9}]]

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
remove_fillers
set_routing_rules
read_guides $guide_file
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_passes 50

# Endpoints that repair left
# repair_timing stopped after 9 buffers with 176 endpoints short (RSZ-0064), each a
# shadow register's Q straight into its config register's D, which the clock gate of
# the core copy clocks 1.3 ns after the shadow. Each endpoint still short at either
# corner gets delay cells beside it: sg13g2_dlygate4sd3_1 adds 0.54 to 0.66 ns at the
# slow corner and 0.24 to 0.29 ns at the fast one, so a second cell goes in where one
# is not enough at the slow corner's need.
set margin $::env(ECO_HOLD_MARGIN)
set need [dict create]
foreach scene {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path_end endpoint]
        # slack in ns, the constraints' unit
        set short [expr {$margin - [get_property $path_end slack]}]
        set name [get_full_name $pin]
        if {![dict exists $need $name]} {
            dict set need $name [dict create slow 0.0 fast 0.0]
        }
        dict set need $name $scene [expr {max([dict get $need $name $scene], $short)}]
    }
}
set dbu [$block getDbUnitsPerMicron]
set delay_cells 0
dict for {name shorts} $need {
    set count [expr {[dict get $shorts slow] > 0.45 || [dict get $shorts fast] > 0.2 ? 2 : 1}]
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set location [$inst getLocation]
    for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
            -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
            -buffer_name test_hold_delay_$delay_cells -net_name test_hold_net_$delay_cells
        incr delay_cells
    }
}
puts "test clock: $delay_cells delay cells on [dict size $need] endpoints that repair left"
set_case_analysis 0 [get_ports scan_en]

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

# Nets of every cell that is new, resized or moved
set touched [dict create]
set new_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    if {![dict exists $before $name]} {
        incr new_cells
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_test_hold_congestion.rpt
detailed_route -output_drc $reports/7_test_drc.rpt -droute_end_iter 64 -verbose 1
set markers [route_markers $reports/7_test_drc.rpt]

# Nets left without wiring
# Every signal net with a driver and a load must carry wires now. One that does not is
# made again as a new net of the same name with the same pins, inside an incremental
# session: the incremental global router routes a new net, whereas it passes over a net
# whose pins stand where they stood, even with one taken off and put back. The nets are
# routed in a second round, and the stage stops if any is still without wires after it.
proc unrouted_nets {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend found $net
        }
    }
    return $found
}
set unrouted [unrouted_nets $block]
set unrouted_repaired [llength $unrouted]
if {$unrouted_repaired > 0} {
    puts "test clock: [llength $unrouted] nets without wires: [lmap net $unrouted {$net getName}]"
    global_route -start_incremental
    foreach net $unrouted {
        set name [$net getName]
        if {[llength [$net getBTerms]] > 0 || [$net getNonDefaultRule] ne "NULL" || [$net getSigType] ne "SIGNAL"} {
            error "test clock: $name is without wires and has ports, a routing rule or a type other than SIGNAL"
        }
        set iterms [$net getITerms]
        foreach iterm $iterms {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        foreach iterm $iterms {
            $iterm connect $net
        }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_test_unrouted_congestion.rpt
    detailed_route -output_drc $reports/7_test_unrouted_drc.rpt -droute_end_iter 64 -verbose 1
    set markers [route_markers $reports/7_test_unrouted_drc.rpt]
    set left [unrouted_nets $block]
    if {[llength $left] > 0} {
        error "test clock: nets still without wires: [lmap net $left {$net getName}]"
    }
}
filler_placement -prefix FILLER_ $fillers
check_placement -verbose
global_connect
set antenna_nets [check_antennas -report_file $reports/7_test_antenna.rpt]
write_db $level_dir/7_test.odb
file delete $level_dir/7_test_move.odb

extract_both_corners 7_test_after
lassign [test_hold_slacks] hold_slow_after hold_fast_after
report_checks -path_delay min -group_path_count 5 -scenes slow -format full_clock_expanded > $reports/7_test_hold.rpt

set fh [open $reports/7_test_summary.txt w]
puts $fh "test_clock_old_net  [$old_net getName]"
puts $fh "test_clock_new_net  [$top_net getName]"
puts $fh "test_clock_levels_up  $levels"
puts $fh "router_markers_after_move  $move_markers"
puts $fh [format "test_hold_slack_slow_before_ns  %.3f" [expr {$hold_slow_before * 1e9}]]
puts $fh [format "test_hold_slack_fast_before_ns  %.3f" [expr {$hold_fast_before * 1e9}]]
puts $fh "hold_cells_added  $new_cells"
puts $fh "delay_cells_at_left_endpoints  $delay_cells"
puts $fh "nets_rerouted  [dict size $touched]"
puts $fh "unrouted_nets_routed_again  $unrouted_repaired"
puts $fh [format "test_hold_slack_slow_ns  %.3f" [expr {$hold_slow_after * 1e9}]]
puts $fh [format "test_hold_slack_fast_ns  %.3f" [expr {$hold_fast_after * 1e9}]]
puts $fh "router_markers  $markers"
puts $fh "antenna_nets  $antenna_nets"
close $fh
