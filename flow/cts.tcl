# Clock tree and timing repair on propagated clocks

# Corners
# Setup is repaired at the slow corner and hold at the fast one in the same session, so
# both are loaded here instead of through flow/setup.tcl, which reads one corner.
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

read_db $level_dir/4_place.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
set_dont_use [get_lib_cells -quiet {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}]

proc count_buffers {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] ||
            [string match {sg13g2_dlygate*} [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
set buffers_placed [count_buffers]

# Clock tree
# The clock nets get no non-default rule, because repair_timing after the tree can stop
# on one (ODB-0445).
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
    -apply_ndr none
set buffers_tree [count_buffers]

# Legalize the tree
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Port budgets on the built tree
# The SDC is read again so that its port delays count from the registers' mean clock
# arrival at each corner instead of the ideal edge.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/5_cts_setup_before_repair.rpt
set setup_before [sta::worst_slack_scene [sta::find_scene slow] max]
set tns_before [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
set hold_before [sta::worst_slack_scene [sta::find_scene fast] min]

# Setup repair
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -max_passes 50
estimate_parasitics -placement

# Hold repair
# scan_en is released from case analysis here so that the shift paths into the scan
# inputs get their hold buffers too. Their setup is not at risk at the 40 ns scan clock.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_passes 50
set_case_analysis 0 $scan_enable
set buffers_repaired [count_buffers]

# Legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Reports
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast -format full_clock_expanded > $reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_drv.rpt
report_clock_skew -setup -scenes slow > $reports/5_cts_skew.rpt
report_clock_skew -hold -scenes fast >> $reports/5_cts_skew.rpt
report_clock_latency -scenes slow > $reports/5_cts_latency.rpt
report_clock_latency -scenes fast >> $reports/5_cts_latency.rpt

set fh [open $reports/5_cts_summary.txt w]
puts $fh [format "setup_wns_slow_before_repair_ns  %.3f" [expr {min(0.0, $setup_before) * 1e9}]]
puts $fh [format "setup_tns_slow_before_repair_ns  %.3f" [expr {$tns_before * 1e9}]]
puts $fh [format "hold_slack_fast_before_repair_ns  %.3f" [expr {$hold_before * 1e9}]]
puts $fh [format "setup_wns_slow_ns  %.3f" [expr {min(0.0, [sta::worst_slack_scene [sta::find_scene slow] max]) * 1e9}]]
puts $fh [format "setup_tns_slow_ns  %.3f" [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e9}]]
puts $fh [format "setup_slack_slow_ns  %.3f" [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]]
puts $fh [format "hold_slack_fast_ns  %.3f" [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]
puts $fh [format "hold_slack_slow_ns  %.3f" [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e9}]]
puts $fh "buffers_placed  $buffers_placed"
puts $fh "buffers_tree  [expr {$buffers_tree - $buffers_placed}]"
puts $fh "buffers_repair  [expr {$buffers_repaired - $buffers_tree}]"
close $fh

write_db $level_dir/5_cts.odb
