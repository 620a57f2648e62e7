# Placement with the ideal clocks of the floorplan SDC
source flow/setup.tcl
read_db $level_dir/3_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)

# Pad cells must never serve as buffers, and the clock gates stay as the RTL has them.
set_dont_use [get_lib_cells -quiet {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}]

# Global placement
# A site of padding on each side of every cell leaves room for pin access.
# The top's detector tail is held in a region during global placement only
# (flow/detector_region.tcl); its cells fill the region at 0.45 of its area.
source flow/detector_region.tcl
set region_rows {}
if {$::env(LEVEL) eq "arx_chip"} {
    set region_rows [detector_region_save_rows [ord::get_db_block]]
    detector_region_blockages_to_rows [ord::get_db_block] $region_rows
    detector_region_create [ord::get_db_block] 0.45
}
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
if {$::env(LEVEL) eq "arx_chip"} {
    detector_region_remove [ord::get_db_block]
    detector_region_restore_rows [ord::get_db_block] $region_rows
}

# Macro read registers
# Each DOUT bit feeds one register, and the macro drives at most 64 fF, so the register
# is taken to its pin, just beyond the macro's halo, before the chains are stitched.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set read_offset [expr {round(14.0 * $dbu)}]
set read_registers 0
foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
    set macro_box [$macro getBBox]
    set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [$load getInst] ne $macro} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1} continue
        set register [[lindex $loads 0] getInst]
        if {![string match sg13g2_*df* [[$register getMaster] getName]] || [$register isFixed]} continue
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$pin_box yMin] < $macro_middle} {
            set y [expr {[$macro_box yMin] - $read_offset}]
        } else {
            set y [expr {[$macro_box yMax] + $read_offset}]
        }
        $register setLocation $x $y
        incr read_registers
    }
}
puts "read registers moved to their macro pins: $read_registers"

# Output cones beside their pads
# The gates and first registers ahead of each output pad go to the core edge beside it,
# because global placement draws them to the core's centre (see the run 14 record).
# Cells with more than four loads and the forwarded clock's cone stay where they are.
set cone_depth 6
set cone_loads 4
set cone_step [expr {round(6.0 * $dbu)}]
set cone_rows 4
set cone_inset [expr {round(12.0 * $dbu)}]
set core_box [$block getCoreArea]
set cone_cells 0
set cone_pads 0
set cone_splits 0
proc cone_load_count {net} {
    set count 0
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            incr count
        }
    }
    return $count
}
foreach pad [$block getInsts] {
    if {![[$pad getMaster] isPad]} continue
    if {[$pad getName] eq "u_pad_host_clk"} continue
    set roots {}
    foreach pin {c2p c2p_en} {
        set iterm [$pad findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend roots [$iterm getNet]
        }
    }
    if {[llength $roots] == 0} continue
    set cone {}
    set seen [dict create]
    set frontier $roots
    for {set depth 0} {$depth < $cone_depth && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            if {[$net getSigType] ne "SIGNAL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set inst [$driver getInst]
                set master [$inst getMaster]
                if {[dict exists $seen [$inst getName]] || [$inst isFixed] || [$master isBlock] || [$master isPad]} continue
                dict set seen [$inst getName] 1
                if {[string match sg13g2_tie* [$master getName]]} continue
                if {[cone_load_count $net] > $cone_loads} continue
                lappend cone $inst
                if {[string match sg13g2_*df* [$master getName]] || [string match sg13g2_dl* [$master getName]]} continue
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    if {[llength $cone] == 0} continue
    # The nearest core edge to the pad, and the point on it opposite the pad
    set pad_box [$pad getBBox]
    set px [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
    set py [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
    set to_edge [list \
        [list west [expr {abs($px - [$core_box xMin])}]] [list east [expr {abs($px - [$core_box xMax])}]] \
        [list south [expr {abs($py - [$core_box yMin])}]] [list north [expr {abs($py - [$core_box yMax])}]]]
    set side [lindex [lsort -integer -index 1 $to_edge] 0 0]
    set index 0
    foreach inst $cone {
        set along [expr {($index / $cone_rows - 1) * $cone_step}]
        set across [expr {$cone_inset + ($index % $cone_rows) * $cone_step}]
        switch $side {
            west  { set x [expr {[$core_box xMin] + $across}]; set y [expr {$py + $along}] }
            east  { set x [expr {[$core_box xMax] - $across}]; set y [expr {$py + $along}] }
            south { set x [expr {$px + $along}]; set y [expr {[$core_box yMin] + $across}] }
            north { set x [expr {$px + $along}]; set y [expr {[$core_box yMax] - $across}] }
        }
        $inst setLocation $x $y
        incr index
    }
    # Loads outside the cone, such as the boundary cells' capture stages, go behind a
    # buffer beside their driver, so that the wire back to them stays off the pad path.
    set members [dict create]
    foreach inst $cone {
        dict set members [$inst getName] 1
    }
    foreach inst $cone {
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            set outside {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $pad
                    && ![dict exists $members [[$load getInst] getName]]} {
                    lappend outside [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                }
            }
            if {[llength $outside] == 0} continue
            set location [$inst getLocation]
            insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -load_pins $outside \
                -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
                -buffer_name cone_split_$cone_splits -net_name cone_split_net_$cone_splits
            incr cone_splits
        }
    }
    incr cone_cells [llength $cone]
    incr cone_pads
    puts "output cone of [$pad getName]: [llength $cone] cells to the $side edge"
}
puts "output cones moved beside their pads: $cone_cells cells for $cone_pads pads, $cone_splits buffers to loads outside them"

# Scan chains
source flow/scan_stitch.tcl
estimate_parasitics -placement

# Electrical repair
# repair_design leaves nets that case analysis holds constant alone, and so left
# test_mode at 13 loads and a 1.44 ns slew on its pad. The mode pins switch on the
# tester, so their case analysis is lifted while the nets are repaired. The margins
# bring the BIST_EN nets across the buffer bank under the macros' 1 ns limit.
set mode_pins [get_ports -quiet {test_mode scan_en}]
unset_case_analysis $mode_pins

# Port buffers
# The partition's ports get a buffer each, so that the top sees one known load and
# drive at every pin. The top's ports are pads.
set has_pads 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isPad]} {
        set has_pads 1
        break
    }
}
if {!$has_pads} {
    buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
}
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
set_case_analysis 0 $mode_pins
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Setup repair on ideal clocks
# Synthesis buffering was stripped at the floorplan, so the critical nets are sized
# here once the wires are known. The paths left after the RTL work have two or three
# gates and lose their time to weak drivers on long wires into the macros' falling-edge
# registers, which only sizing fixes; four passes left them at -1.1 ns, fifty at -0.08.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes 50
estimate_parasitics -placement

# Fanout along macro pin edges
# repair_design leaves a net whose loads are a row of macro pins (a BIST data bit fanned
# out to a whole DIN bus) at up to 14 loads, and its wire buffers along the edge at 9,
# against the kit's limit of 8. Each such net is split into runs of neighbouring pins,
# each run behind a buffer of its own.
set fanout_limit 8
set split_nets 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads {}
    set on_macro 0
    set other 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            incr on_macro
        } elseif {![string match sg13g2_buf_* [$master getName]]} {
            incr other
        }
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
    }
    if {[llength $loads] <= $fanout_limit || !$on_macro || $other} continue
    set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
    set runs [expr {int(ceil([llength $loads] / double($fanout_limit - 1)))}]
    set run_length [expr {int(ceil([llength $loads] / double($runs)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $run_length} {
        set run [lrange $loads $first [expr {$first + $run_length - 1}]]
        set pins {}
        set x_sum 0.0
        set y_sum 0.0
        foreach load $run {
            lassign $load x y inst pin
            lappend pins [get_pins "[$inst getName]/$pin"]
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
        }
        set location [list [expr {$x_sum / [llength $run] / $dbu}] [expr {$y_sum / [llength $run] / $dbu}]]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $pins -location $location \
            -buffer_name edge_split_${split_nets}_$first -net_name edge_split_net_${split_nets}_$first
    }
    incr split_nets
}
puts "split $split_nets nets at macro pin edges"

# Supplies of the cells added since the power grid
global_connect

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
set reports $level_dir/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_drv.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set fh [open $reports/4_place_summary.txt w]
puts $fh [format "wns_ns  %.3f" [expr {min(0.0, $wns) * 1e9}]]
puts $fh [format "tns_ns  %.3f" [expr {$tns * 1e9}]]
puts $fh [format "worst_slack_ns  %.3f" [expr {$wns * 1e9}]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set instance_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master getType] eq "COVER"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr instance_count
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $fh "instances  $instance_count"
puts $fh [format "cell_and_macro_area_um2  %.0f" $cell_area]
puts $fh [format "utilization_pct  %.1f" [expr {100.0 * $cell_area / $core_area}]]
close $fh
report_worst_slack -max
report_tns

write_db $level_dir/4_place.odb

# Congestion estimate
# A global route on the placed cells, kept out of the checkpoint, gives the overflow
# that detailed routing will meet.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $reports/4_place_congestion.rpt

# Layout picture
save_image -resolution 2.0 $level_dir/4_place.png
