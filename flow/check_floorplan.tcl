# Floorplan and scan targets held against a placed database and the flow's settings
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok name detail} {
    puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# Instances by kind
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macros {}
set pads {}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isPad] || [string match PAD* $type] || $type eq "COVER"} {
        if {[string match sg13g2_IOPad* [$master getName]]} {
            lappend pads $inst
        }
        continue
    }
    if {[string match {*FILL*} [$master getName]] || [string match sg13g2_fill* [$master getName]]
        || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    set name [$master getName]
    if {[string match sg13g2_sdf* $name]} {
        incr scan_flops
    } elseif {[regexp {^sg13g2_dfrbp} $name]} {
        incr plain_flops
    }
}

# Utilization
# Cells and macros over the whole core, as the specification counts it.
set utilization [expr {100.0 * $cell_area / $core_area}]
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
# The target holds the placed design. A routed database adds the tree, hold buffers and
# diodes, so its figure is reported beside it and not judged.
if {[info exists ::env(UTILIZATION_REPORT_ONLY)] && $::env(UTILIZATION_REPORT_ONLY)} {
    puts [format "info  %-22s %.1f%% routed, not judged (the %s%% +/- %s target holds the placed design)" \
        utilization $utilization $target $tolerance]
} else {
    verdict [expr {abs($utilization - $target) <= $tolerance}] utilization \
        [format "%.1f%% against %s%% +/- %s" $utilization $target $tolerance]
}

# Macros
# With the plan's orientation of each macro given, every macro must match its own.
# The database escapes the brackets in instance names, so names are compared without them.
set planned [dict create]
if {[info exists ::env(MACRO_ORIENTATIONS)]} {
    set planned [dict create {*}$::env(MACRO_ORIENTATIONS)]
    set placed {}
    foreach inst $macros {
        lappend placed [string map {\\ {}} [$inst getName]]
    }
    foreach name [dict keys $planned] {
        if {$name ni $placed} {
            verdict 0 macro_orientation "$name missing"
        }
    }
}
foreach inst $macros {
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    if {[info exists ::env(MACRO_ORIENTATIONS)]} {
        set name [string map {\\ {}} [$inst getName]]
        set expected [expr {[dict exists $planned $name] ? [dict get $planned $name] : "unplanned"}]
        verdict [expr {$orient eq $expected}] macro_orientation "$name $orient, planned $expected"
    } else {
        verdict [expr {$orient in {R0 MX}}] macro_orientation "[$inst getName] $orient"
    }
    verdict $inside macro_in_core [$inst getName]
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro_fixed \
        "[$inst getName] [$inst getPlacementStatus]"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[overlaps [[lindex $macros $i] getBBox] [$other xMin] [$other yMin] [$other xMax] [$other yMax]]} {
            verdict 0 macro_overlap "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
        }
    }
}

# Routing layers
# Signals stay on Metal1 to Metal5, so the flow's layer range must lie inside them.
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
verdict [expr {$low >= 1 && $high <= $top_signal}] routing_layers \
    "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set layer [$shape cget -layer]
            set drawn [$shape cget -shape]
            if {[$drawn isVia]} {
                set via [$drawn getTechVia]
                if {$via eq "NULL"} {
                    set via [$drawn getVia]
                }
                set layer [$via getTopLayer]
            }
            if {[$layer getRoutingLevel] > $top_signal} {
                incr high_wires
            }
        }
    }
}
# Pins on the pad ring come up to the bond pads on the top metals, so they are left out.
foreach bterm [$block getBTerms] {
    set on_pad 0
    if {[$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isPad]} {
                set on_pad 1
            }
        }
    }
    if {$on_pad} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $top_signal} {
                incr high_wires
            }
        }
    }
}
verdict [expr {$high_wires == 0}] signal_layers "$high_wires signal shapes above Metal5"

# Supplies
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
            if {$floating <= 5} {
                puts "      [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
verdict [expr {$floating == 0}] supply_pins "$floating supply pins on no net"

# Scan
verdict [expr {$scan_flops > 0}] scan_flops "$scan_flops scan flops, $plain_flops without scan"

# Scan chains
# Each chain is followed from its scan input port through the scan data pins (SCD) to a
# scan output port, through buffers, the input pads and the lockup latches. At the top
# a chain runs through the partition on its scan_in pin and comes back on the scan_out
# pin that the partition's own check paired with it, adding that segment's flops.
proc net_of {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "" : $net}]
}

proc output_net {inst pins} {
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return [net_of $iterm]
        }
    }
    return ""
}

# The next chain element on a net: a scan flop, a lockup latch, the partition or a
# scan output port. The search passes buffers and input pads, and the output
# multiplexer and output pads only where no flop follows, since the functional host
# data flops reach the same pads.
proc chain_step {net} {
    set elements {}
    set ports {}
    set frontier [list $net]
    set seen [dict create]
    for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
        set next {}
        foreach current $frontier {
            if {[dict exists $seen [$current getName]]} continue
            dict set seen [$current getName] 1
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] in $::scan_out_ports} {
                    lappend ports [list port [$bterm getName]]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                    lappend elements [list flop $inst]
                } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
                    lappend elements [list lockup $inst]
                } elseif {[$inst getName] eq "u_xcorr" && [string match scan_in* $pin]} {
                    lappend elements [list partition $pin]
                } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] || $master eq "sg13g2_IOPadIn"} {
                    set out [output_net $inst {X p2c}]
                    if {$out ne ""} {
                        lappend next $out
                    }
                } elseif {[string match sg13g2_mux2_* $master] || [string match sg13g2_IOPad*Out* $master]} {
                    set out [output_net $inst {X pad}]
                    if {$out ne ""} {
                        lappend next $out
                    }
                } elseif {[regexp {^sg13g2_(inv|nand2|nor2|and2|or2|o21ai|a21oi|a21o|o21a)_} $master]} {
                    # Synthesis can build the test-mode output multiplexer from NAND and
                    # OAI gates.
                    set out [output_net $inst {X Y}]
                    if {$out ne ""} {
                        lappend next $out
                    }
                }
            }
        }
        set frontier $next
    }
    if {[llength $elements] == 1} {
        return [lindex $elements 0]
    }
    if {[llength $elements] > 1} {
        return [list fork [llength $elements]]
    }
    if {[llength $ports] == 1} {
        return [lindex $ports 0]
    }
    return [list none [llength $ports]]
}

# A flop is falling-edge when its clock passes an odd number of inverters from the
# root of its tree.
set clock_parity [dict create]
proc falling_edge {inst} {
    set net [net_of [$inst findITerm CLK]]
    if {$net eq ""} {
        return 0
    }
    set clock_net [$net getName]
    if {[dict exists $::clock_parity $clock_net]} {
        return [dict get $::clock_parity $clock_net]
    }
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_(clk)?inv_} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_(clk)?buf_} $master]} {
            break
        }
        set net [net_of [$driver findITerm A]]
    }
    dict set ::clock_parity $clock_net $inverted
    return $inverted
}

if {[info exists ::env(SCAN_IN_PORTS)]} {
    set scan_in_ports $::env(SCAN_IN_PORTS)
    set scan_out_ports $::env(SCAN_OUT_PORTS)
    set segments [dict create]
    if {[info exists ::env(PARTITION_CHAINS)] && $::env(PARTITION_CHAINS) ne ""} {
        set fh [open $::env(PARTITION_CHAINS) r]
        foreach line [split [read $fh] "\n"] {
            if {[regexp {^chain (\S+) (\S+) (\d+)$} $line -> in_pin out_pin length]} {
                dict set segments $in_pin [list $out_pin $length]
            } elseif {[string trim $line] ne ""} {
                puts "Error: unexpected line in $::env(PARTITION_CHAINS): $line"
                exit 1
            }
        }
        close $fh
    }

    set on_chain [dict create]
    set lengths {}
    set chain_records {}
    set ends {}
    set firsts {}
    set lockups 0
    foreach port $scan_in_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            verdict 0 scan_chain "$port missing"
            continue
        }
        set net [$bterm getNet]
        set flops 0
        set head_falling 1
        set falling_late 0
        set first ""
        set end ""
        while {$end eq ""} {
            lassign [chain_step $net] kind item
            switch $kind {
                flop {
                    if {[dict exists $on_chain [$item getName]]} {
                        set end "loop at [$item getName]"
                        break
                    }
                    dict set on_chain [$item getName] $port
                    incr flops
                    set falling [falling_edge $item]
                    if {$first eq ""} {
                        set first [expr {$falling ? "falling" : "rising"}]
                    }
                    if {!$falling} {
                        set head_falling 0
                    } elseif {!$head_falling} {
                        incr falling_late
                    }
                    set net [output_net $item {Q}]
                }
                lockup {
                    incr lockups
                    set net [output_net $item {Q}]
                }
                partition {
                    if {![dict exists $segments $item]} {
                        set end "partition pin $item without a segment"
                        break
                    }
                    lassign [dict get $segments $item] out_pin length
                    incr flops $length
                    set head_falling 0
                    set net [net_of [[$block findInst u_xcorr] findITerm $out_pin]]
                }
                port {
                    set end $item
                }
                fork {
                    set end "fork into $item scan inputs"
                }
                none {
                    set end "dead end after $flops flops"
                }
            }
            if {$net eq "" && $end eq ""} {
                set end "open net after $flops flops"
            }
        }
        set complete [expr {$end in $scan_out_ports && $end ni $ends}]
        verdict $complete scan_chain "$port to $end, $flops flops, first flop $first"
        verdict [expr {$falling_late == 0}] scan_falling_first "$port: $falling_late falling-edge flops after rising ones"
        if {$complete} {
            lappend ends $end
            lappend lengths $flops
            lappend chain_records [list $port $end $flops]
            lappend firsts $first
        }
    }

    # Falling-edge heads, where the level has enough falling-edge flops for every chain
    set falling_count 0
    set unscanned 0
    set off_chain 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        if {[falling_edge $inst]} {
            incr falling_count
        }
        if {[dict exists $on_chain [$inst getName]]} continue
        set scan_data [net_of [$inst findITerm SCD]]
        set tied 0
        if {$scan_data ne ""} {
            foreach iterm [$scan_data getITerms] {
                if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
        }
        if {$tied} {
            incr unscanned
        } else {
            incr off_chain
            if {$off_chain <= 5} {
                puts "      [$inst getName] is on no chain"
            }
        }
    }
    verdict [expr {$off_chain == 0}] scan_coverage \
        "$off_chain scan flops on no chain, $unscanned held out with a tied scan input, $lockups lockup latches"
    set falling_heads [llength [lsearch -all -exact $firsts falling]]
    set wanted [expr {min($falling_count, [llength $scan_in_ports])}]
    verdict [expr {$falling_heads >= $wanted}] scan_falling_head \
        "$falling_heads chains start on a falling-edge flop, $falling_count such flops in the level"
    verdict [expr {[llength $lengths] == $::env(SCAN_CHAINS)}] scan_chain_count \
        "[llength $lengths] complete chains of $::env(SCAN_CHAINS)"
    if {[llength $lengths]} {
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        verdict [expr {$spread <= $::env(SCAN_BALANCE)}] scan_balance \
            "lengths [join $lengths { }], spread $spread against $::env(SCAN_BALANCE)"
    }
    if {[info exists ::env(CHAINS_OUT)] && $::env(CHAINS_OUT) ne ""} {
        set fh [open $::env(CHAINS_OUT) w]
        foreach record $chain_records {
            puts $fh "chain [join $record { }]"
        }
        close $fh
    }
}

# Pads and keep-out, at the top only
if {[info exists ::env(PADS_WEST)]} {
    set side_x [expr {[$core dx] / double($dbu)}]
    set side_y [expr {[$core dy] / double($dbu)}]
    verdict [expr {abs($side_x - $side_y) < 3.78}] square_core [format "%.2f x %.2f um" $side_x $side_y]

    foreach side {WEST NORTH EAST SOUTH} {
        set previous ""
        foreach name $::env(PADS_$side) {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                verdict 0 pad_side "$name missing"
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            switch $side {
                WEST { set ok [expr {$x < [$core xMin]}]; set along $y }
                EAST { set ok [expr {$x > [$core xMax]}]; set along $y }
                NORTH { set ok [expr {$y > [$core yMax]}]; set along $x }
                SOUTH { set ok [expr {$y < [$core yMin]}]; set along $x }
            }
            if {!$ok} {
                verdict 0 pad_side "$name is not on the [string tolower $side] side"
            }
            if {$previous ne "" && $along <= $previous} {
                verdict 0 pad_order "$name out of order on the [string tolower $side] side"
            }
            set previous $along
        }
    }
    set listed [concat $::env(PADS_WEST) $::env(PADS_NORTH) $::env(PADS_EAST) $::env(PADS_SOUTH)]
    set unlisted 0
    foreach inst $pads {
        if {[$inst getName] ni $listed} {
            verdict 0 pad_side "[$inst getName] belongs to no side"
            incr unlisted
        }
    }
    verdict [expr {[llength $pads] == [llength $listed] && !$unlisted}] pad_count \
        "[llength $pads] pads, [llength $listed] listed"

    # The keep-out is a fifth of the core edge on each side, in the north-east corner.
    set edge [expr {round($::env(CORE_SIDE) / 5.0 * $dbu)}]
    set x1 [$core xMax]
    set y1 [$core yMax]
    set x0 [expr {$x1 - $edge}]
    set y0 [expr {$y1 - $edge}]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isPad] || [[$inst getMaster] getType] eq "COVER"} continue
        if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
            incr intruders
            if {$intruders <= 5} {
                puts "      [$inst getName] ([[$inst getMaster] getName])"
            }
        }
    }
    verdict [expr {$intruders == 0}] keepout_cells "$intruders instances inside"

    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
            set covered 1
        }
    }
    verdict $covered keepout_placement "hard placement blockage over the keep-out"

    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
            lappend blocked [[$box getTechLayer] getName]
        }
    }
    set missing {}
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        if {$layer ni $blocked} {
            lappend missing $layer
        }
    }
    verdict [expr {![llength $missing]}] keepout_routing "unblocked layers: [expr {[llength $missing] ? $missing : {none}}]"

    set wires_inside 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set rect [[$shape cget -shape] getBox]
                if {[overlaps $rect $x0 $y0 $x1 $y1]} {
                    incr wires_inside
                }
            }
        }
    }
    verdict [expr {$wires_inside == 0}] keepout_wires "$wires_inside signal shapes inside"
}

puts "$failures failed"
if {$failures} {
    exit 1
}
