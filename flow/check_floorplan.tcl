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
verdict [expr {abs($utilization - $target) <= $tolerance}] utilization \
    [format "%.1f%% against %s%% +/- %s" $utilization $target $tolerance]

# Macros
foreach inst $macros {
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    verdict [expr {$orient in {R0 MX}}] macro_orientation "[$inst getName] $orient"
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
            if {[[$shape cget -layer] getRoutingLevel] > $top_signal} {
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
