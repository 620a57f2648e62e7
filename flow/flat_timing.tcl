# Flat timing of the top with the partition inside it: setup at the slow corner, hold at the fast one
source flow/flat_read.tcl

switch $corner {
    slow { set check setup; set side max }
    fast { set check hold; set side min }
    default {
        puts "Error: no check for the corner $corner"
        exit 1
    }
}

# Parasitic annotation
# Only the nets from the ports to the pads' outer pins may go without parasitics, since
# those run through the bond pads and not through routed wire, and nets that drive no
# load (the clock tree's dummy loads).
proc drives_load {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "input"} {
            return 1
        }
    }
    return 0
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set counted 0
foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        incr counted
        set listing 1
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
        incr counted
        set listing 0
    } elseif {$line ne "" && [info exists listing] && $listing} {
        lappend unannotated $line
    } elseif {$line ne ""} {
        puts "Error: unexpected line in the annotation report: $line"
        exit 1
    }
}
if {$counted != 2 || [llength $unannotated] != $count} {
    puts "Error: the annotation report was not read"
    exit 1
}
set missing 0
foreach name $unannotated {
    if {[get_ports -quiet $name] ne ""} continue
    if {[regexp {^u_pad_[a-z_0-9]+/pad$} $name]} continue
    if {![drives_load $name]} continue
    incr missing
    puts "Error: no parasitics on the net driven by $name"
}
if {$missing || $partial} {
    puts "Error: $missing unannotated and $partial partially annotated core drivers"
    exit 1
}

# Slack
set worst [sta::worst_slack_cmd $side]
set total [sta::total_negative_slack_cmd $side]
if {$worst > 1e20} {
    puts "Error: no $check check was timed"
    exit 1
}
set wns [expr {min(0.0, $worst) * 1e9}]
set tns [expr {$total * 1e9}]
set failing [sta::endpoint_violation_count $side]

set summary $::env(SUMMARY)
set report [file rootname $summary].rpt
report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay $side -group_path_count 1 -format end >> $report

set verdict [expr {$worst < 0.0 ? "FAIL" : "PASS"}]
set out [open $summary w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "check $check"
puts $out "clocks [expr {$clock_tree_built ? {propagated} : {ideal}}]"
puts $out "chip_netlist $::env(CHIP_NETLIST)"
puts $out "xcorr_netlist $::env(XCORR_NETLIST)"
puts $out "chip_spef $::env(CHIP_SPEF)"
puts $out "xcorr_spef $::env(XCORR_SPEF)"
puts $out [format "worst_slack_ns %.3f" [expr {$worst * 1e9}]]
puts $out [format "wns_ns %.3f" $wns]
puts $out [format "tns_ns %.3f" $tns]
puts $out "failing_endpoints $failing"
puts $out "result $verdict"
close $out

puts [format "%s %s %s: WNS %.3f ns, TNS %.3f ns, %d failing endpoints, %s" \
    $mode $corner $check $wns $tns $failing $verdict]
if {$verdict ne "PASS"} {
    exit 1
}
