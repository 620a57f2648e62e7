# Detailed route, antenna repair and filler cells
source flow/setup.tcl
set reports $level_dir/reports
read_db $level_dir/6_groute.odb
if {[file exists $level_dir/6_groute.guide]} {
    read_guides $level_dir/6_groute.guide
}
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
set_thread_count $::env(NUM_THREADS)
set block [ord::get_db_block]

proc count_masters {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Filler cells
# They go in before the router so that it sees their rails. The kit's decap cells are
# left out because they break M1.b.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement -prefix FILLER_ $fillers
check_placement -verbose

# Detailed route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $reports/7_route_drc.rpt -droute_end_iter 64 -verbose 1]
set start [clock seconds]
detailed_route {*}$route_args
set route_minutes [expr {([clock seconds] - $start) / 60.0}]

# Antennas
# The diodes need free sites, so the fillers come out for each repair and go back in
# before the router runs again on the routed database.
set diodes_before [count_masters sg13g2_antennanp]
set antenna_first [check_antennas -report_file $reports/7_route_antenna_before.rpt]
set antenna_nets $antenna_first
set rounds 0
while {$antenna_nets > 0 && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10
    filler_placement -prefix FILLER_ $fillers
    detailed_route {*}$route_args
    set antenna_nets [check_antennas]
    incr rounds
}
set total_minutes [expr {([clock seconds] - $start) / 60.0}]
set antenna_nets [check_antennas -report_file $reports/7_route_antenna.rpt]
check_placement -verbose
global_connect
write_db $level_dir/7_route.odb

# Router markers left in the last pass
set drc_count 0
set fh [open $reports/7_route_drc.rpt]
foreach line [split [read $fh] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr drc_count
    }
}
close $fh

set fh [open $reports/7_route_summary.txt w]
puts $fh "route_drc_violations  $drc_count"
puts $fh "antenna_nets_before_repair  $antenna_first"
puts $fh "antenna_nets  $antenna_nets"
puts $fh "antenna_repair_rounds  $rounds"
puts $fh "antenna_diodes_added  [expr {[count_masters sg13g2_antennanp] - $diodes_before}]"
puts $fh "antenna_diodes  [count_masters sg13g2_antennanp]"
puts $fh "filler_cells  [count_masters sg13g2_fill_*]"
puts $fh [format "detailed_route_minutes  %.1f" $route_minutes]
puts $fh [format "route_and_repair_minutes  %.1f" $total_minutes]
puts $fh "threads  $::env(NUM_THREADS)"
close $fh
