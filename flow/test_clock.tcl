# Test-mode clock of the ring domain, an ECO on the routed top
# In shift and capture the ring clock mux passes core_clk to the ring and boundary
# registers. The tree builder hung the mux's test input on a leaf of the core tree
# (run 21: clknet_leaf_2_clk, whose buffer stood 1.1 mm from the mux), so the ring tree
# began at the core tree's full insertion delay and ring_dout's boundary register
# launched 5.4 ns after core_clk at its pad, against the 10 ns that the test budget
# leaves (-1.245 ns in shift at the slow corner). The mux's test input moves to the net
# of the core tree's first buffer, the top of the tree, and only the two nets that
# change are routed again. The functional clock (ring_clk) is not touched.

source flow/setup.tcl
set reports $level_dir/reports
read_db $level_dir/7_eco.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
set_thread_count $::env(NUM_THREADS)
set block [ord::get_db_block]

# The guides of the last full global route stand in for the wiring of the untouched
# nets: the ECO's own when it removed delay chains and routed everything again.
set chains_removed ""
set fh [open $reports/7_eco_summary.txt]
foreach line [split [read $fh] "\n"] {
    if {[lindex $line 0] eq "delay_chain_buffers_removed"} {
        set chains_removed [lindex $line 1]
    }
}
close $fh
if {![string is integer -strict $chains_removed]} {
    error "test clock: the ECO summary gives no delay_chain_buffers_removed"
}
if {$chains_removed > 0} {
    set guide_file $level_dir/7_eco_chains.guide
} else {
    set guide_file $level_dir/6_groute.guide
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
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

# Move and route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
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
detailed_route -output_drc $reports/7_test_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_nets [check_antennas -report_file $reports/7_test_antenna.rpt]
check_placement -verbose
global_connect
write_db $level_dir/7_test.odb

set drc_count 0
set fh [open $reports/7_test_drc.rpt]
foreach line [split [read $fh] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr drc_count
    }
}
close $fh
set fh [open $reports/7_test_summary.txt w]
puts $fh "test_clock_old_net  [$old_net getName]"
puts $fh "test_clock_new_net  [$top_net getName]"
puts $fh "test_clock_levels_up  $levels"
puts $fh "router_markers  $drc_count"
puts $fh "antenna_nets  $antenna_nets"
close $fh
