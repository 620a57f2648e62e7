# Setup slack into and out of every SRAM macro, in func mode at the slow corner
source flow/flat_read.tcl
if {$corner ne "slow" || $mode ne "func"} {
    puts "Error: the macro paths are judged in func mode at the slow corner"
    exit 1
}
set margin $::env(MACRO_MARGIN_NS)
set expected $::env(MACRO_COUNT)

# SRAM instances
set macros {}
foreach inst [get_cells -hierarchical *] {
    if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} {
        lappend macros [get_full_name $inst]
    }
}
if {[llength $macros] != $expected} {
    puts "Error: [llength $macros] SRAM macros found, $expected expected"
    exit 1
}

# Slack by pin group
# The clock pins carry no data, and pins tied to a constant or outputs that drive
# nothing have no path. The kit's Liberty gives BIST_EN no check against the clock, so
# it is listed as unchecked. Any other pin without a path is an error.
proc checked {pin inst} {
    set edges [expr {[get_property $pin direction] eq "input" ? [get_timing_edges -to $pin] : [get_timing_edges -from $pin]}]
    foreach edge $edges {
        if {[get_full_name [get_cells -of_objects [get_property $edge from_pin]]] eq $inst
            && [get_full_name [get_cells -of_objects [get_property $edge to_pin]]] eq $inst} {
            return 1
        }
    }
    return 0
}

proc tied {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "output"
            && [string match sg13g2_tie* [get_property [get_cells -of_objects $other] ref_name]]} {
            return 1
        }
    }
    return 0
}

proc unloaded {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 1
    }
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "input"} {
            return 0
        }
    }
    return 1
}

set rows {}
set unchecked [dict create]
set failures 0
set errors 0
set tied_pins 0
set unloaded_pins 0
foreach inst [lsort -dictionary $macros] {
    set worst [dict create]
    foreach pin [get_pins $inst/*] {
        set pin_name [get_property $pin lib_pin_name]
        if {[get_property $pin is_clock]} continue
        if {[regexp {_CLK$} $pin_name]} continue
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        set group [regsub {\[\d+\]$} $pin_name {}]
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack > 1e20} {
            if {$direction eq "input" && [tied $pin]} {
                incr tied_pins
                continue
            }
            if {$direction eq "output" && [unloaded $pin]} {
                incr unloaded_pins
                continue
            }
            if {![checked $pin $inst]} {
                dict lappend unchecked "$inst $group" $pin_name
                continue
            }
            puts "Error: $inst/$pin_name has no timed path"
            incr errors
            continue
        }
        if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
            dict set worst $group [list $slack $pin_name $direction]
        }
    }
    if {![dict size $worst]} {
        puts "Error: no timed pin on $inst"
        incr errors
    }
    foreach group [lsort [dict keys $worst]] {
        lassign [dict get $worst $group] slack pin_name direction
        set ok [expr {$slack >= $margin}]
        if {!$ok} {
            incr failures
        }
        lappend rows [list $inst [get_property [get_cells $inst] ref_name] $group $direction $slack $pin_name $ok]
    }
}

# Report
set summary $::env(SUMMARY)
set out [open $summary w]
puts $out [format "# setup slack against a margin of %.2f ns, func mode, slow corner" $margin]
puts $out [format "%-44s %-32s %-12s %-6s %9s  %-16s %s" instance macro pins dir slack_ns worst_pin result]
foreach row $rows {
    lassign $row inst master group direction slack pin_name ok
    puts $out [format "%-44s %-32s %-12s %-6s %9.3f  %-16s %s" $inst $master $group \
        [expr {$direction eq "input" ? "in" : "out"}] $slack $pin_name [expr {$ok ? "pass" : "FAIL"}]]
}
dict for {key pins} $unchecked {
    lassign $key inst group
    puts $out [format "%-44s %-32s %-12s %-6s %9s  %-16s %s" $inst [get_property [get_cells $inst] ref_name] \
        $group in - [lindex $pins 0] "no check in the Liberty"]
}
puts $out "groups [llength $rows]"
puts $out "unchecked_groups [dict size $unchecked]"
puts $out "below_margin $failures"
puts $out "untimed_pins $errors"
puts $out "tied_inputs $tied_pins"
puts $out "unloaded_outputs $unloaded_pins"
close $out

set worst_row [lindex [lsort -real -index 4 $rows] 0]
puts [format "%d macros, %d pin groups, %d below %.2f ns, worst %.3f ns at %s/%s" [llength $macros] \
    [llength $rows] $failures $margin [lindex $worst_row 4] [lindex $worst_row 0] [lindex $worst_row 5]]
if {$failures || $errors} {
    exit 1
}
