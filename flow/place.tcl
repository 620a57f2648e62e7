# Placement with the ideal clocks of the floorplan SDC
source flow/setup.tcl
read_db $level_dir/3_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)

# Pad cells must never serve as buffers, and the clock gates stay as the RTL has them.
set_dont_use [get_lib_cells -quiet {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}]

# Global placement
# A site of padding on each side of every cell leaves room for pin access.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Electrical repair
repair_design -match_cell_footprint
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Setup repair on ideal clocks
# Synthesis buffering was stripped at the floorplan, so the critical nets are sized
# here once the wires are known.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes 4
estimate_parasitics -placement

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
