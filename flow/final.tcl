# Final database, netlist, DEF and parasitics of a routed level
source flow/setup.tcl
set reports $level_dir/reports
read_db $level_dir/$::env(FINAL_SOURCE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set block [ord::get_db_block]

# Instance names
# A name that ends in a bus index, such as the pin diode pin_diode_xc_ref[9], reads back
# from SPEF as a bus bit, and the sign-off power run then loses those parasitics.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string index $name end] eq "\]"} {
        $inst rename [string map {[ _ ] _} $name]
    }
}

# Hand-off files
# They are written ahead of extraction, which drops the router's patches.
write_db $level_dir/8_final.odb
write_def $level_dir/8_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
    $level_dir/8_final.v
write_sdc $level_dir/8_final.sdc

# GDS
# The seal ring comes from the kit's own generator, sized to the die.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set seal_file ""
if {$::env(SEAL_RING)} {
    set seal_file $level_dir/sealring.gds
    exec env PDK=ihp-sg13g2 KLAYOUT_PATH=$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
        $::env(KLAYOUT) -n sg13g2 -zz -r $::env(SEAL_SCRIPT) \
        -rd width=[expr {[$die dx] / double($dbu)}] -rd height=[expr {[$die dy] / double($dbu)}] \
        -rd offset_x=[expr {[$die xMin] / double($dbu)}] -rd offset_y=[expr {[$die yMin] / double($dbu)}] \
        -rd output=$seal_file >& $level_dir/logs/8_sealring.log
}
set start [clock seconds]
exec $::env(KLAYOUT) -zz -r flow/gds.py -rd def_file=$level_dir/8_final.def \
    -rd lef_files=[concat $::env(TECH_LEF) $::env(SC_LEF) $::env(EXTRA_LEFS)] \
    -rd gds_files=$::env(GDS_FILES) -rd block_gds_files=$::env(BLOCK_GDS_FILES) \
    -rd map_file=$::env(LAYER_MAP) -rd top=$::env(TOP) -rd seal_file=$seal_file \
    -rd fill=$::env(FILL) -rd out_file=$level_dir/8_final.gds >& $level_dir/logs/8_gds.log
set gds_minutes [expr {([clock seconds] - $start) / 60.0}]

# Extraction
# The reports below time the extracted wires, scaled for this session's corner.
source flow/corner_rc.tcl
extract_corner $::env(RCX_RULES) $corner $level_dir/8_final.spef

# Reports at this session's corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/8_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/8_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_final_drv.rpt

set fh [open $reports/8_final_summary.txt w]
puts $fh "corner  $corner"
puts $fh [format "gds_minutes  %.1f" $gds_minutes]
puts $fh [format "setup_slack_ns  %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $fh [format "setup_tns_ns  %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $fh [format "hold_slack_ns  %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $fh "max_slew_violations  [sta::max_slew_violation_count]"
puts $fh "max_capacitance_violations  [sta::max_capacitance_violation_count]"
puts $fh "max_fanout_violations  [sta::max_fanout_violation_count]"
close $fh
